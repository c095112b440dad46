# Timing repair at the top works on setup alone. The top's tree spreads its registers'
# arrivals over about 200 ps at the slow corner, and hold repair on that tree took 15,511
# buffers after the tree (top run 8) and left global routing congested over the tiles. Hold
# stays open until the tree is rebuilt (runs/top_route.rst).
if {[info commands ::fabric_repair_timing_helper] eq "" && [expr {[info exists ::env(TOP_REPAIR_HOLD)] ? $::env(TOP_REPAIR_HOLD) : 0}] == 0} {
  rename ::repair_timing_helper ::fabric_repair_timing_helper
  proc ::repair_timing_helper {args} {
    uplevel 1 [list ::fabric_repair_timing_helper -setup {*}$args]
  }
}
