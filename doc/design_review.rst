Design review
=============

The plan was reviewed by readers who had only the requirements and the plan, working
concrete cases through it. Each fault that they could show is listed with its severity,
the change made to the plan, and the test or run that covers it. The second table holds
the cases of a later review of the plan. A status of "open" means the covering test or
run has not yet been run to completion on the design as it stands.

=====  ===================================================  ========  ========================================  ==========================================
Item   Failing case                                         Severity  Fix                                       Covered by
=====  ===================================================  ========  ========================================  ==========================================
DR-1   A reset of one domain alone clears one toggle of     high      Each reset is synchronised into the       fabric bench, runs ``test=resets``
       the APB crossing and replays the last command.                 other domain and holds both halves of
                                                                      the crossing; accesses during fabric
                                                                      reset or clearing end with PSLVERR.
DR-2   A host write lands between a scrub read and its      high      The scrubber records the frame at its     Murphi models (``make model``); fabric
       write-back, and the write-back restores old data.              read launch; any later host write to      bench run ``test=apb``
                                                                      that frame cancels the write-back.
DR-3   Mode change is not enforced in hardware, so stream   high      Mode in force is a ``fab_clk`` register   fabric bench run ``test=modes``
       payloads are decoded as commands after a switch.               reset by the fabric reset alone; the
                                                                      stream units drain before switching.
DR-4   A scrub pass exceeds 2,048 cycles with host          high      Host, write-back and scrub read each      fabric bench ``test=workload``,
       traffic, or region 8 grows past 52 frames.                     own one cycle of the 4-cycle slot;        figure ``bench_scrub_cycles``
                                                                      region 8 packs 21 selects a frame into
                                                                      49 frames.
DR-5   Streams follow a fabric still holding old            high      ``rx_ready`` and ``tx_valid`` are low     fabric bench ``test=resets``; four-state
       configuration during the clear pass.                           until the clear pass ends; mode resets    simulation
                                                                      to LOAD.
DR-6   A registered ``tx_ready`` repeats or drops a beat.   high      ``tx_ready`` drives the tx output         fabric bench ``test=streams``; top
                                                                      registers' load enable directly, timed    timing at SS in func mode
                                                                      against 530 ps of input delay.
DR-7   A fabric-side handshake through switch registers     high      Ready-latency protocol of 3 cycles on     fabric bench ``test=streams``
       loses or repeats beats.                                        both sides, six-entry tx buffer.
DR-8   Routing inputs arriving at 20% leave the tile too    high      Routing inputs arrive by 10% from a       tile placement timing at SS; flat timing
       little time for the fixed path.                                switch register beside the pin; one-hot
                                                                      crossbar selects.
DR-9   The fixed-path table left out stages and             medium    FA0 takes o5a alone, clear merged into    tile placement timing, fixed path stage
       understated the path by 220 to 330 ps.                         the source select, one-hot crossbar,      by stage in the run records
                                                                      table rewritten (943 ps).
DR-10  Tile port budgets can count the tile's clock         medium    Budgets count from the mean clock         flat timing script, SS and FF, both modes
       insertion twice.                                               arrival; the top's tree is balanced to
                                                                      the tile's clock-pin latency.
DR-11  Readback of every frame to the spine does not fit    high      Readback distributed along each slot      tile global route congestion; tile bench
       the tile's tracks.                                             stack, 72 wires per cluster.              ``test=frames``
DR-12  A fixed 24:1 crossbar is not a quarter of the        medium    Each multiplexer is (12 + N):1 with five  tile bench random-configuration runs,
       sources at N other than 12.                                    select bits.                              every tap reached
=====  ===================================================  ========  ========================================  ==========================================

Second review
-------------

=====  ===================================================  ========  ========================================  ==========================================
Case   Failing case                                         Severity  Fix                                       Covered by
=====  ===================================================  ========  ========================================  ==========================================
R2-1   Power averaged over a run that is mostly LOAD        high      The power window is the RUN accumulate    fabric bench ``test=workload`` figures
       traffic under-reports the peak drop.                           period alone, bounded by figures that     ``run_start_ns`` and ``run_end_ns``;
                                                                      the workload run prints.                  signoff [power] window
R2-2   Scan patterns load configurations that form ring     high      ``test_mode`` reaches every module and    tile bench ``test=random`` and
       oscillators through the bypasses during shift and              holds its outputs at Q, and ``byp_en``    ``test=reset`` (test_mode hold and
       capture.                                                       stays low from fabric reset until the     release); scan shift check; fabric
                                                                      clear pass ends.                          bench ``test=resets``
R2-3   RUN to LOAD loses a fabric beat in flight or never   high      The tx unit lowers its fabric ready,      fabric bench ``test=modes``
       completes while the fabric sends every cycle.                  takes beats for 3 more edges, then
                                                                      ignores fabric valid and drains.
=====  ===================================================  ========  ========================================  ==========================================

State of the covering runs
--------------------------

The tile bench runs (``test=frames``, three seeds of ``test=random``, ``test=carry``,
``test=reset``, ``test=workload``) and the fabric bench runs (``test=workload``,
``test=apb``, three seeds of ``test=resets``, two of ``test=modes``, two of
``test=streams``, ``test=switches``) pass on the RTL, and the sign-off command's bench
check passes at both levels. Both Murphi models pass, and their variants without the
write-back cancellation fail as they should. The tile placement (run 6 in the run table)
meets setup with ideal clocks, with the fixed path at +194.8 ps in run 3, and a trial
global route of run 4 had no overflow. The ``tx_ready`` path met its budget with 190 ps
to spare at the first top placement. Flat timing has been run only on placed netlists
with ideal clocks (setup +16.5 ps, hold -1.1 ps in func mode), so DR-8 and DR-10 stay
open until both levels have clock trees and extracted parasitics. The four-state
simulation of the synthesised fabric passes (DR-5).
