include = "signoff/clb_tile.limits.toml"
design = "designs/clb_tile.json"

[files]
synth = "build/tile/results/asap7/clb_tile/base/1_2_yosys.v"
odb = "build/tile/results/asap7/clb_tile/base/6_final.odb"
gds = "build/tile/results/asap7/clb_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/clb_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/clb_tile_shift.sdc"]

# routing inputs from a switch register beside the pin
[[timing.port]]
name = ["rt_w_in*", "rt_e_in*"]
input_pct = [0.0, 10.0]

# routing outputs to the switch registers in the channels
[[timing.port]]
name = ["rt_w_out*", "rt_e_out*"]
output_pct = [0.0, 65.0]

# frame bus and per-tile controls from the top
[[timing.port]]
name = ["frm_sel", "frm_we", "frm_re", "frm_addr*", "frm_wdata*", "rst_n", "byp_en"]
input_pct = [0.0, 40.0]

# read data to the top's OR register
[[timing.port]]
name = ["frm_rdata*"]
output_pct = [0.0, 75.0]

# carry from the tile below and to the tile above
[[timing.port]]
name = ["carry_in*"]
input_pct = [0.0, 85.0]

[[timing.port]]
name = ["carry_out*"]
output_pct = [0.0, 20.0]

# scan chain ends across the south edge
[[timing.port]]
name = ["scan_in*"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["scan_out*"]
output_pct = [0.0, 70.0]

# every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# configurable routing closes loops through a bypass or the carry chain, each cut by a breakpoint
[[allow]]
what = "loop"
names = ["*u_bypass_break/u_buf", "*u_carry_break/u_buf"]
reason = "configurable loops through a module's bypass, the crossbar and the carry chain exist only in some configurations and are cut at the timing breakpoints"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement"

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
