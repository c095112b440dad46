Top clock distribution
======================

The stock tree builder left the top's registers spread from 578 to 835 ps at SS (5th to
95th percentile, top run 23), with the tiles on its macro tree and a tile clock pin up to
250 ps late (run 22). Balancing the tile pins afterwards (tile_clocks.tcl) held them only
until the tree was read again. Every setup, hold and clocks miss of the top, most of its
hold buffers and much of its routing demand followed from that spread.

The distribution is now built by the flow's own scripts, from the floorplan, before the
tree builder runs (``clock_trunk.tcl``), and balanced after it (``clock_balance.tcl``).
The specification's clocking section describes the structure. All trials below start from
top_place_10's placed database (build/top25, copied from top24) with the tile views of
tile_route_6.

Trials
------

Arrivals are rising clock arrivals at SS from placement parasitics, read after the tree
with the constraints read twice. Register figures cover all 9,002 clocked cells of the
top (140 of them on pclk at about 123 ps, which pull down the 5th percentile only).

=================================================  ===================  =================
Structure                                          Registers p5 to p95  Tile pins
=================================================  ===================  =================
Stock tree, tile pins balanced after it (run 23)   578 to 835 ps        spread 103 ps
Trunk; tree builder on each region and gated net   484 to 936 ps        331 to 344 ps
Trunk; own leaves; one gate drives its spread      385 to 871 ps        342 to 360 ps
Same, gates at x4 and repeaters every 45 um        396 to 810 ps        341 to 352 ps
Same, a gate copy for each group of gated leaves   410 to 624 ps        317.4 to 319.0 ps
Same, balanced (top_route_25, setup repair only)   621 to 639 ps        405.5 to 407.2 ps
Same, balanced with hold repair (top_route_26)     617 to 638 ps        see below
=================================================  ===================  =================

What each trial showed:

* The tree builder relocates a net's driver to its sinks' centre and balances a region
  that surrounds a tile poorly: 60 to 220 ps within one region, and a gated net's
  registers up to 450 ps after the free ones.
* With the flow's own leaves (at most 16 sinks within 40 um) the free registers came to
  367 to 542 ps, but the gated registers waited behind one x1 gate whose wire crossed the
  whole spread of its registers (114 ps in the gate, 92 ps to the root buffer, on
  u_switch_7 frame 47).
* One copy of the gate for each group of at most six gated leaves, beside the group,
  brings a gated register one gate delay after a free one. 271 copies were added to the
  64 gates. The tile drivers moved up one stage to the level nets, since the tile's own
  registers come 215 ps after its pin.

Balance and repair
------------------

``clock_balance.tcl`` takes the latest of 1,120 groups as the aim (640.3 ps) and fills
three quarters of each group's need in the first round, the rest in two more, with the
delays that the first round measured. It left every leaf within 37 ps before the aim and
none after it. Shared delay at the branches and the gate copies took the count from
2,636 cells (delay at each gated leaf) to 1,313 (top_route_26). Each tile's pin, plus the
215 ps of its view, lands on the aim as well.

The fab_clk registers of top_route_25 lie between 609.3 and 643.3 ps at SS, 34 ps in all,
and clock slew at every register and tile clock pin is at most 41.8 ps at SS (none over
60 ps; TT is faster). All clock cells of the distribution together (trunk, repeaters,
branches, leaves, gate copies and delay cells, 2,840 on top_route_26) take 407 um2.

=====================================  ================  ==================================
Figure after the tree, SS/FF           top_route_24h     top_route_26 (trunk, balanced)
=====================================  ================  ==================================
Setup WNS after repair                 -133.6 ps         +5.8 ps
Hold endpoints before repair           4,499             2,013
Hold buffers                           8,722             1,927
Hold WNS after repair                  +5.0 ps           +0.45 ps
=====================================  ================  ==================================

Hold buffers of top_route_26 by the first load that each one drives:

==============================================  =======
Path class                                      Buffers
==============================================  =======
scan hops (SI)                                  894
logic in front of a register D                  557
rx port and skid registers' D (input ports)     387
APB registers' D                                30
switch and sink registers' D                    47
a tile's routing output into a switch register  12
==============================================  =======

No hold buffer serves a tile input or the tx entries into tx_data, which missed hold by
134.6 ps in run clb_fabric_2. Hold repair stopped with RSZ-3009 on its first try, on a net
whose loads were all fixed switch registers held do-not-touch for setup repair. The flow
now releases them between setup and hold repair (``repair.tcl``).

Open
----

* The distribution has been judged after the tree and at global route only. No detailed
  route, extraction or sign-off run has read it yet.
* On the global routes of top run 27 (30 um west strip, runs/top_route.rst) the trunk lost
  part of its balance: the north node's net took 246 um of guides for a 95 um run, the
  tile pins spread from 371 to 418 ps and the registers from 566 to 645 ps (5th to 95th
  percentile). The global-route stage's repair then met setup and hold (+7.0 and +4.0 ps,
  top_route_27r), but the trunk should be routed as drawn, pre-routed on the upper layers
  or balanced again on the global routes.
* The trees were built with the tile views of tile_route_6.
* The aim is set by the latest leaf. Leaves far from their end node, behind two or three
  repeaters, are the latest, and every other group waits for them, so insertion is about
  640 ps at SS against about 350 ps for the stock tree's tile pins.
* pclk keeps the tree builder's tree (140 registers, 114 to 131 ps).
