create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
set_input_delay -clock clk -max 100 [get_ports {d en}]
set_input_delay -clock clk -min 0 [get_ports {d en}]
set_output_delay -clock clk -max 100 [get_ports q]
set_output_delay -clock clk -min 0 [get_ports q]

# timing breakpoint
# the ring is a configurable loop, meant to be cut here as the tile's loops are cut at
# their breakpoints
set_disable_timing [get_cells -hierarchical {*u_break/u_buf}]
