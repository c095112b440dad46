# test_mode buffered by the placement's design repair
# The constraints hold test_mode by case analysis in each mode, and design repair leaves a net
# under case analysis alone, so the port reached the eight tiles' test_mode pins over about
# 400 um of unbuffered wire: 3.99 ns of slew at the slow corner (run clb_fabric_2). The case
# is lifted while design repair runs in the placement's resize step, and set again after it.
# Sign-off times the net in both modes (func low, shift high) as a static input.
if {[info commands ::fabric_repair_design_helper] eq ""} {
  rename ::repair_design_helper ::fabric_repair_design_helper
  proc ::repair_design_helper {args} {
    unset_case_analysis [get_ports test_mode]
    uplevel 1 [list ::fabric_repair_design_helper {*}$args]
    set_case_analysis 0 [get_ports test_mode]
  }
}

# the tx region's high-fanout nets get trees before design repair (tx_tree.tcl)
source [file join [file dirname [info script]] tx_tree.tcl]
