Integration notes
=================

``clb_fabric`` is delivered as one hard macro with the eight tiles inside it. This
chapter lists what a chip integrator connects and what the configuration software and
the configuration tool must respect. Ports and registers are defined in the Interface
chapter.

Clocks and resets
-----------------

``fab_clk`` runs at up to 850 MHz and ``pclk`` at up to 200 MHz, with no phase relation.
Both resets may be asserted asynchronously and in any order, and each must stay low for
at least 64 ns (13 ``pclk`` and 55 ``fab_clk`` cycles) with both clocks running. After
``fab_rst_n`` rises, the clear pass takes 49 cycles plus the write latency. Software
polls IRQ_STATUS.READY before its first fabric-side access. Until then such accesses
end with PSLVERR.

Scan
----

``scan_en`` shifts and ``test_mode`` must be held high through every shift and capture
cycle, so that no configuration loaded by a pattern forms a loop through the module
bypasses. In functional operation both are tied low. The fabric has nine chains: chains
0 to 7 on ``fab_clk`` and chain 8 on ``pclk``. The reset synchroniser flops are not in
any chain.

Power-up
--------

Until the first ``fab_clk`` edge inside the first ``fab_rst_n`` pulse, each module's
bypass enable holds its power-up value, and the configuration held at power-up can close
a loop through a module bypass, which oscillates until that edge. Hold ``test_mode`` high
from power-up until ``fab_rst_n`` first rises: it holds every module output at its
register and so opens every such loop. The fabric bench does so, and its gate-level runs
from random power-up states settle only with it (without it each of them stopped on a
loop with no delay, run clb_fabric_1).

Configuration software
----------------------

Frames are written over APB (FRAME_ADDRESS, FRAME_DATA, FRAME_COMMAND) or, at one frame
every 4 cycles, as rx stream commands in LOAD mode. The engine computes the check bits of
a normal write. A raw write takes the check bits given and is meant for testing the
error path. The scrubber runs by default and visits every frame once per pass of 1,732
cycles, correcting single errors and reporting double errors through ERR_STATUS,
ERR_ADDRESS and ``cfg_irq``.

The mode switch between LOAD and RUN is requested through MODE_REQUEST and completes
when both streams have drained. It waits for as long as the SoC holds ``tx_ready`` low or
the configured fabric holds its rx ready low.

Configuration tool
------------------

Two kinds of path are left untimed by sign-off, because they exist only in some
configurations: a module output taken through its bypass, and the carry chain from one
module to the next. A configuration that uses them must fit their delays into the cycle
itself. ``make loop-hops`` measures them on the routed tile with its SPEF in functional
mode, with every breakpoint opened, and writes two tables, each naming its generator in
its first line.

A configurable path is divided at the timing breakpoints into hops. A hop runs from the
input of one breakpoint, through its buffer and its module, to the input of the next
breakpoint. From a bypass breakpoint it passes the module's output multiplexer, the cluster
crossbar and the LUT, adders and register source select of the module that takes the
output. From a carry breakpoint it passes that module's adders and ends at the carry
breakpoint of the next slot, or passes the source select and ends at a bypass breakpoint
of the same module. Launch is the latest arrival at a breakpoint's input from the module
registers, counted from the mean clock arrival at the tile's registers. Capture is the time
that a path from a breakpoint's input to any register needs before the next mean clock
edge, with the setup uncertainty and the library setup included.

A configured path from a module register through breakpoints b1 to bn into a module
register meets setup at SS when launch(b1) + hop(b1, b2) + ... + hop(bn-1, bn) +
capture(bn) is at most 1,176 ps. It meets hold at FF when the same sum of the FF figures
(launch_ff, min_ff, capture_ff) is at least 0. A breakpoint is named cC sS outR (the bypass
of output R of slot S in cluster C) or cC sS carry (the carry input of slot S). A pair that
no route joins has no row. The carry breakpoints of slot 0 have no launch, because their
input is ``carry_in``.

==========================  ==============================================================
Hop table column            Content
==========================  ==============================================================
from, to                    breakpoints where the hop starts and ends
from_kind, to_kind          bypass or carry
max_ss                      longest delay over every route between the two at SS, ps
min_ff                      shortest delay over every route between the two at FF, ps
==========================  ==============================================================

==========================  ==============================================================
Breakpoint table column     Content
==========================  ==============================================================
breakpoint, kind            as above
launch_ss                   launch from any register at SS, ps
launch_module_ss            launch from the module registers at SS, ps
capture_ss                  capture at SS, ps
launch_ff                   earliest launch from any register at FF, ps
capture_ff                  hold slack of the earliest path from the breakpoint to a
                            register at FF, counted from the mean clock arrival, ps
==========================  ==============================================================

On the routed tile of sign-off run clb_tile_10 (run loop_hops_5) the worst hops at SS are
995.3 ps from bypass to bypass, 930.0 ps from bypass to carry, 323.6 ps from carry to bypass
and 198.5 ps from carry to carry. One bypass between two module registers takes 1,772.7 to
2,137.0 ps and one carry breakpoint 1,187.5 to 1,354.1 ps, so no register-to-register path
through a breakpoint fits one cycle at SS (run loop_hops_4 had 3 of 22 carry breakpoints
within it). The paths that do not pass a breakpoint, such as those from a
module's ``bypass_enable`` register through the output bypass select, are met at SS and FF
with every breakpoint opened (``make check-loops``, run loop_timing_14).

The fabric-side stream protocol has a ready latency of 3 cycles in both directions. A
consumer must accept every rx beat that arrives up to 3 edges after its ready register
falls, and a producer must stop presenting tx beats within 3 edges after the tx ready
source falls.
