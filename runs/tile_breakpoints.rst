Timing breakpoints and the timer's loop cuts
============================================

The tile's configurable loops run through a module's bypass, its feedback and the
crossbar, and the carry chain ripples from slot to slot. They are meant to be cut only at
the breakpoint buffers ``u_bypass_break/u_buf`` and ``u_carry_break/u_buf``, whose arcs
the constraints disable.

Cause
-----

The placed tile of run 4 reported 120 arcs disabled by constraint and 3,308 more cut by
the timer as loop breaks (``report_disabled_edges``)::

    u_cluster_0/g_slot[0].u_module/_305_ B Y loop
    u_cluster_0/g_slot[0].u_module/_333_ A1 Y loop
    ...
    3308 loop
     120 constraint

A graph search of the same netlist with the 120 breakpoint buffers removed found no
strongly connected component, so every loop does pass a breakpoint. The timer levelizes
the graph before it reads constraints and cuts a loop where its depth-first search first
closes it. A ten-cell ring with one buffer, its arc disabled, showed the same in ``sta``::

    u1 B Y loop
    u_break A Y constraint

Disabling the buffers' pins, their A to Y arcs or the cells made no difference (3,308 loop
cuts each time). Paths through the cut arcs are not timed, and some of them lie on the
fixed path, so the placement figures of run 4 overstate the slack of paths that cross
those arcs. The sign-off check ``constrained`` lists each such arc as an unconstrained loop.

Latch attempt
-------------

A latch held open (DHLx1 with its enable tied high) passes data as a buffer does, and the
timer does not levelize through it: the ring with a latch reported no loop. Run 5 used it.
Its floorplan stage then spent 30 minutes on six cores in the arrival search of
``check_setup`` and was stopped. The ten-cell ring with a register added showed the
cause: ``report_checks`` did not return within a minute. The latch was taken out again,
and run 6 uses the buffers.

Minimal case
------------

The ring of ``tests/cases/timer_loop_ring`` holds the fault in twelve cells. Two flip-flops
stand outside a ring of nine gates and a breakpoint buffer ``u_break/u_buf``, which the
constraints disable as the tile's constraints disable theirs. The register path
``r_launch`` to ``r_capture`` enters the ring at ``u1``, runs through ``u3`` to ``u9`` and
never meets the breakpoint, so with the buffer's arc disabled the graph has no loop left and
the path must be timed. ``run.sh`` in that folder reads the kit's SS Liberty in place and
runs the installed ``sta`` once for each way of disabling the buffer, then ``openroad``
once. Every run cuts the ring at a gate and drops the path::

    variant cell
    u3 B Y loop
    u_break/u_buf A Y constraint
    No paths found.
    RING r_launch to r_capture not timed (cell)

=====================  =================================================  ==========  =========
Variant                Breakpoint disabled by                             Loop cut    Path
=====================  =================================================  ==========  =========
cell                   ``set_disable_timing`` on the instance             u3 B Y      not timed
pins                   ``set_disable_timing`` on its A and Y pins         u3 B Y      not timed
arc                    ``-from A -to Y`` on the instance                  u3 B Y      not timed
lib_arc                ``-from A -to Y`` on the library cell              u3 B Y      not timed
cell_before_link       the instance, before ``link_design``               refused     error 1570
lib_before_link        the library cell, before ``link_design``           u3 B Y      not timed
case                   ``set_case_analysis 0`` on its input               u3 B Y      not timed
none                   nothing                                            u3 B Y      not timed
openroad, cell         the instance, in ``openroad``                      u3 B Y      not timed
=====================  =================================================  ==========  =========

Before ``link_design`` an instance cannot be named (error 1570, no network has been
linked). No form of disabling moves the cut, so no change to the constraints can. The
public OpenSTA source agrees. Its levelizer searches every arc except timing checks, latch D to Q arcs,
preset and clear arcs and its own earlier loop cuts, and does not look at arcs disabled by
constraint or held by case analysis. The installed build was judged by its behaviour only.

With ``sta_dynamic_loop_breaking`` set, the path is reported, but the cut arc counts as no
delay, so this setting cannot stand in either::

    0.0   79.8 v u3/B (NAND2xp33_ASAP7_75t_L)
    0.0   79.8 ^ u3/Y (NAND2xp33_ASAP7_75t_L)
    RING r_launch to r_capture timed, slack 960.4 ps (dynamic)

The sign-off command sees the same fault. ``signoff run`` with ``--early`` on the ring and
its own configuration (``ring.toml`` in the same folder, sign-off run ``loops_ring_2``)
passes ``sdc`` and ``exceptions`` and fails ``constrained`` on the gate alone::

    fail loops/func: 1 arcs, at which the timer cuts a loop, have no set_disable_timing: u3/B to u3/Y
    note: paths through the arcs disabled at tests/cases/timer_loop_ring/ring.sdc:22 are not timed

The check asks for ``set_disable_timing`` on the arc that the timer picked. On the ring that
would leave the register path untimed for good, and on the tile it would settle for 1,048
arcs that all carry timed paths once the loops are opened.

Stand-in check
--------------

``make check-loops`` (``flow/loops.mk``, scripts in ``scripts/loop_timing``) times the
routed tile with every breakpoint opened in a copy. Each breakpoint buffer is taken out of
the netlist and its SPEF, its output net is driven from a new input port
``loop_open_N`` in place of its Y pin, and its input net ends in a new output port
``loop_close_N`` in place of its A pin, loaded like that pin. The input port takes the
constraints' driving cell, a BUFx2 like the breakpoint. Both ports count from the mean
clock arrival at the tile's registers with a delay of 0, so each breakpoint stands for a
register edge and each hop must fit one cycle on its own. The two carry breakpoints of slot
0, which hang on ``carry_in``, stay in place with their outputs opened. The check then runs
one ``sta`` session for each mode and corner (func and shift, SS and FF, the flow's SPEF,
the mode constraints of the project) on the original netlist, which lists the timer's loop
cuts, and one on the opened copy, which must show no loop cut. Every path through a cut
arc, taken as every path through the arc's input pin, must meet setup and hold, and so
must the whole opened tile, because the arcs cut follow the graph's order and another
session picks others (``sta`` on the netlist cuts 1,048 arcs, sign-off run ``clb_tile_6``
on the database 1,084 in func and 1,082 in shift).

The original sessions reproduce sign-off run ``clb_tile_6`` (setup +8.4 ps at SS, hold
+22.1 ps at SS and +0.8 ps at FF in func). Run ``loop_timing_8`` on the routed tile of that
run, in ps:

=====  ======  ========  ======  ======  =======  ======  ======  ============  ============
Mode   Corner  Cut arcs  Timed   Setup   Worst    Hold    Worst   Tile before   Tile opened
                                 misses  setup    misses  hold    setup/hold    setup/hold
=====  ======  ========  ======  ======  =======  ======  ======  ============  ============
func   SS      1,048     1,048   57      -123.4   0       67.0    8.4/22.1      -123.4/22.1
func   FF      1,048     1,048   0       305.8    0       33.9    153.8/0.8     153.8/0.8
shift  SS      1,048     857     0       6172.6   0       120.2   2284.3/33.8   2284.3/33.8
shift  FF      1,048     857     0       6489.3   0       61.5    2375.9/11.1   2375.9/11.1
=====  ======  ========  ======  ======  =======  ======  ======  ============  ============

In shift the scan multiplexers select the chains and the bypasses are held off, so 191 cut
arcs carry no timed path. The check ends with ``LOOPS FAIL 57 slack misses through the cut
arcs, 1 corners with a miss in the opened tile``. At SS in func 20 endpoints miss setup,
and the worst path to each starts at a module's ``bypass_enable`` register, which drives
the select of the output bypass multiplexers. The endpoints are 12 module registers, one
clock gate enable, two ``carry_out`` ports and five breakpoint inputs. The worst::

    Startpoint: u_cluster_1/g_slot[0].u_module/bypass_enable$_DFF_P_
    Endpoint: carry_out[1] (output port clocked by fab_clk)
      50.3  386.0 v u_cluster_1/g_slot[0].u_module/_412_/Y (NOR2x1_ASAP7_75t_L)
      34.2  762.2 ^ u_cluster_1/g_slot[11].u_module/g_input[1].u_mux/_100_/Y (AOI22x1_ASAP7_75t_SL)
      58.8 1125.9 v u_cluster_1/g_slot[11].u_module/_353_/Y (OR4x1_ASAP7_75t_SL)
     -123.4   slack (VIOLATED)

The path passes the cut arc ``_353_ A Y``, so the original tile drops it. The flow's repair
runs in ``openroad``, which cut the ring in the same way. The fixed path, launched by the
module registers ``q``, misses only at the two ``carry_out`` ports, by -25.8 ps
(``u_cluster_0/g_slot[2].u_module/q[0]`` to ``carry_out[0]``) and -19.2 ps.

The check was seen to fail on bad inputs. Run ``loop_timing_9`` took a netlist and SPEF in
which one bypass breakpoint was renamed, so that it was not opened (func SS only), and
ended with ``15 loop cuts left in the opened copy``. Run ``loop_timing_10`` named a SPEF
that does not exist and ended with ``LOOPS FAIL missing input``. Runs ``loop_timing_1`` to
``loop_timing_7`` were the same runs with earlier versions of the scripts, which did not
list the failing paths, and gave the same results. A first run under the name
``loop_timing_2`` renamed a carry breakpoint instead and found no loop left, because every
loop through the carry chain also passes a bypass breakpoint.

Hop delays
----------

``make loop-hops`` writes the delay of every breakpoint hop of the opened tile in func to
``hops.csv`` and the launch and capture of each breakpoint to ``segments.csv``, both with
their generator named in the first line. A hop counts from a breakpoint's input through
the breakpoint buffer and its module to the next breakpoint's input: from a bypass through
the output multiplexer, the crossbar and a module's LUT, adders and register source
select, and from a carry breakpoint through its module's adders to the next slot's carry
breakpoint. Launch is the latest arrival at a breakpoint input from the module registers
after the mean clock arrival. Capture is the time that a path from a breakpoint input,
through its buffer, to any register needs before the next mean clock edge, setup
uncertainty and library setup included. Run ``loop_hops_4``, in ps:

================  =====  ======  ======
Hop               Pairs  Max SS  Min FF
================  =====  ======  ======
bypass to bypass  4,608  1005.5  121.0
bypass to carry   1,056  942.5   116.1
carry to bypass   96     317.5   75.6
carry to carry    22     193.8   69.5
================  =====  ======  ======

Between two module registers, one bypass takes 1,726.8 to 2,161.6 ps at SS, so none of the
96 fits a 1,176 ps cycle. One carry breakpoint takes 1,143.0 to 1,420.2 ps, and 3 of the
22 fit. No chain through two carry breakpoints fits. Run ``loop_hops_1`` stopped with
``HOPS FAIL`` because its summary misread the sessions' last line. ``loop_hops_2`` gave the
figures above after that fix, as did ``loop_hops_4`` with the final scripts. Run
``loop_hops_3`` named a SPEF that does not exist and ended with ``HOPS FAIL missing
input``.

Open
----

The timer's loop cuts stay an item of the sign-off tool, with ``make check-loops`` in its
place. The check fails on the routed tile of run ``clb_tile_6``. At SS in func 57 cut arcs
carry setup misses, worst -123.4 ps from a ``bypass_enable`` register, and the fixed path
misses at ``carry_out`` by up to -25.8 ps. These paths need repair in the flow with the
loops opened, or for ``bypass_enable`` a proven exception. The check times only the flow's
SPEF at SS and FF, not the sign-off command's own extraction or TT.

Loops opened in the flow
------------------------

The flow's setup repair after the tree now sees the loops opened
(``flow/clb_tile/open_loops.tcl``, sourced by the tile's hooks). For the repair, each of
the 120 breakpoint buffers is taken off its output net, and two stand-in registers
(DFFHQNx1, clocked from the clock net of a register of the same module) launch the net
that the breakpoint drove and capture the net that feeds it. The timer then finds no loop
to cut, and every path, the fixed path to ``carry_out`` included, is repaired. The
breakpoints are put back and the stand-ins removed before anything else reads the
database; hold repair follows with the loops closed, since a stand-in's hold check is not
the hop's. Once global routes exist the flow repairs as before, because the stand-ins'
nets would have no routes to estimate.

A first version put ports in place of the stand-ins, as ``make check-loops`` does. The
timer's network kept the removed ports, and the next estimate stopped with ORD-2008.

Probe ``loopflow_1`` on tile_route_7's tree (placement parasitics, SS, one session):

=====================================================  ============  =======================
Figure                                                 Before        After repair
=====================================================  ============  =======================
setup, loops cut by the timer (3,524 cut arcs)         -15.9 ps      +5.7 ps
setup, loops opened (no cut left)                      -133.0 ps     +5.7 ps
worst opened endpoint                                  carry_out[1]
setup repair with the loops opened                                   118 s, 52 cells resized
=====================================================  ============  =======================

The figures of the rebuilt tile follow in runs/tile_route.rst.

A probe on tile_route_8's tree (``tile_gx_1``) opened the loops for the global route stage's
repair too: an incremental global route was opened, the stand-ins added and the parasitics
estimated on the global routes. The repair found 110 endpoints with setup misses with the
loops opened, and then stopped with EST-0104 (inconsistent parasitics state), so the flow
keeps the global route stage's repair on the timer's own cuts for now.

Swaps with the loops opened on the routed tile
----------------------------------------------

The routed tile's last ECO (``make tile-eco-swap``) chooses its threshold-voltage swaps with
the timer's own loop cuts, so it never sees the paths through them, and the tile still failed
``make check-loops`` at SS in func. Run loop_timing_12 (-49.3 ps, 27 endpoints) had timed a
netlist written before the seven swaps of tile_eco_6. On the final netlist with them the check
read -41.4 ps on 21 endpoints, worst from ``bypass_enable`` of slot 11 to ``q[2]`` of slot 3
in cluster 1.

``make tile-eco-loops`` (``flow/clb_tile/loop_swaps.tcl``) loads the final database with its
extracted SPEF, reads the constraints again as the check does, opens the 120 breakpoints with
the procedures of ``open_loops.tcl`` and renames each breakpoint's pins in the SPEF to the
stand-in registers' pins, so that the routed parasitics stay in place. It then runs setup
repair restricted to threshold-voltage swaps with the flow's 5 ps margin, closes the loops and
writes the swaps, which ``eco_swap_apply.tcl`` makes on the final database without touching
a wire. The stage fails if the timer still cuts a loop with the breakpoints open.

Lines from the stage's report (tile_eco_loops_2, on build/tile):

::

  routed, loops opened: setup WNS -41.4 ps, TNS -474.9 ps, 70 endpoints missing setup
  loops opened, after the swaps: setup WNS 5.4 ps, TNS 0.0 ps, 0 endpoints missing setup
  loops cut by the timer, after the swaps: setup WNS 7.4 ps, TNS 0.0 ps, hold WNS 5.3 ps
  swaps: 27 cells chosen

The stage counts 70 missing endpoints where the check counts 21, because its stand-ins add a
clock-to-output and a setup time where the check uses ports at the mean clock arrival.

=========================  ===============================  ================================
``make check-loops``       before (final netlist, 7 swaps)  after (loop_timing_14, 34 swaps)
=========================  ===============================  ================================
func, SS, cut arcs         51 misses, worst -41.4 ps        0 misses, worst +5.4 ps
func, SS, opened tile      setup -41.4, hold +23.9 ps       setup +5.4, hold +23.9 ps
func, FF, cut arcs         worst +363.2 ps                  worst +366.0 ps
shift, SS and FF           met                              met
=========================  ===============================  ================================

A trial on a copy (tile_eco_loops_1, loop_timing_13) gave the same 27 swaps and figures. The
tile's own timing with the timer's cuts is unchanged (setup +7.4 ps at SS, hold +5.9 ps at
FF), and its SLVT share goes from 19.6% to 19.7% (5,710 of 28,927 cells). Sixteen of the
swapped cells lie on paths to or from tile ports (rt_e_out, rt_w_out, carry_out, rt_e_in),
so the tile's timing views were written again: setup at those outputs improves by up to
21.8 ps at SS, and hold at FF falls by at most 3.0 ps, with 79 ps or more left at each.
