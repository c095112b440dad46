Power grid
==========

The fabric is fed from an array of bumps at a 45 um pitch. Under the bumps the top level
carries VDD and VSS down through bands on M9 and M8, straps on M7 and its own M6 and M5
to the cell rails of the strips and channels. Each tile is hardened with its own grid of
M1 and M2 rails, M5 straps and M6 straps, and its M6 straps are its supply pins. The top's
M7 straps cross every tile and drop onto those pins by via arrays, so the tile's current
passes through the top grid to the bumps and the drops of the two levels add.

Both grids are drawn by pdngen, the top's by ``flow/clb_fabric/pdn.tcl`` and the tile's by
``flow/clb_tile/pdn.tcl``, from sizes in ``flow/clb_fabric/geometry.tcl`` and
``flow/clb_tile/plan.tcl``. The layer figures below were read from the routed databases of
top run 22 and tile_route_6 by ``scripts/grid_report.tcl`` (``make views``) and from their
DEF. Neither grid script has changed since those runs. Positions are in um from the die's
south-west corner at the top and from the tile's south-west corner in the tile. The die
is 205.2 by 395.28 um and its core starts 1.08 um in from each edge.

From top run 27 on, the west strip is 30.24 um wide, so the die is 220.32 um wide and every
tile stands 15.12 um further east than in the tables below. A tile of column 0 then has
its nearest bump column 14.76 um inside its west edge, and one of column 1 has it 9.72 um
inside. The grid scripts are unchanged, but no drop has been measured on that floorplan.

Bumps
-----

The bumps are centred at (45i, 45j) for i = 0 to 4 and j = 0 to 8, which is 45 bumps,
23 on VDD (i + j even) and 22 on VSS. Each bump has a 20 um landing centred on it. The
landing lies over an M9 band, four VDD and VSS pairs of 1.5 um straps that span 19.35 um
under the bump column, and a bump takes current only from the straps of its own net,
6 um of metal under its landing. Sign-off and the project's drop analysis feed each bump
at points every 2.5 um along the centre line of each own-net strap under the landing,
8 points on a strap. ``scripts/bumps.tcl`` writes these points into the top's sign-off
sources (``make top-sources``), 580 on VDD and 576 on VSS.

Bump map, north at the top, with each bump's net and feed points:

=======  ======  ======  ======  ======  ======
y \\ x   0       45      90      135     180
=======  ======  ======  ======  ======  ======
360      VDD 8   VSS 32  VDD 32  VSS 32  VDD 32
315      VSS 8   VDD 32  VSS 32  VDD 32  VSS 32
270      VDD 8   VSS 32  VDD 32  VSS 32  VDD 32
225      VSS 8   VDD 32  VSS 32  VDD 32  VSS 32
180      VDD 8   VSS 32  VDD 32  VSS 32  VDD 32
135      VSS 8   VDD 32  VSS 32  VDD 32  VSS 32
90       VDD 8   VSS 32  VDD 32  VSS 32  VDD 32
45       VSS 8   VDD 32  VSS 32  VDD 32  VSS 32
0        VDD 4   VSS 16  VDD 16  VSS 16  VDD 16
=======  ======  ======  ======  ======  ======

A bump of the interior feeds 32 points on four straps. The bands at x = 0 and y = 0 are
clipped by the core edge to the one pair inside the core, so a bump of the west column
feeds on one strap (8 points). The bumps of the south row have half their landing off the
die and feed 4 points a strap. No bump column lies east of x = 180, so the 15.5 um from
the edge of its band (x = 189.7) to the die's east edge, which hold the east edge of the
east column's tiles and the east channel, are fed along the M8 bands.

Top grid
--------

==========  ==========  ======  =======  =========  =======================================  ========
Layer       Direction   Width   Pair     Pitch for  Centres (k = 0, 1, ...)                  Straps
                                spacing  each net                                            each net
==========  ==========  ======  =======  =========  =======================================  ========
M9 bands    vertical    1.5     1.05     5.1        VDD 45i - 8.925 + 5.1k, VSS 45i - 6.375  17
                                                    + 5.1k (k = 0 to 3); VDD 6.375 and VSS
                                                    8.925 at x = 0
M8 bands    horizontal  1.5     1.05     5.1        as M9, in y under each bump row          33
M7          vertical    0.544   0.4      10.56      VSS 9.788 + 10.56k, VDD 10.732 + 10.56k  19
M6          horizontal  0.288   0.096    5.28       VSS 4.788 + 5.28k, VDD 5.172 + 5.28k     74
M5          vertical    0.12    0.072    2.16       VSS 1.38 + 2.16k, VDD 1.572 + 2.16k      94
M1, M2      horizontal  0.018            0.54       on every row boundary (followpins)       728 VDD,
                                                                                             729 VSS
==========  ==========  ======  =======  =========  =======================================  ========

Widths, spacings, pitches and centres are in um. M9, M8 and M7 run from edge to edge of the
die. The band's spacing of 1.05 um meets the 1 um that straps of 1 um and wider need on
M8 and M9. A band is written as one pdngen command with its number of straps, because
pdngen drops a strap that lies near another command's strap of the other net even at
legal spacing.

The M7 pitch is a ninth of the tile pitch (95.04 um), and one pair is centred in the
central channel (x = 105.3), so every tile lies under the same M7 pattern. M6 has 18 pairs
to the row pitch with one pair centred in every horizontal channel (for example y = 105.3).
M6, M5 and the rails are the top's own and stop at the tiles. The top grid keeps a halo of
1.08 um beside a tile and 0.54 um above and below it, half the rows' halo, so that the M5
straps pass the outer rail of the row next to a tile and join it by a via. With the full
halo those rails drew ground from their ends only and VSS dropped 9.49% beside the tiles
(run clb_fabric_1).

While the grid is drawn each tile is an M6 obstruction, which keeps the top's M6 pairs off
the tiles. ``flow/clb_fabric/tile_bands.tcl`` then removes these obstructions, and from
there the tile's own M6 obstructions, with the reserved bands open, keep the top's wires
off the rest of the tile's M6.

============  ==============================  ====================  ============  ===========
Via           Cuts                            Placed at             VDD           VSS
============  ==============================  ====================  ============  ===========
M8 to M9      13 x 13, 0.04 um at 0.114 um    band crossings        561           561
M7 to M8      19 x 7, 0.032 um at 0.078 um    every crossing        627           627
M6 to M7      4 x 7, 0.032 um at 0.078 um     top M6 and tile pins  1,278         1,214
M5 to M6      1 x 2, 0.024 x 0.288 um         every crossing        1,380         1,380
M2 to M5      stack of 3, 2 and 2 cuts        M5 over each rail     15,296        15,718
M1 to M2      one row, 0.018 um at 0.036 um   along each rail       2,024 rows    2,017 rows
============  ==============================  ====================  ============  ===========

Each full band crossing holds 16 M8 to M9 arrays of each net. The cut pitches of the M6 to
M7 and M8 to M9 arrays are set in the grid script, because pdngen's default arrays put the
V6 cuts 34 nm apart, under the deck's spacing, and break the V8 spacing that the GDS check
reads.

Tile grid
---------

=======  ==========  ======  =========  ==========================================  ========
Layer    Direction   Width   Pitch for  Centres (k = 0, 1, ...)                     Straps
                             each net                                               each net
=======  ==========  ======  =========  ==========================================  ========
M6       horizontal  0.288   5.76       VDD 2.896 + 5.76k (track 45 of each         15 VDD,
                                        period), VSS 4.816 + 5.76k (track 75)       14 VSS
M5       vertical    0.12    5.4        VSS 1.38 + 5.4k, VDD 1.572 + 5.4k           16
M1, M2   horizontal  0.018   0.54       on every row boundary (followpins)          154 VDD,
                                                                                    155 VSS
=======  ==========  ======  =========  ==========================================  ========

The tile is 85.32 um square with its core from 1.08 to 84.24 um. Its M6 tracks lie every
0.064 um from y = 0.016 and are grouped in periods of 90 tracks (5.76 um). The first 30
tracks of every period are left to the top, a band from 5.76k - 0.016 to 5.76k + 1.904 um,
15 bands in all. The tile's abstract shows these bands open and the rest of M6 as
obstruction. One VDD and one VSS strap lie in the other 60 tracks of each period, so the
VDD strap lies 0.848 um above a band and the VSS strap 0.784 um below the next. The M6
straps run across the core from x = 1.08 to 84.24 and are the tile's VDD and VSS pins.

The vias are M5 to M6 arrays of two 0.024 by 0.288 um cuts (240 on VDD, 224 on VSS),
stacks of 3, 2 and 2 cuts from M2 to M5 (2,464 and 2,480), and one row of 2,310 cuts along
each M1 rail.

Tile pins under the top grid
----------------------------

Over every tile the top's M7 straps lie at the same offsets, VSS at 5.228 + 10.56m and VDD
at 6.172 + 10.56m um from the tile's west edge (m = 0 to 7), because the column pitch is
nine M7 pitches. Each M7 strap crosses every M6 pin of its net and lands on it with a 4 x 7
array of V6 cuts. That makes 120 arrays on the VDD pins and 112 on the VSS pins of each
tile, 1,856 over the eight tiles (top run 22). An array spans 0.266 um in y and lies inside
the 0.288 um pin, so no via of the grid lies in a reserved band. There the M7 straps pass
over the top's own M6 signals without a connection.

The supply pairs take 1.488 um of every 10.56 um of M7 over a tile (14%). M7 is the only
upright layer that the top has over a tile, so the rest is left to its signals.

Tile pitch and bump pitch
-------------------------

The tile pitch is 95.04 um in both directions, the tile's 85.32 um side and a channel of
9.72 um. The tile side follows from the tile's own utilisation and the channel from the
top's wiring, which the floorplan allows between 7 and 10 um, so the pitch lies between
92.3 and 95.3 um and no pitch in that range is a multiple of 45 um. A pitch of 90 um, two
bump pitches, would leave channels of 4.68 um. The floorplan also keeps the pitch at least
0.5 um from every multiple of the bump pitch, so that no two tiles see the bumps at the
same offset.

The pitch is 5.04 um more than two bump pitches, so each step of the array moves a tile
by two bump indices and 5.04 um against the bumps. Every tile has four bumps over it, VDD
at its south-west and north-east and VSS at its south-east and north-west, and two M9
bands and two M8 bands crossing it, but at an offset of its own:

==========  ===============  ==========================  ===========================
Instance    Origin           South-west bump from the    Top grid drop at the pins,
                             tile's corner               VDD / VSS at peak
==========  ===============  ==========================  ===========================
u_tile_0    15.12, 15.12     29.88, 29.88                0.569% / 0.746%
u_tile_1    15.12, 110.16    29.88, 24.84                0.569% / 0.714%
u_tile_2    15.12, 205.20    29.88, 19.80                0.572% / 0.710%
u_tile_3    15.12, 300.24    29.88, 14.76                0.591% / 0.723%
u_tile_4    110.16, 15.12    24.84, 29.88                0.647% / 0.786%
u_tile_5    110.16, 110.16   24.84, 24.84                0.639% / 0.752%
u_tile_6    110.16, 205.20   24.84, 19.80                0.643% / 0.749%
u_tile_7    110.16, 300.24   24.84, 14.76                0.663% / 0.775%
==========  ===============  ==========================  ===========================

The drops are those of run top_ir_22 on the final database of top run 22, with default
activity on the top's cells and 7.41 mW in each tile. Since the M7 straps and V6 arrays are
the same on every tile, the instances differ only in the path from their pins along M7 to
the M8 bands and along M8 to the M9 bands and bumps. The east column reads 0.04 to 0.08
percentage points more than the west column in the same row. The drop of one instance
cannot stand for another's, so ``scripts/ir_report.tcl`` reports the worst pin of each
instance.

``make top-ir`` takes its activity from the fabric bench's workload run. A bench built with
``TRACE=1`` in ``tb/Makefile.top`` dumps the design from ``run_start_ns`` when it is given
``+vcd=PATH``, and the dump is cut at ``run_end_ns``. ``scripts/tile_power.tcl`` reads each
instance's part of the dump onto the routed tile and gives its power, and the top's cells
read the rest. Since synthesis flattens both netlists, ``read_vcd`` finds only ports and tile
pins, so register and clock gate outputs are matched to the dump by name. The target fails
when the dump or a scope is missing or when the dump reaches less than 95% of a netlist's
inputs or of its register and clock gate outputs. In run top_ir_31, on the global-routed top
of run 31 with estimated parasitics and the tile's final database with its SPEF, the
tiles drew 4.726 to 5.562 mW (42.810 mW in all) and the top's cells 26.271 mW. The dump
reached every input and every register and clock gate output of the tile and 10,683 of the
top's 10,693 (state bits that synthesis re-encoded). The top grid dropped 1.111% on VDD and
1.188% on VSS at peak, and the worst instance was u_tile_3 with 0.596% on the top grid and
0.918% with the tile's own 0.322% (clb_tile_9), 1.147% at 1.25 times peak.

Drop budget
-----------

The limit is 3% of the supply per rail at 1.25 times the peak power, which is 2.4% at the
peak. The drop of an instance is the sum of the top grid's drop at its pins and the
tile's own drop from its pins to its worst cell, so the 2.4% is shared as 0.5% for the tile
and 1.9% for the top grid. Each level's sign-off limits hold its share as ``ir_drop_pct``,
and each level is analysed with ideal supplies at its own inputs, the tile at its M6 pins
and the top at the bump feed points with every tile drawing its own run's power.

At 0.7 V (TT) the shares and the peak power of each level give:

==========  ===================  ============  =====  ========  ===========  ================
Level       Peak power           Current for   Share  Drop      Resistance   Measured drop
                                 each rail                      allowed      at peak
==========  ===================  ============  =====  ========  ===========  ================
Tile        7.376 mW             10.5 mA       0.5%   3.5 mV    0.33 ohm     VSS 0.287%
            (clb_tile_6)                                                     (2.01 mV), VDD
                                                                             0.249% (1.74 mV),
                                                                             clb_tile_6
Top grid    87.93 mW, tiles      125.6 mA      1.9%   13.3 mV   0.106 ohm    VSS 1.091%
            59.00 mW of it                                                   (7.64 mV), VDD
            (clb_fabric_2)                                                   0.948% (6.64 mV),
                                                                             clb_fabric_2
Fabric                                         2.4%   16.8 mV
==========  ===================  ============  =====  ========  ===========  ================

The resistance allowed is the share's drop over the level's current, from the tile's pins
to its worst cell and from the bumps to the top's worst point. The top's current averages
5.5 mA for each VDD bump and 5.7 mA for each VSS bump. At 1.25 times peak the currents are
13.2 and 157 mA, and drops at the full shares would be 0.625% and 2.375%, 3% in all. Both
levels measure about 57% of their share. The worst point of the top grid in clb_fabric_2 is a clock buffer of
the stream receiver at (10.152, 382.05), in the west strip 22 um north of the last bump
row, where the nearest bumps are those of the west column, which feed on one strap.

The worst instance of top_ir_22 is u_tile_4, with 0.786% on the top grid and 0.254% of its
own (the tile's figure from run clb_tile_2), 1.040% at peak and 1.300% at 1.25 times peak.
Adding the tile's worst drop of clb_tile_6 to the top grid's worst point of clb_fabric_2
gives at most 1.378% for any instance at peak and 1.72% at 1.25 times peak.

Runs
----

==============  ============================  ==========================  ======================
Run             Database                      Activity                    Result at peak
==============  ============================  ==========================  ======================
top_ir_17       top run 17, global route      default; tiles 7.41 mW      grid VSS 0.741%, VDD
                                                                          0.627%; u_tile_4
                                                                          0.995% with its own
top_ir_22       top run 22, global route      default; tiles 7.41 mW      grid VSS 0.777%, VDD
                                                                          0.657%; u_tile_4
                                                                          1.031% with its own
top_ir_22       top run 22, final             default; tiles 7.41 mW      grid VSS 0.937%, VDD
                                                                          0.752%; u_tile_4
                                                                          1.040% with its own
top_ir_31       top run 31, global route      fabric bench workload;      grid VSS 1.188%, VDD
                                              tiles 4.726 to 5.562 mW     1.111%; u_tile_3
                                                                          0.918% with its own
top_ir_33       top run 33, final             fabric bench workload;      grid VSS 1.403%, VDD
                                              tiles 4.728 to 5.564 mW     1.312%; u_tile_3
                                                                          0.930% with its own
clb_fabric_2    top run 22, final             fabric bench workload;      VSS 1.091%, VDD
                                              tiles 7.375 mW              0.948%; ir passes
clb_tile_6      tile_route_6 with the swaps   tile bench workload         VSS 0.287%, VDD
                of tile_eco_4                                             0.249%; ir passes
==============  ============================  ==========================  ======================

Open items
----------

- The final top of run 33 (top_ir_33, routed with its SPEF) gives the worst instance
  u_tile_3 with 0.930% at peak and 1.162% at 1.25 times peak, the top's cells drawing
  30.270 mW and the tiles 42.824 mW. In run top_ir_31 the grid solver's total power was
  56.8 mW against 69.1 mW for the top's cells and the tiles together, and the difference has
  not been explained.
- No analysis covers both levels at once. The instance figures add the tile's drop with
  ideal pins to the top grid's drop with each tile as a fixed load.
- Top run 33 routed with no violation, but sign-off traced six signal shorts at the
  tiles' south pins in its GDS (clb_fabric_3), none of them on a supply net.
- Only the static drop has been analysed. Dynamic drop and the current density of straps
  and vias have not been checked.
