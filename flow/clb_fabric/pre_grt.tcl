source [file join [file dirname [info script]] repair.tcl]
source [file join [file dirname [info script]] fastroute.tcl]
source [file join [file dirname [info script]] grt_balance.tcl]

# clock nets at the default rule
# With the tree's wide-spaced rule on its upper nets, the router kept relaxing that rule one
# net at a time and repeating all its congestion iterations after each (top run 11).
set relaxed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr relaxed
  }
}
puts "fabric: $relaxed nets back on the default routing rule"

source [file join [file dirname [info script]] tile_route_view.tcl]

# Routing after each repair keeps the overflow that the first pass left, and without this
# flag the incremental route stops on it (GRT-0116, top run 13). A full route reads the tiles
# as plain cells (tile_route_view.tcl).
if {[info commands ::fabric_global_route] eq ""} {
  rename ::global_route ::fabric_global_route
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} { lappend args -allow_congestion }
    if {"-start_incremental" in $args || "-end_incremental" in $args} {
      return [uplevel 1 [list ::fabric_global_route {*}$args]]
    }
    fabric::route_view on
    catch { uplevel 1 [list ::fabric_global_route {*}$args] } result options
    fabric::route_view off
    return -options $options $result
  }
}
