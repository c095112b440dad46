Tile clock tree, routing and GDS
================================

The tile was taken from its placed database to GDS in runs tile_route_1 to tile_route_5,
with the clock tree built by the flow's tree builder, timing repair after the constraints
are read again (so that the port budgets count from the registers' mean arrival), global
and detailed routing on M2 to M6 with the reserved M6 bands left open, fill and GDS.

Clock tree
----------

The first tree stopped in legalisation (DPL-0036, 60 clock buffers unplaced). The tree
builder put the frame stores' clock buffers inside the slot regions, and the legaliser keeps
ungrouped cells out of every region. Each detailed placement after placement now first adds
such cells to the slot that holds them (``flow/clb_tile/adopt.tcl``).

``report_clock_latency`` then read 124 to 274 ps, 150 ps of skew. That spread mixes the
corners: the minimum is the fast corner's and the maximum the slow one's. At the slow corner
alone the mean arrivals (early and late averaged) lay between 200 and 260 ps, with gated and
ungated registers at 234 and 245 ps on average, so no balancing step was added.

Hold repair after the tree added 3,532 buffers at a hold margin of 15 ps, almost all on the
scan chains' hops, where the SI hold time and the 8 ps uncertainty leave no slack at all.
The margin was lowered to 8 ps, which covers the 4 to 6 ps by which flat timing reads hold
inside a block worse than the block alone, and 2,358 hold buffers remain (run tile_route_5).

Scan enable
-----------

Sign-off holds ``scan_en`` by case analysis, so the flow would never repair the chains'
shift paths. The flow's constraints leave it free (``CLB_SCAN_FREE``), which first also left
``test_mode`` free and timed false paths from it through the LUTs to ``carry_out`` at -567 ps.
``test_mode`` is held again, and the paths from ``scan_en`` to the scan muxes and clock gates
are not timed in the flow. Placement was redone, because the placed database had been built
with ``scan_en`` constant, and its 3,800 SE pins hung on one unbuffered port buffer
(40 ns slew at global route).

Results
-------

=====================  ==================  ======================
Stage                  Setup WNS / hold    Cells, area
=====================  ==================  ======================
after the tree         0.0 / +7.7 ps       2,358 hold buffers
global route           +8.8 / +7.7 ps      30,897, 4,023 um2, no overflow
detailed route         0 violations        after 21 iterations, 172 mm of wire
final (flow report)    +15.2 / +2.6 ps     utilisation 58.2%
sign-off, SS and FF    +11.2 / +4.9 ps     signoff run clb_tile_1
=====================  ==================  ======================

Detailed routing started with 16,555 violations and took 21 iterations, the last seven
on one short between two nets of a crossbar input multiplexer in slot 2 of cluster 1. The
run took about 45 minutes at 8 threads. Global route used 51% of M2 and 45% of M3.

Sign-off (run clb_tile_1) passed slack, clocks, electrical, corners, parasitics, routing,
drc, lvs, grid, placement, crossings, rtl, coverage and mutants. It failed gatesim, power
and ir because the tile bench still required ``scan_out`` to be zero, as it is in the RTL,
while the layout connects the chains; the check was taken out of the bench. structure
failed on the configurable loops, which are now listed under ``[[allow]]`` with the
breakpoints that cut them. equiv reports 96 routing outputs as different from the
synthesised netlist, while rtl, which compares the same layout netlist with the RTL, passes.
Each routing output port of the synthesised netlist is a net of a configurable loop, and
the comparison reads it from its driver, while in the layout the same gate reaches the port
through repeaters and a port buffer, and the port reads the loop's cut. Cut at the same
instances in both netlists, every output agrees (``make check-equiv-tile``), so the item
stands as a tool row in ``signoff/pending``.

The flow's constraints changed after run tile_route_5: the flow no longer times the paths
from ``scan_en`` (commit bcb301f), which sign-off never times. A rebuild from a clean clone
at 1375769 started detailed routing with 16,494 violations instead of 16,555, so its
database differs slightly from the one signed off here. That rebuild was stopped in its
sixth routing iteration, after more than 50 minutes on a shared machine, and its figures
were not used.

Rebuild on the replaced machine
-------------------------------

The build machine was replaced, and the tile was built again from a clean checkout at
d012114 (runs tile_place_7 and tile_route_6). Placement matched the earlier build (setup
+7.5 ps with ideal clocks, 26,224 cells, SLVT 22.0%). Detailed routing needed 28 passes and
4 h 25 min at eight threads (16,494 violations after the first pass, then 4,937, 4,601,
1,181, 745 and down to a single violation for six passes before the last), where the
earlier build took 21 passes and under an hour. The flow's final report reads setup
-33.5 ps at SS with its own extraction; sign-off's figures are in runs/signoff.csv.

The views were written from the routed tile, one corner a session. Their clock tree path
at SS is 200 to 269 ps; the views written from the tile after its tree, with which the
rebuilt top was placed and given its tree, read 220 to 300 ps. The abstract from the routed
tile is byte for byte the one written after the tree.

``signoff run`` in full on the rebuilt tile (run clb_tile_4, signoff 1.6d, 13 minutes at
eight jobs, recorded in runs/signoff.csv) ended SIGNOFF FAIL: 21 passed (lvs, drc, routing,
clocks, ir, power 7.37 mW, rtl, mutants, coverage and the rest); failed gatesim, slack and
electrical; open equiv and constrained:

- slack: setup -31.9 ps at SS in func on 7 of 174 output endpoints, worst from
  ``u_cluster_1/g_slot[9].u_module/bypass_enable`` to ``rt_e_out[36]``; hold +0.8 ps. The
  earlier build passed at +11.2 ps.
- electrical: 25 pins over the 0.32 ns slew limit at SS (worst 0.482 ns on
  ``u_cluster_1/g_slot[10].u_module/_412_/B``), 22 at TT and 12 at FF, in both modes.
- gatesim: the final netlist's runs from the third random start stopped in the settle
  region on a loop with no delay (7 of 14 items), as the top's did: the tile bench left
  ``test_mode`` low at power-up. The bench now holds it high until its first reset ends,
  and gatesim then passed alone on the same tile (14 of 14 items, run clb_tile_gatesim).
- equiv: the tool row was tried again with this version of the command, and the same 96
  routing outputs are reported as different; ``make check-equiv-tile`` stands in.

ECO stage on the routed tile
----------------------------

``make tile-eco`` runs the shared ECO stage (``flow/common/eco.tcl``) on tile_route_6's
database. With extracted parasitics it read setup -33.5 ps and 25 slew misses, resized 14
cells (+5.2 ps by its own estimate), added 2 hold buffers and, with the case analysis on
``test_mode`` lifted for design repair, 3 buffers on that net, which carries every one of the
25 slew misses. It then removed the wires of the 375 nets that these changes touched.

The first attempt's detailed route reached 444,036 violations 30% into its first pass
(tile_eco_1), with or without the guides of the untouched nets. The cause was the
extraction itself: ``extract_parasitics`` rewrites every routed wire in tree order and drops
the router's patches. On the routed database alone, with no ECO step, one 20 um square went
from 9 DRC markers to 41,019 (``drt::check_drc``), and net4's wire from 26 operations with
two M2 patches to 4 with none. The flow never showed this because ORFS writes 6_final.odb
before it extracts. The stage now keeps each routed wire aside while extraction runs and
puts it back afterwards.

==========================================  ==========================================
ECO detailed route                          Violations
==========================================  ==========================================
wires as extraction left them (tile_eco_1)  444,036 at 30% of the first pass, stopped
wires kept through extraction (scratch)     2,002 after pass 1, 938 after pass 2
wires kept through extraction (tile_eco_2)  2,002 after pass 1, stopped in pass 2
==========================================  ==========================================

The first three passes each visit the whole tile, about 40 minutes at six threads, so the
route was stopped to give the cores to the top's detailed route. The ECO'd tile has not been
routed to the end, extracted or signed off, and its timing and slew after routing are not
known.

tile_eco_3, a full route after the ECO, ran ``ECO_ROUTE_ITER=20 make tile-eco`` at six
threads with the same repair. Its detailed route went from 1,954 violations after pass 0 to
934 and 853 after passes 1 and 2, each pass about 20 minutes. The original route had taken
28 passes to reach zero, so this one was stopped in pass 3.

Threshold-voltage swaps alone (``make tile-eco-swap``)
------------------------------------------------------

Every setup miss of the routed tile is on the output paths from ``bypass_enable``. Moving a
cell from the LVT to the SLVT flavour keeps its footprint and pins, so no wire needs to
move. With ``ECO_SWAP_ONLY=1`` the stage lets the repair choose swaps only
(``repair_timing -sequence vt_swap``). It checks that each swapped cell kept its place, its
size and every pin shape, and writes the list to ``5_4_eco_swaps.txt``.
``flow/common/eco_swap_apply.tcl`` then makes the swaps on ``5_route.odb`` in a session with
only the database loaded, and checks that every net kept its wire.

Two faults were found on the way:

- Without an incremental global route open, the first swap crashed the session inside the
  global router's database callback (signal 11 in ``GlobalRouter::addDirtyNet``).
- With one open, the swapped cells' nets lost their wires. Sign-off's routing and lvs checks
  of that database found 39 nets open, ``test_mode``, ``rt_e_out[5]`` and ``rt_e_out[36]``
  among them (run clb_tile_5, stopped once this was seen). A bare session on the same
  database swapped a cell and kept every wire, so the swaps are now made there.

On the same occasion, the stage's extraction step was given a guard: before copying each
routed wire aside, it drops any global-router wire still held in that slot. None was found
on this database ("0 routed nets' global wires dropped").

==========================================  ================  ================
tile_eco_4 (swaps on tile_route_6)          before            after
==========================================  ================  ================
cells swapped, LVT to SLVT                  -                 17
setup WNS, SS, extracted (flow's estimate)  -33.5 ps          +6.8 ps
hold WNS (flow's estimate)                  -1.5 ps           -1.5 ps
slew misses                                 25                25 (test_mode)
nets without a wire                         0                 0
==========================================  ================  ================

The 17 cells are the bypass-enable registers, NOR2, NAND2 and OA21 gates of slots 0, 1, 7, 9
and 10 of cluster 1, and the output buffers of ``rt_e_out[5]`` and ``rt_e_out[36]``. The slew
misses on ``test_mode`` need buffers, and those need the full stage and its route. They stay
open.

Sign-off of the swapped tile (run clb_tile_6, ``signoff run signoff/clb_tile.toml -j 4
--record``) ended SIGNOFF FAIL with 22 checks passing, routing, lvs, drc, gatesim, mutants,
ir and clocks among them. Setup is +8.4 ps and hold +0.8 ps. The slack check failed only on
its pending row, which no longer had anything to cover; that row is removed, and the slack
check alone then passed 30 of 30 items (run clb_tile_6_slack). Still open: equiv (the tool
row), electrical (the 25 ``test_mode`` pins) and constrained (the timer's loop cuts).

Rebuild with hold cells, buffered test_mode and band guards (tile_route_7)
--------------------------------------------------------------------------

The tile was built again from synthesis with three changes:

- The HB delay cells are free for hold repair. The platform's ``*xp*`` pattern had barred
  them with the weak xp logic cells, so the project now lists the weak cells by name for
  both levels (``flow/cells.mk``). HB4xp67 takes the area of a BUFx4 and gives several times
  its delay.
- ``test_mode`` is buffered by the placement's design repair, with its case analysis lifted
  for that step (``flow/common/uncase_repair.tcl``), as at the top. The routed tile of
  clb_tile_6 had 25 pins on it over the slew limit.
- The tile keeps two M6 tracks clear on each side of every reserved band, beyond what its
  abstract shows, so that the top's wires on a band's outer tracks get end-of-line room.
  The floorplan check now expects keep-outs over 34 of every 90 tracks (38.1% of the height).

=====================================  =====================  =====================
Figure                                 tile_route_5 / 6       tile_route_7
=====================================  =====================  =====================
hold buffers after the tree            2,358                  about 1,625
area added by hold repair              not recorded           4.5%
utilisation placed / global route      50.3% / 58.2%          50% / 56.2%
global route overflow                  0                      0
detailed route, first three passes     16,494 4,937 4,601     17,787 5,696 4,890
detailed route passes to 0 violations  21 / 28                13
slew misses after routing              25 (test_mode)         0
setup / hold at sign-off               +8.4 / +0.8 ps         +4.6 / +3.6 ps
sign-off                               clb_tile_6: FAIL       clb_tile_8: OPEN
=====================================  =====================  =====================

Of the 1,628 hold buffers in the tile after its tree, 1,551 (95%) are on scan hops, 75 on
the frame port's input registers and 2 inside the clusters. The chains are stitched by
place inside each slot region, so a hop joins two neighbours on one leaf or on two leaves
of one region, and its only delay is the flop's own clock-to-Q. The hold margin of 8 ps
comes on top of the skew between the two leaves. No run at another margin or chain order
has been made, so their separate shares are not measured. One endpoint (a frame register's
scan input in slot 10 of cluster 1) was left at -12.9 ps by the repair.

The routed tile needed the swap-only ECO for setup (tile_eco_5, 19 cells LVT to SLVT). Seven
of the swapped cells are output port buffers that design repair had made HB1xp67: with the
HB cells free, the resizer also takes them as plain buffers. 135 of the 170 output port
buffers of tile_route_7 are HB1xp67 (all BUFx2 in tile_route_6), and the tile's routing
outputs leave later: the top placed with this tile's views reads -71.3 ps on
u_tile_3/rt_w_out[40] (top_place_28) against +25.2 ps with tile_route_6's (top_place_27).
The HB cells must be kept to hold repair alone, and the tile built again.

Sign-off of the swapped tile first failed lvs and drc on a stale GDS (run clb_tile_7): the
flow had judged the GDS of the routed tile up to date after the swaps, so 38 swapped cells
were not in it. The ECO stages now delete the GDS so that it is written again. With the GDS
written again, sign-off run clb_tile_8 (``--record``) ends SIGNOFF OPEN: 25 checks pass,
among them lvs, drc, electrical, slack, clocks, ir, gatesim and mutants, and only equiv and
constrained stay open, on their 'tool:' rows.

tile_route_8: named port buffers and the loops opened for repair
-----------------------------------------------------------------

The tile was placed again from global placement (tile_place_8) with its port buffers named
BUFx2 (``BUFFER_PORTS_ARGS``): ``buffer_ports`` takes the smallest buffer of the libraries,
and with the HB delay cells freed for hold repair that was HB1xp67 or HB3xp67. The setup
repair after the tree ran with the configurable loops opened at their breakpoints
(runs/tile_breakpoints.rst), and the tile was routed and given the swap-only ECO.

=====================================  =====================  =====================
Figure                                 tile_route_7           tile_route_8
=====================================  =====================  =====================
output port buffers                    135 HB1xp67 of 170     BUFx2
placement, utilisation                 50%                    49.2%
hold buffers after the tree            about 1,628            1,606 (1,565 endpoints)
global route overflow                  0                      0
setup / hold at global route                                  +3.9 / +8.0 ps
detailed route passes to 0 violations  13                     12 (2 h 05 min, 8 threads)
threshold-voltage swaps in the ECO     19                     7
setup / hold at sign-off               +4.6 / +3.6 ps         +7.4 / +5.9 ps
utilisation, routed                    56.2%                  55.9%
clock skew / latency at sign-off       26.3 / 215 ps          32.5 / 214.9 ps
IR drop                                0.244%                 0.322%
make check-loops, func SS              -152.0 ps, 43 ends     -49.3 ps, 27 ends
sign-off                               clb_tile_8: OPEN       clb_tile_9: OPEN
=====================================  =====================  =====================

Sign-off run clb_tile_9 (``--record``) ends SIGNOFF OPEN with 25 checks passed; equiv and
constrained were tried again with signoff 1.6d and stay open on their 'tool:' rows (equiv
reports the same 96 routing outputs; constrained lists 1,094 and 1,092 cut arcs).

The loop check improved from -152.0 to -49.3 ps but still fails (loop_timing_12): 27
endpoints miss at SS in func, all through arcs that the timer cuts, worst from the
``bypass_enable`` register of slot 0 of cluster 1 to a module register of slot 10. The
repair at the tree saw these paths with the loops opened and met them on placement
parasitics; the global route stage's repair and the ECO still run with the timer's own cuts,
since the stand-ins' nets would have no global routes, and the routed wires made the paths
longer. Opening the loops in those repairs too is the next step.
