# fab_clk balanced again on the global routes, before the global route stage's repair
#
# The trunk is balanced by construction and its groups again after the tree with placement
# parasitics (post_cts.tcl), but the router does not lay every trunk net as drawn. In top
# run 27 the north node's net left the middle channel, whose M7 tracks the supply straps
# hold, and went round over the tiles' east halves, so the levels north of the centre
# arrived 30 to 35 ps after those south of it and the tile pins spread from 371 to 418 ps.
# Here the trunk's levels, then its end nodes, then the groups are brought to one arrival
# with global-route parasitics; each step routes its new cells before the next measures.
# The constraints are then read again, so that the port budgets follow the new arrivals.
source [file join [file dirname [info script]] clock_balance.tcl]

proc ::fabric_grt_balance {} {
  set block [ord::get_db_block]
  if {[$block findInst clock_trunk_centre] eq "NULL"} { error "fabric: the fab_clk trunk is missing" }
  # The legaliser is first set up here: a delay cell inserted before it was stopped the
  # session (SIGFPE in the legaliser's off-macro check, top_route_27t). The placement is
  # legal, so nothing moves.
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  set added 0
  incr added [::clock_balance::nodes {^clock_trunk_level_[0-3]$} global_route]
  incr added [::clock_balance::nodes {^clock_trunk_end_[0-7]$} global_route]
  incr added [::clock_balance::run global_route]
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  read_sdc $::env(FLOW_SDC)
  estimate_parasitics -global_routing
  # the groups as they stand for the repair that follows
  set groups [::balance_groups [::balance_insertion]]
  set leaves [lsort -real [dict values [dict filter $groups key clock_*leaf_*]]]
  set tiles [lsort -real [dict values [dict filter $groups key clock_tile_*]]]
  utl::info FLW 945 [format "clock balance on the global routes: %d delay cells; leaves %.1f to %.1f ps, tiles with their view %.1f to %.1f ps" \
    $added [lindex $leaves 0] [lindex $leaves end] [lindex $tiles 0] [lindex $tiles end]]
}

# The stage calls design repair first after the global route, once: the balance goes ahead
# of it. TOP_GRT_BALANCE = 0 leaves it out.
if {[info commands ::fabric_grt_repair_design_helper] eq ""} {
  rename ::repair_design_helper ::fabric_grt_repair_design_helper
  proc ::repair_design_helper {args} {
    if {![info exists ::fabric_grt_balanced] && (![info exists ::env(TOP_GRT_BALANCE)] || $::env(TOP_GRT_BALANCE) != 0)} {
      set ::fabric_grt_balanced 1
      ::fabric_grt_balance
    }
    uplevel 1 [list ::fabric_grt_repair_design_helper {*}$args]
  }
}
