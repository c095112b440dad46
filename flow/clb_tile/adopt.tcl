# Cells that the clock tree and the repairs add join no group, and the legaliser keeps
# ungrouped cells out of every slot region, so each detailed placement after placement first
# puts such cells into the slot that holds them (regions.tcl). The flow calls
# detailed_placement inside its own stage scripts, so the command is wrapped once per session.
if {[info commands ::tile_detailed_placement] eq ""} {
  rename ::detailed_placement ::tile_detailed_placement
  proc ::detailed_placement {args} {
    source $::env(TILE_SCRIPTS)/regions.tcl
    uplevel 1 [list ::tile_detailed_placement {*}$args]
  }
}

# setup repair after the tree sees the configurable loops opened at their breakpoints
source [file join [file dirname [info script]] open_loops.tcl]
