Wurren-CLB specification
========================

Wurren-CLB is the embedded programmable fabric of a server SoC. It holds eight identical
logic tiles in a 2 x 4 array and a top level with the configuration controller, the
scrubber, the inter-tile routing switches and the two SoC streams. It is built in ASAP7
at 850 MHz in two levels. The tile is hardened once as ``clb_tile`` and placed eight
times, at R0, in the top ``clb_fabric``.

=====  ==========  =========================  =========  =================================
Level  Module      Planned cells              Instances  Layers
=====  ==========  =========================  =========  =================================
Tile   clb_tile    25,621                     8          M1 to M6, a third of M6 left to
                                                         the top
Top    clb_fabric  35,879 of its own          1          signals to M7, power M7 to M9
=====  ==========  =========================  =========  =================================

Ports, registers, frame formats, stream formats and reset behaviour are defined in the
Interface chapter. This chapter gives the structure, the clocking, the size of each level,
the floorplan, the power grid and the derivation of the main sizes and margins.

Clocks and modes
----------------

=======  =======  ===================  ========  ==========================================
Clock    Port     func                 shift     Logic
=======  =======  ===================  ========  ==========================================
fab_clk  fab_clk  1.176 ns (850 MHz)   10 ns     tiles, frame engine, scrubber, switches,
                                                 streams
pclk     pclk     5.0 ns (200 MHz)     10 ns     APB slave and its half of the crossing
=======  =======  ===================  ========  ==========================================

The clocks are asynchronous. The modes are ``func`` and ``shift``, with ``scan_en`` held
at 0 and 1 by case analysis, and ``test_mode`` held with it at the top. Setup is signed
off at SS (0.63 V, 100 C) and hold at SS and FF, with 5% derates on cells and nets, 35
ps setup and 8 ps hold uncertainty in both modes.

Both resets are asserted asynchronously and released through three-flop synchronisers,
which are the only flops without scan. From there each is a synchronous reset, because
the kit's scan flops have no asynchronous reset. The fabric reset reaches each tile's
``rst_n`` through one register per tile.

Synchronisers
~~~~~~~~~~~~~

Five bits of the APB crossing change clock, each through its own two-flop
synchroniser (``clb_sync``): the request toggle into ``fab_clk``, and the acknowledge
toggle, READY (the end of the clear pass) and ERR_STATUS.SEC and DED into ``pclk``. The
command and response words that the toggles qualify are held and not synchronised. Both
stages are SDFHx1 (LVT) scan flops, with the synchronous reset's NOR2x1 between them.

A first stage that samples its input while it changes can go metastable, and it must
resolve before the second stage's setup time at the next edge. At SS (0.63 V, 100 C) the
request's settling time is the 1,176 ps period less the first stage's clock-to-QN delay
(67.7 ps), the reset gate (15.8 ps), the second stage's setup time (24.4 ps) and the setup
uncertainty (35 ps), which leaves 1,033.1 ps, and the wire and clock skew take 0.5 ps of
it. These are the figures of the routed top of run 41, timed with its extracted wires and
derates (run settle_41):

===========================  =======  =======  =============
Synchroniser                 Into     Period   Settling time
===========================  =======  =======  =============
request                      fab_clk  1,176    1,032.6
acknowledge                  pclk     5,000    4,855.8
READY, SEC, DED (worst)      pclk     5,000    4,847.4
===========================  =======  =======  =============

The kit's Liberty gives no resolution time constant, so it was taken from transient
simulations of the kit's extracted SDFHx1 netlist with its SS models at 0.63 V and 100 C
(``make metastability``, run sync_meta_1). Near the data-to-clock offset d0 at which the
flop balances, the clock-to-QN delay grows as t = a - tau ln(abs(d - d0) / 1 s). Data rising
is the worse direction, with tau = 12.17 ps and a = -257.6 ps over abs(d - d0) of 1e-16 to
2.2e-15 s (12.10 ps falling). A flop is still unresolved at t after its clock edge only
for data inside a window W(t) = 2 exp((a - t) / tau), so a synchroniser fails on average
once in::

    MTBF = 1 / (f_clock * f_data * W(t))

where t is the simulated clock-to-QN delay with the data well ahead of the clock (71.0 ps)
plus the settling time. A signal can change at most once per edge of its own clock, so
f_data is taken as 200 MHz for the request and 850 MHz for the signals from ``fab_clk``.
The real rates are far lower: the request and acknowledge toggle once per fabric-side
access, which takes at least 7 ``pclk`` cycles at the rated clocks (run apb_latency_2),
READY changes only with the fabric reset, and SEC and DED are set by the scrubber and
cleared by APB writes.

===========================  ========  ========  ============  ==============
Synchroniser                 f_clock   f_data    W(t) (s)      MTBF (years)
===========================  ========  ========  ============  ==============
request                      850 MHz   200 MHz   5.2e-49       3.6e23
acknowledge                  200 MHz   850 MHz   1.8e-185      1.0e160
READY, SEC, DED (each)       200 MHz   850 MHz   3.5e-185      5.2e159
===========================  ========  ========  ============  ==============

The fabric's target is an MTBF of at least 1e9 years for all its synchronisers together, a
rate of 1.1e-4 FIT, so that a fleet of a million parts running for ten years expects 0.01
failures. The request synchroniser sets the total and meets the target with 14 orders of
magnitude to spare. Extrapolated from the deepest simulated point (W = 2e-16 s at 190.7
ps), it would still meet it with tau up to 22.0 ps, 1.8 times the fitted value. At the IR
drop limit at peak power, 2.4% below 0.63 V (0.615 V), the fit gives tau = 12.81 ps and,
with the same settling time, 5e21 years (run sync_meta_3). Two stages are therefore kept.

The estimate rests on a fit over resolution times of up to 220 ps, extrapolated to 1.1 ns,
and the local tau still rose from 12.07 to 12.21 ps over the deepest decade. ``fab_clk``
falls 588 ps after the edge, after which a late resolution takes place in the slave latch,
whose time constant was not simulated on its own. The simulation covers one corner with a
lumped 2.04 fF load and ideal 20 ps input ramps, without mismatch, noise or ageing.

Tile
----

A tile holds two clusters of N = 12 logic modules (9 to 14 allowed). The module, the
crossbar pattern and the frame formats are defined in the Interface chapter.

Sizes at N = 12:

==============================  =====================================
Item                            Count
==============================  =====================================
modules                         2N = 24
module inputs (crossbar muxes)  16N = 192, each (12 + N):1 = 24:1
cluster sources                 48 + 4N = 96
frames                          4N = 48, 72 flops each
configuration flops             48 x 72 = 3,456
module registers                8N = 96
clock gates                     48 frame gates and 24 module gates
==============================  =====================================

Each multiplexer stores its select as 5 encoded bits, decoded to one-hot beside it,
because the kit has no multiplexer cell and a one-hot AND-OR tree is about 70 ps faster
than an encoded AO22 tree. Five bits serve every N up to 14, so frame B does not change
with N.

Frame readback is distributed. Each slot gates its two frames with their one-hot read
selects and ORs the result into a 72-bit chain along its cluster's slot stack, so 72
wires per cluster reach the spine. Write data runs as one 72-bit bus along each stack.

Timing breakpoints
~~~~~~~~~~~~~~~~~~

Configurable routing forms combinational loops through a bypass, the feedback and the
crossbar, and the carry chain can ripple through every module of a column of tiles.
Such paths exist only in some configurations, and their timing belongs to the
configuration tool. Sign-off cuts them at two breakpoints, each a kit buffer inside the
wrapper ``clb_timing_break`` with its arc disabled: ``u_bypass_break`` on the bypass of
each module output and ``u_carry_break`` on each module's carry chain input. Every other
path is meant to be timed in one cycle, including the fixed path below.

The timer of this flow levelizes the graph before it reads any constraint, so it cuts
each loop at an arc of its own choosing and not at the disabled buffer arc. At the tile's
placement it cut about 3,300 arcs in the crossbars, LUTs and adders, some of them on the
fixed path, and paths through those arcs are not timed. A latch held open as the
breakpoint was tried, because the timer does not levelize through a latch, but its
arrival search then never ended on a loop through the latch (a ten-cell loop ran past a
minute), so the buffers stay. This is an open item of the sign-off record.

Fixed path
~~~~~~~~~~

The architecture fixes one path to a single fabric cycle: a module register, through
the local crossbar and a shared LUT input, into one module's adders, out on its carry
and back into a register.

=================================================  ======
Stage (SS, LVT, typical loads)                      ps
=================================================  ======
clock to Q and the output bypass multiplexer       100
feedback net to its crossbar taps                  40
crossbar 24:1, one-hot AND-OR                      140
LUT input driving 64 select pins                   60
LUT5 tree                                          210
FA0 and FA1 carry                                  121
register source select with clear, and setup       150
local wires                                        40
uncertainty and 5% OCV                             82
total, against 1,176                               943
=================================================  ======

The margin of about 230 ps is what placement, scan and repair may take. The LUT trees
put the latest input last, and the clear is merged into the register source select.

Tile port budgets
~~~~~~~~~~~~~~~~~

Tile port budgets count from the mean clock arrival at the tile's registers, and the
top's clock tree is balanced to the tile's clock-pin latency from its timing view, so
top and tile registers share one arrival and no insertion delay is counted twice.

==================  ==========================  ==================
Ports               Budget (share of 1,176 ps)  Left to the tile
==================  ==========================  ==================
rt_w_in, rt_e_in    arrive by 10% (118 ps)      1,058 ps
rt_w_out, rt_e_out  leave by 35% (412 ps)       412 ps
frm_*, rst_n,       arrive by 40% (470 ps)      706 ps
byp_en
frm_rdata           leaves by 25% (294 ps)      294 ps
==================  ==========================  ==================

Routing inputs come from a switch register placed beside the pin, which needs about
105 ps of the 118. A routing output reaches its switch register in the channel through
the top's 65%.

Top
---

=================  =======  =======================================================
Unit               Clock    Function
=================  =======  =======================================================
clb_apb_slave      pclk     APB3 register file, PSLVERR, cfg_irq
clb_apb_cdc        both     request and acknowledge toggles, held command data
clb_frame_engine   fab_clk  one host frame operation every 4 cycles, SEC-DED
clb_scrubber       fab_clk  reads every frame in turn, writes back single errors
clb_frame_bus      fab_clk  pipeline to the tiles and top frames, OR of read data
clb_switch         fab_clk  one per tile, a registered 8:1 switch on each of the
                            tile's 96 routing inputs
clb_stream_rx/tx   fab_clk  port registers, skid and tx buffers, LOAD and RUN
=================  =======  =======================================================

Frame read latency
~~~~~~~~~~~~~~~~~~

==================  ===============================================  ================
Edge after launch   Read                                             Write
==================  ===============================================  ================
0                   engine launches the address                      address and data
1                   tile registers the request                       request and data
2                   tile registers the frame onto frm_rdata          frame loads
3                   top registers the OR of all tiles' frm_rdata
4                   engine registers corrected data and flags
5                   the requirement's limit, one edge spare
==================  ===============================================  ================

Scrub pass
~~~~~~~~~~

Each cycle of a 4-cycle slot has its own launch (host, scrub write-back, scrub read),
and the tile ports take one request a cycle, so the host rate and the scrub rate hold
together at any N. The top frames hold 1,026 three-bit selects (768 tile routing inputs
and 258 stream sinks) at 21 to a frame, which is 49 frames. A pass reads 8 x 4N + 49
frames in as many slots:

======  ======  ===============  =============
N       frames  pass (cycles)    limit
======  ======  ===============  =============
12      433     1,732            2,048
14      497     1,988            2,048
======  ======  ===============  =============

Streams in RUN mode
~~~~~~~~~~~~~~~~~~~

The fabric reaches the stream units only through switch registers, so each side uses a
ready-latency protocol. A consumer module register that lowers its ready on edge e is
seen by the rx unit through the sink switch register one edge later, and a beat popped
on that edge reaches the consumer's input register two edges after the pop, so beats
arrive up to edge e + 3. On tx, the ready source passes a switch register and the
producer's register before the sink register, so beats reach the sink register up to 3
edges after the ready source falls. The tx buffer keeps its ready source high only while
at least 4 entries would be free, so 3 late beats always fit, and six entries keep the
stream at full rate while the SoC takes a beat every cycle.

Top clock distribution
~~~~~~~~~~~~~~~~~~~~~~

fab_clk reaches the top's registers and the tiles through a trunk that the flow builds
from the floorplan, and the tree builder builds only pclk's tree. The tiles stand in two
columns of four rows, and each tile's clock pin lies on its south edge, in the channel
below it. The trunk is an H-tree in the channels. It rises from the port up the middle
channel to the centre of the four channel levels, splits to a south and a north node,
then to the four levels, then west and east along each channel to an end node under each
tile's pin. Every node is one BUFx12f, and the branches of each level are mirrored, so
the eight end nodes arrive together::

      tile 3 pin    tile 7 pin       level 3  (295.4 um)
          E3 --- L3 --- E7
                  |
                  N                  north node
                  |
          E2 --- L2 --- E6           level 2  (200.3 um)
                  |
                  C                  centre (152.8 um)
                  |
          E1 --- L1 --- E5           level 1  (105.3 um)
                  |
                  S                  south node
                  |
          E0 --- L0 --- E4           level 0  (10.3 um, south strip)
                  |
                 rise
                  |
                port

The south and north nodes sit halfway between their two levels; the figure is not to
scale. A tile's region is the tile with the half channels and strips around it. Below each
end node the region's registers are split into leaves of at most 16 within 40 um, each on a
BUFx6f, and the leaves into branches of at most six within 70 um, each on a BUFx12f, with a
repeater every 45 um between an end node and a far branch. The gated registers are split
the same way, and each group of leaves gets a copy of its clock gate beside it, whose
clock input is a sink of the region like a register. One gate that drove its registers'
whole spread left them 300 to 450 ps after the free registers. The clock gates have
leaves and branches of their own.

A tile's registers are clocked one view insertion delay (196 to 234 ps at SS, 215 ps in
the middle) after its pin, so the tile's driver hangs on the level net beside its end node,
one stage ahead of the region's leaves. After the tree, every leaf and tile pin is a group:
a leaf's arrival is the mean of its registers', a tile's is its pin's arrival plus 215 ps.
The latest group sets the aim, and each earlier group gets delay cells (HB4xp67 and
BUFx2) in front of its driver, first at the branches, by the smallest need of their leaves,
then at the leaves and tile drivers. The scan chains walk the leaves by place, so no
scan hop crosses the die. runs/top_clock.rst keeps the trials and figures.

The global router does not lay every trunk net as drawn: in top run 27 the north node's
net left the middle channel, whose M7 tracks the supply straps hold, and went round over
the tiles, so the two northern levels arrived about 35 ps after the southern ones. The
global route stage therefore balances again on its own parasitics before its repair: first
the four levels, then the eight end nodes, each by the mean arrival of the groups below it,
then the groups themselves, to the 95th percentile of their arrivals rather than the
latest, since the latest were a few gated leaves far after the rest. Each round's delay
cells are routed before the next round measures.

Size
----

The planned size of each level is its cell count after the flow's synthesis (slow corner,
LVT and SLVT, no ABC adder map), before scan, the clock tree and repair. The tile's
figures come from the synthesis of run tile_route_6 (commit d012114), the netlist that
sign-off run clb_tile_6 also read. The top's come from the synthesis of run top_place_10,
on the RTL of commit 29cf8e0.

Tile
~~~~

The tile keeps its hierarchy through synthesis, so the synthesis report gives each unit's
count directly.

=====================================  =========  ==========  ======  ======
Unit                                   Instances  Cells each  Cells   Flops
=====================================  =========  ==========  ======  ======
crossbar multiplexers, clb_xbar_mux    192        51          9,792
slot frames, clb_slot_frames           24         374         8,976   3,456
modules, clb_module (own cells)        24         255 to 256  6,121   120
frame port, clb_frame_port             1          536         536     152
breakpoints, clb_timing_break          120        1           120
clock gates, clb_clock_gate            73         1           73
clusters and tile level                3          1           3
total                                                         25,621  3,728
=====================================  =========  ==========  ======  ======

The slot frames hold 3,456 inverters, one for each frame flop, which turn its QN into Q
at the module boundary. N = 12 was chosen as the value that brings the tile nearest the
first estimate of 25,000 cells, and the count lies 2.5% above it. Placement of
tile_place_7, on the same netlist with scan and port buffers, gave 26,224 cells.

Top
~~~

The top is synthesised flat, with the tiles as black boxes, so its synthesis report gives
each unit's flops but not its gates. The gates of the netlist were assigned to units by
tracing each one forward to the registers that it feeds. A gate that feeds the registers
of several units (2,044 gates) is shared evenly among them, and a gate that feeds
only tile pins or ports goes with the unit that drives it.

==============================================================  ======  =====
Unit                                                            Cells   Flops
==============================================================  ======  =====
clb_switch, switching of the eight tile switches                11,787  768
clb_switch, switching of the stream sinks (``u_sinks``)         3,900   256
clb_top_frames held by the eight tile switches (37 frames)      5,746   3,240
clb_top_frames held by the stream sinks (12 frames)             1,903   936
clb_stream_tx                                                   6,214   1,804
clb_stream_rx                                                   2,006   1,032
clb_frame_bus                                                   1,566   242
clb_frame_engine                                                817     251
clb_scrubber                                                    730     169
clb_registers                                                   477     93
clb_apb_cdc                                                     381     80
clb_apb_slave                                                   242     92
mode control, tile reset and bypass registers, reset            110     39
synchronisers, ties
total                                                           35,879  9,002
==============================================================  ======  =====

The first estimate was 14,000 cells. The switching logic alone takes 15,687 and the top
frames another 7,649. Each of the 1,024 switch registers (768 tile routing inputs and 256
stream sink bits) has its own 8:1 multiplexer whose 3-bit select is decoded to one-hot
beside it. The kit has no multiplexer cell and the flop that synthesis uses (DFFHQNx1) has
only an inverted output, so a switched bit takes about 15 cells for the register, the
decode, the AND-OR of eight candidates and the inverters of its select and output. The top
frames hold 49 frames of 72 bits (3,528 flops), and each of the nine holders keeps its own
72-bit read register and read multiplexer, because a frame is held beside the switches
that its selects drive. That adds 648 flops, 49 clock gates and about 3,400 gates of read
gating, address decode and write enables.

The synthesis of top run 22 gave 35,364 cells, and the first top synthesis (run top_synth,
commit c7673ba) 34,831. The kept tx entry net of commit 29cf8e0 adds 515 cells, almost all
of them in ``clb_stream_tx``.

Size check
~~~~~~~~~~

The setting ``cells`` in each level's locked sign-off limits is the expected size given to
sign-off's size check. The check reads the synthesised netlist that the level's sign-off
configuration names, sets buffers and ties aside, and holds the remaining count to at most
1.5 times that setting. Cells inside the tiles are not counted at the top.

=====  ===============  =======  =====================  ======  ==============  ======
Level  ``cells``        Bar      Netlist read           Cells   Buffers and     Result
                                                                ties aside
=====  ===============  =======  =====================  ======  ==============  ======
Tile   50,000           75,000   tile_route_6           25,621  24,320          pass
Top    28,000           42,000   top run 22             35,364  33,248          pass
=====  ===============  =======  =====================  ======  ==============  ======

Both levels pass in runs clb_tile_6 and clb_fabric_2. Run size_top read the same top
netlist again and passed, and run size_tile passed on a later synthesis of the tile (25,597
cells, 24,320 with buffers and ties aside). The tile's planned 25,621 cells are about half
its setting. The top's planned 35,879 cells lie above its setting of 28,000 but inside the
bar, since top_place_10's netlist has 2,359 buffers and ties and so counts 33,520 against
42,000. The check has not yet read that netlist, because the top's sign-off configuration
names the work folder that holds top run 22.

Floorplan
---------

The tile is square with its side set by 52% utilisation of the placed cells. Cluster 0
is a column on the west and cluster 1 on the east, with slots stacked south to north in
carry order, each module's frames and crossbar placed with it. The frame port and the
readback spine lie between the clusters, fed from the south edge. Routing pins spread
along the west and east edges, the carry pins of each cluster share one x on the south
and north edges, and the frame bus, clock, reset and scan pins are on the south edge. On
M6 the tile leaves one third of the tracks free, in bands that its abstract shows open.

The top places the tiles in two columns and four rows, with channels between 7 and 10
um chosen so that the tile pitch is not a multiple of the 45 um bump pitch. The widest
legal channel is taken (9.72 um, pitch 95.04 um at T = 85.32 um), because the top's own
wires between the switches, the frame bus and the tile edges need every track that the
channels give. A west strip
of about 30 um holds the stream registers, the buffers and the sink switches, and a
south strip of about 15 um holds APB, the crossing, the frame engine, the scrubber and
the clock's port buffer. Each tile edge's switches sit in the channel or strip beside
that edge. The stream units' 256-bit buses run north and south along the west strip,
and at 15 um its vertical layers overflowed by 9,173 at global route (top_route_25g),
against 22 at 30 um (top_route_27). The die is about 30 + 2T + 16 um wide and
15 + 4T + 32 um high for a tile side T (220.32 by 395.28 um at T = 85.32 um).
The tx pins are packed around ``tx_ready`` between rows 1 and 2, since ``tx_ready``
loads every tx output register within the cycle.

Power grid
----------

Bumps alternate VDD and VSS at a 45 um pitch over the whole fabric, centred at (45i, 45j)
um from the die's south-west corner, VDD where i + j is even. M9 runs vertically under
the bump columns and M8 horizontally under the bump rows. M7 runs vertically over tiles,
channels and strips and crosses every tile M6 power strap. The tile's own grid is M1 and
M2 rails, M5 vertical straps and M6 horizontal straps, which are its power pins and stay
within the two thirds of M6 left to it.

The limit is 3% per rail at 1.25 times peak power, which is 2.4% at the peak workload's
power. Drops of the two levels add, so the limit is shared as 0.5% inside the tile and
1.9% on the top grid. Because the tile pitch is not a multiple of the bump pitch, each
instance sees the bumps differently, and the top's analysis covers every instance.

The grid as built, its straps and vias, the feed of each instance and the measured drops
are given in the Power grid manual.

Scan
----

Every flop except the reset synchronisers' is a scan flop. The flow maps plain flops and
the project's own database script swaps them to scan flops and stitches the chains by
placement. The tile has 4 chains of about 900 flops. The top has 9: chains 0 to 7 on
``fab_clk``, each through the top registers near one tile and that tile's four chains,
and chain 8 on ``pclk``. Clock gates take ``scan_en`` on their test enable. ``test_mode``
holds every bypass off, so that no scan pattern forms a combinational loop through the
module outputs.
