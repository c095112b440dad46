# Probe: which ways of removing a routed net's wire give the net global-route guides again,
# the guides without which the detailed router leaves it unrouted.
#   PROBE_DB=routed.odb  MIN_ROUTING_LAYER, MAX_ROUTING_LAYER, MIN_CLK_ROUTING_LAYER as the flow
#   PROBE_NETS=N         nets in each of the four groups (default 20)
# Every guide in the database is cleared first, as the ECO clears those of routed nets. Inside
# one incremental global route, group A has one pin reconnected before its wire is removed,
# group B only its wire removed, group C one cell set again to its own place, and group D its
# wire removed before the reconnection. The guides of each group are counted after the
# incremental route, and again after a full global route of the nets without wires.
# Usage: openroad -exit -no_splash -threads 4 scripts/guide_probe.tcl
read_db $::env(PROBE_DB)
source $::env(PLATFORM_DIR)/fastroute.tcl
set block [ord::get_db_block]
set count [expr {[info exists ::env(PROBE_NETS)] ? $::env(PROBE_NETS) : 20}]
set routed {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [$net getWire] eq "NULL"} continue
  if {[llength [$net getITerms]] < 2} continue
  lappend routed $net
  if {[llength $routed] >= 4 * $count} break
}
if {[llength $routed] < 4 * $count} { error "guide probe: only [llength $routed] routed signal nets" }
foreach net [$block getNets] { $net clearGuides }
set groups [dict create A [lrange $routed 0 [expr {$count - 1}]] \
  B [lrange $routed $count [expr {2 * $count - 1}]] \
  C [lrange $routed [expr {2 * $count}] [expr {3 * $count - 1}]] \
  D [lrange $routed [expr {3 * $count}] end]]
global_route -start_incremental
foreach net [dict get $groups A] {
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
  odb::dbWire_destroy [$net getWire]
}
foreach net [dict get $groups B] { odb::dbWire_destroy [$net getWire] }
foreach net [dict get $groups C] {
  set inst [[lindex [$net getITerms] 0] getInst]
  lassign [$inst getLocation] x y
  $inst setLocation $x $y
  odb::dbWire_destroy [$net getWire]
}
foreach net [dict get $groups D] {
  odb::dbWire_destroy [$net getWire]
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
}
global_route -end_incremental -allow_congestion
proc guided {nets} {
  set with 0
  foreach net $nets { if {[llength [$net getGuides]] > 0} { incr with } }
  return $with
}
dict for {group nets} $groups {
  puts "guide probe: incremental route, group $group: [guided $nets] of [llength $nets] nets have guides"
}
set start [clock milliseconds]
global_route -allow_congestion
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
dict for {group nets} $groups {
  puts "guide probe: full route, group $group: [guided $nets] of [llength $nets] nets have guides"
}
set others 0
foreach net [$block getNets] { if {[$net getWire] ne "NULL" && [llength [$net getGuides]] > 0} { incr others } }
puts "guide probe: full route took $seconds s; routed nets given guides: $others"
