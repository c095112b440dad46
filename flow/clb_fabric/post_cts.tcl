# After the top's tree: each tile's clock pin gets a buffer of its own beside the pin, the
# fab_clk scan chains are put in order of clock arrival, the tiles' clock pins are balanced
# against the top's registers (tile_clocks.tcl), and the shared post-tree steps
# (constraints read again, timing repair) follow.
#
# The tree builder hangs the tiles on its macro tree with the clock gates, and in top run 11
# two tiles shared one leaf buffer, whose net reached a slew of 745 ps at their clock pins at
# global route. A buffer at each pin keeps the long leaf wire off the tile's clock input.

set tile_clock_cell BUFx12f_ASAP7_75t_L
set block [ord::get_db_block]
set buffered 0
foreach inst [lsort [lmap inst [$block getInsts] {
  if {[regexp {^u_tile_[0-7]$} [$inst getName]]} { set inst } else continue
}]] {
  set name [$inst getName]
  set pin [$inst findITerm fab_clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { error "$name has no clock net on fab_clk" }
  set box [$pin getBBox]
  # the pin is on the tile's south edge: the buffer stands in the channel below it
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {[[$inst getBBox] yMin] - 2500}]]
  insert_buffer -buffer_cell $tile_clock_cell -load_pins [get_pins $name/fab_clk] \
    -location [list $x $y] -buffer_name ${name}_clock_buffer -net_name ${name}_clock
  incr buffered
}
if {$buffered != 8} { error "buffered $buffered tile clock pins, expected 8" }
puts "fabric: $buffered tile clock pins on buffers of their own"
detailed_placement

# scan chains in order of clock arrival (scan_order.tcl), then the new scan hops buffered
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

# each tile's clock pin balanced against the top registers' mean arrival (tile_clocks.tcl)
estimate_parasitics -placement
source [file join [file dirname [info script]] tile_clocks.tcl]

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
