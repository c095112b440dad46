# After the tree: the port budgets count from the registers' mean clock arrival, which the
# sign-off helper finds only once the tree exists, so the constraints are read again before
# timing repair. The flow has unset SDC_FILE by now, so the path comes as FLOW_SDC.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -include_internal_latency
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
