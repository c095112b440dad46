# Flat timing of clb_fabric with every tile as its own netlist, in one mode and one corner:
#   FLAT_MODE=func FLAT_CORNER=slow sta -no_splash -threads 8 -exit scripts/flat_timing.tcl
# Each tile instance takes the tile's parasitics (read_spef -path) and the top takes its own.
# Without a parasitics file the wires count as ideal, which the report states.

set root [file normalize [file join [file dirname [info script]] ..]]
set flat [file join $root build top flat]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc fail {message} {
  puts stderr "flat_timing: $message"
  exit 1
}

set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER slow]
if {$corner ni {slow fast}} { fail "FLAT_CORNER is $corner, not slow or fast" }
set top_netlist [setting FLAT_TOP_NETLIST [file join $flat clb_fabric.v]]
set tile_netlist [setting FLAT_TILE_NETLIST [file join $flat clb_tile.v]]
set top_spef [setting FLAT_TOP_SPEF [file join $flat clb_fabric.spef]]
set tile_spef [setting FLAT_TILE_SPEF [file join $flat clb_tile.spef]]
set report_path [setting FLAT_REPORT [file join $flat flat_timing_${mode}_$corner.txt]]
set sdc [file join $root constraints clb_fabric_$mode.sdc]
set ::clock_tree_built [setting FLAT_CLOCK_TREE_BUILT 0]

foreach file [list $top_netlist $tile_netlist $sdc] {
  if {![file readable $file]} { fail "cannot read $file" }
}

suppress_msg 1212

# libraries of the one corner
# With both corners defined in one session, read_spef -corner left every net without its
# wires (247,840 drivers unannotated, top run 33), so each corner has a session of its own.
set library [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7 lib NLDM]
set process [dict get {slow SS fast FF} $corner]
foreach vt {LVT SLVT} {
  set files [glob -nocomplain [file join $library "asap7sc7p5t_*_${vt}_${process}_nldm_*.lib*"]]
  set files [lsearch -all -inline -not $files *FAKE*]
  if {[llength $files] != 5} { fail "expected 5 $vt $process libraries in $library, found [llength $files]" }
  foreach file $files { read_liberty $file }
}

# both levels, linked flat
read_verilog $tile_netlist
read_verilog $top_netlist
link_design clb_fabric
for {set tile 0} {$tile < 8} {incr tile} {
  set inst [get_cells -quiet u_tile_$tile]
  if {[llength $inst] != 1 || ![get_property $inst is_hierarchical]} {
    fail "u_tile_$tile is not linked to the tile netlist"
  }
}

# parasitics of each level, or none
set parasitics {}
if {[file readable $top_spef] && [file readable $tile_spef]} {
  read_spef $top_spef
  for {set tile 0} {$tile < 8} {incr tile} {
    read_spef -path u_tile_$tile $tile_spef
  }
  set parasitics "[file tail $top_spef] for the top, [file tail $tile_spef] in each tile"
} else {
  set parasitics "none: wires are ideal"
}

# the tile's breakpoints, in every instance, as the tile's constraints disable them
set breakpoints {}
foreach cell [get_cells -hierarchical -quiet *u_buf] {
  if {[regexp {u_(bypass|carry)_break/u_buf$} [get_full_name $cell]]} { lappend breakpoints $cell }
}
if {[llength $breakpoints] == 0} { fail "no breakpoint buffers in the tiles" }
set_disable_timing $breakpoints

read_sdc $sdc

# registers on the boundary paths
set tile_inputs [get_pins {u_tile_*/rt_w_in[*] u_tile_*/rt_e_in[*] u_tile_*/frm_* u_tile_*/rst_n u_tile_*/byp_en}]
set tile_outputs [get_pins {u_tile_*/rt_w_out[*] u_tile_*/rt_e_out[*] u_tile_*/frm_rdata[*] u_tile_*/carry_out[*]}]
set inside {}
set outside {}
foreach cell [get_fanout -from $tile_inputs -flat -only_cells -endpoints_only -trace_arcs enabled] {
  dict set inside [get_full_name $cell] 1
}
foreach cell [get_fanin -to $tile_outputs -flat -only_cells -startpoints_only -trace_arcs enabled] {
  dict set inside [get_full_name $cell] 1
}
foreach cell [get_fanin -to $tile_inputs -flat -only_cells -startpoints_only -trace_arcs enabled] {
  dict set outside [get_full_name $cell] 1
}
foreach cell [get_fanout -from $tile_outputs -flat -only_cells -endpoints_only -trace_arcs enabled] {
  dict set outside [get_full_name $cell] 1
}
set all_registers {}
foreach cell [all_registers -cells] { dict set all_registers [get_full_name $cell] 1 }
proc registers {names} {
  lmap name [dict keys $names] {
    if {![dict exists $::all_registers $name]} continue
    set name
  }
}
set inside [lsearch -all -inline [registers $inside] u_tile_*]
set outside [lsearch -all -inline -not [registers $outside] u_tile_*]
if {![llength $inside] || ![llength $outside]} { fail "no registers found on the boundary paths" }

# clock arrival spread of those registers, midway between early and late
# Before the clock tree the clocks are ideal, and the arrivals on the unbuffered clock nets
# mean nothing, so no spread is reported.
set arrivals [expr {$::clock_tree_built ? [::clock_arrival::latencies] : {}}]
proc spread {arrivals registers} {
  if {!$::clock_tree_built} { return "not_measured" }
  set times {}
  dict for {clock pins} $arrivals {
    dict for {pin corners} $pins {
      set owner [get_full_name [get_cells -of_objects $pin]]
      if {$owner ni $registers} continue
      lappend times [sta::time_sta_ui [lindex [dict values $corners] 0]]
    }
  }
  if {![llength $times]} { return "ideal" }
  format %.1f [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
}

# parasitics on every net that has wires
# A driver without parasitics counts only if its net lies inside one cell's pins or ties a
# constant, and the top's and the tile's nets of that kind are listed in the report.
set unannotated {}
if {$parasitics ne "none: wires are ideal"} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]} { fail "no parasitic annotation summary" }
  foreach line [split $text \n] {
    if {[regexp {^\s+(\S+)\s*$} $line -> pin] && [llength [get_pins -quiet $pin]]} {
      set net [get_nets -quiet -of_objects [get_pins $pin]]
      if {$net eq "" || $net eq "NULL"} continue
      set loads [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
      set ports [llength [get_ports -quiet -of_objects $net]]
      if {$loads + $ports > 0} { lappend unannotated $pin }
    }
  }
}

set report [open $report_path w]
proc note {line} {
  puts $::report $line
  puts $line
}
note "mode $mode"
note "corner $corner"
note "parasitics $parasitics"
note "unannotated_drivers_with_loads [llength $unannotated]"
note "clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]"
note "boundary_registers top [llength $outside] tile [llength $inside]"

foreach pin [lrange $unannotated 0 19] { note "unannotated $pin" }

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
note "$corner setup_wns_ps [format %.1f $setup] hold_wns_ps [format %.1f $hold]"
note "$corner arrival_spread_ps top [spread $arrivals $outside] tile [spread $arrivals $inside]\
 both [spread $arrivals [concat $outside $inside]]"
close $report

set paths [file rootname $report_path]_paths.txt
report_checks -path_delay max -through $tile_inputs -group_path_count 5 -digits 1 > $paths
report_checks -path_delay max -through $tile_outputs -group_path_count 5 -digits 1 >> $paths
report_checks -path_delay min -through $tile_inputs -group_path_count 5 -digits 1 >> $paths
report_checks -path_delay min -through $tile_outputs -group_path_count 5 -digits 1 >> $paths
# the worst paths of the whole design, wherever they lie
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $paths
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $paths

if {[llength $unannotated]} { fail "[llength $unannotated] drivers with loads have no parasitics, see $report_path" }
if {$setup < 0 || $hold < 0} { fail "negative slack in $mode at $corner, see $report_path" }
