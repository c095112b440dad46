Top floorplan and grid
======================

The eight tiles are placed at R0 in two columns and four rows. A west strip holds the
stream units and their pins, a south strip the APB slave, the crossing, the frame engine,
the scrubber and the pins of the clocks, resets, scan and APB. Channels separate the
columns and rows, and one more channel runs along the east and the north edge, so that
every tile edge has a channel or strip of its own for its switch registers. The die and
the tile origins are derived from the tile abstract by ``flow/clb_fabric/geometry.tcl``,
which the flow configuration, the floorplan, the grid and the bump generator all read.

Size
----

Tile origins lie on a grid of 0.432 um in x (sites of 0.054 um and the M3 and M5 tracks)
and 2.16 um in y (rows of 0.27 um and the M4 tracks), so that the tile's own tracks and
its M4 and M5 pins line up with the top's. The strips are 15 um, rounded up to 15.12 um.

With a tile of side T and a channel c, the pitch of the array is p = T + c, and

    W = 15.12 + 2 p = 15 + 2T + 2c
    H = 15.12 + 4 p = 15 + 4T + 4c

The channel is the value on the grid nearest 8 um, between 7 and 10 um, for which the
pitch lies at least 0.5 um from every multiple of the 45 um bump pitch, so that no two
tiles see the bumps at the same offset. A tie goes to the wider channel.

For the tile of 85.32 um square:

=========  ==========  ============  =======================================
Axis       Pitch (um)  Channel (um)  Next candidates
=========  ==========  ============  =======================================
x          93.312      7.992         92.880 (7.56), 93.744 (8.424)
y          92.880      7.560         95.040 (9.72); 90.720 is 0.28 um off 90
=========  ==========  ============  =======================================

The die is 201.744 by 386.640 um (78,002 um2). The tiles take 58,236 um2, which leaves
19,766 um2 of strips and channels for 6,011 um2 of placed top cells (30.4%). The row halo
around each tile is 1.08 um, so a channel of 7.56 um keeps 5.4 um of rows.

Pins
----

``flow/clb_fabric/pins.tcl`` places every port. Stream pins are on the west edge on M4.
Each row of tiles gets the 48 rx bits that its west switches take first
(``rx_data[48r + j]``), 16 of the shared bits 192 to 255 and 64 tx bits, rx and tx
alternating over the tile's height. The four handshakes sit in the channel between rows
1 and 2. On the south edge, on M5, are the scan pins of chains 0 to 3 under column 0, then
``scan_en``, ``test_mode``, ``fab_rst_n`` and ``fab_clk`` under the central channel, then
chains 4 to 7, and the APB pins with ``pclk``, ``presetn``, ``cfg_irq`` and chain 8 under
column 1.

Placement of fixed parts
------------------------

``floorplan.tcl`` places the tiles by instance name (``u_tile_t`` at column t / 4, row
t % 4), swaps the flops for scan flops and lays a hard placement blockage over every tile
and its halo. The flow's macro placer is not run, since it tried to move the clusters of
standard cells round the fixed tiles and stopped::

    [ERROR MPL-0065] The movable cells do not fit in the macro placement area.

``switches.tcl`` then fixes each of the 768 switch registers in the first free sites
beside the tile pin that it drives, in the pin's row, after the taps are in. Its input
logic is left to the placer.

Grid
----

=======  ==========================================  ===========================================
Layer    Straps                                      Connected to
=======  ==========================================  ===========================================
M1, M2   rails on every row of the top               M5 (stacked vias)
M5       0.12 um pairs every 2.16 um, off the tiles  M6
M6       0.288 um pairs every 5.464 um (17 per       M7, cut pitch 0.078 um
         row pitch), centred in every horizontal
         channel, off the tiles
M7       0.544 um pairs every 10.368 um (9 per       tile M6 pins and top M6 (cut pitch
         column pitch), centred in every vertical    0.078 um), M8
         channel and strip, over the tiles too
M8       bands under the 9 bump rows                 M9, cut pitch 0.114 um
M9       bands under the 5 bump columns              bumps
=======  ==========================================  ===========================================

A band is four VDD and VSS pairs of 1.5 um straps every 2.55 um, 19.35 um wide and centred
under the bump row or column, so each bump has 6 um of its own rail's metal under its
20 um landing. The bands at x = 0 and y = 0 keep the one pair that lies inside the core.
The 45 bumps (23 VDD, 22 VSS) give 580 VDD and 576 VSS feed points, on the own rail's
straps every 2.5 um under each landing, in ``signoff/clb_fabric_sources.toml``, which
``make top-sources`` writes.

Over tile ``u_tile_0``, for example, the grid lays 128 vias from M6 to M7, 64 from M7 to
M8 and 64 from M8 to M9. ``check_power_grid`` finds every shape of both nets connected.

The first grid put all four pairs of a band in four commands and kept only one strap of
one net in each band::

    VDD M9 {4650 6250 0 386640} {34650 36250 0 386640} {79650 81250 0 386640} ...
    VSS M9 {7150 8750 0 386640} {37150 38750 0 386640} {42150 43750 0 386640} ...

pdngen drops a strap that lies near another command's strap of the other net, at any
width above 1 um and even with 2 um of spacing, but it keeps the pairs of a single
command. Each band is now one command with ``-number_of_straps``. pdngen also counts a
strap offset to its centre, not its edge.

Drop estimate
-------------

``scripts/ir_report.tcl`` ran on a trial placement with stand-in tiles, each loaded with an
assumed 12 mW, and default activity on the top cells (123 mW in all). It is an estimate of
the grid only, with no workload and no routed parasitics.

==================  =========  =========  ==============  ==============
Rail                Drop (mV)  At peak    At 1.25 x peak  Top limit
==================  =========  =========  ==============  ==============
VDD                 6.63       0.95%      1.18%           1.9% at peak
VSS                 8.18       1.17%      1.46%
==================  =========  =========  ==============  ==============

The worst instance was ``u_tile_0``, at the south-west corner, where the bands at x = 0 and
y = 0 hold one pair each. The script failed as it should with too few tile powers
(``IR_TILE_MW needs one power in mW for every tile, or eight``) and with a sources file
that lists no M9 point. ``scripts/bumps.tcl`` failed as it should on a 6 um wide die, where
a bump finds no strap of its rail under it.

Clock plan
----------

The clock tree is not built yet. Both roots sit in the south strip under the central
channel, beside ``fab_clk``. The tile's timing view carries the latency from its clock pin
to its registers, so the top's tree must deliver ``fab_clk`` to each tile pin that much
earlier than to the top registers, and top and tile registers then share one arrival. The
tree builder reads the insertion delay of a hardened block from its view by default
(``-no_insertion_delay`` is not given), and the flat timing reports the spread of the
boundary registers once the tree is built.
