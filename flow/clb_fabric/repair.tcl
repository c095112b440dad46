# The top's tree spreads its registers' arrivals over about 200 ps, and hold repair after the
# tree needs more buffers than the default cap of 20% of the cells (RSZ-0060), so every timing
# repair of the session gets a higher cap.
if {[info commands ::fabric_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::fabric_repair_timing_helper
  proc ::repair_timing_helper {args} {
    uplevel 1 [list ::fabric_repair_timing_helper -max_buffer_percent 60 {*}$args]
  }
}
