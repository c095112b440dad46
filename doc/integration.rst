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
itself. The delays per hop are to be measured on the routed tile. They are not listed yet,
because the timer still cuts the tile's configurable loops at arcs of its own choosing,
some of them on exactly these paths, so a hop reported today could leave part of its delay
out.

The fabric-side stream protocol has a ready latency of 3 cycles in both directions. A
consumer must accept every rx beat that arrives up to 3 edges after its ready register
falls, and a producer must stop presenting tx beats within 3 edges after the tx ready
source falls.
