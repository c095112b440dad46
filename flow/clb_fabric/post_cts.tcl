# After the top's tree: the chains walk the trunk's leaves by place (scan_order.tcl), every
# leaf and tile clock pin is brought to one arrival (clock_balance.tcl), and the shared
# post-tree steps (constraints read again, timing repair) follow. The trunk and its leaves
# were built before the tree builder (clock_trunk.tcl), which builds only pclk's tree.

set block [ord::get_db_block]
if {[$block findInst clock_trunk_centre] eq "NULL"} { error "fabric: the fab_clk trunk is missing" }

# scan chains by place over the leaves, then the new scan hops buffered
# read twice, as the shared post-tree steps explain
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
source [file join [file dirname [info script]] scan_order.tcl]
estimate_parasitics -placement
repair_design
detailed_placement

# leaves and tile clock pins at one arrival
estimate_parasitics -placement
source [file join [file dirname [info script]] clock_balance.tcl]
::clock_balance::run placement

# The switch registers stand where switches.tcl put them (FIRM), beside the tiles' edges.
# Timing repair gave one of them a larger size that overlapped a tap cell, which the
# legaliser may not move it off, and the stage stopped (DPL-0033, top_place_10's tree), so
# repair leaves them their size.
set firm 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "FIRM" || [[$inst getMaster] getType] ne "CORE"} continue
  $inst setDoNotTouch 1
  incr firm
}
if {$firm == 0} { error "fabric: no switch registers placed FIRM" }
puts "fabric: $firm fixed switch registers kept at their size"

source [file join [file dirname [info script]] .. common post_cts.tcl]
