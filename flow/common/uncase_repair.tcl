# test_mode buffered by the placement's design repair
# Both levels' constraints hold test_mode by case analysis in each mode, and design repair
# leaves a net under case analysis alone: the top's port reached the eight tiles over about
# 400 um of unbuffered wire (3.99 ns of slew, run clb_fabric_2), and the tile's net reached 25
# pins at 0.482 ns (run clb_tile_6). The case is lifted while design repair runs in the
# placement's resize step, and set again after it. Sign-off times the net in both modes
# (func low, shift high) as a static input.
if {[info commands ::uncased_repair_design_helper] eq ""} {
  rename ::repair_design_helper ::uncased_repair_design_helper
  proc ::repair_design_helper {args} {
    unset_case_analysis [get_ports test_mode]
    uplevel 1 [list ::uncased_repair_design_helper {*}$args]
    set_case_analysis 0 [get_ports test_mode]
  }
}
