Top clock tree and routing
==========================

The top was built again from synthesis with the routed tile's views (clock tree path 196
to 234 ps at SS, 118 to 144 ps at FF), then taken through its clock tree, routing and GDS.
The tree builder balances the tiles' clock pins, through their views' insertion delay,
against the top's registers. That part works: the tile pins arrive at about 360 ps and the
top's registers at about 600 ps on average at SS, so the tiles' own registers (pin plus
216 ps) and the top's share one mean arrival.

Skew among the top's registers
------------------------------

The top's registers themselves spread widely. At the slow corner, with early and late
arrivals averaged, the trial tree (top run 3, provisional tile views) put them between 520
and 750 ps:

==================  =======  ========  ========  ========
Group               Flops    Min, ps   Mean, ps  Max, ps
==================  =======  ========  ========  ========
u_stream_tx         1,804    519       590       679
u_stream_rx         1,032    535       589       707
u_sinks             1,192    564       631       736
u_switch_0 to _7    456-528  555-562   607-669   683-754
u_engine            251      589       619       672
==================  =======  ========  ========  ========

Single leaves behind long clock wires took up to 186 ps for their last stage, and the
ungated registers' tree sits behind a string of seven delay buffers that the builder sized
against the clock gates and the tiles. Sink clustering of 10 to 20 sinks, a buffer distance
of 30 to 40 um and level balancing all left the spread between 190 and 260 ps. Taking two
of the delay buffers out moved the ungated mean to the gated one without changing the
worst hold slack (-226 ps), so the spread lies inside the groups, not between them.

Hold on that tree failed at 8,586 endpoints before repair (-307 ns in all), 4,972 of them
scan-in pins of chain hops and 3,073 functional D pins. Repair with the default buffer cap
stopped at RSZ-0060; with the cap raised and the HB delay cells allowed it inserted 15,511
hold buffers (top run 8), left -123 ps, and global routing then overflowed over the tiles,
where only the reserved M6 tracks cross. That run was stopped.

The top's timing repair now works on setup alone, and hold at the top stays open until the
tree is rebuilt. The candidates are a trunk from the centre of the die with the clock gates
placed beside their registers, and scan chains re-stitched by clock leaf after the tree.

Clock gate enable
-----------------

The tx output register's clock gate sat on the tree that is balanced to the tiles' pins,
about 250 ps ahead of its registers, and its enable follows ``tx_ready`` within the cycle.
Its gating check missed by 150 ps after the tree (top run 4). The register now loads through
its D inputs (commit f7f5c88). The other clock gates' enables come from registers.

Placement
---------

Detailed placement stopped at DPL-0033 with a switch register over the edge tap of a row
beside tile 1 (top run 6). The switch registers are fixed beside their tile pins before
placement, at the width of the plain flop, and the scan swap keeps the left edge, so the
wider scan twin reached into the tap. The registers now get the sites of their scan twin.
The placement improver is off for the top as well.

Global routing
--------------

With hold left to a later tree, global routing still overflowed (top runs 9 and 10). In
run 8 the congestion report listed more than 20,000 overflowing cells (it stops at 20,000),
17,952 of them over the tiles, 410 on their edges and 1,638 in the channels and strips, in
both directions alike. Over a tile the top has only M7 upright and the reserved third of M6
across, and the tiles' M7 straps take part of M7. Run 10 kept the overflow
(``-allow_congestion``) but the router went on relaxing the clock nets' non-default rule
and repeating its extra iterations for more than 20 minutes, and was stopped. The top was
not detail-routed in this pass, so it has no GDS and no full sign-off run yet.

A single global route pass on the tree database with no congestion iterations shows where
the demand lies (overflow in track units)::

    Layer   Resource   Demand    Usage    Overflow
    M2        493748   224827   45.53%      19554
    M3        638000   380901   59.70%      18963
    M4        497616   172339   34.63%       9716
    M5        463043   239215   51.66%       8821
    M6        459746   191823   41.72%      13284
    M7        631684   495399   78.43%     223280
    Total    3183837  1704504   53.54%     293618

Three quarters of the overflow is on M7, the only upright layer over a tile. The cause
turned out to lie in the router's model of the tile, not in the demand (see Global routing
over the tiles, below).

Placement with the routed tile's views
--------------------------------------

Placed again with the routed tile's views (top_place_3), the top misses setup by 68.5 ps
with ideal clocks, against the -59 ps allowed at placement. Every miss is on the path from
``tx_ready``, which arrives at 45% of the period, through the load enable to the 256 D
inputs of the tx output register, spread along the west strip::

    530.00  530.00 ^ input external delay
     89.52  655.99 ^ place14133/Y (BUFx10_ASAP7_75t_L)
    102.05  962.52 v place10040/Y (BUFx10_ASAP7_75t_L)
    109.10 1071.62 v place10032/Y (BUFx3_ASAP7_75t_L)
            1186.51   data arrival time
            -68.51   slack (VIOLATED)

Before f7f5c88 the same enable went to one clock gate, whose check failed once the tree
existed. The fix belongs in the tx unit: ``tx_ready`` should reach only a few control
registers, with a skid register in front of the output so that the data registers load
from registered enables.

Global routing over the tiles
-----------------------------

The global router merges a block's obstructions on one layer into a single box. The tile
abstract's fifteen M6 obstructions, which leave the reserved bands open, therefore blocked
all of M6 over every tile, and the router's check of the layers above and below a blocked
layer took away most of M7 there as well. Probes on the placed top of run 10, one global
route pass each with no congestion iterations, showed it (track units, M7):

=========================================  ==========  ==========  ==========
Tile model                                 Resource    Overflow    Total
=========================================  ==========  ==========  ==========
abstract as written                        631,684     210,248     260,248
abstract without the M6 obstructions       1,272,760   372         8,553
same, with the bands as top obstructions   1,272,760   486         36,925
=========================================  ==========  ==========  ==========

The top now reads a router's copy of the abstract without the M6 obstructions
(``flow/clb_fabric/route_abstract.py``, made again by every top stage that reads it) and
places the same bands as its own routing obstructions after the grid
(``flow/clb_fabric/tile_bands.tcl``), which both routers honour one box at a time. The
abstract that sign-off and the hand-off read is unchanged. The router's cells are 0.57 um
high, so it counts only about half of each 1.92 um band's 30 tracks, and M6 gets no further
reduction in the router's settings (``flow/clb_fabric/fastroute.tcl``).

With the channels widened from 7.99 to 9.72 um and the tx pins packed around ``tx_ready``
(top_place_4, setup WNS -25.4 ps at placement), the first pass on the placed top left 26,000
overflow, and 20 congestion iterations brought it to 1,900, 1,440 of it on M6.

The tx pins now sit on M4 in a 50 um window around ``tx_ready`` between rows 1 and 2, clear
of the rx pins, which stay beside the tile row that they feed. The tx output register
follows them, so the load enable no longer runs the length of the west strip. The worst
path at placement is still ``tx_ready`` to a tx data register, now 25.4 ps short with ideal
clocks (top_place_4, against -59 ps allowed)::

    530.0  530.0 v input external delay
    101.9  675.1 v place13128/Y (BUFx10_ASAP7_75t_L)
     95.4 1002.9 v place9240/Y (BUFx8_ASAP7_75t_L)
     97.1 1100.0 v place9239/Y (BUFx2_ASAP7_75t_L)
     43.4 1143.4 v _44911_/Y (OA21x2_ASAP7_75t_L)
           -25.4   slack (VIOLATED)

Holding each switch's multiplexer and frames in the channel of its register (top_place_5)
made it worse: 82,000 after the first pass and setup WNS -82.7 ps. Five of the eight
candidates of an east-edge switch come from the tile's west edge, so the placer had put
those multiplexers beside their sources and sent one wire across the tile, where the fence
sent five. The fence was dropped.

The router also relaxed the clock tree's non-default rule one net at a time and repeated all
its congestion iterations after each (top run 11, 13 nets in 25 minutes). The clock nets now
go back to the default rule before global routing (``flow/clb_fabric/pre_grt.tcl``). Run 12
then ended global routing with 3,843 overflow in all, 2,490 of it on M6.

Detailed routing, GDS and the first full sign-off
-------------------------------------------------

Detailed routing on the global routes of run 15 took 12 to 14 minutes a pass at ten and
twelve threads. Run 15's own route, set to 30 passes, was stopped in its second pass, and
run 16 was bounded to five passes so that the final stages and a sign-off run could follow
in this pass:

=====  ==========
Pass   Violations
=====  ==========
0      41,932
1      9,080
2      6,745
3      1,171
4      580
5      491
=====  ==========

The final report stopped on the top's M8 and M9 straps (PSM-0021) until the hook
``flow/clb_fabric/pre_final.tcl`` gave them the extraction rules' resistance, and the GDS
merge needs the routed tile's GDS (``ADDITIONAL_GDS``). The merged GDS holds the top and all
eight tiles.

``signoff run`` on the top in full (run clb_fabric_1 at ec3630c's flow, 26 minutes at ten
jobs, recorded in runs/signoff.csv) ended::

    SIGNOFF FAIL clb_fabric (not signed off): 16 passed; failed: gatesim, equiv, rtl,
    crossings, macros, routing, ir, drc, lvs, slack, clocks, electrical; open: levels

bench, mutants, coverage, power, grid, placement, structure, sdc, constrained and exceptions
passed. Each failed check stands in ``signoff/pending`` with its figure. The causes seen so
far:

- Nets that the flow never repaired with routed parasitics. Repair after global routing was
  skipped (run 12), and the placement estimate had put the tile routing outputs' nets, which
  run up to two tile rows, far below their routed length. Setup misses by 284 ps on
  ``u_tile_5/rt_w_out[5]`` into ``u_switch_5.switched[5]``, and 1,129 pins exceed the slew
  limit. A repair stage on the routed database, with routed parasitics, is the next step.
- The top's clock tree. At FF its registers arrive between 305 and 763 ps (``make
  check-clocks``), hold misses by 427 ps on 4,539 endpoints, most of them scan hops, and two
  tiles share one leaf buffer whose net reached a slew of 745 ps at the tiles' clock pins at
  global route.
- Ground in the rows beside the tiles. The top's M5 straps stop at the tiles' halo exactly on
  the rail line, so the rails of the rows next to a tile take no via to M5 and draw ground
  from their ends. VSS drops 9.49% at (64.4, 14.0) um, against 1.9% for the top grid. The
  grid's halo has to leave the last rail inside the straps.
- The 491 routing violations, which the GDS carries into LVS (51 shorts) and DRC.
- No crossing entries at the top. Entries for the apb bridge's toggles, its held request and
  response, and both resets were added after the run, and crossings then passed alone (7 of
  7 items, run top_crossings).

The project's own scripts on the routed top: scan shift passes through all nine chains
(``make check-scan-top``); the SLVT share is 4.2% of the top's 40,826 cells and 17.5% of the
fabric's 279,354 (``make check-vt``); the IR report names u_tile_4 as the worst instance
(0.750% on the top grid at peak, 1.004% with the tile's own drop, 1.255% at 1.25 times peak)
and fails on the top grid's VSS at 11.3% (``make top-ir``, default activity).

Second pass: scan order, tile clock buffers, grid halo and an ECO stage
-----------------------------------------------------------------------

The build machine was replaced between passes, so both levels were built again from a clean
checkout. Before the routed tile was ready, a scratch top (``top_scratch``, synthesised and
placed with the views of the placed tile, then given its tree with the views of the tile
after its own tree) served to try the changes below. Its figures are estimates at
placement parasitics and not the routed top's.

- Gate-level simulation. The synthesised top's runs from random power-up states stopped in
  the settle region on a loop with no delay (Verilator DIDNOTCONVERGE, every run of
  clb_fabric_1). A random configuration closes loops through module bypasses until the
  first clock edge in reset clears the bypass enable. The fabric bench now holds
  ``test_mode`` high from power-up to the end of its first reset, as the integration notes
  now ask, and all 11 runs on the synthesised top passed (``signoff run --only gatesim`` on
  the scratch top).
- Scan order by clock arrival (``flow/clb_fabric/scan_order.tcl``, after the tree). Each
  fab_clk chain keeps its members; registers of one leaf net stay together and the leaf
  groups run from the latest mean arrival to the earliest. On the scratch tree, hops into a
  register clocked more than 20 ps later fell from 2,179 to 7 across chains 0 to 7 and the
  worst such step from 395 to 27 ps; the scan shift check passed on a database reordered
  in the same way.
- Each tile's clock pin gets a BUFx12f of its own beside the pin
  (``flow/clb_fabric/post_cts.tcl``), where run 11 had two tiles on one leaf net.
- The top grid's halo above and below the tiles is halved (0.54 um), so that the M5 straps
  pass the outer rail of the row next to a tile.
- ``make top-eco`` (``flow/clb_fabric/eco.tcl``, now ``flow/common/eco.tcl``) repairs setup, slew and capacitance with
  extracted parasitics on the routed database, removes the wires of every net that the
  repair touched and routes them again together with what detailed routing left.

Hold after the scratch tree and the scan order still failed at 4,071 endpoints (worst
-352 ps at placement parasitics), 341 of them scan inputs. The rest are wide register to
register transfers with almost no logic between them, where the two registers hang on
different leaves: the 256-bit stream paths (``u_sinks.switched`` into the tx entries, 609;
rx port data into the skid entries, 272; tx entries into ``tx_data``, 211), the frame bus
into the switch frames (353) and the frames into their switch and read registers (540). The
clock gates' groups arrived between 643 and 974 ps against the ungated registers' mean of
805 ps. Delay cells in front of each early gate's clock input, up to the ungated mean
(45 HB4xp67 cells), took hold to 3,254 endpoints and -289 ps but setup from -72 to -123 ps,
so they were left out; the script stays outside the flow. Hold at the top needs either a
tree with far less skew between neighbouring leaves or delay on those transfers' D inputs.

The rebuilt top (runs top_place_6 and top_route_17, commit 34189f6) was placed and given
its tree with the views of the tile after its own tree, because the tile's detailed route on
the new machine took more than three hours (16,494 violations after its first pass against
about half that in the earlier build). Those views carry 220 to 300 ps of clock tree path at
SS, some 50 ps above the routed tile's, so the tree was balanced to a slightly late tile.

- Placement: setup -76.5 ps with ideal clocks, again on ``tx_ready`` into ``tx_data``
  (top_place_4 had -25.4 ps on the same path with the routed tile's views). Placed once
  more with the rebuilt routed tile's views at six threads (top_place_7), it read -75.5 ps
  on the same path, so top_place_4's figure is not reproduced on the replaced machine and
  the tx path is over the -59 ps allowed at placement again.
- Tree: the scan order took hops more than 20 ps into a later clock from 2,069 to 3 (the
  worst step from 288 to 32 ps). Hold repair was switched on for this run
  (``TOP_REPAIR_HOLD=1``): 3,568 endpoints missed hold before it; it inserted 433 hold
  buffers and stopped within its setup margins at -96.3 ps, with 199 endpoints left. Setup
  fell to -221.6 ps (230 endpoints): 151 on ``tx_ready`` (-110 ps), 18 on tile read data into
  the frame bus (-222 ps), where the repair had put five HB4xp67 cells on the path, two of
  them driving long wires at 223 and 345 ps of slew, and 16 on tile routing outputs into
  switch registers (-94 ps).
- Global route: 14,018 overflow after ten congestion iterations (7,989 on M6), against 3,843
  in run 15, in 33 minutes at eight threads.
- Detailed route was stopped in its first pass: 30% of it took 16 minutes (16,972 violations
  so far), about four times the pace of run 16, so five passes would not have ended in this
  pass. The top has no new routed database; the routed results above (run 16 and sign-off
  run clb_fabric_1) stand as the top's latest.
- The grid change holds: ``make top-ir`` on the global-routed database (default activity,
  tile power 7.41 mW and own drop 0.254% from run clb_tile_2) reads 0.741% on the top's VSS
  and 0.627% on VDD at peak, where the routed top of run 16 read 11.3%; the worst instance
  is u_tile_4 at 0.995% at peak and 1.244% at 1.25 times peak with its own drop.

The congestion report of run 17 puts 6,506 of the 13,843 overflow it lists in routing cells
of no capacity, and most of the rest in the west strip between y = 160 and 280 um, where the
stream pins and their registers sit (3,600 vertical), and along the central channel (about
3,000 horizontal).

For the next pass: hold repair must not put delay cells on long wires (a cell list without
HB4 for hold, or delay placed at the D pin after the tree's skew is known), and the global
route must come back to run 15's overflow before detailed routing starts.

Third pass: reference register, grid over the tiles, and a new floorplan
--------------------------------------------------------------------------

Run 18 took top_place_7's placement through the tree with setup repair alone. Its own
report after the tree read no setup miss, but a scratch session on its database read the
tx_ready paths at -69.1 ps with the constraints as the flow had read them, and at -21.5 ps
when they were read again after the parasitic estimate. The constraints take the register
nearest the mean clock arrival as the reference of every port budget, and a session that
had ideal clocks until the read measured those arrivals before the tree's delays were in.
The reference was then a frame register at 702.5 ps, 88 ps after the slow corner's mean of
614.8 ps. The shared post-tree steps now estimate, read the constraints, propagate the
clocks and read them again (commit f527135). Sign-off reads the constraints in a session of
its own and is not affected.

Hold on run 18's tree failed at 1,879 endpoints (-295 ps). Scratch sessions on that database
compared what repair can do:

========================================================  =========  =========  ========
Scratch session on run 18's tree                          Setup, ps  Hold, ps   Buffers
========================================================  =========  =========  ========
as built, constraints read once (reference at 702.5 ps)   -69.1      -295.0     0
hold repair alone, setup margin 0                         -69.7      -60.4      802
tx output registers three buffers later, then repair      -0.0       -35.7      160
constraints read twice, setup and hold repair             +4.6       -60.4      298
========================================================  =========  =========  ========

What is left in each case is the tx entries into ``tx_data``: the entries' clock gates
arrive early (388 ps against 524 ps for ``tx_data`` at FF), and their data and the
``tx_ready`` load enable meet in the last gate before each D pin, so hold delay there costs
the enable path its setup. The tx output registers already sit 40 ps or more after the slow
corner's mean, so moving them later would also break sign-off's port-skew window of 58.8 ps
for the registers on port paths; that script was not put into the flow. Tree options made
no robust difference: level balancing changed nothing, and macro clusters of two within
40 um (the builder crashed with clusters of one) helped on one placement and not on another.

Global routing of run 18 ended with 12,291 overflow, 7,577 of it on M6 and 6,386 in routing
cells of no capacity just inside the tiles' edges. Looking at what blocked them showed the
top's own M6 supply pairs running across every tile::

    swire VSS M6 1320 157764 202320 158052
    swire VDD M6 1512 158148 202512 158436
    obs M6 15120 158144 100440 161984

The router's copy of the tile abstract has no M6 obstructions, so pdngen drew the top's M6
mesh straight over the tiles, through the open bands in the router's model and through the
tiles' own M6 wiring in the layout, which may account for some of the shorts that LVS found
in clb_fabric_1 (not traced further). Each tile is now an M6 obstruction while the grid is
made, and ``tile_bands.tcl`` replaces it by the bands afterwards:

=============================================  ==============  ==============
Grid of the placed top                         Before          After
=============================================  ==============  ==============
M6 straps over the tiles                       92              0
V6 vias over the tiles                         4,800           1,856
V6 vias onto the tiles' M6 supply pins         1,856           1,856
=============================================  ==============  ==============

Run 18's detailed route was stopped 70% into its first pass once this was found. The top
was then floorplanned and placed again (top_place_8, -84.3 ps with ideal clocks on
``tx_ready`` to ``tx_data``, against -75.5 ps for top_place_7 and the -59 ps allowed). Its
tree (run 22, hold repair on, constraints read twice) is worse than top_place_7's: the
registers spread from 590 to 788 ps (5th to 95th percentile, SS) against 526 to 654 ps, and
tile 6's clock pin arrives at 611 ps against 365 to 506 ps for the other tiles. Hold repair
put in 1,050 buffers for 4,080 endpoints and left -137.2 ps; setup reads -138.0 ps on tile
6's routing outputs into ``u_switch_5.switched``. The same tree options on this placement
left the registers' spread at 130 to 170 ps and the tiles' pins over about 90 to 200 ps.

Global routing of run 22 ended with 10,755 overflow (M6 5,551), 4,185 of it in routing
cells of no capacity at the tiles' edge pins, where the pins lie inside the tiles' M2 and M4
obstructions, and most of the rest upright in the west strip beside the stream pins
(3,373). ``make top-ir`` on that database reads 0.777% on the top's VSS at peak (0.741% in
run 17), and the worst instance, u_tile_4, 1.031% at peak and 1.289% at 1.25 times peak
with its own drop, against the 3% allowed.

Run 22 was routed in six detailed-route passes at twelve threads (2 h 10 min, partly
shared with the tile's ECO), streamed to GDS with all eight tiles, and signed off in full
(run clb_fabric_2):

=====  ==========
Pass   Violations
=====  ==========
0      55,615
1      15,291
2      11,297
3      3,275
4      2,335
5      2,016
=====  ==========

The 2,144 items that sign-off reads back are mostly M7 and M6 shorts (654 and 296), V6 cut
spacing (390) and M6 end-of-line keep-outs (322), over the tiles' bands and at their edges.
The flow's final report reads setup -314.6 ps at SS, on ``u_tile_6/rt_w_out[18]`` into
``u_switch_5.switched[66]``, whose launch clock comes 250 ps late through tile 6's clock pin.

Sign-off of the routed top (clb_fabric_2) in brief:

==============  ===========================================================================
Check           Result
==============  ===========================================================================
gatesim         every run passes; only the stale pending row failed
ir              passes (grid 0.786% at peak, ``make top-ir``); only the stale row failed
crossings       7 of 7
slack           setup -314.6 ps (406 endpoints, SS); hold -134.6 ps (1,106 endpoints, FF);
                pulse width -64.2 ps on 4 frame registers
clocks          port registers up to 212 ps from the mean (55 of 529, SS); clock slew up
                to 601 ps at TT on 1,718 of 9,002 clock pins
electrical      1,490 pins over the slew limit at SS, the worst the top's ``test_mode`` net
                at 3.99 ns (held by case analysis, so never buffered), then long scan hops
routing         2,144 violations left by detailed routing
lvs             63 shorts where those violations lie
rtl, equiv      not run: the tiles' scan inputs, listed as inserted ports, are no ports
mutants         pass
==============  ===========================================================================

The own checks on the routed top: the scan shift passes through all nine chains (``make
check-scan-top`` on 6_final.odb); the SLVT share is 3.7% of the top's 49,276 cells and 17.0%
of the fabric's 288,828 (``make check-vt``); ``make check-clocks`` puts the fab_clk sinks,
tile clock pins included, between 370 and 939 ps at SS and between 253 and 625 ps at FF.
The top's ECO stage was not run on this database: its detailed route would visit the whole
die three times, about two hours, which this pass did not have.

With the tiles' scan inputs held low for the comparison instead (they are read only in
shift mode), ``signoff run --only equiv,rtl`` on the same database passed both checks (run
clb_fabric_equiv); 166 of 28,807 compare points rest on 20,000 random cycles rather than a
proof.

Fourth pass: tile clock feeds, and the tx box's cost in routing
----------------------------------------------------------------

``flow/clb_fabric/tile_clocks.tcl`` now runs in the top's post-tree hook, after each tile's
clock buffer is in place. It aims each tile's clock pin at the registers' mean arrival less
the middle of the tile view's insertion delay (224.2 ps at SS). A tile's feed moves to the
tree net within 60 um whose arrival puts the pin nearest its aim. A late tile with no such
net gets a chain of repeaters from an earlier net, and an early one gets delay buffers.

On top run 22's tree, in a scratch session, the pins went from -63.8 to +182.2 ps about the
aim to -6.5 to +8.1 ps in two rounds (11 cells), and setup there went from -178.3 to
-75.3 ps. Chained repeaters cost more than a straight line predicts, because the legaliser
moves them out of the tiles. A chain of three predicted at 3 ps from the aim came out 170 ps
late, so the estimate is now 45 ps a stage, and later rounds correct the rest.

In the same hook, sink clusters of at most 10 within 20 um were tried for the clock slew of
the frames' gated nets. The builder still gave those nets no leaf buffers. It did deepen the
register tree (251 leaf buffers against 154), and its mean arrival rose to 751.6 ps. That
session then stopped on EST-0104 (inconsistent parasitics state) at a ``global_connect``
after reconnections alone. The clusters were dropped, and ``global_connect`` now runs only
in rounds that add cells.

Top run 23 took top_place_9 (the tx box) through the tree:

================================================  ==========================================
Figure (scratch session on 4_cts.odb, SS)         Value
================================================  ==========================================
tile pins about their aim, in the hook            -3.4 to +12.4 ps (13 cells)
tile pins, read again on the saved tree           419 to 522 ps, against 445 ps
registers, 5th to 95th percentile                 578 to 835 ps
hold endpoints before repair                      4,085 (-427.6 ps)
setup after repair                                -124.7 ps (u_switch_5.switched[70])
hold after repair                                 -93.4 ps (scan inputs of frame registers)
================================================  ==========================================

The saved tree does not keep the hook's balance: read again, the pins spread over 103 ps.
The cause was not found. The tree's register spread is the larger problem, and it also sets
the scan chains' first hop: with the register nearest the mean at the head of each chain,
the hop into the latest group is 279 to 454 ps.

Global routing then ended with 295,351 overflow (M3 82,399, M7 70,516, M5 62,723, M6
50,838), against 10,755 for run 22. The tx box holds the whole input logic of the output
registers, because synthesis folded the tx_ready enable into the entry multiplexers, so all
1,536 entry nets run along the west strip into the box. The run was stopped before detailed
routing. The RTL now keeps the selected entry as a net of its own (``read_data``), the box
stops at those nets, and the entry multiplexers stay with the entries (runs/rtl_freeze.rst).

Top run 24: top_place_10 through the tree
-----------------------------------------

The tile clock feeds put the eight pins within -5.2 to +5.5 ps of their aim in four rounds,
with 15 cells. With hold repair on (the configuration's default), setup repair left
-133.6 ps on ``u_tile_7/rt_e_in[41]``. Hold repair then met hold at +5.0 ps, but it needed
8,722 buffers for 4,499 endpoints. Run 22 needed 1,050 for 4,080, so the register tree's
spread is what drives that count. The stage then stopped in the hook's placement check
(DPL-0033): setup repair had made a switch register SDFHx4 where ``switches.tcl`` had fixed
it beside a tile, and it overlapped a tap cell that the legaliser may not move it off. The
hook now marks the 768 fixed switch registers do-not-touch before timing repair.

With the fixed switch registers kept at their size and hold repair off (``TOP_REPAIR_HOLD=0
make top-cts top-grt TOP_WORK=build/top24``), the stage completed. Setup reads -164.1 ps
on the same tile input, and hold -325.8 ps, unrepaired. Global routing then ended with
70,307 overflow (M7 27,115, M3 14,875, M6 12,858, M5 12,707), against 295,351 for top
route 23 and 10,755 for run 22. The enable logic alone in the box costs far less routing
than the whole input logic, but still much more than run 22's placement did. The rest of
the strip is pressed above and below the box, and the 256 ``read_data`` nets run into it.
Detailed routing was not started.

Fifth pass: tile pins and the global router's model of the tiles
-----------------------------------------------------------------

The tile abstract blocked M1 to M5 over the whole outline, pins included. The global router
of the installed OpenROAD still reaches every tile pin, because it adds a track to the edge
of each block pin that faces out of the block. With only the 2,588 nets of the tiles' pins
routed on top_route_24's tree, global routing ends with no overflow, with the previous
abstract (probe top_route_fix_p1) as with the new one (top_route_fix_p2). The 4,185
overflow of run 22 in cells of no capacity were mostly not at the pins: 2,864 lie over the
tiles' M6 kept parts up to 20 um in from their west and east edges, where nets from the
congested west strip and channels cut across a corner of a tile. Net ``_01313_``, for
example, runs on M6 over the top kept part of tile 1 and turns up into the channel on M7.

The detailed router did have a problem at the pins. A wire that ends on a pin lies at no
distance from the obstruction beside the pin, and sign-off of run 22 (clb_fabric_2) lists
26 M4 and 5 M5 spacing violations against the tiles at their pins. ``abstract.tcl`` now
opens a window on the pin's own layer around every signal pin: the pin, and on its three
inner sides the layer's wide-metal spacing (0.072 um) and one track. An M4 window is 0.312
um deep and 0.264 um high, and neighbouring windows merge. The script checks every window
against the routed tile and stops if a shape of a net without a pin on that layer lies
within spacing of one. On the routed tile snapshot (tile_r6) it wrote 192 M4 and 170 M5
windows and found the 763 routed shapes near the edges clear (abstract_fix_1). With the
windows made 1.5 um wider the same check stopped on 2,081 shapes.

The router treats a block's obstructions apart from a cell's (``findInstancesObstructions``
in its source, of which the probes below confirm the first two effects). It copies a
block's obstructions on the layer below the top routing layer onto the top layer, it halves
the capacity of a wide-via layer in every cell above a block's obstruction on the layer
below, it blocks a layer wherever the block blocks the layers on both sides, and it widens
each obstruction by the layer's largest spacing. With the abstract read as a block, M7
keeps 1,010,530 of its 1,969,432 tracks (probe top_route_fix_p3). The router's copy without
M6 spared M7, but the bands still lost half their tracks: with only the tile nets routed, a
cell in a band shows 4 or 5 of its 9 M6 tracks taken with no wire in it (top_route_fix_p1).
The earlier reading, that the router merges a block's obstructions into one box, does not
match this router.

The top now reads only the abstract (``ADDITIONAL_LEFS`` in ``flow/clb_fabric/config.mk``),
so every stage, the detailed router and sign-off see ``clb_tile`` with its own M6. The
router's copy and ``top-abstract`` are gone. ``tile_bands.tcl`` only removes the grid's
whole-tile obstructions, and the grid is the same as before (top_route_fix_pdn: 1,856 V6
vias onto the tiles' M6 pins, no M6 strap over a tile, no top obstruction left). For the
full global route ``pre_grt.tcl`` marks ``clb_tile`` a core master, so that the router
blocks exactly the tile's own shapes, and a block again as soon as the route returns,
before the parasitics are estimated and the database is written (``tile_route_view.tcl``).
A second master for the router was tried first, but swapping the tiles to a master without
a Liberty cell stopped the tool (signal 11 in the timing engine's check of the swap).

Both settings of M6 were then run on top_route_24's tree, read again from DEF with the new
abstract, through the flow's global route stage at four threads: with the 0.25 reduction of
the other layers (top_route_fix_1) and with none, as before (top_route_fix_2). The DEF
keeps the placement and the connectivity of the tree database. It loses the do-not-touch
marks and the locked status of the edge cells, which the stage does not use. The flow keeps
M6 without reduction (``flow/clb_fabric/fastroute.tcl``). Overflow by place, in track units
(from each database's cells, within 0.1% of the router's totals):

=====================================  =============  ===============  ===============
Place                                  top_route_24g  top_route_fix_1  top_route_fix_2
=====================================  =============  ===============  ===============
Tile edges on the strip side           5,327          3,910            2,558
Other tile edges                       2,089          1,072            591
Bands of tiles 0 and 3 to 7            1,349          423              148
Kept M6 of tiles 0 and 3 to 7          2,736          850              281
Tiles 1 and 2, beside the tx box       37,020         28,678           17,313
West strip                             20,965         18,344           13,117
Channels                               795            464              194
M7 (router's report)                   27,115         23,185           16,324
M5                                     12,707         12,072           8,231
M3                                     14,875         12,618           7,809
M6                                     12,858         4,108            1,284
M2 and M4                              2,752          1,789            574
Total                                  70,307         53,772           34,222
=====================================  =============  ===============  ===============

Edges are the cells within two gcells (1.14 um) of a tile's outline, the strip side being
the west edges of tiles 0 to 3. Tiles 1 and 2 lie beside the tx box, and their overflow
falls off with the distance from their west edge (M7 over the tiles in top_route_fix_1:
6,994 in their westmost 10 um, 401 at 60 to 70 um). That part, the strip itself and the
tree are left to the placement and clock work.

The stage's timing after global routing is set by single nets that the router sent around
the congestion. Setup reads -249.9, -391.9 and -807.2 ps in the three runs (TNS -7,400.6,
-5,361.6 and -15,326.2 ps). The worst path of top_route_fix_1 ends on the tx read data net
``_13127_`` in the west strip, whose guides add up to 443 um against 188 um in
top_route_24g. The worst path of top_route_fix_2 ends on the frame bus net ``net9595``
(``frm_wdata[36]`` to four tiles), with 1,357 um of guides against 297 um. The wire length
rose from 1,381,142 to 1,431,721 um (top_route_fix_2).

The detailed router's own report of run 22 (2,016 markers after six passes) was placed
against the same classes:

=====================================  ========  ======  =====  =====  ===========
Class                                  Strip     East    Band   Kept   Other
                                       side      edges                 edges
=====================================  ========  ======  =====  =====  ===========
M7 shorts (523)                        320       106     24     55     18
V6 cut spacing (396)                   262       68      40     1      25
M6 end-of-line keep-out (322)          241       39      27     0      15
M6 shorts (294)                        189       29      47     14     15
All (2,016, 14 in the channels)        1,334     291     182    79     116
=====================================  ========  ======  =====  =====  ===========

Two thirds lie within 1.2 um of the tiles' west edges beside the strip, where nets from the
strip climb from the first band cells to M7 to run north and south over the tile. The grid
is not the source: 33 of the 2,016 involve a supply net, and none of the 177 V6 spacing
markers of the deck (clb_fabric_2) lies within 60 nm of the grid's V6 arrays, which keep
their 0.078 um cut pitch. The grid is left as it is. The tile's own M6 now stands two
tracks back from each band edge that the abstract shows (``flow/clb_tile/floorplan.tcl``),
which gives the top's wires on a band's outer tracks their end-of-line room.

Not checked in this pass: detailed routing of the new setting, and the sign-off ``macros``
check, which reads run 22's database and the views in ``build/views``. Both wait for the
tile views to be rebuilt with the new abstract (``make tile-views``) and a top run from the
floorplan. The top's ECO stage starts its incremental route in a session of its own, with
the tiles read as blocks, and was not changed.

Top run 27: the designed tree and a wider west strip
-----------------------------------------------------

Top run 27 is the first top built from the floorplan with every change of this stage:
the tile abstract with its pin windows (from tile_route_6's routed database), the tiles
read as plain cells by the global router, the designed fab_clk distribution with hold
repair (runs/top_clock.rst), and a west strip of 30.24 um in place of 15.12 um.

The west strip was the cause of most of the overflow that was left once the tree was
designed. On top_place_10's placement with the same tree and abstract (top_route_25g),
9,173 of 18,803 overflow lay in the west strip, on M3 and M5 (the vertical layers) and M7.
The strip holds the stream units, whose 256-bit entry and data buses run north and south
along it, and the sink switches, in 15 um beside the tiles' west edges.

========================================  ==============  ==============  ===============
Figure                                    top run 22      top_route_25g   top run 27
========================================  ==============  ==============  ===============
West strip                                15.12 um        15.12 um        30.24 um
Tree                                      stock           designed        designed
Setup at placement, ideal clocks          -84.3 ps        +14.1 ps        +25.2 ps
Hold buffers after the tree               1,050           none (setup)    1,723
Setup / hold after the tree (estimate)    -138.0 / -137.2 +5.0 / -54.8    0.0 / 0.0
Global route overflow                     10,755          18,803          43
  of it in the west strip                 most            9,173           22
Setup / hold at global route              n.a.            n.a.            -101.4 / -92.7
========================================  ==============  ==============  ===============

The 43 cells left are spread: 22 in the west strip, 16 at tile edges, 3 at the strip-side
edges and 2 over a band. The timing at global route is worse than after the tree because
the trunk does not stay balanced on the global routes. The north node's net got 246 um of
guides for a 95 um run, against 130 um for the south node, and the end nodes of levels 2
and 3 arrive 30 to 45 ps after those of levels 0 and 1, so the tile pins spread from 371
to 418 ps and the registers from 566 to 645 ps (5th to 95th percentile) with global-route
parasitics. The trunk has to be routed as drawn (pre-routed on the upper layers, or
balanced again on the global routes) before detailed routing. ``make top-route`` refuses
to start from a global route with overflow, so run 27 has not been detail-routed.

Top runs 28 to 30: port buffers, the balance on the global routes, the tx box
-------------------------------------------------------------------------------

Top run 28 placed the top with tile_route_7's views (runs/top_place.rst) and run 29 again
with tile_route_6's views, after the port buffers were named (BUFx2 in place of the HB delay
cells that ``buffer_ports`` took as the smallest buffer). Both kept the 30 um west strip.

=========================================  ===============  ===============  ===============
Figure                                     top run 27       top run 28       top run 29
=========================================  ===============  ===============  ===============
Port buffers                               HB1xp67, HB3xp67 HB1xp67, HB3xp67 BUFx2
Setup at placement, ideal clocks           +25.2 ps         -71.3 ps         +50.6 ps
Hold buffers after the tree                1,723            1,981            2,040
First global route overflow                43               232              167
Balance on the global routes               none             none             9 trunk, 411 group cells
Overflow after the stage's repair          53 (27r)         333              290
  of it in the west strip                  37               284              228
Setup / hold after the stage's repair      +7.0 / +4.0 ps   -14.1 / +5.0 ps  -16.7 / -3.2 ps
=========================================  ===============  ===============  ===============

Run 27's low overflow did not repeat. In run 29 the first route's strip overflow lay on the
vertical layers in one band, y = 160 to 180 um, at the lower edge of the tx box (172.3 to
228.4 um). Summed over the strip, M3, M5 and M7 were 85 to 98% used from y = 100 to 260 um,
and 97 to 98% in that band. Of the 1,316 nets whose global routes cross the strip at
y = 170 um, 139 ran from a tx output port buffer to its pin: the port buffers were not members
of the box, so the box pressed them out with the strip's other 16,968 cells, which it pushed
above and below itself, while the box, as wide as the strip and as tall as the tx pins' span,
held its members at 11%. The box is now as wide as its members need at a density of 0.5
(6.10 by 56.16 um), the 257 output port buffers are members, and only the cells beside its
rows are pressed east (4,364 in top run 30).

The balance on the global routes (``grt_balance.tcl``) brought run 29's four levels and
eight end nodes together with 9 delay cells. The groups spread 100 ps before it (aim at the
95th percentile, 658.7 ps) and 81 ps after it (leaves 629.3 to 710.6 ps, tile pins with their
view 642.6 to 654.4 ps). The latest groups sit below clock repeaters in the congested
strip: the net from ``clock_repeater_82`` to ``clock_repeater_83`` carried 14.6 fF with
placement estimates and 36.4 fF on its global route, and its stage took 90.5 ps against
53.6 ps. Congestion in the strip thus also costs clock skew.

=========================================  ===============  ===============  ===============
Figure                                     top run 30       top run 30b      top run 31
=========================================  ===============  ===============  ===============
Tile views                                 tile_route_6     tile_route_6     tile_route_8
Delay cells of the balance                 at the driver    along the wire   at the driver
Groups after the tree, from the aim        -35.5 / +3.3 ps  -35.5 / +30.3   -30.9 / +5.0 ps
First global route overflow                48               28               25
Leaves on the global routes                683.1-750.3 ps   655.9-725.4 ps   678.7-724.7 ps
Tile pins with their view                  698.5-720.0 ps   671.9-682.5 ps   690.5-708.9 ps
Setup / hold after the stage's repair      +5.3 / +3.8 ps   +5.7 / +2.3 ps   +7.3 / +4.9 ps
Overflow after the stage's repair          74               53               58
=========================================  ===============  ===============  ===============

Top run 30b put each balance delay cell half the remaining way from the cell that feeds its
driver towards the driver, so that chains lie along their wires. It cut the first route's
overflow, but left groups up to 30 ps after the aim after the tree, since the rounds cannot
take delay out, and was not kept. In runs 30 and 30b most of the first route's overflow
lies in one gcell column of the channel below tile 2 (x = 55.3 um, y = 194 to 205 um),
beside the tx box, on the horizontal layers; its cause is not traced yet.

Top run 31 is the committed flow from the floorplan with tile_route_8's abstract and views
(``make top-floorplan top-place top-cts top-grt`` with TOP_WORK=build/top31). Its global
route stage meets setup and hold on global-route parasitics, and 58 overflow is left, so it
has not been detail-routed.

In top run 31 the first route's overflow again lies mostly at x = 55.3 um in the channel
between tile rows 1 and 2 (y = 194 to 205 um). The gcells of that channel row are full on
every horizontal layer from x = 51.9 to 58.7 um (M2 14 of 14, M4 12 of 12, M6 9 of 9 at
y = 200 um, ``5_1_grt.odb``), so the column at 55.3 um is only where the first track too many
falls: the channel beside the tx box carries more horizontal traffic than its 9.7 um hold.
The horizontal traffic of that channel and more horizontal capacity there (M8 between the
bump bands, or a taller channel) are the next things to look at.
