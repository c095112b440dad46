Verification of the fabric
==========================

The top-level testbench ``clb_fabric_tb`` (``tb/clb_fabric_tb.sv``) drives ``clb_fabric``
only through its ports and checks every response against a transaction-level reference
model, the package ``clb_fabric_model_pkg`` (``tb/clb_fabric_model.sv``). Both are written
from the Interface chapter alone. The bench is built by Verilator with ``--binary
--timing`` and runs once for each entry of its run list, with the fabric clock period given
by ``+period_ns`` and ``pclk`` at 5.0 ns on a random phase. A run passes when its last line
is ``BENCH PASS``. The first error prints ``BENCH FAIL`` with the time and ends the run
(``+max_errors=N`` lets it go on, ``+verbose`` prints every beat and model state). Every run
has a watchdog of 60 us of simulated time.

Testbench
---------

=================  =========================================================================
Part               Function
=================  =========================================================================
APB master         one access at a time in request order, fails an access that takes more
                   than 64 ``pclk`` cycles, abandons an access when ``presetn`` falls
rx driver          a queue of beats, each with a number of idle cycles before it; a beat stays
                   on the port until it is taken
tx monitor         every handshake is matched against the read responses that are due, or
                   against the RUN model of the run
``tx_ready``       held low, held high, or random with a changing duty cycle and random
                   stretches held at one level
reset monitor      ``rx_ready`` and ``tx_valid`` low from the second edge of fabric reset to
                   49 edges after its release, in every run
tx protocol        ``tx_valid`` and ``tx_data`` hold while ``tx_valid`` is high and
                   ``tx_ready`` is low, in every run
=================  =========================================================================

Stream commands are applied to the model when the rx handshake takes them, because host
operations complete in launch order. A read records its expected response at that moment.
The scrubber runs alongside, so a frame that holds a single error may have been corrected
before the read. The model then accepts either the stored value with SEC, or the corrected
data with fresh check bits and no flag, and keeps the second as the new stored value.

Beats that are still in the bench's queue when a mode request completes are taken in the
new mode, because ``rx_ready`` stays low while the request is pending. The bench retags
them when the APB write of ``MODE_REQUEST`` returns.

Reference model
---------------

=================  ==========================================================================
Class or group     Contents
=================  ==========================================================================
SEC-DED            the column rule of the (72, 64) code, encode, and decode with the syndrome
                   table of the Interface chapter
frame map          ``{region, frame}`` addresses, the scrub order, addresses outside the map
``frame_store``    1,024 frame words with host write, raw write, read with flags and scrub
                   correction
stream formats     the command and response beats of LOAD mode
switch tables      the eight candidates of every switch and sink, ``OUT`` and ``FACE``, and the
                   packing of the 1,026 selects into the 49 top frames
``fabric_config``  the configuration as selects, LUT masks and frame B fields, written to the
                   frame store by the bench
``module_eval``    one module for one edge: LUT, both adders, register sources, enable, clear
``cluster_model``  a west cluster of column 0 whose gated modules load once for each rx beat
``path_model``     for pass-through configurations, the stream source and register count
                   behind every sink, a constant, or unknown for a loop
``fabric_model``   every module register and switch register of the fabric, edge by edge, in
                   three values (0, 1 and unknown), with the stream sources as inputs
=================  ==========================================================================

The stream units leave to the design the latency from the rx port to a pop and from the tx
sink registers to the tx port. The RUN-mode checks are therefore built so that their result
does not depend on either.

Run configurations
------------------

Accumulators
~~~~~~~~~~~~

The west clusters of tiles (0, 1) and (0, 2) hold the checked logic. Their switches select
rx data bits (selects 0, 1, 6 and 7) and, on inputs 16 and 34, the rx fabric valid
``SRC[256]``. Input 17 of tile (0, 1) carries the tx fabric ready ``SRC[257]``.

==========  ==========  ==================================================================
Tile        Slots       Configuration
==========  ==========  ==================================================================
(0, 1)      0 to 3      8-bit counter, enabled by the control slot's tx valid register
(0, 1)      4 to 9, 11  2-bit accumulator slices on two rx data bits, enabled by the rx
                        valid, carry chained from slot 4, slot 11 alone
(0, 1)      10          control: tx valid (output 40) and rx ready (output 41) from a LUT of
                        the rx valid, the tx fabric ready and two rx data bits
(0, 2)      0 to 11     accumulator slices as above, chained from slot 0
==========  ==========  ==================================================================

An accumulator slice feeds its own registers back through inputs 0 and 1, and the LUT
``{32'hCCCC_CCCC, 32'hAAAA_AAAA}`` gives ``o5a = Q(s mod 4)`` and ``o5b = Q(s + 1 mod 4)``.
The registers hold ``sum0``, ``sum1`` and copies of ``in[6]`` and ``in[7]``. Every register
of the slice is enabled by the rx valid one switch register after the pop, and the data bits
arrive through one switch register as well, so each slice loads exactly once for each beat
and its state depends only on the beats taken so far. The first slot of each chain takes a
constant carry, since the Interface chapter does not say what drives a tile's
``carry_in`` in the fabric.

The configuration is written with the switch frames first and frame B of each module before
its frame A. The gated registers are then at zero from the fabric reset and stay there
while the configuration is loaded.

The 256 tx data sinks are spread so that every accumulator register and every counter bit
reaches at least one sink. The tx valid and rx ready sinks select the control slot
(select 5). The control slot's LUT sets the personality of a run:

============  ===============================  ====================================
Personality   tx fabric valid                  rx fabric ready
============  ===============================  ====================================
workload      tx ready                         1
streams       tx ready and (rx valid or d)     not (rx valid and e)
echo          tx ready and rx valid            1
hold          tx ready and rx valid            0
flood         1                                1
============  ===============================  ====================================

Here d and e are rx data bits of the last popped beat. The tx valid register falls two
edges after the tx fabric ready source falls, within the three edges that the Interface
chapter allows. The rx ready of the streams personality falls after beats at random, so
that beats keep arriving for up to three edges after the fabric's ready fell. The slices
take them all.

The tx monitor checks each RUN beat in two parts. The accumulator fields must equal the
model's state after some number of beats, never fewer than for the previous tx beat. A beat
lost or taken twice changes every later state, so no later tx beat matches. The counter
field must be one more than in the previous tx beat. At the end of a RUN phase, with
``tx_ready`` high, one more beat is sent and the last tx beat must show the state after it.

In the workload every other cluster also runs accumulator slices, with the enable held on,
on rx data bits (tiles (0, 0) and (0, 3)) or on the outputs of a neighbour (select 3 on
east edges, select 0 on the west edges of column 1). They are there for activity and are
not checked.

Pass-through
~~~~~~~~~~~~

Every module copies four inputs to its registers (``o5a = in[0]``, ``o5b = in[1]``,
``in[6]`` and ``in[7]``), with the enable held on and no bypass. Slot 4 of tile (0, 0) has
an all-ones LUT and drives the rx ready sink. The tx valid sink is fed by ``SRC[256]``
through switch 64, slot 4 of tile (0, 1) and sink select 1, three registers in all. Each
round sets the selects of a sample of 45 switches (nine of each edge kind and nine sinks)
to their next candidate, builds a path from that switch back to the rx stream and forward
to a tx sink, and fills the other sinks with random walks. The path model then gives every
data sink its source bit and register count. Beats are sent 40 cycles apart, so a sink
whose count is within 36 of the valid path's shows the bit of the same beat, or of the
previous one when its path is longer.

Layered logic
~~~~~~~~~~~~~

The four clusters of a row are taken in stream order: west of column 0, east of column 0,
west of column 1 and east of column 1. In each round one position of each row is observed,
the east of column 0 in row r in the rounds where round + r is a multiple of 3 and the
later positions in the two rounds after those, so every row observes each of them twice in
six rounds. The west of column 0 reaches the sinks directly. Clusters before the observed
one split their slots in half at random. One half holds modules under test that take the
stream forward, the other half relays that copy outputs of the next cluster back toward the
sinks. The observed cluster is all under test, and the clusters after it are idle. Every
west output of column 0 reaches a data sink.

========  =====================================================================================
Role      Configuration
========  =====================================================================================
test      random LUT, random crossbar taps among the sources of lower rank, random register
          sources, enable (select 0 in 45% of modules), clear (0 in 50%), carry in (chain in 35%
          where the slot below is of lower rank), and a random set of bypasses in 45% of modules
relay     pass-through (``o5a = in[0]``, ``o5b = in[1]``, ``in[6]``, ``in[7]``), each output on a
          different observed routing input where one is left
idle      all selects 31 and a zero LUT
========  =====================================================================================

Every module has a rank, and a module reads only sources of lower rank. Stream bits rank
lowest, then modules under test by position, then relays in the reverse order. The
configuration therefore has no loop through registers or through a bypass, and it settles
after every rx beat. Bypass chains are cut at a depth of three modules. Slot 0 never takes the
chain, because what drives a tile's ``carry_in`` is not stated. Slot 4 of tile (0, 0) west
drives the rx ready sink with an all-ones LUT, and slot 4 of tile (0, 1) west copies the rx
valid ``SRC[256]`` to the tx valid sink, so each rx beat gives one tx beat three edges after
its pop.

The frames are written in three steps. Bypasses of the previous round are cleared first,
then every frame of the new round is written with its bypasses cleared, and the bypasses are
set last. A mix of two rounds could otherwise close a combinational loop through a bypass
and a carry chain, which the simulator does not settle.

The fabric model starts each round with every register unknown. For each rx beat it applies
the beat from the edge of its pop, with ``SRC[256]`` high for the first edge, and runs until
no register changes. The tx beat must equal the data sinks in the edge where the model's tx
valid sink is high, in every bit that the model knows. Beats are sent 30 cycles apart, and a
configuration that does not settle within 28 edges stops the run, so the result does not
depend on the latency from the rx port to the pop.

Random frame data
~~~~~~~~~~~~~~~~~

Random data written to a frame B has its bypass bits cleared and a constant carry in, and
injected errors avoid those bits. A bypass can close a combinational loop. A carry chain
through several tiles of random modules does not settle within Verilator's default
convergence limit, and the run stops with ``DIDNOTCONVERGE``.

Runs
----

The run list is the bench entry of the sign-off design file and ``RUNS`` in
``tb/Makefile.top``. Times are wall-clock seconds of ``make -f tb/Makefile.top run`` on the
project machine while place-and-route jobs held its load average at 12 to 13, and the total
was 40.4 s. The same list took 37.5 s together in the bench check of the sign-off
run ``build/h_bench/signoff_4`` (figure ``rtl_simulation_s``), against the limit of 40 s.
Every run is below the design file's 30 s.

=====================  ======  =======  ===================================================
Run                    Time    Cycles   Checks
=====================  ======  =======  ===================================================
``test=workload``      4.1     7,406    Writes every frame over rx in LOAD mode, reads every
``+seed=1``                             frame back with the scrubber on, then accumulates
                                        random rx beats in every cycle in RUN mode for at
                                        least 2,000 beats and one full scrub pass, while APB
                                        reads random frames. Checks the read-back, every tx
                                        snapshot, ``PASS_CYCLES`` in both windows, and no
                                        error flag.
``test=apb +seed=1``   6.3     17,516   Reset values, read-write, write-one-to-clear and
                                        read-only registers, 21 unlisted or unaligned
                                        addresses, frame commands over APB, raw writes with
                                        an error in each of the 64 data and 8 check bits and
                                        in 16 pairs, scrubber correction with
                                        ``ERR_STATUS``, ``ERR_ADDRESS``, ``IRQ_STATUS`` and
                                        ``cfg_irq``, commands outside the map on both paths,
                                        the scrub race and the frame engine cases.
``test=resets``        4.2,    11,897,  Each reset alone and both together at the minimum
``+seed=1, 2, 3``      3.9,    11,624,  length, from a random mode and state in mid-traffic,
                       3.3     9,617    then ``presetn`` after an APB raw write, then one
                                        kind (fabric, APB, both by seed) swept over every
                                        ``pclk`` cycle of an APB frame write. After each
                                        reset an APB access and an rx beat start in the
                                        first cycle. Seed 1 reads every frame at the end.
``test=modes``         1.5     3,714    Mode requests with responses waiting and rx full,
``+seed=1``                             with the tx buffer full and rx held by the fabric,
                                        with the fabric offering a beat every cycle, a
                                        request while one is pending, a request for the
                                        mode in force, and a tx overflow.
``test=streams``       1.8,    4,042,   300 random LOAD commands and 1,000 RUN beats with
``+seed=1, 2``         1.6     4,002    random gaps, random ``tx_ready`` and the streams
                                        personality. ``test_mode`` is high for 200 cycles in
                                        the middle.
``test=switches``      3.3     9,115    Eight rounds of the pass-through configuration, each
``+seed=1``                             taking the sampled switches to their next candidate.
``test=engine``        1.2     2,128    A single error in every frame of region 1 while the
``+seed=1``                             rx stream writes region 5 in every slot, then a
                                        strict read-back of region 1, which must be
                                        corrected. Seven reads fill the tx buffer with
                                        ``tx_ready`` low, and an rx write taken 40 cycles
                                        before an APB read of its frame must be seen by it.
``test=logic``         9.0     16,242   Six rounds of the layered logic configuration with
``+seed=1``                             24 rx beats each, every tx beat compared with the
                                        fabric model (27,963 bits).
=====================  ======  =======  ===================================================

The design simulates at 2,000 to 3,000 fabric cycles per second of wall time, set mostly by its
many gated clocks, so the runs are kept short.

Scrub race
~~~~~~~~~~

Regions 1 and 2 are loaded with single data errors while the scrubber is off. The scrubber
is then started, which begins a pass at region 0 frame 0, and the rx stream writes the 96
frames in scrub order, one write every second slot (a read of region 8 frame 48 fills the
other slot). The scrubber reads one frame a slot, so it overtakes the writes about halfway,
and the host writes near the crossing fall at every position relative to the scrub read of
their frame: before it, two edges after it, six edges after it (before the write-back at
edge 7) and after the write-back. A quarter of the writes are raw writes with a check-bit
error and a quarter raw writes with a double error. The read-back must show every host
write. A write-back that is not cancelled restores the old data and fails it.

Frame engine cases
~~~~~~~~~~~~~~~~~~

The Frame engine model document lists nine testbench cases in its section Testbench cases.

======  ==============================================================================
Case    Covered by
======  ==============================================================================
1, 2    scrub race, host writes at edges 2 and 6 after the scrub read
3       scrub race, raw writes with one error and with two errors as the second write
4, 5    scrub race, host writes in the slots around the scrub read
6       ``test=apb``: an APB write and an rx raw write of a frame with a single error
        started together six times, either may win but never the old data
7       ``test=apb``: the scrubber is stopped twice while it reads region 3, where every
        frame holds one error, and the frame in ``ERR_ADDRESS`` must be corrected. The
        variant with a host write two edges after the read is not timed from the ports.
8       ``test=modes``: an APB frame read completes while rx reads wait for tx room
9       not seen at the ports
======  ==============================================================================

Resets
~~~~~~

=============================  ==============================================  =========
Check                          Expected                                        Reset
=============================  ==============================================  =========
frames                         zero after the clear pass, then the first rx    fabric
                               command written
frames                         unchanged, except that a frame write caught by  APB alone
                               the reset holds its old or its new data
region 0 frame 0, a frame      not replayed (the raw write three times, so     every one
written over APB then over rx  that the crossing's toggles stand both ways)
mode                           LOAD after fabric reset, unchanged otherwise    every one
``IRQ_ENABLE``                 0 after ``presetn``, kept by fabric reset       every one
``CONTROL``                    1 after fabric reset, kept by ``presetn``       every one
access during fabric reset     PSLVERR, write without effect, READY 0          fabric
first access after release     PSLVERR for ``STATUS`` after fabric reset,      every one
                               ``STATUS`` without error after ``presetn``,
                               ``ID`` after both
RUN traffic                    continues without loss across ``presetn``       APB alone
=============================  ==============================================  =========

Review findings
---------------

=========  =========================================================================
Finding    Covered by
=========  =========================================================================
DR-1       ``test=resets``: resets swept over a frame write crossing, sentinels that a
           replay or an all-zero write to frame 0 would change, first access after
           each reset
DR-2       ``test=apb``: scrub race and frame engine cases
DR-3       ``test=modes``; ``test=resets`` for ``presetn`` alone in RUN mode
DR-4       ``test=workload``: figure ``scrub_cycles``
DR-5       reset monitor in every run; ``test=resets`` with fabric reset in RUN mode
DR-6       ``test=streams`` and ``test=modes``: random ``tx_ready`` in both modes, tx
           protocol monitor, counter field
DR-7       ``test=streams``: accumulator snapshots with random ready on both sides
DR-11      ``test=workload``: read-back of every frame
DR-12      ``test=switches``: random crossbar taps of pass-through modules, candidate
           tables of every kind of switch
R2-1       ``test=workload``: figures ``run_start_ns`` and ``run_end_ns``
R2-2       ``test=streams``: ``test_mode`` high in RUN mode changes no port
R2-3       ``test=modes``: flood personality
=========  =========================================================================

Figures
-------

=================================  ======  ========================================================
Figure                             Value   Meaning
=================================  ======  ========================================================
``frame_cycles``                   4.00    fabric cycles per frame over the write burst (rx
                                           handshakes) and the read burst (tx handshakes), the
                                           larger; the first eight frames of each burst fill the
                                           buffers and are left out
``scrub_cycles``                   1,732   the largest ``PASS_CYCLES`` read during the LOAD bursts
                                           and in RUN mode; every value read must be 1,732
``run_start_ns``                   4,414   start of the RUN accumulate window, the power window
``run_end_ns``                     8,485   the last rx beat of that window taken, plus four cycles
``cycles``                                 fabric clock edges of the whole run, printed by every run
``switch_candidates``              315     sampled switch candidates checked end to end, of 360
``frame_read_latency_cycles``      4       the most fabric cycles from the launch of a frame read
                                           to its checked data, over every APB, stream and scrub
                                           read of a run of the probe build (limit 5)
``frame_read_latency_min_cycles``  4       the fewest, over the same reads
=================================  ======  ========================================================

Frame read latency
~~~~~~~~~~~~~~~~~~

The frame read latency of the specification (section Frame read latency) is internal to
the fabric, so its monitor reads the frame engine's strobes through hierarchical
references. The sign-off does not allow the bench to reach inside the design, and its
design check fails the bench on item ``bench/inside`` when the monitor is compiled in. A
flat netlist has none of these names either. The monitor is therefore compiled only when
``FRAME_READ_PROBE`` is defined (``make bench-top-probe``, which passes
``DEFINES=+define+FRAME_READ_PROBE`` to ``tb/Makefile.top`` with a build folder of its
own). The default build, which ``make -f
tb/Makefile.top run`` and the sign-off's bench, mutant and gate-level checks use, leaves it
out and prints neither figure, so those checks do not test the limit. There the limit
stands only as the frame engine's own assertion ``read_latency``, which Verilator 5.046
compiles in by default and which follows the engine's read pipeline from its first stage
without the frame bus.

A read is counted in fabric edges from the edge on which the frame bus registers the
engine's ``launch_read`` and ``launch_address`` (edge 0 of the latency table) to the edge on
which its checked data is registered. For APB and stream reads this is the engine's result
register, one edge before ``frame_result_valid`` or ``response_valid`` is seen. For scrub
reads it is the scrubber's edge with ``scrub_result`` high. The strobes are sampled on the
falling edge of ``fab_clk``. The launch cycle gives the path: cycle 2 of the slot is a scrub
read, ``frame_launched`` marks an APB read, and any other launch is a stream read. Results
are matched to launches in order within each path, and a fabric reset drops the reads in
flight.

=============================================  ===============================================
Condition                                      Result
=============================================  ===============================================
a read over 5 cycles                           ``BENCH FAIL``, with the path and the latency
a read with no checked data after 16 cycles    ``BENCH FAIL``, with the path and launch edge
a result with no read of its path in flight    ``BENCH FAIL``
no read timed in the run                       ``BENCH FAIL``
=============================================  ===============================================

The probe build (run ``tb_latency_probe``, under ``build/tb_latency/probe/``) passed every
run of the list with a latency of exactly 4 cycles on every read:

==========================  =====  ======  =====  =======  ======
Run                         APB    Stream  Scrub  Largest  Fewest
==========================  =====  ======  =====  =======  ======
``test=workload,seed=1``    11     433     1,823  4        4
``test=apb,seed=1``         16     525     3,311  4        4
``test=resets,seed=1``      1      558     2,609  4        4
``test=resets,seed=2``      10     70      2,706  4        4
``test=resets,seed=3``      1      109     1,805  4        4
``test=modes,seed=1``       1      20      900    4        4
``test=streams,seed=1``     0      182     982    4        4
``test=streams,seed=2``     0      186     973    4        4
``test=switches,seed=1``    0      0       2,250  4        4
``test=engine,seed=1``      1      55      271    4        4
``test=logic,seed=1``       0      0       4,032  4        4
==========================  =====  ======  =====  =======  ======

``+read_latency_limit=N`` replaces the limit of 5. With ``+read_latency_limit=3``,
``test=engine +seed=1`` stops at its first scrub read::

    BENCH FAIL 136.416 ns: scrub frame read latency 4 cycles, limit 3

At the limit of 5 the check was run on a copy of the RTL whose engine raises
``frame_result_valid`` two edges late (``build/tb_latency/fault/``), built with
``--no-assert`` to keep the engine's own assertion out of the run. ``test=engine +seed=1``
stops at its APB read::

    BENCH FAIL 2310.840 ns: apb frame read latency 6 cycles, limit 5

A second copy whose engine never raises ``scrub_result`` (``build/tb_latency/fault2/``,
built alike) stops the same run at its first scrub read::

    BENCH FAIL 150.528 ns: scrub frame read launched on edge 112 has no checked data after 16 cycles

The checks for a result with no read in flight and for a run that times no read have not
been run on a fault.

The sign-off run ``build/signoff/function_top_latency`` (lock, design, bench and mutants)
took the default build, whose preprocessed source is the same as before the monitor was
added. Every check passed. The eleven runs took 48.5 s in all (``rtl_simulation_s``) at a
load average of 11 to 13, against 43.7 s for the same source in
``build/signoff/function_top``, and the mutants were caught 26 of 30 over all modules and
15 of 20 in control logic, with the survivors listed under Mutants.

Faults
------

Each fault below was put into a copy of ``rtl/`` as a change of one or two lines. The first
thirteen are under ``build/tb_top/faults/`` and were run on the nine runs before ``engine``
and ``logic``, which were run on the crossing fault kept by ``presetn`` alone. The last six
are under ``build/h_bench/faults/`` and were run on the whole list of eleven runs, and again
on ``engine`` after its last change.

=================================  ===============================================  ==================================
Fault                              Change                                           Runs that fail
=================================  ===============================================  ==================================
write-back cancel, read in flight  the cancel bits no longer stop the write-back    apb
write-back cancel, pending         a host write no longer drops a pending one       apb
SEC-DED column                     data bit 63 takes column 0xF8                    every run but switches
``tx_ready`` registered            the output register loads on last cycle's ready  resets (3), modes, streams (2)
switch without tx drain            the mode switches with tx not empty              modes, streams seed 1
rx ready while pending             ``rx_ready`` ignores a pending request           modes
rx ready during clear              ``rx_ready`` ignores the clear pass              every run
crossing kept by ``presetn``       fabric half of the crossing not reset by         resets (3)
                                   ``presetn``
crossing kept by fabric reset      APB half of the crossing not reset by fabric     none
                                   reset
tx fabric ready threshold          ready while 2 entries are free instead of 4      modes, streams (2)
write-back dropped when disabled   no write-back after ``SCRUB_EN`` clears          apb
switch candidates 6 and 7          swapped on the edges that face another tile      switches
stream source modulo               ``SRC[192 + n mod 64]`` for select 1             every run but apb, resets seed 1
write-back cancel, any address     a host write to any frame drops a pending        engine
                                   write-back
stream write waits for tx room     every stream command waits for tx buffer room    engine
scrub reads during the clear pass  the engine launches scrub reads before the       none
                                   clear pass ends
module clear ignored               no module register is cleared                    logic
module bypass ignored              every module output is its register's Q          logic
carry out term                     ``cout`` loses the ``in[7] and c0`` term in      workload, resets seeds 2 and 3,
                                   every module                                     modes, streams (2), logic
=================================  ===============================================  ==================================

The crossing fault that no run catches replays the last APB command after a fabric reset
alone. The replay reaches the fabric side during the clear pass, where it is refused, so no
port shows it. Scrub reads launched during the clear pass are not seen either. The clear
pass overtakes them, since it writes one frame number a cycle and the scrubber reads one
frame a slot, so each read returns a cleared frame and nothing is flagged or written back.
A check with single and double errors in regions 0 and 8 across a fabric reset did not catch
this fault and was taken out of ``engine``.

Mutants
-------

The mutation check of the sign-off run ``build/h_bench/signoff_4`` draws 30 mutants over all
modules and 20 in control logic, with the draw of the earlier runs.

============  ==========  ==========  =========  ===================================
Group         Caught      Needed      Before     Caught by the new runs
============  ==========  ==========  =========  ===================================
all           26 of 30    26          23 of 30   8, 15, 26 (logic)
control       15 of 20    14          10 of 20   91, 104 (engine), 94, 99, 109 (logic)
============  ==========  ==========  =========  ===================================

The "Before" column is the sign-off run ``build/h_bench/signoff_1`` of the nine-run list.
The survivors are:

======  ==============================================  ========================================
Mutant  Change                                          Reason
======  ==============================================  ========================================
2       scrubber's ``active & clear_done`` with         the engine gates the scrub slot on the
        clear_done stuck at 1                           end of the clear pass as well, and a
                                                        planted fault that opens that gate is
                                                        not seen at the ports either (see
                                                        Faults)
12      tile (1, 2) east slot 7 output 1, bypass        shows only with that output bypassed and
        breakpoint input inverted                       relayed to a sink in the same round,
                                                        which the six rounds of ``logic`` seed 1
                                                        do not reach
24      tile (0, 0) east slot 4 input 2, tap 16 stuck   tap 16 of that input is the slot's own
        at 0                                            output 2, and the layered logic never
                                                        feeds a module its own output because
                                                        the loop might not settle
25      tile (1, 2) east slot 7 output 0, register      needs source code 6 on that output in an
        source 6 never selected                         observed round (one in eight)
92      tile (1, 0) west slot 2 clock gate ignores the  equivalent at the ports: the clear pass
        reset                                           after every fabric reset zeroes frame B,
                                                        so every module is enabled with a zero
                                                        LUT and loads 0 before RUN mode can show
                                                        its outputs
93      tile (0, 3) west slot 9, LUT level 1 select     caught by ``logic`` seed 2 in a separate
        stuck at 1                                      trial, not by seed 1
97      tile (1, 0) west slot 1, ``in[7] and c0`` term  needs that adder's carry observed with
        of ``cout`` stuck at 0                          ``in[7]`` and ``c0`` high in an observed
                                                        round
98      tile (1, 1) west slot 3, LUT level 2 select     as 97, for the LUT of that module
        stuck at 0
107     mode control, ``DRAIN_RX`` case of the tail     the verbose log of ``modes`` with it
        counter inverted                                matches the log without it to the cycle,
                                                        including the RUN to LOAD switch with
                                                        the fabric offering a beat every cycle,
                                                        and ``workload``, ``streams`` seed 1 and
                                                        ``engine`` pass with it
======  ==============================================  ========================================

Module-level mutants sit in one of 192 modules and most need one static choice in that
module (a source code, a bypass bit, a tap) as well as an observed round, so a fixed budget
of rounds leaves some of them. The ``logic`` run was not tuned to the draw, and seed 1 is the
only seed in the list.

Specification gaps
------------------

The bench takes these rules where the Interface chapter is silent:

* The rx fabric valid ``SRC[256]`` is low in LOAD mode, since pops happen only in RUN mode.
  The run configuration relies on this to keep its gated registers at zero while it is
  loaded.
* What drives a tile's ``carry_in`` in the fabric is not stated, so no checked chain
  starts from it.
* A stream read outside the map returns zero check bits and no SEC or DED flag.
* After an APB frame read outside the map, ``FRAME_DATA`` and ``FRAME_CHECK`` are not
  checked.
* Reset values are checked only where the register table gives them, and for
  ``ERR_STATUS``, which must be zero before any error. Bits outside the listed fields are
  not checked.
* Whether a host read with SEC or DED sets ``ERR_STATUS`` is not stated and not checked.
* After ``presetn`` alone, an access to a fabric-side register must complete without
  PSLVERR, because PSLVERR is given only for fabric reset and the clear pass.
* ``PASS_CYCLES`` must read 1,732, the pass length of the Scrubber section.
* What an APB access in flight returns when a reset stops its command is not stated, so
  only its completion within 64 cycles is checked.
* A tx beat that arrives on the edge where a full buffer also sends one is not tested.
* ``byp_en`` is high once the clear pass has ended, so a bypassed module output follows
  ``D(r)`` in both modes. The Interface chapter states only that it is low until then.
* Only reads wait for room in the tx buffer. A stream write or raw write is launched while
  the buffer is full, and an rx write taken 40 cycles before an APB read of the same frame
  is launched first.
* A scrub write-back is cancelled only by a host write or raw write to its own frame.

Known weaknesses
----------------

The accumulator slices and the counter of tiles (0, 1) and (0, 2) are checked beat by
beat in RUN mode, and every cluster is checked in the ``logic`` run. There each module is
under test in about half of the six rounds and observed in fewer, and only 24 of the 48
outputs of an observed cluster beyond column 0 west reach a sink, so most module
configurations are sampled once or not at all. Registers start each round unknown and are
not compared until the model knows them. No module reads its own output in ``logic``. The
bench sees neither the pop
latency nor the rx buffer occupancy, so the rule on when ``rx_ready`` may rise is checked
only through its effects: no beat lost, repeated or taken in the wrong mode. The reset
monitor checks 49 edges after a fabric reset release, a lower bound on the clear pass.
The carry between tiles and scan are not exercised.

The APB master drives PSEL and PENABLE with nonblocking assignments just after a ``pclk``
edge, and under Verilator 5.046 the fabric's port registers take them on that same edge, so
every access starts one ``pclk`` cycle early in the bench (run apb_latency_1). The master
also counts its 64 cycles from the access phase, not from the setup phase. Its access
bound is therefore two cycles looser than the Interface chapter's, and no run uses a
``fab_clk`` period near the condition on that bound. The bench checks no access against
the chapter's bounds in ``pclk`` and ``fab_clk`` cycles, neither the one for an access that
begins after both clocks' third edge after ``presetn`` rises nor the longer one for an
access that begins earlier; those were measured only by scratch probes (runs apb_latency_2
to apb_latency_5).

Running
-------

``make -f tb/Makefile.top run`` builds the bench under ``build/tb_top/`` and runs every
entry, printing the verdict, time and figures of each. ``RTL=dir BUILD=dir`` builds against
another copy of the RTL, and ``run-one RUN=test=apb,seed=1`` runs one entry. Verilator
5.046 miscompiles a ``do ... while`` loop in a class method, so the bench uses ``while``
loops only.
