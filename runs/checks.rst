Four-state, scan shift and SLVT checks
======================================

Three checks of the project's own cover what the sign-off command does not: a short
four-state simulation of the fabric through reset, a shift through every scan chain of
the placed netlists, and the SLVT share of the whole fabric. Each is a make target of
``flow/checks.mk``. Each takes its input from a make variable, ends with a line
``FOURSTATE PASS``, ``SCAN PASS`` or ``VT PASS``, and exits non-zero on any failure,
including a missing input, a missing tool or a run that gives no verdict. Work files go to
``build/checks/``.

=================  ============================================  ================================
Target             Input variables and defaults                  Tools
=================  ============================================  ================================
check-fourstate    ``FOURSTATE_TOP``, top ``1_2_yosys.v``        Icarus Verilog 13
                   ``FOURSTATE_TILE``, tile ``1_2_yosys.v``
check-scan-tile    ``SCAN_TILE``, tile ``3_place.odb``           openroad, yosys, Verilator 5.046
check-scan-top     ``SCAN_TOP``, top ``3_place.odb``, and        openroad, yosys, Verilator 5.046
                   ``SCAN_TILE``
check-vt           ``VT_TILE_DB``, tile ``6_final.odb``          openroad
                   ``VT_TOP_DB``, top ``6_final.odb``
check-equiv-tile   ``EQUIV_SYNTH``, tile ``1_2_yosys.v``         yosys, yosys-abc, python3
                   ``EQUIV_FINAL``, tile ``6_final.v``
=================  ============================================  ================================

``SCAN_TILE`` and ``SCAN_TOP`` take either a placed netlist or a placed database, from
which the netlist is written first.

Four-state reset
----------------

The testbench ``scripts/fourstate/fourstate_tb.sv`` drives ``clb_fabric`` from its ports.
The top flow synthesises the top with ``clb_tile`` as a black box from the tile's timing
view, so its netlist keeps ``clb_tile`` as a module name, and the tile's own synthesised
netlist is compiled beside it. ``FOURSTATE_TILE`` may instead list the tile RTL, package
first. Cell functions come from the kit's RVT models, copied at run time with the names
changed to the LVT and SLVT cells that the design uses. The copies give every flop output
10 ps. Without it a flop behind a clock gate, whose clock arrives a few zero-delay steps
late, would sample data already launched by an ungated flop on the same edge.

Every flop starts unknown. Both resets are held low from time zero until 55 ``fab_clk``
and 13 ``pclk`` rising edges have passed (64.27 ns), then released together. From the
release on, every falling edge of each clock checks that ``apb_pready``, ``apb_pslverr``,
``cfg_irq``, ``rx_ready`` and ``tx_valid`` are neither X nor Z, that ``apb_prdata`` is known
while ``apb_pready`` is high, and that ``tx_data`` is known while ``tx_valid`` is high. The
testbench reads ID during the clear pass and requires 0x434C4231 without PSLVERR, polls
IRQ_STATUS until READY is set to see the clear pass end, reads STATUS through the
crossing, and goes on for 200 ``fab_clk`` cycles. The configuration frames hold X until
the clear pass writes them. Only the outputs are judged.

Icarus does not parse the top RTL, so the top is simulated from netlists only. At the time
of the run it stopped at two constructs, and the RTL was left as it is:

=================================  ===============================================  =====================================
Place                              Construct                                        Icarus 13
=================================  ===============================================  =====================================
``clb_mode_control.sv`` line 48    ``state <= mode_run ? TAIL : DRAIN_ENGINE;``,    ``error: This assignment requires an
                                   a conditional between two enum literals          explicit cast.``, also with a cast on
                                                                                    each arm
``clb_frame_engine.sv`` line 198   ``read_kind <= '{NONE, NONE, NONE, NONE};``,     ``Sorry: cannot evaluate VEC4
                                   an assignment pattern to an unpacked array       expression (26)``, then a segmentation
                                   of enums                                         fault of the compiler
=================================  ===============================================  =====================================

The second was found on a scratch copy with the first rewritten as an ``if``. The concurrent
assertion at line 278 of ``clb_frame_engine.sv`` also needs ``-gsupported-assertions``. The
tile RTL compiles as it is.

Scan shift
----------

``scripts/scan_shift/run.sh`` writes the placed netlist from a database with openroad's
``write_verilog`` where it is given one, reads it into yosys with the kit's liberty as black boxes, and writes it
as JSON. ``chains.py`` follows each chain from ``scan_in[k]`` through buffers and inverters
to the next SI pin, on from that flop's QN, and at the top through each tile chain, until it
reaches ``scan_out[k]``. The trace fails on a fork, a dead end, a loop or a wrong output
port. It also fails unless every scan flop lies in exactly one chain, and at the top unless
each tile's chains 0 to 3 are passed once, in order, within one chain. The length of each
chain and whether its output is inverted (an odd count of SDFH stages and inverters) go to
the testbench as constants.

The testbench ``scan_shift_tb.sv`` holds ``scan_en`` and ``test_mode`` high, runs both clocks at the 10 ns shift period, and drives every chain with its own pseudo-random
sequence for twice the longest chain. From cycle L of a chain of length L on, ``scan_out``
must equal the bit sent L cycles before, inverted where the trace says so. Verilator builds
it with the cell functions that yosys reads from the TT liberty. yosys leaves out the clock
gate, whose function is a statetable, so the script writes a latch and AND model for each
ICG cell in the netlist.

SLVT share
----------

``scripts/vt_share.tcl`` reads both databases in one openroad session and counts the
standard cells of each level by master name, ``_SL`` as SLVT, ``_L`` as LVT and any other as
other. Fill, tap and decap cells and the tile blocks are not counted. The fabric total is
the top's own cells plus eight times the tile's, and the top must hold exactly eight
``clb_tile`` instances. The check fails when SLVT exceeds 32% of the fabric total. The
shares of each level are reported beside it.

Equivalence across the loops
----------------------------

``scripts/loop_equiv/run.sh`` stands in for the output item of sign-off's ``equiv`` on the
tile, and ends with ``EQUIV PASS`` or ``EQUIV FAIL``. yosys flattens both netlists and
``frame.py`` writes each as a combinational frame. Every flop, clock gate and breakpoint
buffer (``*u_bypass_break/u_buf``, ``*u_carry_break/u_buf``) is cut by instance name. Its
output becomes an input shared by both frames, and its next state, enable or buffer input
becomes a compare point, beside every output port except ``scan_out``. ``scan_en`` is held
at 0. Cell functions come from the kit's TT Liberty.

The check fails when a flop, clock gate, breakpoint or port is in one netlist only, when a
pin is unconnected or an undriven net is read, when a loop is left uncut (yosys ``check
-assert``), and when ABC leaves any compare point unproved. Clocks, resets and scan shift
are not compared here. Sign-off's ``equiv`` still judges the first two and
``check-scan-tile`` the third.

Sign-off cuts the loops at nets whose drivers are named alike in both netlists, and reads an
output port from its driver even where the port's net is such a cut. In the synthesised tile
each routing output port is a net of a loop, while the routed tile reaches it through
repeaters and a port buffer, so sign-off reports all 96 routing outputs as different (run
clb_tile_2). Cut by instance alone, each port lies on the same side of the cut in both
frames.

Results
-------

Every run below used the flows' own results: the tile synthesised and placed from the RTL
with ``test_mode`` on the tile, and the top synthesised against that tile's provisional
abstract and placed with its chains stitched.

=================  ==============================================  ===========================================  ==========
Target             Input                                           Result                                       Time
=================  ==============================================  ===========================================  ==========
check-fourstate    top and tile ``1_2_yosys.v`` (defaults)         pass, ID 0x434C4231 at 94.4 ns, READY by      33 s
                                                                   154.4 ns, 307 ``fab_clk`` and 72 ``pclk``
                                                                   samples to 424.5 ns
check-fourstate    top ``1_2_yosys.v``, tile RTL                   pass, same figures                           11 s
check-scan-tile    tile ``3_place.odb`` (default)                  pass, 3,728 flops in 4 chains of 932, none   45 s
                                                                   inverted, 3,728 bits compared
check-scan-top     top and tile ``3_place.odb`` (defaults)         pass, 8,990 top flops, chains 0 to 7 of      2 min 46 s
                                                                   4,274 to 5,931 stages (0, 2, 5 and 6
                                                                   inverted), chain 8 of 134 stages
check-scan-top     top ``3_3_place_gp.odb``, tile ``3_place.odb``  pass, same chains                            2 min 35 s
check-vt           tile and top ``3_place.odb``                    pass, 19.1% SLVT of 248,605 cells            1 s
check-equiv-tile   tile ``1_2_yosys.v`` and ``6_final.v``          pass, 4,091 of 4,091 points: 170 outputs,    30 s
                   (defaults, run tile_route_5)                    3,728 flops, 73 clock gates, 120
                                                                   breakpoints
=================  ==============================================  ===========================================  ==========

The SLVT shares at placement:

==========================  ========  ======  ======  =====
Level                       Cells     SLVT    LVT     Other
==========================  ========  ======  ======  =====
``clb_tile``                26,219    22.0%   78.0%   0.0%
``clb_fabric``, own cells   38,853    3.5%    96.5%   0.0%
fabric, top and 8 tiles     248,605   19.1%   80.9%   0.0%
==========================  ========  ======  ======  =====

Two failures on real inputs came before these passes. The first four-state run stopped in
Icarus, which reported that ``test_mode`` is not a port of ``u_tile_0``, because the top had been
synthesised against a tile view that already had ``test_mode`` while the tile's netlist
was older. The tile flow's new synthesis cured it. The first scan run of the new tile, with
``test_mode`` left unconnected in the testbench, ended in Verilator with
``%Error-DIDNOTCONVERGE: Active region did not converge``. The tile now registers its
bypass enable in a scan flop, and only ``test_mode`` holds the bypasses off while that flop
shifts, so a loop formed through the module outputs. The testbench now holds ``test_mode``
high at the tile as well.

Before the top existed, the checks were developed on a top netlist made under
``build/checks/`` by yosys 0.69 (``read_slang``, ``synth -flatten``, ``dfflibmap`` and
``abc``), placed at random in openroad and stitched by ``flow/clb_fabric/scan_top.tcl``.
Both checks passed on it as well.

Each check was seen to fail on a bad input, a copy of a real input with one fault. Every
run below exited non-zero.

=================  =====================================================  =========================
Target             Bad input                                              Verdict
=================  =====================================================  =========================
check-fourstate    top ``1_2_yosys.v`` with the D pin of the ``cfg_irq``   72 samples with X
                   register moved to an undriven net
check-scan-tile    tile netlist with SE of ``frame_a[0]`` of slot 0 of     481 of 3,728 bits wrong
                   cluster 0 tied to 0
check-scan-tile    tile netlist with the SI pin that follows              trace fails on a fork
                   ``frame_a[10]`` moved to that flop's own SI net
check-scan-top     top netlist with SE of ``u_engine.result_data[50]``,   3,678 of 67,944 bits wrong
                   the first flop of chain 4, tied to 0
check-vt           tile database with its 5,852 ``INVx1`` cells swapped   38.0% SLVT
                   from LVT to SLVT
check-equiv-tile   routed tile netlist with ``_415_`` of slot 10 of       121 of 4,091 points differ
                   cluster 0 changed from OA21x2 to AO21x2
every target       default input before the flow has written it           missing input
=================  =====================================================  =========================

The first lines of each failure, in the order of the table::

    FOURSTATE FAIL cfg_irq is x at 66.667 ns
    SCAN FAIL chain 0 cycle 935: scan_out 0, expected 1
    SCAN FAIL clb_tile chain 0: after u_cluster_0/g_slot[0].u_frames/frame_a[12]$_DFF_P_ the
      chain reaches u_cluster_0/g_slot[0].u_frames/frame_a[10]$_DFF_P_.SI,
      u_cluster_0/g_slot[0].u_frames/frame_a[4]$_DFF_P_.SI
    SCAN FAIL chain 4 cycle 4591: scan_out 0, expected 1
    VT FAIL SLVT is 38.0% of the fabric's cells, above 32%
    FOURSTATE FAIL missing input /work/main/build/top/results/asap7/clb_fabric/base/1_2_yosys.v
    VT FAIL missing database /work/main/build/tile/results/asap7/clb_tile/base/6_final.odb

Not yet run
-----------

The top has no routed database, so ``check-vt`` counts the top after placement, the scan
check has run on the top after its tree (``4_cts.odb``, with the routed tile: SCAN PASS)
but not after routing, and ``make check-clocks`` stops after the tile, since it needs the
top's ``6_final.odb``.

First full pass
---------------

The checks were run again on the routed tile and on the top after its clock tree (the top
has no routed database yet).

=====================  ===================================================================
Check                  Result
=====================  ===================================================================
check-scan-tile        SCAN PASS on the routed tile (``6_final.odb``)
check-vt               tile 19.8%, top 3.6% (after placement), fabric 17.5%, VT PASS
clock report, tile     SS: 3,728 sinks, 206.8 to 224.4 ps, mean 216.3, skew 17.6 ps; FF:
                       122.9 to 140.4 ps, mean 130.6, skew 17.5 ps; 544 tree buffers
IR, top after tree     top grid 0.746% at peak (VSS), 0.932% at 1.25 times peak; worst
                       instance u_tile_4, 1.000% at peak and 1.250% at 1.25 times peak with
                       the tile's own 0.254%; top cells at default activity, tiles at
                       7.41 mW each (the tile's workload power); the top not yet routed
flat timing            top after its tree with estimated wires, tiles routed with their
                       extracted wires: func SS setup +58.3 ps, hold -290.8 ps; FF setup
                       +438.9 ps, hold -185.7 ps across the boundary (timed without
                       wires, see Flat timing without wires)
=====================  ===================================================================

The clock report (``scripts/clock_report.tcl``, ``make check-clocks``) reads the routed
database with its parasitics at one corner, takes each register's arrival as the mean of its
early and late arrivals, and fails on a database without tree buffers. It was seen to fail
on the tile's placed database. The IR figures come from ``scripts/ir_report.tcl`` with
``IR_DB`` set to the top's ``4_cts.odb``, ``IR_TILE_MW=7.41`` and ``IR_TILE_DROP_PCT=0.254``
from the tile's sign-off run clb_tile_2. An early sign-off run on the same database
(``--early``) passed constrained, exceptions, sdc and placement. The flat timing used the top's netlist and
placement estimate written from the same database (``flat_views.tcl``).

Checks on the routed top of run 33
----------------------------------

=======================  ====================================================================
Check                    Result
=======================  ====================================================================
check-loops              LOOPS PASS on the tile with the loop swaps: +5.4 ps at SS in func
                         through 1,060 cut arcs, FF and shift met (loop_timing_14)
check-equiv-tile         EQUIV PASS, 4,091 of 4,091 compare points (equiv_tile_9)
check-scan-top           SCAN PASS on top run 33's final database (scan_33)
check-vt                 tile 19.7%, top 2.6%, fabric 17.0% of 276,295 cells, VT PASS (vt_33)
flat-timing-final        func SS setup -31.5 ps, hold -16.8 ps; FF hold -8.8 ps; shift
                         SS setup -0.0 ps, hold +13.2 ps; FF hold +2.7 ps
                         (flat_final_33b, open; flat_final_33 was timed
                         without wires, see below)
top-ir                   worst instance u_tile_3, 0.930% at peak and 1.162% at 1.25 times
                         peak with its own drop (top_ir_33)
views                    VIEWS PASS, 19 files (views_33)
=======================  ====================================================================

The checks added with this top were each seen to fail on a bad input:

- ``scripts/grt_overflow.py`` stopped ``make top-route`` on top run 31's global route with a
  limit of 0 ("58 left against a limit of 0").
- The supply check of ``final_names.tcl`` failed on run 33's first final database, with
  ``global_connect`` run without clearing the do-not-touch flag ("44 supply pins left without
  a net").
- ``make top-ir`` failed with a scope that is not in the dump and with a workload run that
  never reaches the accumulate window, so that no dump is written.
- The loop-cut check of ``loop_swaps.tcl`` failed on the final tile with its breakpoints
  closed ("the timer still cuts 3549 arcs as loops").

``make flat-timing-final`` stopped after func when func failed, so shift was run on its own
with the same settings; the target now runs both modes and fails at the end.

Flat timing without wires
-------------------------

The worst hold path of flat_final_33 (-99.5 ps at SS, from a frame register of
``u_switch_7`` into ``u_switch_7.switched[0]``) was traced against the same path in a session
set up as sign-off sets up the top. The top's clock trunk read 14 to 15 ps a stage flat and
40 to 110 ps in sign-off, and ``report_net`` showed no wire capacitance on
``clock_trunk_centre_net``, whose SPEF entry holds 73.2 fF. With both corners defined in one
session, ``read_spef -corner`` had left the wires of the whole design unannotated
(``report_parasitic_annotation``: 247,840 drivers), so every flat figure up to flat_final_33,
and the flat timing after the top's tree in the table above, was timed with ideal wires. A
named SPEF (``read_spef -name``) annotated nothing either. Read without a corner, in a
session with one corner's libraries, it left only the 2,705 dummy clock loads and two
buffers without loads unannotated.

``scripts/flat_timing.tcl`` now times one corner a session (``FLAT_CORNER``), and the make
targets run four sessions, func and shift at SS and FF. It fails when any driver with a load
has no parasitics. It was seen to fail with the tile's SPEF given for the top ("50288
drivers with loads have no parasitics", run flat_bad_33).

On the same netlists and SPEF (run flat_final_33b), flat timing now agrees with the
sign-off of the top on hold:

==============================  ===================  ===================
Figure                          flat_final_33        flat_final_33b
==============================  ===================  ===================
Drivers without parasitics      247,840              0 with loads
func SS setup / hold            +32.6 / -99.5 ps     -31.5 / -16.8 ps
func FF setup / hold            +357.3 / -58.4 ps    +273.5 / -8.8 ps
shift SS setup / hold           +511.2 / -82.1 ps    -0.0 / +13.2 ps
shift FF hold                   -44.5 ps             +2.7 ps
Sign-off of the top, SS hold    -16.8 ps             -16.8 ps
==============================  ===================  ===================

The setup figure stays 52.9 ps better flat than in sign-off (-84.4 ps), since flat timing
reads the flow's extraction and sign-off its own.
