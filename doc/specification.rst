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
Tile   clb_tile    25,000                     8          M1 to M6, a third of M6 left to
                                                         the top
Top    clb_fabric  14,000 of its own          1          signals to M7, power M7 to M9
=====  ==========  =========================  =========  =================================

Ports, registers, frame formats, stream formats and reset behaviour are defined in the
Interface chapter. This chapter gives the structure, the clocking, the floorplan, the
power grid and the derivation of the main sizes and margins.

Clocks and modes
----------------

=======  =====  ===================  ========  ==========================================
Clock    Port   func                 shift     Logic
=======  =====  ===================  ========  ==========================================
fab_clk  fab_clk  1.176 ns (850 MHz)  10 ns     tiles, frame engine, scrubber, switches,
                                               streams
pclk     pclk   5.0 ns (200 MHz)     10 ns     APB slave and its half of the crossing
=======  =====  ===================  ========  ==========================================

The clocks are asynchronous. The modes are ``func`` and ``shift``, with ``scan_en`` held
at 0 and 1 by case analysis, and ``test_mode`` held with it at the top. Setup is signed
off at SS (0.63 V, 100 C) and hold at SS and FF, with 5% derates on cells and nets, 35
ps setup and 8 ps hold uncertainty in both modes.

Both resets are asserted asynchronously and released through three-flop synchronisers,
which are the only flops without scan. From there each is a synchronous reset, because
the kit's scan flops have no asynchronous reset. The fabric reset reaches each tile's
``rst_n`` through one register per tile.

Tile
----

A tile holds two clusters of N = 12 logic modules (9 to 14 allowed). The module, the
crossbar pattern and the frame formats are defined in the Interface chapter.

Sizes at N = 12:

=============================  =====================================
Item                           Count
=============================  =====================================
modules                        2N = 24
module inputs (crossbar muxes) 16N = 192, each (12 + N):1 = 24:1
cluster sources                48 + 4N = 96
frames                         4N = 48, 72 flops each
configuration flops            48 x 72 = 3,456
module registers               8N = 96
clock gates                    48 frame gates and 24 module gates
=============================  =====================================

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
of about 15 um holds the stream registers, the buffers and the sink switches, and a
south strip of about 15 um holds APB, the crossing, the frame engine, the scrubber and
the clock roots. Each tile edge's switches sit in the channel or strip beside that edge.
The die is about 15 + 2T + 16 um wide and 15 + 4T + 32 um high for a tile side T.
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

Scan
----

Every flop except the reset synchronisers' is a scan flop. The flow maps plain flops and
the project's own database script swaps them to scan flops and stitches the chains by
placement. The tile has 4 chains of about 900 flops. The top has 9: chains 0 to 7 on
``fab_clk``, each through the top registers near one tile and that tile's four chains,
and chain 8 on ``pclk``. Clock gates take ``scan_en`` on their test enable. ``test_mode``
holds every bypass off, so that no scan pattern forms a combinational loop through the
module outputs.
