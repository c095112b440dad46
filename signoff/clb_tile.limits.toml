kind = "block"
kit = "asap7"
cells = 50000

[limits]
# share of the 2.4% peak-power drop left to the tile
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# fabric clock
[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# outline at 52% utilisation (85.32 um square)
[[goal]]
figure = "die_area_um2"
max = 7280
