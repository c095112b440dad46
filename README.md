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

The design is **not signed off**. The top's last full route and sign-off is run 22 (clb_fabric_2,
SIGNOFF FAIL). Since then:

- The top's fab_clk distribution is built by the flow from the floorplan
  (`clock_trunk.tcl`, `clock_balance.tcl`; the specification's clocking section): an H-tree
  trunk in the channels to an end node under each tile's clock pin, the flow's own leaves
  and branches, a copy of each clock gate beside each group of its registers, and delay
  cells after the tree that bring every leaf and tile pin to one arrival. The global route
  stage balances the trunk's levels, its end nodes and the groups again on its own
  parasitics (`grt_balance.tcl`), since the router does not lay every trunk net as drawn.
- Port buffers at both levels are now BUFx2: `buffer_ports` had taken the HB delay cells,
  freed for hold repair, as the smallest buffer. The tx box in the west strip is as wide as
  its members need and holds the tx output port buffers. Top run 31, from the floorplan with
  tile_route_8's views, places at +39.3 ps (top_place_31), and its global route stage ends
  with setup +7.3 ps and hold +4.9 ps and 58 overflow (top_route_31; 290 in top run 29 before
  the tx box change, runs/top_route.rst). Detailed routing starts only from zero overflow (`make top-route`
  refuses otherwise), so the top has not been routed again.
- The tile is rebuilt with BUFx2 port buffers and its setup repair after the tree run with
  the configurable loops opened at their breakpoints (tile_route_8, picture above). After
  seven threshold-voltage swaps its sign-off (run clb_tile_9, recorded) is SIGNOFF OPEN: 25
  checks pass, among them lvs, drc, electrical, slack (setup +7.4 ps, hold +5.9 ps), clocks,
  IR and gate-level simulation, and only equiv and constrained stay open on their 'tool:'
  rows, tried again with signoff 1.6d.
- The timer's loop cuts are shown to be a fault of the timer on a twelve-cell ring
  (tests/cases/timer_loop_ring), and `make check-loops` stands in for the constrained
  check. It still fails, at -49.3 ps on 27 endpoints at SS in func (loop_timing_12; -152.0 ps
  on tile_route_7), because the global route stage's repair and the ECO still repair with
  the timer's own cuts (runs/tile_breakpoints.rst).

RTL freeze is declared in runs/rtl_freeze.rst at commit f7f5c88, with one later change
listed there. Every open item is listed in `signoff/pending` with its figure.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Fabric clock, tile, routed | 1.176 ns, both modes, SS and FF | setup +7.4 ps (SS), hold +5.9 ps (FF), both modes, after 7 threshold-voltage swaps on the routed tile | signoff clb_tile_9 |
| Tile clock tree | skew and latency reported | skew 32.5 ps, latency 214.9 ps (SS), port skew 21.7 ps | signoff clb_tile_9 |
| Top clock tree | every top register within 5% of the period (58.8 ps) of the mean arrival, clock slew at most 60 ps at TT | after the tree fab_clk registers 609 to 643 ps at SS (top_route_25); on the global routes, balanced again, leaves 678.7 to 724.7 ps and tile pins with their view 690.5 to 708.9 ps at SS; not yet routed or signed off | top_route_25, top_route_31 (runs/top_clock.rst, runs/top_route.rst) |
| Fabric clock, top, at global route | 1.176 ns, SS and FF | setup +7.3 ps, hold +4.9 ps after the stage's repair on global-route parasitics, 2,174 hold buffers after the tree and 253 at global route (tile_route_8's views) | top_route_31 |
| Fabric clock, top, placed | WNS no worse than -59 ps at placement | +119.8 ps with ideal clocks, BUFx2 port buffers and the narrow tx box (top_place_29: +50.6 ps; top_place_27: +25.2 ps) | top_place_30 |
| Fabric clock, across the boundary, placed | WNS no worse than -59 ps | setup +7.5 ps (SS), hold -1.1 ps (FF), ideal clocks | `make top-flat-timing` (top_place_10) |
| Fabric clock, across the boundary, routed | 1.176 ns, both modes, SS and FF | func: setup +18.5 ps and hold -259.5 ps (SS), hold -165.4 ps (FF); shift: hold -81.8 ps (SS), -62.6 ps (FF) (open) | `make flat-timing-final` (top_route_22, tile_route_6) |
| Fabric clock, top, routed | 1.176 ns, both modes, SS and FF | setup -314.6 ps (SS, 406 endpoints, tile 6's routing outputs, its clock pin 250 ps late), hold -134.6 ps (FF, 1,106 endpoints, tx entries into tx_data), after 1,050 hold buffers (open) | signoff clb_fabric_2 |
| Top routing | no overflow, then GDS | global route 58 overflow after the stage's repair (first route 25; 35 in the channels, 14 in the west strip); not detail-routed since (open); run 22: 10,755 overflow, 2,016 violations after six passes | top_route_31, top_route_22g, top_route_22d |
| Frame throughput | one frame every 4 cycles | 4.00 cycles a frame | fabric bench `test=workload` |
| Scrub pass | at most 2,048 cycles | 1,732 cycles | fabric bench `test=workload` |
| Tile size | the trial synthesis figure in the specification (Size) | 25,621 cells synthesised at N = 12; size check passes at 24,320 without buffers and ties (at most 75,000) | signoff clb_tile_2, size_tile |
| Top size | the trial synthesis figure in the specification (Size) | 35,879 synthesised; size check passes at 33,248 without buffers and ties (at most 42,000) | `make top-synth` (top_place_10), size_top |
| Tile utilisation | 52% at placement | 49.2% placed, 55.9% routed, 85.32 um square | tile_place_8, signoff clb_tile_9 |
| SLVT share | at most 32% of cells | tile 19.7%, top 3.7%, fabric 17.0% of 288,828 cells | `make check-vt` (tile_route_6, top_route_22) |
| Static IR drop, tile | 0.5% of the 3% budget | 0.322% (2.26 mV) at the workload's power, 6.86 mW | signoff clb_tile_9 |
| Static IR drop, fabric | 3% at 1.25 times peak in every instance | routed top of run 22: top grid 0.786% at peak, worst u_tile_4 1.040% at peak and 1.300% at 1.25 times peak with its own drop (default activity); sign-off's ir check passes | `make top-ir` (top_route_22), signoff clb_fabric_2 |
| Frame read latency | at most 5 cycles | 4 cycles on every read of all 11 runs (monitor in the probe build only) | `make bench-top-probe` (tb_latency_probe) |
| Configurable loops, timed opened | setup and hold met through every arc that the timer cuts | setup -49.3 ps at SS in func, 27 endpoints through 62 cut arcs (bypass-enable registers to module registers); FF, shift and hold met (open) | `make check-loops` (loop_timing_12 on tile_route_8; loop_timing_11: -152.0 ps) |
| Line and branch coverage | 90% each | 98.0% and 96.8% before exclusions, 100% after three | `make coverage` |
| Mutants | 85% overall, 70% control | tile 100%, fabric 86.7% and 75% | signoff clb_tile_2, `make function-top` |
| Sign-off | SIGNOFF PASS at both levels | tile OPEN: 25 checks pass, equiv and constrained open on 'tool:' rows with make check-equiv-tile and make check-loops standing in (the latter fails); top FAIL (run 22) | signoff clb_tile_9, clb_fabric_2 |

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
`signoff`; only its SIGNOFF PASS counts as signed off. Two of its items are open as faults of
the command itself ('tool:' rows in `signoff/pending`), each with a smaller check of the
project's own in its place: the timer's loop cuts in the tile (`make check-loops`), and
the tile's equivalence of the routing outputs (`make check-equiv-tile`).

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
    make tile-eco-loops   # swaps for the paths through the configurable loops, chosen with them opened
    make top-eco          # ECO on the routed top, in place of top-final (not yet run)
    make coverage         # line and branch coverage of the RTL by every bench run
    make bench-top-probe  # the fabric bench with the frame read latency monitor
    make check-loops      # the routed tile timed with every breakpoint opened
    make loop-hops        # breakpoint hop delays of the routed tile, for a configuration tool
    make views            # hand-off views of both levels
    make model            # Murphi models of the frame engine
    make signoff          # every level, then the sign-off command

CI runs `.ci/run`: both levels' function checks, the coverage measurement and its
self-test, the tile flow through placement, the floorplan and scan checks, the tile views,
top synthesis, the four-state check and `signoff run --early` on both levels. The tile's
clock tree, routing and full sign-off are outside CI: on this machine they took 45 to more
than 60 minutes to GDS, which with the rest would leave CI too little of its 180 minutes.
`make tile-back tile-views tile-signoff-ci` runs them by hand.
