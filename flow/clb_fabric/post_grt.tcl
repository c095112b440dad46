# After the global-route stage's own repair: design repair on the nets that miss the slew or
# capacitance limit with the calibrated signal wire, inside an incremental global route.
#
# The stage repairs with the global routes' parasitics, which read the top's routed slews
# short: run 36 met every limit on them and its calibrated estimate still found 370 pins
# over the slew limit with the tile views of tile_views_12 (probe on run 36). Giving every
# stage the calibrated wire instead (top run 37) took placement's repair from 854 to 2,265
# buffers, left 480 global-route overflow where the channel between the tile columns meets
# the tiles' edges, and its detailed routing stopped converging (2,289 violations after eight
# passes, top_route_37d). Here only the nets that miss with the calibrated wire are repaired;
# every other net is held. On run 36's global route that was 156 nets and 423 buffers, after
# which the calibrated estimate found no pin over a limit, the global routes' estimate read
# setup +8.2 ps and hold +14.2 ps, and the incremental route reported no congestion
# (grt_repair_36).
# FLOW_SIGNAL_WIRE_RC: the calibrated wire, kohm/um and fF/um; the margins are the flow's.
namespace eval fabric {}

proc fabric::calibrated_repair {} {
  if {![info exists ::env(FLOW_SIGNAL_WIRE_RC)] || [llength $::env(FLOW_SIGNAL_WIRE_RC)] != 2} {
    error "post_grt: FLOW_SIGNAL_WIRE_RC needs a resistance and a capacitance"
  }
  set block [ord::get_db_block]
  lassign $::env(FLOW_SIGNAL_WIRE_RC) wire_r wire_c
  set_wire_rc -signal -resistance $wire_r -capacitance $wire_c
  estimate_parasitics -placement
  puts "fabric: calibrated estimate before its repair: [sta::max_slew_violation_count] slew pins, [sta::max_capacitance_violation_count] capacitance pins"
  set targets {}
  foreach check {-max_slew -max_capacitance} {
    sta::redirect_string_begin
    report_check_types $check -violators
    set text [sta::redirect_string_end]
    foreach line [split $text \n] {
      if {![regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> name]} continue
      set pin [get_pins -quiet $name]
      if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
      } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
      } else {
        error "post_grt: $name is neither a pin nor a port"
      }
      if {$net eq ""} { error "post_grt: no net at $name" }
      set net_name [get_full_name $net]
      set db_net [$block findNet $net_name]
      if {$db_net eq "NULL"} { set db_net [$block findNet [string map {[ \\[ ] \\]} $net_name]] }
      if {$db_net eq "NULL"} { error "post_grt: net $net_name is not in the database" }
      dict set targets [$db_net getName] 1
    }
  }
  set held {}
  foreach net [$block getNets] {
    if {[$net isDoNotTouch] || [dict exists $targets [$net getName]]} continue
    $net setDoNotTouch 1
    lappend held $net
  }
  puts "fabric: calibrated repair on [dict size $targets] nets, [llength $held] nets held"
  set before [llength [$block getInsts]]
  # test_mode is held low by case analysis, which design repair would leave alone (resize.tcl)
  unset_case_analysis [get_ports test_mode]
  global_route -start_incremental
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  foreach net $held { $net setDoNotTouch 0 }
  set_case_analysis 0 [get_ports test_mode]
  puts "fabric: calibrated repair added [expr {[llength [$block getInsts]] - $before}] instances"
  detailed_placement
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_calibrated_repair.rpt
  estimate_parasitics -placement
  puts "fabric: calibrated estimate after its repair: [sta::max_slew_violation_count] slew pins, [sta::max_capacitance_violation_count] capacitance pins"
  # the stage's own estimate again, for its report and the database that it writes
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -global_routing
  puts [format "fabric: after the calibrated repair, on the global routes: setup %.1f ps, hold %.1f ps, %d slew pins" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] [sta::max_slew_violation_count]]
}

# Setup repair after the calibrated repair, on the global routes' estimate as in the stage.
# The calibrated repair's buffers sit on long nets between the tiles and their switches, and
# in top run 40 they took the stage's setup of +4.8 ps to -80.4 ps (tile 6's rt_w_out[8] into
# u_switch_1's register first). Buffer removal is left out, since it would take away the
# buffers that the calibrated wire needs. Hold is repaired again only where it misses.
proc fabric::setup_after_calibrated_repair {} {
  set setup [sta::worst_slack_cmd max]
  set margin [expr {$::env(SETUP_SLACK_MARGIN) * 1e-12}]
  if {$setup >= $margin && [sta::worst_slack_cmd min] >= 0} {
    puts "fabric: no setup repair after the calibrated repair"
    return
  }
  set block [ord::get_db_block]
  set before [llength [$block getInsts]]
  global_route -start_incremental
  repair_timing -setup -skip_buffer_removal -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
  if {[sta::worst_slack_cmd min] < 0} {
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  }
  detailed_placement
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_setup_repair.rpt
  estimate_parasitics -global_routing
  puts [format "fabric: after the setup repair, on the global routes: setup %.1f ps, hold %.1f ps, %d slew pins, %d new instances" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] [sta::max_slew_violation_count] \
    [expr {[llength [$block getInsts]] - $before}]]
  # the calibrated estimate once more, for the record; no repair follows it
  lassign $::env(FLOW_SIGNAL_WIRE_RC) wire_r wire_c
  set_wire_rc -signal -resistance $wire_r -capacitance $wire_c
  estimate_parasitics -placement
  puts "fabric: calibrated estimate after the setup repair: [sta::max_slew_violation_count] slew pins, [sta::max_capacitance_violation_count] capacitance pins"
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -global_routing
}

fabric::calibrated_repair
fabric::setup_after_calibrated_repair
