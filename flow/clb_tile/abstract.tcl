source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(ABSTRACT_DB)] ? [file rootname $::env(ABSTRACT_DB)] : "3_place"}]
load_design $stage.odb $stage.sdc
source [file join [file dirname [info script]] plan.tcl]

set directory [file join $::env(WORK_HOME) abstract]
file mkdir $directory
set raw [file join $directory clb_tile.full.lef]
write_abstract_lef -bloat_occupied_layers $raw

# open m6 bands
# The writer blocks every layer that the tile uses over the whole outline. On M6 the blockage is
# cut back to the tile's own two thirds, so that the top sees the reserved bands as free.
lassign [::tile_plan::die] x0 y0 x1 y1
set open_rects {}
set bottom $y0
foreach band [::tile_plan::m6_bands] {
  lassign $band band_bottom band_top
  if {$band_bottom > $bottom} { lappend open_rects [list $x0 $bottom $x1 $band_bottom] }
  set bottom [expr {max($bottom, $band_top)}]
}
if {$bottom < $y1} { lappend open_rects [list $x0 $bottom $x1 $y1] }

set input [open $raw]
set lines [split [read $input] \n]
close $input
set result {}
set in_obs 0
set in_m6 0
set replaced 0
foreach line $lines {
  set words [string trim $line]
  if {$words eq "OBS"} { set in_obs 1 }
  if {$in_obs && [regexp {^LAYER (\S+) ;} $words -> layer]} {
    set in_m6 [expr {$layer eq "M6"}]
    lappend result $line
    if {$in_m6} {
      foreach rect $open_rects {
        lappend result "     RECT  [join [lmap value $rect { format %.3f $value }] { }] ;"
      }
      incr replaced
    }
    continue
  }
  if {$in_obs && [string match "END*" $words]} { set in_obs 0; set in_m6 0 }
  if {$in_m6 && [string match "RECT*" $words]} continue
  lappend result $line
}
if {$replaced != 1} { error "the abstract has $replaced M6 obstruction sections, expected one" }

set output [open [file join $directory clb_tile.lef] w]
puts -nonewline $output [join $result \n]
close $output
file delete $raw
utl::info FLW 906 "Wrote [file join $directory clb_tile.lef] with [llength [::tile_plan::m6_bands]] open M6 bands."
