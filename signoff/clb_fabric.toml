include = ["signoff/clb_fabric.limits.toml", "signoff/clb_fabric_sources.toml"]
design = "designs/clb_fabric.json"
patience = 4

[files]
synth = "build/top/results/asap7/clb_fabric/base/1_2_yosys.v"
odb = "build/top/results/asap7/clb_fabric/base/6_final.odb"
gds = "build/top/results/asap7/clb_fabric/base/6_final.gds"

[[macro]]
name = "clb_tile"
lef = "build/views/clb_tile.lef"
gds = "build/tile/results/asap7/clb_tile/base/6_final.gds"
lib = { slow = "build/views/clb_tile_slow.lib", typical = "build/views/clb_tile_typical.lib", fast = "build/views/clb_tile_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/clb_fabric_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/clb_fabric_shift.sdc"]

# scan ports of the pclk chain
[[timing.port]]
name = ["scan_in[8]", "scan_out[8]"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# scan ports of the fab_clk chains, with the stream ports' budget
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]

# soc streams while shifting
[[timing.port]]
name = ["rx_*", "tx_*"]
modes = ["shift"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]

# apb and scan ports while shifting
[[timing.port]]
name = ["apb_*", "cfg_irq", "scan_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_tile_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement, and each tile's first scan input then comes from the last top flop of its chain instead of the scan_in port; with scan_en low the tiles never read it"


[power]
workload = "test=workload,seed=1"
from_ns = "run_start_ns"
to_ns = "run_end_ns"

# clock-domain crossings of the apb bridge and the resets
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.acknowledge", "u_cdc.request", "u_engine.clear_done", "u_registers.error_status"]
stages = 2
reason = "request and acknowledge toggles, the clear-done flag and the error status, each through a two-flop synchroniser (clb_sync) into the other clock. Settling time and MTBF at SS are derived in the Wurren-CLB specification, section Synchronisers"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
to = ["u_fabric_reset_pclk_sync.stages", "u_fabric_reset_sync.stages"]
modes = ["func"]
reason = "asynchronous fabric reset, synchronised in each clock"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_fabric_sync.stages", "u_apb_reset_sync.stages"]
modes = ["func"]
reason = "asynchronous apb reset, synchronised in each clock"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.p_error", "u_cdc.p_rdata"]
to = ["u_apb.apb_pslverr", "u_apb.apb_prdata"]
reason = "response held in fab_clk until the acknowledge toggle, which pclk samples through its synchroniser before it loads them"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.f_index", "u_cdc.f_wdata", "u_cdc.f_write"]
reason = "request held in pclk until the request toggle, which fab_clk samples through its synchroniser before it loads them"
