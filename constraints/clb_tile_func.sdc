set clk_period 1176

# fabric clock
create_clock -name fab_clk -period $clk_period [get_ports fab_clk]
set_clock_uncertainty -setup 35 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# port electrical
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# functional mode
# The flow sets CLB_SCAN_FREE and leaves scan_en free, so that the chains' shift paths get
# hold repair in the same run; sign-off reads this file without it.
set scan_free [expr {[info exists ::env(CLB_SCAN_FREE)] && $::env(CLB_SCAN_FREE)}]
if {!$scan_free} {
  # scan_en held low selects every D pin and leaves the clock gates to their enables
  set_case_analysis 0 [get_ports scan_en]
}
# test_mode is low in functional operation, so the bypass enable alone selects the outputs
set_case_analysis 0 [get_ports test_mode]

# budgets count from the mean clock arrival at the tile's registers
# Every -min is 0, so hold is met without credit for the clock to Q of the top's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival fab_clk]

# routing inputs from the switch registers beside the pins
set routing_inputs [get_ports {rt_w_in[*] rt_e_in[*]}]
set_input_delay {*}$outside -max [expr {0.10 * $clk_period}] $routing_inputs
set_input_delay {*}$outside -min 0 $routing_inputs

# routing outputs to the switch registers in the channels
set routing_outputs [get_ports {rt_w_out[*] rt_e_out[*]}]
set_output_delay {*}$outside -max [expr {0.65 * $clk_period}] $routing_outputs
set_output_delay {*}$outside -min 0 $routing_outputs

# frame bus, reset and bypass enable from the top's registers
set frame_inputs [get_ports {frm_sel frm_we frm_re frm_addr[*] frm_wdata[*] rst_n byp_en}]
set_input_delay {*}$outside -max [expr {0.40 * $clk_period}] $frame_inputs
set_input_delay {*}$outside -min 0 $frame_inputs

set_output_delay {*}$outside -max [expr {0.75 * $clk_period}] [get_ports {frm_rdata[*]}]
set_output_delay {*}$outside -min 0 [get_ports {frm_rdata[*]}]

# carry between stacked tiles
# The carry out of the top slot ends the fixed path at FA1, about 710 ps in the timing plan,
# and passes the output buffer and the port wire. With the uncertainty and the derates that
# takes it to about 70%, so carry_out must leave by 80% and keeps 10% for placement. carry_in
# arrives by 85%, the 5% between them paying for the channel wire to the tile above. Inside
# the tile carry_in meets only the carry breakpoint, so its budget is kept for the
# configuration tool.
set_input_delay {*}$outside -max [expr {0.85 * $clk_period}] [get_ports {carry_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {carry_in[*]}]
set_output_delay {*}$outside -max [expr {0.20 * $clk_period}] [get_ports {carry_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {carry_out[*]}]

# scan ports
# Left free in the flow, scan_en is a static test control and arrives with the clock.
# Its own paths to the scan muxes and clock gates are never timed by sign-off, which holds
# it constant in each mode, so the flow does not repair them either.
if {$scan_free} {
  set_input_delay {*}$outside -max 0 [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}
# a chain end feeds the next chain's start across the south edge, so scan_out leaves by 30%
# and scan_in arrives by 40%
set_input_delay {*}$outside -max [expr {0.40 * $clk_period}] [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max [expr {0.70 * $clk_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# timing breakpoints
# configurable loops through a bypass and the feedback, and the carry ripple through a column of
# tiles, exist only in some configurations and are timed by the configuration tool
set_disable_timing [get_cells -hierarchical {*u_bypass_break/u_buf *u_carry_break/u_buf}]
