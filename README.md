# Wurren-CLB

Wurren-CLB is the embedded programmable fabric of a server SoC, built in ASAP7 at 850 MHz.
Eight identical logic tiles (`clb_tile`, hardened once and placed eight times) sit in a
2 x 4 array inside the top level `clb_fabric`, which holds the configuration controller with
its APB slave and clock crossing, the SEC-DED scrubber, the inter-tile routing switches and
two 256-bit SoC streams. Each tile has two clusters of 12 logic modules (fracturable LUT6,
two full adders on a carry chain, four registers) behind one-hot crossbars, configured by
48 frames of 64 data and 8 check bits.

![routed tile](runs/clb_tile_routed.png)

The routed top with its eight tiles (run 22, M7 in pink over the tiles, M6 in the bands and
channels) is in runs/clb_fabric_routed.png.

The design is **not signed off**. Both levels have been through the full flow to GDS and
`signoff run` in full. The tile rebuilt on the replaced machine routed clean after 28
detailed-route passes (run tile_route_6). The swap-only ECO stage (`make tile-eco-swap`)
then moved 17 cells on its output paths from LVT to SLVT without touching a wire. Its
sign-off (run clb_tile_6) passes routing, LVS, DRC, gate-level simulation, mutants, IR drop
and clocks, with setup at +8.4 ps and hold at +0.8 ps. Three items remain open: 25 pins
over the slew limit, all on the `test_mode` net (the constraints hold it by case analysis,
so the flow never buffered it, and the full ECO's route did not converge in the time given);
the equivalence tool row; and the timer's own loop cuts. RTL freeze is declared in
runs/rtl_freeze.rst at commit f7f5c88, with one later change listed there: the selected tx
entry is now a kept net.

The top's last full route and sign-off is run 22 (clb_fabric_2, SIGNOFF FAIL). Routing, DRC,
LVS, slack, clock and electrical misses are open there, while gate-level simulation,
crossings, mutants, coverage, IR drop and power pass (runs/top_route.rst). Since then:

- The tx output registers and their enable logic are moved beside the tx pins after global
  placement. With the whole input logic moved, placement met the -59 ps bound (-49.2 ps,
  top_place_9), but global routing overflowed by 295,351 (top route 23). The RTL now keeps
  the selected entry as a net of its own, so that only the enable logic moves, and the
  enable gets a buffer tree: the placement meets timing with ideal clocks (+14.1 ps,
  top_place_10; runs/top_place.rst). Its tree needed 8,722 hold buffers (top run 24), since
  the registers' arrivals spread widely, and without hold repair its global route
  overflowed by 70,307 against 10,755 for run 22. The tree and the west strip's routing are
  the top's main open problems.
- The tiles' clock pins are balanced against the registers' mean arrival after the tree
  (`tile_clocks.tcl`).
- `test_mode` is buffered at placement.

Every open item is listed in `signoff/pending` with its figure.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Fabric clock, tile, routed | 1.176 ns, both modes, SS and FF | setup +8.4 ps (SS), hold +0.8 ps (FF), both modes, after 17 threshold-voltage swaps on the routed tile (earlier build: +11.2 ps and +4.9 ps) | signoff clb_tile_6, clb_tile_6_slack (clb_tile_2) |
| Tile clock tree | skew and latency reported | skew 17.6 ps, mean latency 216 ps (SS), 131 ps (FF) | signoff clb_tile_2, `make check-clocks` |
| Top clock tree | skew and latency reported | fab_clk 370 to 939 ps at SS and 253 to 625 ps at FF, tile clock pins included (open); pclk skew 9.0 ps | `make check-clocks` (top_route_22) |
| Fabric clock, top, placed | WNS no worse than -59 ps at placement | +14.1 ps with ideal clocks, a tile's routing output into a sink-switch register, with the tx output registers' enable logic beside the tx pins and the selected entry kept as its own net (earlier -84.3 ps on tx_ready, top_place_8) | top_place_10 |
| Fabric clock, across the boundary, placed | WNS no worse than -59 ps | setup +7.5 ps (SS), hold -1.1 ps (FF), ideal clocks | `make top-flat-timing` (top_place_10) |
| Fabric clock, across the boundary, routed | 1.176 ns, both modes, SS and FF | func: setup +18.5 ps and hold -259.5 ps (SS), hold -165.4 ps (FF); shift: hold -81.8 ps (SS), -62.6 ps (FF) (open) | `make flat-timing-final` (top_route_22, tile_route_6) |
| Fabric clock, top, routed | 1.176 ns, both modes, SS and FF | setup -314.6 ps (SS, 406 endpoints, tile 6's routing outputs, its clock pin 250 ps late), hold -134.6 ps (FF, 1,106 endpoints, tx entries into tx_data), after 1,050 hold buffers (open) | signoff clb_fabric_2 |
| Top routing | no overflow, then GDS | global route 10,755 overflow (M6 5,551, of which 4,185 at the tiles' edge pins); detailed route 2,016 violations after six passes; GDS written (open) | top_route_22g, top_route_22d |
| Frame throughput | one frame every 4 cycles | 4.00 cycles a frame | fabric bench `test=workload` |
| Scrub pass | at most 2,048 cycles | 1,732 cycles | fabric bench `test=workload` |
| Tile size | N chosen for about 25,000 cells | 25,621 cells synthesised at N = 12, 29,816 placed with scan, tree and hold buffers | signoff clb_tile_2 |
| Top size | about 14,000 cells of its own | 35,879 synthesised with the kept tx entry net (34,831 before), 2.6 times the estimate (open) | `make top-synth` (top_place_10, runs/top_synth.rst) |
| Tile utilisation | 52% at placement | 50.3% placed, 58.2% routed, 85.32 um square | tile_place_6, signoff clb_tile_2 |
| SLVT share | at most 32% of cells | tile 19.7%, top 3.7%, fabric 17.0% of 288,828 cells | `make check-vt` (tile_route_6, top_route_22) |
| Static IR drop, tile | 0.5% of the 3% budget | 0.254% (1.78 mV) at the workload's power, 7.41 mW | signoff clb_tile_2 |
| Static IR drop, fabric | 3% at 1.25 times peak in every instance | routed top of run 22: top grid 0.786% at peak, worst u_tile_4 1.040% at peak and 1.300% at 1.25 times peak with its own drop (default activity); sign-off's ir check passes | `make top-ir` (top_route_22), signoff clb_fabric_2 |
| Line and branch coverage | 90% each | 98.0% and 96.8% before exclusions, 100% after three | `make coverage` |
| Mutants | 85% overall, 70% control | tile 100%, fabric 86.7% and 75% | signoff clb_tile_2, `make function-top` |
| Sign-off | SIGNOFF PASS at both levels | tile FAIL: slack failed only on a stale pending row (slack alone passes), open equiv (tool), electrical (test_mode slew), constrained (loop cuts); top FAIL | signoff clb_tile_6, clb_tile_6_slack, clb_fabric_2 |

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | testbenches and reference models of the tile and the fabric |
| `model/` | Murphi models of the frame engine (`make model`, outside CI) |
| `constraints/` | SDC for each level and mode |
| `flow/` | OpenROAD-flow-scripts settings and the project's own hooks |
| `scripts/` | project checks: floorplan, four-state, scan shift, SLVT share, flat timing, IR report |
| `signoff/` | sign-off configurations and the locked limits |
| `designs/` | design files for the sign-off command |
| `doc/` | specification, interface, integration notes, verification, design review |
| `runs/` | run table, run records and layout pictures |

## Tools

The build needs the tools installed on the machine: OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD and OpenSTA, Yosys with its slang front end, Verilator, Icarus Verilog,
KLayout and rumur (for `make model`). The project's sign-off is the installed command
`signoff`; only its SIGNOFF PASS counts as signed off.

## Use

    make bench            # both benches, directly
    make function-tile    # signoff: lock, design, bench, mutants of the tile
    make function-top     # the same for the fabric
    make tile-place       # tile synthesis, floorplan and placement
    make tile-back        # tile clock tree, routing, final database and GDS
    make tile-views       # tile abstract and timing views, one corner a session
    make top-place        # top synthesis, floorplan and placement
    make top-back         # top clock tree, routing, final database and GDS
    make tile-eco         # ECO on the routed tile, in place of tile-final (its route did not converge)
    make tile-eco-swap    # threshold-voltage swaps on the routed tile, no wire touched
    make top-eco          # ECO on the routed top, in place of top-final (not yet run)
    make coverage         # line and branch coverage of the RTL by every bench run
    make views            # hand-off views of both levels
    make model            # Murphi models of the frame engine
    make signoff          # every level, then the sign-off command

CI runs `.ci/run`: both levels' function checks, the coverage measurement and its
self-test, the tile flow through placement, the floorplan and scan checks, the tile views,
top synthesis, the four-state check and `signoff run --early` on both levels. The tile's
clock tree, routing and full sign-off are outside CI: on this machine they took 45 to more
than 60 minutes to GDS, which with the rest would leave CI too little of its 180 minutes.
`make tile-back tile-views tile-signoff-ci` runs them by hand.
