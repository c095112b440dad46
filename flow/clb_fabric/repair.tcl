source [file join [file dirname [info script]] adopt.tcl]
# Timing repair after the top's tree works on setup alone when TOP_REPAIR_HOLD is 0. Hold
# repair on the first trees took 15,511 buffers (top run 8) and left global routing congested
# over the tiles; with the constraints read twice after the tree it took 1,050 buffers for
# 4,080 endpoints (top run 22), so the top's configuration turns it on.
if {[info commands ::fabric_repair_timing_helper] eq "" && [expr {[info exists ::env(TOP_REPAIR_HOLD)] ? $::env(TOP_REPAIR_HOLD) : 0}] == 0} {
  rename ::repair_timing_helper ::fabric_repair_timing_helper
  proc ::repair_timing_helper {args} {
    uplevel 1 [list ::fabric_repair_timing_helper -setup {*}$args]
  }
}
