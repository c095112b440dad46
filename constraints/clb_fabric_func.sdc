# clocks
create_clock -name fab_clk -period 1176 [get_ports fab_clk]
create_clock -name pclk -period 5000 [get_ports pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
# The flow sets CLB_SCAN_FREE and leaves scan_en free, so that the chains' shift paths get
# hold repair in the same run; sign-off reads this file without it.
set scan_free [expr {[info exists ::env(CLB_SCAN_FREE)] && $::env(CLB_SCAN_FREE)}]
if {!$scan_free} {
  # scan shift is off in functional operation, so the scan muxes pass D
  set_case_analysis 0 [get_ports scan_en]
}
# test_mode must be low in functional operation, which lets byp_en follow the frames
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port budgets count from the mean clock arrival at the top registers
source /opt/signoff/sdc.tcl
set fabric [at_mean_arrival fab_clk]
set apb [at_mean_arrival pclk]

# soc streams
set stream_inputs [get_ports {rx_valid rx_data[*] tx_ready}]
set stream_outputs [get_ports {rx_ready tx_valid tx_data[*]}]
set_input_delay {*}$fabric -max 530 $stream_inputs
set_input_delay {*}$fabric -min 0 $stream_inputs
set_output_delay {*}$fabric -max 530 $stream_outputs
set_output_delay {*}$fabric -min 0 $stream_outputs

# apb
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr cfg_irq}]
set_input_delay {*}$apb -max 2000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 2000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# scan
# the chains are idle here, so each scan port takes the budget of its own clock's soc ports
set fabric_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set fabric_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$fabric -max 530 $fabric_scan_inputs
set_input_delay {*}$fabric -min 0 $fabric_scan_inputs
set_output_delay {*}$fabric -max 530 $fabric_scan_outputs
set_output_delay {*}$fabric -min 0 $fabric_scan_outputs
set_input_delay {*}$apb -max 2000 [get_ports {scan_in[8]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb -max 2000 [get_ports {scan_out[8]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[8]}]

# test controls
# Left free in the flow, scan_en is static and arrives with the clock.
# Its own paths to the scan muxes and clock gates are never timed by sign-off, which holds
# it constant in each mode, so the flow does not repair them either.
if {$scan_free} {
  set_input_delay {*}$fabric -max 0 [get_ports scan_en]
  set_input_delay {*}$fabric -min 0 [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}

# resets
# fab_rst_n and presetn are asserted asynchronously and only reach the clear pins of the
# three-flop reset synchronisers, whose last stage releases the reset in each clock. Each is
# given its own clock so that every input is constrained, and its wire to every synchroniser
# is bounded to 1176 ps, the fabric period, with no hold requirement.
set reset_ports [get_ports {fab_rst_n presetn}]
set_input_delay -clock fab_clk 0 [get_ports fab_rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]
set_max_delay 1176 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# crossings
# fab_clk and pclk are asynchronous. Every path between them ends on the first stage of a
# synchroniser (the apb toggles, status levels and synchronised resets) or on a register that
# samples data held stable from the request toggle until the acknowledge returns, at least two
# destination cycles later. Each is bounded to one fabric period, clock latency excluded, and
# has no hold requirement.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks fab_clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks pclk]
