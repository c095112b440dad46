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
