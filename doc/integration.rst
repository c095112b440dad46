Integration notes
=================

``clb_fabric`` is delivered as one hard macro with the eight tiles inside it. This
chapter lists what a chip integrator connects and what the configuration software and
the configuration tool must respect. Ports and registers are defined in the Interface
chapter.

Clocks and resets
-----------------

``fab_clk`` runs at up to 850 MHz and ``pclk`` at up to 200 MHz, with no phase relation,
and both run at 10 ns while the scan chains shift. An APB access whose setup phase is
sampled after ``presetn`` rises completes within 64 ``pclk`` cycles of its setup phase
while the ``fab_clk`` period is less than 4 times the ``pclk`` period, that is with
``fab_clk`` above 50 MHz when ``pclk`` runs at 200 MHz. One whose setup phase begins on or
after the third edge of both clocks after ``presetn`` rises does so while the ratio is
less than 59/12 (4.92), with ``fab_clk`` above 40.7 MHz. The Interface chapter gives both
bounds under APB registers. Both resets may be asserted asynchronously and in any order,
and each must stay low for at least 64 ns (13 ``pclk`` and 55 ``fab_clk`` cycles) with
both clocks running. After ``fab_rst_n`` rises, the fabric side is busy with its clear
pass until the edge that the Interface chapter gives under Resets. Software polls
IRQ_STATUS.READY before its first fabric-side access. Until then such accesses end with
PSLVERR.

Ports and timing budgets
------------------------

The budgets are the input and output delays of the hand-off constraints, in ps, counted
from the mean clock arrival at the registers of the level concerned. An input delay is the
latest arrival after that edge. An output delay is the time taken outside before the next
edge, so an output must be valid by the period less its delay. Every minimum delay is 0.

Fabric
~~~~~~

The periods are 1,176 ps on ``fab_clk`` and 5,000 ps on ``pclk`` in func, and 10,000 ps on
both in shift.

===================================  =======  ============  ============
Ports                                Clock    func          shift
===================================  =======  ============  ============
rx_valid, rx_data, tx_ready          fab_clk  in 530        in 530
rx_ready, tx_valid, tx_data          fab_clk  out 530       out 530
apb_* inputs                         pclk     in 2,000      in 2,000
apb_* outputs, cfg_irq               pclk     out 2,000     out 2,000
scan_in[0] to scan_in[7]             fab_clk  in 530        in 2,000
scan_out[0] to scan_out[7]           fab_clk  out 530       out 2,000
scan_in[8]                           pclk     in 2,000      in 2,000
scan_out[8]                          pclk     out 2,000     out 2,000
scan_en, test_mode                            held at 0     held at 1
===================================  =======  ============  ============

``fab_rst_n`` and ``presetn`` arrive at 0 on their own clocks, and their wires to the reset
synchronisers are bounded to 1,176 ps with clock latency excluded and no hold check.
``scan_en`` and ``test_mode`` are held by case analysis and are not timed.

The mean arrival at the top's registers is measured in each timing session by
``at_mean_arrival`` of the sign-off kit (``/opt/signoff/sdc.tcl``), so the SoC must time
its side of each port against that arrival and not against the ``fab_clk`` pin. On the
routed top of run 35 the port registers' mean arrival at SS is 594.4 ps after the pin, and
every port register lies within 41.7 ps of it (clb_fabric_6).

The stream pins lie on M4 along the die's west edge. The clocks, resets, test controls,
scan ports and APB lie on M5 along the south edge.

Tile
~~~~

The tile has one clock, ``fab_clk``, at 1,176 ps in func and 10,000 ps in shift. The shift
budgets keep the functional shares of the period.

===================================  ===============  ============
Ports                                func             shift
===================================  ===============  ============
rt_w_in, rt_e_in                     in 117.6 (10%)   in 1,000
rt_w_out, rt_e_out                   out 764.4 (65%)  out 6,500
frm_* inputs, rst_n, byp_en          in 470.4 (40%)   in 4,000
frm_rdata                            out 882.0 (75%)  out 7,500
carry_in                             in 999.6 (85%)   in 8,500
carry_out                            out 235.2 (20%)  out 2,000
scan_in                              in 470.4 (40%)   in 4,000
scan_out                             out 823.2 (70%)  out 7,000
scan_en, test_mode                   held at 0        held at 1
===================================  ===============  ============

Both modes disable the timing breakpoints, whose paths are left to the configuration tool.

Tile clock latency
~~~~~~~~~~~~~~~~~~

``make tile-views`` writes the tile's Liberty views one corner per session from the routed
tile with its SPEF and the func constraints, and each session reports the latency from the
tile's ``fab_clk`` pin to its registers. The figures below, for the rising edge in ps, are
those of the views in the hand-off, written from the tile of sign-off run clb_tile_10
(tile_route_8 with the ECO swaps of tile_eco_6 and tile_eco_loops_2).

======  ========  ========  ======  =======================
Corner  Min       Max       Skew    View clock tree path
======  ========  ========  ======  =======================
SS      184.28    257.58    73.31   193.98 to 245.32
TT      136.13    189.89    53.76   143.30 to 180.85
FF      109.39    153.67    44.28   115.15 to 146.36
======  ========  ========  ======  =======================

The report includes the 5% derates, and the view's clock tree path arcs do not. The top's
clock tree balances each tile's clock pin against the view's insertion, taking the middle
of the slow view's clock tree path, so the registers of both levels share one mean arrival.

Bumps and supplies
------------------

The fabric has one supply, ``VDD`` with ground ``VSS`` (0.7 V at TT, 0.63 V at SS). The die
of top run 35 is 220.32 by 395.28 um. The SoC connects to 45 bumps at a 45 um pitch,
centred at (45i, 45j) um from the die's south-west corner for i = 0 to 4 and j = 0 to 8,
with ``VDD`` where i + j is even (23 bumps) and ``VSS`` elsewhere (22 bumps). Each bump
lands on the M9 band beneath it and takes current only from the straps of its own net. The
M9 and M8 bands and the M7 straps carry the supply to the top's own grid and onto the M6
supply pins of every tile.

The drop limit is 3% of the supply per rail at 1.25 times the peak power. On the final top
of run 35 at the fabric bench workload, the worst instance is ``u_tile_3`` with 0.930% at
peak and 1.162% at 1.25 times peak, and the top grid's own worst drop is 1.261% at peak on
``VSS`` (top_ir_35). Only the static drop has
been analysed. Strap sizes, feed points and the drop budget are given in the Power grid
chapter.

Power-up
--------

Until the first ``fab_clk`` edge inside the first ``fab_rst_n`` pulse, each module's
bypass enable holds its power-up value, and the configuration held at power-up can close
a loop through a module bypass, which oscillates until that edge. Hold ``test_mode`` high
from power-up until ``fab_rst_n`` first rises: it holds every module output at its
register and so opens every such loop. The fabric bench does so, and its gate-level runs
from random power-up states settle only with it (without it each of them stopped on a
loop with no delay, run clb_fabric_1).

Configuration software
----------------------

Frames are written over APB (FRAME_ADDRESS, FRAME_DATA, FRAME_COMMAND) or, at one frame
every 4 cycles, as rx stream commands in LOAD mode. The engine computes the check bits of
a normal write. A raw write takes the check bits given and is meant for testing the
error path. The scrubber runs by default and visits every frame once per pass of 1,732
cycles, correcting single errors and reporting double errors through ERR_STATUS,
ERR_ADDRESS and ``cfg_irq``.

The mode switch between LOAD and RUN is requested through MODE_REQUEST and completes
when both streams have drained. It waits for as long as the SoC holds ``tx_ready`` low or
the configured fabric holds its rx ready low.

Configuration tool
------------------

Two kinds of path are left untimed by sign-off, because they exist only in some
configurations: a module output taken through its bypass, and the carry chain from one
module to the next. A configuration that uses them must fit their delays into the cycle
itself. ``make loop-hops`` measures them on the routed tile with its SPEF in functional
mode, with every breakpoint opened, and writes two tables, each naming its generator in
its first line.

A configurable path is divided at the timing breakpoints into hops. A hop runs from the
input of one breakpoint, through its buffer and its module, to the input of the next
breakpoint. From a bypass breakpoint it passes the module's output multiplexer, the cluster
crossbar and the LUT, adders and register source select of the module that takes the
output. From a carry breakpoint it passes that module's adders and ends at the carry
breakpoint of the next slot, or passes the source select and ends at a bypass breakpoint
of the same module. Launch is the latest arrival at a breakpoint's input from the module
registers, counted from the mean clock arrival at the tile's registers. Capture is the time
that a path from a breakpoint's input to any register needs before the next mean clock
edge, with the setup uncertainty and the library setup included.

A configured path from a module register through breakpoints b1 to bn into a module
register meets setup at SS when launch(b1) + hop(b1, b2) + ... + hop(bn-1, bn) +
capture(bn) is at most 1,176 ps. It meets hold at FF when the same sum of the FF figures
(launch_ff, min_ff, capture_ff) is at least 0. A breakpoint is named cC sS outR (the bypass
of output R of slot S in cluster C) or cC sS carry (the carry input of slot S). A pair that
no route joins has no row. The carry breakpoints of slot 0 have no launch, because their
input is ``carry_in``.

==========================  ==============================================================
Hop table column            Content
==========================  ==============================================================
from, to                    breakpoints where the hop starts and ends
from_kind, to_kind          bypass or carry
max_ss                      longest delay over every route between the two at SS, ps
min_ff                      shortest delay over every route between the two at FF, ps
==========================  ==============================================================

==========================  ==============================================================
Breakpoint table column     Content
==========================  ==============================================================
breakpoint, kind            as above
launch_ss                   launch from any register at SS, ps
launch_module_ss            launch from the module registers at SS, ps
capture_ss                  capture at SS, ps
launch_ff                   earliest launch from any register at FF, ps
capture_ff                  hold slack of the earliest path from the breakpoint to a
                            register at FF, counted from the mean clock arrival, ps
==========================  ==============================================================

On the routed tile of sign-off run clb_tile_10 (run loop_hops_5) the worst hops at SS are
995.3 ps from bypass to bypass, 930.0 ps from bypass to carry, 323.6 ps from carry to bypass
and 198.5 ps from carry to carry. One bypass between two module registers takes 1,772.7 to
2,137.0 ps and one carry breakpoint 1,187.5 to 1,354.1 ps, so no register-to-register path
through a breakpoint fits one cycle at SS (run loop_hops_4 had 3 of 22 carry breakpoints
within it). The paths that do not pass a breakpoint, such as those from a
module's ``bypass_enable`` register through the output bypass select, are met at SS and FF
with every breakpoint opened (``make check-loops``, run loop_timing_14).

The fabric-side stream protocol has a ready latency of 3 cycles in both directions. A
consumer must accept every rx beat that arrives up to 3 edges after its ready register
falls, and a producer must stop presenting tx beats within 3 edges after the tx ready
source falls.

Scan
----

Scan uses ``scan_in[0]`` to ``scan_in[8]``, ``scan_out[0]`` to ``scan_out[8]``, ``scan_en``
and ``test_mode``. ``scan_en`` shifts and ``test_mode`` must be held high through every
shift and capture cycle, so that no configuration loaded by a pattern forms a loop through
the module bypasses. In functional operation both are tied low. Chain t (0 to 7) runs on
``fab_clk`` from ``scan_in[t]`` through top registers near tile t and then through that
tile's chains 0 to 3 in order to ``scan_out[t]``. Chain 8 holds the ``pclk`` registers.
The reset synchroniser flops are not in any chain.

The chains are stitched by placement, so their lengths hold for one top run only.
``make check-scan-top`` traced and shifted them on the final top of run 35 with the tile
of clb_tile_10 (run scan_35):

=====  =======  =========  ==========  ======  ========
Chain  Clock    Top flops  Tile flops  Length  Inverted
=====  =======  =========  ==========  ======  ========
0      fab_clk  1,251      3,728       4,979   yes
1      fab_clk  2,781      3,728       6,509   yes
2      fab_clk  2,468      3,728       6,196   no
3      fab_clk  833        3,728       4,561   yes
4      fab_clk  384        3,728       4,112   no
5      fab_clk  419        3,728       4,147   yes
6      fab_clk  342        3,728       4,070   no
7      fab_clk  378        3,728       4,106   no
8      pclk     134        0           134     no
=====  =======  =========  ==========  ======  ========

Each of a tile's four chains holds 932 flops and is not inverted. An inverted chain passes
an odd number of inversions, so its ``scan_out`` carries the complement of each bit shifted
in.

Hand-off views
--------------

``make views`` copies the final databases of both levels into ``build/handoff``, the top's
files in ``clb_fabric/`` and the tile's in ``clb_tile/``, and writes ``MANIFEST.txt`` with
the size, SHA-256, source and run of every file and the commit of the checkout. The
hand-off of run views_35 holds 20 files, from the tile of clb_tile_10 and from top run 35
as signed off in clb_fabric_6.

=========================  ==============================  ==================================
File                       Content                         Use
=========================  ==============================  ==================================
clb_fabric.gds             top layout, tile merged in      merged into the chip's GDS
clb_fabric.v               top netlist with eight tiles    timing and LVS of the fabric
clb_fabric.spef            top parasitics                  timing of the top's own nets
clb_fabric_<mode>.sdc      func and shift constraints      timing of the fabric in each mode
clb_fabric_sources.toml    bump feed points                drop analysis from the bumps
ir_report.txt              static drop (top_ir_35)         check against the drop limit
grid.txt (each level)      straps and vias by layer        comparison with the chip's grid
clb_tile.lef               tile abstract, M6 bands open    the top's placement and routing
clb_tile_<corner>.lib      tile timing at SS, TT and FF    timing the top netlist with the
                                                           tiles as cells
clb_tile.gds               tile layout                     checks of the tile on its own
clb_tile.v, clb_tile.spef  tile netlist and parasitics     flat timing of the fabric
                                                           (``make flat-timing-final``)
clb_tile_<mode>.sdc        func and shift constraints      timing of the tile on its own
clb_tile_hops.csv          hop table                       configuration tool
clb_tile_breakpoints.csv   breakpoint table                configuration tool
=========================  ==============================  ==================================

The hand-off holds no abstract or Liberty view of ``clb_fabric`` itself, so the SoC times
the fabric from its netlist and SPEF with the tile views, or flat, and its abstract has to
be written from the layout. The constraint files need the sign-off kit's ``sdc.tcl``
wherever they are read. The tile views were written with ``scan_en`` left free and hold the
scan paths as well as the functional ones. Their setup and hold constraints are single values
taken at the view's own input slew, so the views give every signal input pin, and the library
as a default, the cell libraries' slew limit of 320 ps (``make tile-views``, tile_views_12):
a slow edge at a tile input is then a slew miss in any timing of the top with the views,
where the view's constraint would otherwise hide the delay that the edge causes inside the
tile. The tile abstract covers the pin nets' own
wiring inside the pin windows, so a wire of the SoC that enters a window must end on the
pin.

Open items
----------

The design is not signed off. The hand-off views come from top run 35 without the ECO, whose
sign-off (clb_fabric_6) passes LVS and DRC, the latter on the 184 of the die's 920 windows that
the command drew, and leaves slack and slew open. The tile's sign-off (clb_tile_10) keeps the
last two items open as tool limitations.

- Without the ECO, top setup misses by 7.9 ps at SS in func on one endpoint, and hold by
  9.8 ps at SS, 5.8 ps at TT and 13.9 ps at FF on 2, 2 and 18 endpoints in both modes
  (clb_fabric_6). After the ECO, sign-off's timing meets setup (+6.1 ps at SS) and hold
  (+8.0 ps at FF) in both modes at every corner (clb_fabric_7p), but the ECO's routing leaves
  40 violations, 23 of them shorts, so its database is not yet handed off. Timed flat, that
  database misses setup by 147.4 ps at SS into the frame write data pins of tiles 6 and 7,
  whose slew the tile's timing view did not limit (flat_final_35e). The views of
  tile_views_12 limit it to the libraries' 320 ps; the hand-off of views_35 holds the older
  views, so an integrator timing the fabric with those must hold the slew at every tile
  input to 320 ps.
- Without the ECO, 1,220 pins of the top are over the slew limit at SS (worst 418 ps), 1,032
  of them scan enable pins, and 2 drivers are over the capacitance limit (clb_fabric_6).
  After the ECO, 45 pins are over at SS (worst 607.6 ps on one net) and one driver at
  23.45 fF against 23.04 fF (clb_fabric_7p).
- Timed flat from both final netlists with their SPEF, one corner a session, the fabric
  misses setup by 7.9 ps and hold by 9.8 ps at SS and hold by 13.9 ps at FF in func, and
  hold by 1.9 ps at FF in shift (flat_final_35). The func misses are the top's own paths,
  the same that its sign-off reports.
- The timer cuts the tile's configurable loops at gate arcs of its own choosing instead of
  at the disabled breakpoints (1,094 arcs in func and 1,092 in shift in clb_tile_10, 1,084
  and 1,082 at the early check of clb_tile_6), and ``make check-loops`` stands in after
  routing and passes with +5.4 ps at SS in func (loop_timing_14), while nothing stands in
  before routing.
- Sign-off's equivalence check reports all 96 routing outputs of the tile as different
  because of where it cuts the loops (clb_tile_10), and ``make check-equiv-tile`` proves
  4,091 of 4,091 compare points equal (equiv_tile_9).
