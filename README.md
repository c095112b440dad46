# Wurren-CLB

Wurren-CLB is the embedded programmable fabric of a server SoC, built in ASAP7 at 850 MHz.
Eight identical logic tiles (`clb_tile`, hardened once and placed eight times) sit in a
2 x 4 array inside the top level `clb_fabric`, which holds the configuration controller with
its APB slave and clock crossing, the SEC-DED scrubber, the inter-tile routing switches and
two 256-bit SoC streams. Each tile has two clusters of 12 logic modules (fracturable LUT6,
two full adders on a carry chain, four registers) behind one-hot crossbars, configured by
48 frames of 64 data and 8 check bits.

![routed tile](runs/clb_tile_routed.png)

The routed top with its eight tiles (run 35 after the ECO, M7 in pink over the tiles, M6 in
the bands and channels) is in runs/clb_fabric_routed.png, and top run 41 as detail-routed,
before any ECO, in runs/clb_fabric_routed_41.png (written by flow/clb_fabric/picture.tcl).

The design is **not signed off**. The last whole sign-off of the top is clb_fabric_6 (top run
35 without the ECO, recorded), which failed only on two pending rows that had nothing left
under them and were then removed. The machine then came back without its build folder, so
every database was made again from the committed files:

- The tile, rebuilt by `make signoff-tile-build` in 58 minutes (its detailed routing now at
  14 threads, 36 minutes), signs off OPEN with every figure of clb_tile_10 (tile_route_9,
  clb_tile_14); `make check-equiv-tile` and `make check-loops` pass on it (equiv_tile_10,
  loop_timing_15). Built again by its stages after a Makefile change, it gave the same
  figures (tile_route_10, clb_tile_15).
- `make signoff` reruns only the stages that a change reaches: build stages leave the
  sign-off's configurations, the benches and (for the tile) the top's flow files out of their
  keys, and the top's stages follow the tile's views, not its sign-off.
- The top was placed for the first time with the tile views that limit the tile inputs and
  with the platform's wire in every stage (runs 39 to 41, runs/top_route.rst). A switch
  register upsized into its row's end cap stopped placement, so the switch registers' sites
  are now sized for the widest scan flop. The first global route now has 30 congestion
  iterations (run 39: 30 overflow left; run 40: none). The global-route stage's calibrated
  repair had cost run 40 its setup (+4.8 to -80.4 ps), so the stage now repairs setup after
  it: run 41 ends at +5.0 ps setup and +10.0 ps hold on the global routes, with no overflow
  and no pin over a limit with the calibrated wire.
- Run 41 was detail-routed from no overflow: 41 violations after 20 passes, 33 of them on M6
  and V6 in the channel between the tile columns at the tiles' edges (x = 100 to 140 um,
  y = 220 to 260 um), the spot where runs 37 to 39 overflowed (top_route_41d). With the
  extracted wires it misses setup by 71.7 ps on switch register inputs from tile outputs and
  hold by 2.4 ps, with 5 slew pins; the ECO's session repaired that to +6.1 ps and +10.0 ps
  by sizing and hold buffers, and was stopped in its routing for the session's end
  (top_eco_41). Run 41 has no GDS or sign-off.
- Run 41 was made by hand from run 40's tree after the hook changed. The top's stages, run
  from synthesis after the Makefile changes that followed, reproduced it through global
  route and detailed route with every figure the same (top_route_42, top_route_42d), so the
  stamps now cover the top up to detailed routing, and `make signoff` goes on with the ECO.
  That ECO (top_eco_43) did not converge: its routing had 65 violations after 16 passes
  and 330 after 20, and its reroute round stopped on a tile pin without an access point
  (DRT-1231) at 1,739; it was stopped with no database. 18 of the routed top's 41
  violations lie on the tile edges of that channel (drc_probe_42).
- The earlier top databases (top_final_35e after the ECO: 40 routing violations, 22 LVS
  shorts, 177 slew pins with the tile views that limit the tile inputs, clb_fabric_7v) went
  with the build folder; their figures stay in the tables below and in `signoff/pending`.

RTL freeze is declared in runs/rtl_freeze.rst at commit f7f5c88, with one later change
listed there. Every open item is listed in `signoff/pending` with its figure.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Fabric clock, tile, routed | 1.176 ns, both modes, SS and FF | setup +7.4 ps (SS), hold +5.9 ps (FF), both modes, after 7 and 27 threshold-voltage swaps on the routed tile; the rebuilt tile gives the same | signoff clb_tile_10, clb_tile_14 |
| Tile clock tree | skew and latency reported | skew 32.5 ps, latency 214.9 ps (SS), port skew 21.7 ps | signoff clb_tile_10 |
| Top clock tree | every top register within 5% of the period (58.8 ps) of the mean arrival, clock slew at most 60 ps at TT | routed top of run 35: sign-off's clocks check passes, port registers within 41.7 ps of the mean at SS, clock slew at most 34.5 ps at TT | signoff clb_fabric_6 (runs/top_route.rst) |
| Fabric clock, top, at global route | 1.176 ns, SS and FF | setup +5.0 ps, hold +10.0 ps on global-route parasitics after the stage's repair, the calibrated repair and the setup repair after it; 3,606 hold buffers after the tree; no pin over a limit with the calibrated wire; 0 overflow (tile views of tile_route_9) | top_route_41 |
| Fabric clock, top, placed | WNS no worse than -59 ps at placement | +119.8 ps with ideal clocks, BUFx2 port buffers and the narrow tx box (top_place_29: +50.6 ps; top_place_27: +25.2 ps) | top_place_30 |
| Fabric clock, across the boundary, placed | WNS no worse than -59 ps | setup +7.5 ps (SS), hold -1.1 ps (FF), ideal clocks; timed without wire parasitics (the fault traced in runs/checks.rst) | `make top-flat-timing` (top_place_10) |
| Fabric clock, across the boundary, routed | 1.176 ns, both modes, SS and FF | after the ECO: func setup -147.4 ps and hold -4.2 ps (SS) through a tile input whose slew the tile's view did not limit (the views of tile_views_12 do, and sign-off then counts it, clb_fabric_7v); func FF and shift met (open). Before the ECO: func setup -7.9 ps, hold -9.8 ps (SS) and -13.9 ps (FF), the top's own paths | `make flat-timing-final` (flat_final_35e, flat_final_35) |
| Fabric clock, top, routed | 1.176 ns, both modes, SS and FF | with the ECO: setup +6.1 ps (SS, func), hold +8.0 ps (FF), every mode and corner met with the tile's timing view (routing still open, see below), but flat timing misses setup by 147.4 ps at SS through a tile input (flat_final_35e), which sign-off sees as a slew miss with the tile views of tile_views_12 (clb_fabric_7v); without the ECO setup -7.9 ps and hold -13.9 ps | signoff clb_fabric_7p (partial), clb_fabric_6 |
| Top routing | no overflow, then GDS | run 41: global route 0 overflow, detailed route 41 violations after 20 passes, in the channel between the tile columns (open); run 35: detailed route 0 violations, and sign-off's routing, LVS and DRC (184 of 920 windows) passed without the ECO, whose routing left 40 violations | top_route_41d, top_route_35d, signoff clb_fabric_6, clb_fabric_7p |
| Synchroniser MTBF | at least 1e9 years for all synchronisers together, at SS (specification, Synchronisers) | two-flop synchronisers; request into fab_clk 3.6e23 years at its 1,032.6 ps settling time, tau 12.17 ps, with a change on every pclk edge; the pclk side above 1e159 years | settle_41, sync_meta_1 (runs/synchronisers.rst) |
| Frame throughput | one frame every 4 cycles | 4.00 cycles a frame | fabric bench `test=workload` |
| Scrub pass | at most 2,048 cycles | 1,732 cycles | fabric bench `test=workload` |
| Tile size | the trial synthesis figure in the specification (Size) | 25,621 cells synthesised at N = 12; size check passes at 24,320 without buffers and ties (at most 75,000) | signoff clb_tile_2, size_tile |
| Top size | the trial synthesis figure in the specification (Size) | 35,879 synthesised; size check passes at 33,248 without buffers and ties (at most 42,000) | `make top-synth` (top_place_10), size_top |
| Tile utilisation | 52% at placement | 49.2% placed, 55.9% routed, 85.32 um square | tile_place_8, signoff clb_tile_9 |
| SLVT share | at most 32% of cells | tile 19.7%, top 2.6%, fabric 17.0% of 275,843 cells | `make check-vt` (vt_35) |
| Static IR drop, tile | 0.5% of the 3% budget | 0.322% (2.26 mV) at the workload's power, 6.86 mW | signoff clb_tile_9 |
| Static IR drop, fabric | 3% at 1.25 times peak in every instance | final top of run 35 at the fabric bench's accumulate window: top grid 1.261% at peak, worst u_tile_3 0.930% at peak and 1.162% at 1.25 times peak with its own drop | `make top-ir` (top_ir_35) |
| Frame read latency | at most 5 cycles | 4 cycles on every read of all 11 runs (monitor in the probe build only) | `make bench-top-probe` (tb_latency_probe) |
| Configurable loops, timed opened | setup and hold met through every arc that the timer cuts | setup +5.4 ps at SS in func through 1,060 cut arcs, FF and shift met, after 27 swaps chosen with the loops opened | `make check-loops` (loop_timing_14; loop_timing_12: -49.3 ps) |
| Line and branch coverage | 90% each | 98.0% and 96.8% before exclusions, 100% after three | `make coverage` |
| Mutants | 85% overall, 70% control | tile 100%, fabric 86.7% and 75% | signoff clb_tile_2, `make function-top` |
| Sign-off | SIGNOFF PASS at both levels | tile OPEN: 25 checks pass, equiv and constrained open on 'tool:' rows with make check-equiv-tile and make check-loops standing in, both passing; top without the ECO FAIL on the lvs and drc pending rows, under which nothing fails (rows now removed), with slack, electrical and levels open, 24 checks pass; top with the ECO (timing and layout checks only) passes slack, clocks, parasitics and placement, with routing (40 violations) and electrical open: 177 slew pins at SS with the tile views that limit the tile's inputs (45 without), 1 capacitance | signoff clb_tile_10, clb_fabric_6, clb_fabric_7p, clb_fabric_7v |

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | testbenches and reference models of the tile and the fabric |
| `model/` | Murphi models of the frame engine (`make model`, outside CI) |
| `constraints/` | SDC for each level and mode |
| `flow/` | OpenROAD-flow-scripts settings and the project's own hooks |
| `scripts/` | project checks: floorplan, four-state, scan shift, SLVT share, flat timing, IR report, synchroniser metastability |
| `signoff/` | sign-off configurations and the locked limits |
| `designs/` | design files for the sign-off command |
| `doc/` | specification, interface, integration notes, verification, design review |
| `runs/` | run table, run records and layout pictures |

## Tools

The build needs the tools installed on the machine: OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD and OpenSTA, Yosys with its slang front end, Verilator, Icarus Verilog,
KLayout, rumur (for `make model`), and ngspice 45 with the kit's transistor netlists, SS
models and compiled BSIM-CMG model (for `make metastability`). The project's sign-off is the installed command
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
    make top-eco          # ECO on the routed top, in place of top-final
    make top-eco-reroute  # the ECO's routing violations routed again, with slew upsizing
    make coverage         # line and branch coverage of the RTL by every bench run
    make bench-top-probe  # the fabric bench with the frame read latency monitor
    make check-loops      # the routed tile timed with every breakpoint opened
    make loop-hops        # breakpoint hop delays of the routed tile, for a configuration tool
    make views            # hand-off views of both levels
    make metastability    # resolution time constant of the synchroniser flop at SS (ngspice)
    make model            # Murphi models of the frame engine
    make signoff          # every level, then the sign-off command

`make signoff` can be stopped at any point and started again. Each of its stages runs through
`scripts/stage.py`, which writes a stamp in `build/stamps` once the stage has ended with exit
0 and its outputs exist. The stamp's key covers the stage's command and the make variables
given on the command line, the content of the tracked files under `rtl/`, `flow/`,
`constraints/`, `scripts/`, `signoff/`, `designs/` and `tb/` and of the Makefile, the versions
of the tools with the content of the OpenROAD-flow-scripts flow, and the stamp of the stage
before. A stage is skipped while its key is unchanged and its outputs still have the recorded
SHA-256, so a fresh checkout with the same content goes on after the last finished stage.
Edits to `doc/`, `runs/` and this file rerun nothing, while any other change to a tracked
source reruns every stage from tile synthesis. `make -n signoff` tells for each stage whether
it would run, without running any, and removing `build/stamps` starts the sign-off afresh. The
targets run by hand neither read nor write stamps.

CI runs `.ci/run`: both levels' function checks, the coverage measurement and its
self-test, the tile flow through placement, the floorplan and scan checks, the tile views,
top synthesis, the four-state check and `signoff run --early` on both levels. The tile's
clock tree, routing and full sign-off are outside CI: on this machine they took 45 to more
than 60 minutes to GDS, which with the rest would leave CI too little of its 180 minutes.
`make tile-back tile-views tile-signoff-ci` runs them by hand.
