APB access latency against the fab_clk period
=============================================

The Interface chapter bounded every APB access to 64 ``pclk`` cycles from its setup phase,
while the Integration notes allowed ``fab_clk`` at up to 850 MHz with no lower limit. A
fabric-side access crosses into ``fab_clk`` and back, and the frame engine counts in
``fab_clk`` cycles, so the bound cannot hold at every ``fab_clk`` period.

Derivation
----------

A FRAME_COMMAND read is the longest access. Counting from the edge that begins the setup
phase (edge 0), the slave's port registers take the setup phase on ``pclk`` edge 1 and the
request toggles on edge 2. The request synchroniser's first stage samples it up to one
``fab_clk`` cycle later (edge F), its second stage on F + 1, and the command register
raises ``f_valid`` on F + 2. The engine launches on the next host slot, F + 3 to F + 6, and
a read launched on edge L has its result on L + 4 and toggles the acknowledge on L + 5. The
acknowledge synchroniser's first stage samples it up to one ``pclk`` cycle later, the
second stage follows, then the PREADY register, and the master samples PREADY on the edge
after that. With r the ratio of the ``fab_clk`` period to the ``pclk`` period, the access
ends at most 6 + 12r ``pclk`` cycles after edge 0, so on ``pclk`` edge 5 + ceil(12r) at the
latest, and no later than edge 64 while r < 59/12 = 4.917. With ``pclk`` at 200 MHz that is
a ``fab_clk`` period below 24.58 ns, or above 40.7 MHz.

This derivation holds only for an access whose setup phase begins on or after the third
edge of both clocks after ``presetn`` rises. An earlier access takes longer, as the section
Accesses just after presetn rises below derives and measures.

Probe
-----

A scratch testbench, not kept in the tree, drove ``clb_fabric`` (RTL at d6d491e) with
``pclk`` at 5 ns and ``fab_clk`` at each period below, waited for IRQ_STATUS.READY, set
FRAME_ADDRESS in the map, and wrote 1 (read) to FRAME_COMMAND 4,000 times, one access at a
time, with a random gap of up to eight ``fab_clk`` cycles between accesses, counting
``pclk`` cycles from the edge that begins each setup phase to the edge that samples PREADY
high. No stream traffic and no scrubbing delay the host slot, since APB commands go first.

=========  ======  =========  ==========  =========================
fab_clk    r       Cycles     5 + ceil    Within 64
(ns)               min, max   (12r)
=========  ======  =========  ==========  =========================
1.176      0.235   7, 8       8           yes
7.000      1.400   17, 22     22          yes
24.490     4.898   45, 64     64          yes
24.570     4.914   45, 64     64          yes
24.620     4.924   45, 65     65          no
25.030     5.006   46, 66     66          no
30.010     6.002   54, 78     78          no
40.010     8.002   70, 102    102         no
=========  ======  =========  ==========  =========================

Every maximum equals the derived bound, and no access exceeded it (run apb_latency_2). The
documents now give the access bound with its condition on the ``fab_clk`` period.

A first version of the probe (apb_latency_1) drove PSEL with a nonblocking assignment just
after a ``pclk`` edge, as the fabric bench's APB master does. Under Verilator 5.046 the
fabric's port registers took the new PSEL on that same edge, so the request toggled on edge
1 instead of 2 and every access at 1.176 ns read one cycle short (6 to 7). The second
version drives the APB inputs 0.1 ns after the edge. The fabric bench keeps the first
style, which is listed among its known weaknesses in the verification chapter.

Accesses just after presetn rises
---------------------------------

The derivation above starts the request toggle on edge 2 and the request synchroniser on
the first ``fab_clk`` edge after the toggle. Two reset synchronisers of three stages delay
both after ``presetn`` rises. Counting for each clock the first edge that samples
``presetn`` high as edge 1:

- The slave (``u_apb_reset_sync``) leaves reset after ``pclk`` edge 3, so its port registers
  first take an input on edge 4. An access whose setup phase is sampled by edge s = 1, 2 or
  3 is taken there in its access phase (``since_reset``), and its request toggles on edge 5,
  which is 6 - s ``pclk`` cycles after its setup phase begins instead of 2.
- The ``fab_clk`` half of the crossing (``u_apb_reset_fabric_sync``, through
  ``crossing_fabric_rst_n``) leaves reset after ``fab_clk`` edge 3, so ``u_request_sync``
  first samples on ``fab_clk`` edge 4. Edge 4 comes at most 4 ``fab_clk`` cycles after the
  rise, and the rise less than one ``pclk`` cycle after the setup phase begins when s = 1.
  The first stage takes the toggle on edge 4 or on the first ``fab_clk`` edge after the
  toggle, whichever is later; the acknowledge toggles at most 11 ``fab_clk`` cycles after
  that, and 4 ``pclk`` edges follow as above.

With Tp and Tf the two periods, an access whose setup phase is sampled by ``pclk`` edge s
(s at least 1) therefore ends at most max((6 - s) Tp, 2 Tp) + 4 Tp + 12 Tf or
(F4 - edge 0) + 11 Tf + 4 Tp after edge 0, whichever is later, where F4 is ``fab_clk`` edge
4. Both are largest for s = 1: 9 Tp + 12 Tf, and 5 Tp + 15 Tf. In ``pclk`` edges the access
ends on edge 8 + ceil(12r) or 4 + ceil(15r), whichever is later. That stays within 64
while r < 4 (``fab_clk`` above 50 MHz at ``pclk`` 200 MHz). An access whose setup phase
begins on or after ``pclk`` edge 3 and ``fab_clk`` edge 3 keeps the bound of the derivation
above, 5 + ceil(12r).

A second scratch testbench, not kept in the tree, drove ``clb_fabric`` (RTL at 88735c9) as
the first, with ``pclk`` at 5 ns. After IRQ_STATUS.READY and a FRAME_ADDRESS write, each of
4,000 iterations held ``presetn`` low for 14 ``pclk`` cycles or 56 ``fab_clk`` cycles,
whichever was longer, released it at a random point between two ``pclk`` edges (edge 0 and
edge 1), and began a FRAME_COMMAND read whose setup phase edge s sampled, s drawn from 1 to
6 (runs apb_latency_3 and apb_latency_4) or from 1 to 20 (apb_latency_5). The master drove
PSEL 0.1 ns after edge s - 1, for s = 1 while ``presetn`` was still low. Each access was
compared with the per-access bound above, with F4 and Tf taken from the simulation.

=========  ======  =====  =====  =====  ======  ======  ======  =======  ======
fab_clk    r       s = 1  s = 2  s = 3  s = 4   Bound   Within  After    Bound
(ns)                                    to 6    A       64      edges 3  B
=========  ======  =====  =====  =====  ======  ======  ======  =======  ======
1.176      0.235   11     10     9      8       11      yes     8        8
7.000      1.400   25     24     23     22      25      yes     22       22
19.990     3.998   64     63     62     61      64      yes     53       53
20.500     4.100   66     65     64     63      66      no      none     55
23.313     4.663   74     73     72     71      74      no      none     61
24.583     4.917   78     77     76     75      78      no      64       64
=========  ======  =====  =====  =====  ======  ======  ======  =======  ======

Bound A is max(8 + ceil(12r), 4 + ceil(15r)) and bound B is 5 + ceil(12r), both in
``pclk`` edges from edge 0; "within 64" is whether bound A is at most 64. The columns by s
give the maximum cycles of apb_latency_4 for s = 1, 2, 3 and the largest for s = 4 to 6;
apb_latency_3 and apb_latency_5 reached the same maxima for s = 1 to 4. An access with s =
4 to 6 can still begin before ``fab_clk`` edge 3, and at 19.99 ns and above it then
exceeds bound B. The column "after edges 3" is the maximum over accesses whose setup phase
began on or after ``pclk`` edge 3 and ``fab_clk`` edge 3: from apb_latency_4 at 1.176 ns
(2,041 accesses), from apb_latency_5 at 7, 19.99 and 24.583 ns (3,066, 1,774 and 1,345
accesses), and none at 20.5 and 23.313 ns, where s reached only 6. Every s = 1 maximum
equals bound A and every maximum after edges 3 equals bound B. No access exceeded its
per-access bound in apb_latency_4 and apb_latency_5. The simulator rounds each half period
to 1 ps, so the 23.313 and 24.583 ns clocks ran at 23.314 and 24.584 ns (r = 4.9168 for
the latter, just above 59/12). apb_latency_3, with the per-access bound computed from the
nominal periods, exceeded it by 2 and 9 ps once each at those two periods, by that
rounding; its maxima for s = 1 to 4 are those of apb_latency_4. The documents now give both bounds.
