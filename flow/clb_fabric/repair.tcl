source [file join [file dirname [info script]] adopt.tcl]
# Timing repair after the top's tree: setup first, then hold when TOP_REPAIR_HOLD is 1.
# The fixed switch registers are held do-not-touch through setup repair (post_cts.tcl), and
# released for hold repair, which stopped on them with RSZ-3009 when it found no load that
# it might buffer (first balanced trunk, top_place_10).
if {[info commands ::fabric_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::fabric_repair_timing_helper
  proc ::repair_timing_helper {args} {
    uplevel 1 [list ::fabric_repair_timing_helper -setup {*}$args]
    if {![info exists ::env(TOP_REPAIR_HOLD)] || $::env(TOP_REPAIR_HOLD) == 0} return
    set released 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst getPlacementStatus] ne "FIRM" || ![$inst isDoNotTouch]} continue
      $inst setDoNotTouch 0
      incr released
    }
    puts "fabric: $released fixed registers released for hold repair"
    uplevel 1 [list ::fabric_repair_timing_helper -hold {*}$args]
  }
}
