# one corner a session, because with several loaded the fast view takes the slow clock to output
set corner $::env(VIEW_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
read_db $::env(VIEW_DB)

set library $::env(PLATFORM_DIR)/lib/NLDM
foreach file [glob $library/asap7sc7p5t_*_LVT_${process}_nldm_*.lib* $library/asap7sc7p5t_*_SLVT_${process}_nldm_*.lib*] {
  if {[string match *FAKE* $file] || [string match *SRAM* $file]} continue
  read_liberty $file
}

# the routed tile has its tree and its extracted wires, a placed one neither
set routed [expr {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""}]
set tree [expr {$routed || [[ord::get_db_block] findInst clkbuf_0_fab_clk] ne "NULL"}]
if {$tree} { set ::clock_tree_built 1 }

# scan_en is left free, so that the view holds the scan paths that the
# top's shift mode times as well as the functional ones.
set ::env(CLB_SCAN_FREE) 1
read_sdc $::env(VIEW_SDC)

# the clock port's driving cell would be counted into every arc of the view
set_drive 0 [get_ports fab_clk]
set_clock_latency -source 0 [all_clocks]

if {$tree} { set_propagated_clock [all_clocks] }
if {$routed} {
  read_spef $::env(VIEW_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

report_clock_latency
set output [file join $::env(VIEW_DIR) clb_tile_$corner.lib]
write_timing_model -library_name clb_tile_$corner $output

# The written model gives no pin a slew limit, and its setup and hold constraints are
# scalars taken at the view's own input slew. A slow edge at a tile input is then seen by
# neither the top's repair nor its sign-off: an ECO buffer at the top drove a tile's frame
# write data bit whose first hold buffer took 845 ps, and flat timing missed setup by
# 147.4 ps at SS where the top's own timing met it (flat_final_35e). Every input pin of the
# view therefore gets the slew limit of the cell libraries that the tile is built from (the
# smallest default_max_transition among them at this corner), as does the library, so that
# the model's output slews are held to it too.
set limit ""
foreach file [glob $library/asap7sc7p5t_*_LVT_${process}_nldm_*.lib* $library/asap7sc7p5t_*_SLVT_${process}_nldm_*.lib*] {
  if {[string match *FAKE* $file] || [string match *SRAM* $file]} continue
  set text [exec zcat -f $file]
  if {![regexp {default_max_transition\s*:\s*([0-9.]+)} $text -> value]} {
    error "views: $file has no default_max_transition"
  }
  if {$limit eq "" || $value < $limit} { set limit $value }
}
# signal inputs only: the model lists the supply pins as inputs too
set signal_inputs {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [$bterm getSigType] ni {POWER GROUND}} { dict set signal_inputs [$bterm getName] 1 }
}
set input [open $output]
set lines [split [read $input] \n]
close $input
set written {}
set previous ""
set pins 0
set inputs 0
foreach line $lines {
  lappend written $line
  if {[regexp {^\s*pin\(} $line]} { incr pins }
  if {[regexp {^(\s*)direction : input;$} $line -> indent] && [regexp {^\s*pin\("([^"]+)"\)} $previous -> name]
      && [dict exists $signal_inputs $name]} {
    lappend written "${indent}max_transition : $limit;"
    incr inputs
  } elseif {[regexp {^(\s*)slew_derate_from_library} $line -> indent]} {
    lappend written "${indent}default_max_transition : $limit;"
  }
  if {[string trim $line] ne ""} { set previous $line }
}
set ports [dict size $signal_inputs]
if {$inputs != $ports} { error "views: $inputs input pins given a slew limit, but the block has $ports signal input ports" }
if {[llength [lsearch -all -regexp $written {default_max_transition}]] != 1} {
  error "views: the library's default slew limit was not written once"
}
set out [open $output w]
puts -nonewline $out [join $written \n]
close $out
utl::info FLW 908 "Slew limit $limit ps on $inputs input pins of $pins and on the library."
utl::info FLW 907 "Wrote $output."
