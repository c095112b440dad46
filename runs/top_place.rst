Top placement
=============

The full top, with the complete RTL, was placed by ``make top-place`` on the floorplan of
the floorplan record, at 8 threads. The tile views that it used are provisional, so every
figure that crosses a tile pin is an estimate:

- the abstract is the tile flow's own abstract script run on a copy of the placed tile
  (85.32 um square, with the reserved M6 bands open), with a ``test_mode`` pin added on
  the south edge by hand, because the tile RTL gained that port after the tile was placed;
- the slow and fast timing views were written from the placed tile, one corner a
  session, by ``write_timing_model`` with estimated parasitics and ideal clocks, and the
  same ``test_mode`` pin added without arcs.

Neither is committed, and both are replaced once the tile flow writes its views. The run
was::

    make top-synth top-floorplan top-place TOP_THREADS=8 \
      TILE_LEF=build/top/provisional/abstract/clb_tile.lef \
      TILE_SLOW_LIB=build/top/provisional/clb_tile_slow.lib \
      TILE_FAST_LIB=build/top/provisional/clb_tile_fast.lib

Result
------

=====================================  ==============
Figure                                 Value
=====================================  ==============
top cells (no taps, no tiles)          38,853
top cell area                          6,011 um2
utilisation of strips and channels     30.4%
cells over a tile                      0
setup WNS, slow, all paths             -260.9 ps
setup TNS, slow                        -2,768 ps
setup WNS, top registers to top        +156.3 ps
``tx_ready`` to its registers          +190 ps
hold WNS, fast                         -255.4 ps (see below)
=====================================  ==============

Placement took 3 minutes of global placement and 7 minutes in all, at 8 threads.

Worst paths
-----------

Every failing setup path ends inside a tile at its ``byp_en`` pin. The tile's view asks for
the bypass enable 1,000 ps before the edge, because inside the tile it selects every
bypass and runs through the feedback, a crossbar and a LUT into the module registers::

    g_tile_control[5].bypass_q$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)   57.4
    _47904_/Y (INVx2_ASAP7_75t_SL)                                 70.5
    u_tile_5/byp_en (clb_tile)                                     71.0
                      -330.2  810.8   macro clock tree delay
                     -1000.7 -189.9   library setup time
                            -260.9   slack (VIOLATED)

The top's share of that path is 71 ps. The tile's own placement misses the same path by
about 480 ps, and the 330 ps of clock tree in the view is the unbuffered clock net of a
placed tile. The next path runs from the same register through the tile's combinational
arc from ``byp_en`` to ``rt_w_out`` (474 ps) into a switch register of the row below,
-2.0 ps. Without those arcs the top's own worst path is the frame readback of a holder of
top frames:

    u_frame_bus.top_addr_q[3] -> u_switch_7.u_frames.frm_rdata[14]   +156.3 ps

The ``tx_ready`` path (530 ps of input delay) reaches the stream control in 387 ps and
meets its 646 ps with 190 ps to spare. The crossings from ``pclk`` meet their 1,176 ps
bound with 233 ps to spare.

Hold at placement has ideal clocks and means little. Its worst path starts at a tile
output whose fast view gives a clock-to-output of -266 ps, an artefact of the provisional
view's clock tree path. The flat timing below finds 1.1 ps of hold to repair.

Flat timing
-----------

``make top-flat-timing`` wrote the netlists and estimated parasitics of the placed top and
the placed tile and timed them flat in ``sta``, with ideal clocks, so it reports no arrival
spread yet. It fails, as it must while hold is open:

=======  =======  ===============  =============  ============================
Mode     Corner   Setup WNS (ps)   Hold WNS (ps)  Boundary registers (top/tile)
=======  =======  ===============  =============  ============================
func     slow     +16.5            +5.7           1,203 / 4,216
func     fast     +472.6           -1.1
shift    slow     +538.2           +5.7           1,203 / 3,448
shift    fast     +821.2           -0.8
=======  =======  ===============  =============  ============================

The worst boundary path runs from a switch register into a module register of tile 7 with
222 ps to spare. Flat, the bypass enable paths meet timing, which puts the -261 ps above on
the placed tile's view. The script failed once on the tile's netlist, in which the
breakpoint buffers carry flat names, with ``flat_timing: no breakpoint buffers in the
tiles``. It now finds them under either naming.

Scan
----

``flow/clb_fabric/scan_top.tcl`` stitched the 8,990 scan flops after global placement,
fab_clk flops to the chain of the nearest tile and every pclk flop to chain 8. Chain 8
does not end on a synchroniser's first stage. The flow buffers no port under case
analysis, so the script gives ``scan_en`` its port buffer. Its first run stopped on that::

    Error: global_place.tcl, 78 scan_en already drives 71 pins without a port buffer

=======  ==========  =======  ==========  =======  ==========
Chain    Top flops   Chain    Top flops   Chain    Top flops
=======  ==========  =======  ==========  =======  ==========
0        2,203       3        1,770       6        555
1        1,074       4        854         7        546
2        1,191       5        663         8        134
=======  ==========  =======  ==========  =======  ==========

Chains 0 and 3 take the south-west corner and the north of the west strip, where the
stream buffers are, so they are the longest. A shift through the chains has not been run.

Constraints
-----------

On the trial placement ``check_setup`` found ``fab_rst_n`` and ``presetn`` without an input
delay, although ``set_max_delay`` bounds them::

    Warning: There are 2 input ports missing set_input_delay.

Each now has a zero input delay against the clock of its own synchroniser, with the bound and the
hold exception unchanged. The early run of this placement (``signoff run ... --early
3_place.odb``, without tile Liberty) passes lock, placement, constrained and exceptions
(16 exceptions, 1,240 excepted endpoints, longest bound 1.176 ns). Its sdc check fails
because no ``[[timing.port]]`` entry of the configuration covers the scan ports in func or
any port in shift::

    fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 5 more: no [[timing.port]]
    gives input_ns (the SDC has [0, 0.53] ns as written at SS)
    fail input_delay/shift: apb_paddr[0], apb_paddr[10], apb_paddr[11] and 53 more: no
    [[timing.port]] gives input_ns (the SDC has [0, 2] ns as written at SS)

The budgets that the constraints use, and that the configuration must state, are:

================================  ======  =================  ==================
Ports                             Mode    Input (ns)         Output (ns)
================================  ======  =================  ==================
scan_in[0:7], scan_out[0:7]       func    0 to 0.53          0 to 0.53
scan_in[8], scan_out[8]           func    0 to 2.0           0 to 2.0
rx_*, tx_*                        shift   0 to 0.53          0 to 0.53
apb_*, cfg_irq                    shift   0 to 2.0           0 to 2.0
scan_*                            shift   0 to 2.0           0 to 2.0
================================  ======  =================  ==================

Unchecked
---------

No clock tree, routing or repair after placement was run. The IR drop of this placement
was not taken, since the tiles' power is not known yet. The per-edge placement of the
switch registers is fixed by construction and was checked only in the picture
(``runs/clb_fabric_placed.png``).

Run 2, with the tile's own views
--------------------------------

The tile flow's ``tile-views`` target wrote the slow, typical and fast views from the
placed tile of run 6 (``byp_en`` registered in every module, ``test_mode`` a real pin), one
corner a session, and the abstract with the reserved M6 bands open. The top was then
synthesised, floorplanned and placed again at 6 threads (``make top-synth top-floorplan
top-place``).

=====================================  ============  ============
Figure                                 run 1         run 2
=====================================  ============  ============
tile views                             provisional   tile-views
top cells (no taps, no tiles)          38,853        39,401
top cell area (um2)                    6,011         6,049
setup WNS, slow (ps)                   -260.9        -102.5
setup TNS, slow (ps)                   -2,768        -3,408
hold WNS, fast (ps)                    -255.4        -253.5
=====================================  ============  ============

The ``byp_en`` paths are gone. Every remaining setup miss ends at a tile routing input::

    u_switch_7.switched[95]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)    47.3   47.3
    u_tile_7/rt_e_in[47] (clb_tile)                               0.1   62.0
    u_tile_7/fab_clk (clb_tile)                                        1141.0
    macro clock tree delay                                      -351.2  789.8
    library setup time                                          -830.3  -40.5
                                                                       -102.5 slack

The switch register reaches the pin at 62 ps, inside the 118 ps budget of the tile's
routing inputs. The miss comes from the view's 351 ps of clock tree, the unbuffered clock
net of a tile without its tree, counted against a top clock that is still ideal. Once the
tile has its tree and the top's tree is balanced to the tile's clock-pin latency, that
delay is matched at the launching switch register. The hold figure has the same cause.
Neither is a design miss at this stage, and neither is closed until both trees exist.

Run 9: tx output registers beside the tx pins
---------------------------------------------

top_place_7 and top_place_8 missed the -59 ps allowed at placement on ``tx_ready`` into the
tx output registers (-75.5 and -84.3 ps with ideal clocks). A scratch session on
top_place_8 located the path's cells: the 256 output registers spread over the whole west
strip (y from 17 to 382 um), following their entries, and the load enable ran from the
``tx_ready`` pin at y = 200 um down to the stream control at (33, 12) um in the south strip
and up again through five buffers of 60 to 100 ps each.

``flow/clb_fabric/tx_region.tcl`` (sourced by ``scan_top.tcl`` after global placement, before
the chains are stitched) now moves the output, valid, count and read-pointer registers and
all the logic in front of the output registers' D pins, back to registers and ports, into a
box of the west strip over the tx pins, in their placed order. The rest of the strip beside
the tiles is pressed above and below the box in its order, and the box becomes an inclusive
region for the legaliser; ``adopt.tcl`` adds the repair buffers that land in it to its group
before each detailed placement. Two earlier forms failed and are kept here:

- the box as a region from the floorplan on: the global placer counts every fixed cell of
  the core, the tiles included, against a region's area (utilisation -0.416%) and diverged
  at once (GPL-0304);
- only the last three levels of logic in front of each D pin moved (scratch run top_place_9a):
  the read pointer's selects stayed with the entries along the whole strip, the load enable's
  buffer tree still reached from 47 to 361 um, and the placement read -200.7 ps.

``make top-floorplan top-place TOP_WORK=build/top23 TOP_THREADS=8`` (top_place_9; the
synthesis of top run 22 copied in, same RTL and scripts):

=====================================  ==============  ==============
Figure                                 top_place_8     top_place_9
=====================================  ==============  ==============
tx box (west strip)                    none            12.96 x 58.59 um at y = 171.2 um
cells in the box                       -               263 registers, 3,222 in front
top cells (no taps, no tiles)          39,056          40,767
top cell area (um2)                    6,015.2         6,183.0
setup WNS, slow, ideal clocks (ps)     -84.3           -49.2
setup TNS, slow (ps)                   -7,340          -76.0
hold WNS, fast (ps)                    +2.8            +2.8
largest legalisation move (um)         -               38.1
=====================================  ==============  ==============

The worst path is now ``tx_ready`` into the count register (-49.2 ps), through the count's
own next-state logic, which the box does not hold: its last gate drives 32 fF of wire to the
register (198 ps of slew). The top also buffers ``test_mode`` at this placement: the design
repair of the resize step runs with the port's case analysis lifted (``resize.tcl``), since
design repair leaves a net under case analysis alone and the net reached the eight tiles
unbuffered (3.99 ns of slew in run clb_fabric_2).

Global routing of top_place_9, after the tree (top route 23), overflowed by 295,351 against
10,755 for top run 22. Synthesis had folded the ``tx_ready`` load enable into the entry
multiplexers, so the box held those multiplexers too, and all 1,536 entry nets ran along
the west strip into it (runs/top_route.rst).

Run 10: only the enable logic beside the tx pins
------------------------------------------------

The RTL now keeps the selected entry as a net of its own (``read_data``, runs/rtl_freeze.rst).
The box then holds the output, valid, count, read-pointer and ready-source registers, the
output registers' enable multiplexers and the load enable from ``tx_ready`` back to the
``read_data`` nets, and the last eight levels in front of the control registers. The entry
multiplexers stay with the entries. Synthesis gave 35,879 cells against 34,831, since the
multiplexers are no longer shared with the enable.

Four attempts, all ``make top-floorplan top-place TOP_WORK=build/top24`` or its later
steps:

==========================================================  ============  ============
Attempt                                                     Setup (ps)    TNS (ps)
==========================================================  ============  ============
members found after global placement                        stopped       -
members found at the floorplan, moved after placement       -579.9        -108,999
the placer's own buffers between members removed            -269.9        -14,615
the load enable given a tree before design repair           +14.1         0
==========================================================  ============  ============

- First attempt: the timing-driven global placer keeps its buffering and then removes and
  inserts thousands of buffers. The merged nets lost the ``read_data`` names, and the
  search found 0 of 256. The members are now found at the floorplan, on the synthesised
  netlist, written to ``tx_region_members.txt`` in the results, and read back after global
  placement. 583 of the 664 recorded cells in front of the registers were still there, with
  all 264 registers.
- Second attempt: the placer's buffers on the load enable stood where the members had been.
  The net ran from the box out to y = 12 and 352 um and back, and ``tx_ready``'s port buffer
  stood at y = 30 um. The 28 buffers between members, or between ``tx_ready`` and the
  members, are now removed once the members have moved.
- Third attempt: the resize step's design repair fixed the enable's load and slew with a
  chain of 15 buffers of about 47 ps each across the box (``tx_ready`` into ``tx_data[236]``).
  ``tx_tree.tcl``, run before design repair, now gives each tx-region net with more than 32
  loads a tree. Its loads are grouped by place, 12 to a buffer. The enable net got 47
  buffers on two levels for 516 loads.

With all four fixes the placement meets timing with ideal clocks. The worst path is now a
tile's routing output into a sink-switch register (``u_tile_3/rt_w_out[40]`` into
``u_sinks.switched[40]``, +14.1 ps):

=====================================  ==============  ==============  ==============
Figure                                 top_place_8     top_place_9     top_place_10
=====================================  ==============  ==============  ==============
top cells synthesised                  34,831          34,831          35,879
top cells placed (no taps, no tiles)   39,056          40,767          39,628
top cell area (um2)                    6,015.2         6,183.0         6,059.1
setup WNS, slow, ideal clocks (ps)     -84.3           -49.2           +14.1
setup TNS, slow (ps)                   -7,340          -76.0           0
hold WNS, fast (ps)                    +2.8            +2.8            +2.6
buffers added by the resize step       261 in 43       1,972 in 1,004  746 in 308
                                       nets            nets            nets, after
                                                                       47 tree buffers
=====================================  ==============  ==============  ==============

Run 27, with the 30 um west strip
---------------------------------

The west strip is 30.24 um wide (runs/top_route.rst, top run 27), with the rest of the flow
as in top_place_10. Placement with ideal clocks: setup +25.2 ps, hold +3.3 ps, 39,050 cells
of the top's own at 20.8% of the core. runs/clb_fabric_placed.png now shows this placement;
the tx box is 28.08 by 56.16 um at (1.08, 172.26), the strip's full width.

Runs 29 to 31: BUFx2 port buffers, the tx box at its members' width
-------------------------------------------------------------------

``buffer_ports`` took the smallest buffer, which with the HB delay cells freed for hold
repair was HB1xp67 or HB3xp67 (472 of the 526 top ports in run 27). The port buffers are now
BUFx2 (``BUFFER_PORTS_ARGS``). The tx box is as wide as its members need at a density of
0.5 and holds the 257 tx output port buffers, and only the cells beside its rows are pressed
east (runs/top_route.rst).

=====================================  ==============  ==============  ==============
Figure                                 top_place_29    top_place_30    top_place_31
=====================================  ==============  ==============  ==============
tile views                             tile_route_6    tile_route_6    tile_route_8
port buffers                           BUFx2           BUFx2           BUFx2
tx box                                 28.08 x 56.16   6.10 x 56.16    6.10 x 56.16
strip cells pressed out                16,968 (above   4,364 (east)    4,359 (east)
                                       and below)
setup WNS, ideal clocks (ps)           +50.6           +119.8          +39.3
cells                                  48,387          48,359          48,278
=====================================  ==============  ==============  ==============

The figures are the flow's placement metrics; top_place_31 ran through ``make
top-floorplan top-place`` (TOP_WORK=build/top31) with tile_route_8's abstract and views,
and its worst path is the clock-crossing path from ``u_cdc.f_wdata[1]`` into
``u_frame_bus.frm_wdata[69]`` under its 1,176 ps maximum delay. runs/clb_fabric_placed.png
now shows top_place_31.
