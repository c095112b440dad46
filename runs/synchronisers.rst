Synchroniser depth, settling time and MTBF
==========================================

The top's crossing entry for the APB toggles, the clear-done flag and the error status gave
their reason as three-flop synchronisers and set no depth, while ``clb_sync`` has two stages
(``first`` and ``second``). The crossings check accepted the two-stage chains at its default
depth, so the entry passed under a reason that the RTL did not meet. Only the reset
synchronisers (``clb_reset_sync``) have three stages. The entry now sets ``stages = 2`` and
its reason names two flops, and the specification's clocking section derives the settling
time and MTBF of each synchroniser at SS, which decide whether two stages are enough.

Crossings check at both depths
------------------------------

Top run 41 has no final database, so the check ran with ``--only crossings`` on a copy of
its routed database (``5_route.odb``) with the final stage's net renaming applied
(``flow/clb_fabric/final_names.tcl``), from a scratch copy of ``signoff/clb_fabric.toml``
that pointed there.

=================  ======  ===========================================================
Run                Depth   Result
=================  ======  ===========================================================
crossings_24_2     2       PASS, 7 of 7 items
crossings_24_3     3       FAIL, 6 of 7: "stage 2 of 3 (u_cdc.u_request_sync.sync_out)
                           must feed one flip-flop of its own clock and nothing else, and
                           feeds u_cdc.f_valid, u_cdc.request_taken", and the same for the
                           acknowledge and the three status bits
=================  ======  ===========================================================

The check therefore reads the depth and would have caught the claim had the entry set it.

Settling time
-------------

An openroad session of the flow (run settle_41) read the renamed copy of run 41's routed
database with the SPEF that the ECO stage extracted from it (``5_4_eco_before.spef``, whose
net names follow the renaming) and timed each synchroniser's first-to-second-stage path at
SS in func. 16 drivers were left without parasitics. The request's path::

    661.8  clock network delay (propagated)
     67.7  u_cdc.u_request_sync.first$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
     15.8  _51034_/Y (NOR2x1_ASAP7_75t_L)
      0.1  u_cdc.u_request_sync.sync_out$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
    566.5  clock network delay (propagated)
    -35.0  clock uncertainty
     94.8  clock reconvergence pessimism
    -24.4  library setup time
   1032.6  slack (MET)

=============================  =======  =========
Path                           Clock    Slack
=============================  =======  =========
u_request_sync                 fab_clk  1,032.6
u_acknowledge_sync             pclk     4,855.8
u_irq_sync bit 0 (DED)         pclk     4,847.4
u_irq_sync bit 1 (SEC)         pclk     4,849.4
u_irq_sync bit 2 (READY)       pclk     4,848.8
=============================  =======  =========

A first session on the database without the renaming left 1,374 drivers, the renamed clock
nets among them, without parasitics and gave 1,033.5 ps for the request, the same for the
others.

Resolution time constant
------------------------

``scripts/metastability/characterise.py`` (``make metastability``) rewrites the kit's
extracted SDFHx1_ASAP7_75t_L netlist for ngspice's OSDI BSIM-CMG model (instances renamed
to N, ``W`` and the placement fields removed), bisects the data-to-clock offset at which the
flop balances down to 3.5e-18 s, scans the clock-to-QN delay on the capturing side and fits
its logarithmic part. Four extraction shorts of 1e-5 ohm in the netlist stalled the first
transient at 44 ps with a collapsed time step, and a run without a time limit went on for 30
minutes. The script now replaces each short with a 0 V source, after which the same deck
finishes in 0.4 s. Changes of method, tolerances, gmin and rshunt had all stalled.

Run sync_meta_1, at 0.63 V and 100 C with 2.04 fF on QN (one NOR2x1 input, one SDFHx1 SI
pin and 0.5 fF of wire) and 20 ps ramps, 176 ngspice runs in 430 s at 6 jobs:

============================  ====================  ====================
Figure                        D rising              D falling
============================  ====================  ====================
tau                           12.167 ps             12.101 ps
a                             -257.56 ps            -256.21 ps
fit range, abs(d - d0)        1e-16 to 2.2e-15 s    1e-16 to 2.2e-15 s
largest residual              0.087 ps              0.113 ps
clock to QN, data early       71.0 ps               70.3 ps
Liberty clock to QN           66.5 ps               67.2 ps
============================  ====================  ====================

The local tau between neighbouring offsets still rises with depth (10.3, 11.5, 12.07 and
12.21 ps at 1e-13, 1e-14, 1e-15 s and the deepest pair, data rising), so the fit uses only
the deepest 1.3 decades. On the side that keeps the old value QN sags to 81% of the supply
and recovers without crossing half, so the window counted on both sides is twice the true
one. ngspice gives no resolution beyond about 3.5e-18 s, and tighter tolerances fail at the
operating point.

The script was seen to fail on a wrong model path ("missing models file") and on a forced
time-out ("ngspice timed out after 0.5 s"), each with exit 1.

Supply at the IR drop limit
---------------------------

The IR drop limit at peak power is 2.4%, which leaves 0.615 V. At that supply the
operating point of the first deck failed with NaN at the default absolute current
tolerance of 1e-13 A (sync_meta_2), so the supply's effect was taken at 1e-12 A for both
supplies:

==========  ======================  ======================  ============================
Supply      tau, D rising           tau, D falling          Run
==========  ======================  ======================  ============================
0.63 V      12.098 ps               12.129 ps               sync_meta_4
0.615 V     12.805 ps               12.602 ps               sync_meta_3
==========  ======================  ======================  ============================

At 0.63 V the looser tolerance moves tau by less than 0.6% from sync_meta_1. At 0.615 V
(a = -271.69 ps, clock to QN 73.5 ps) and the request's settling time of run settle_41 the
MTBF at a change on every ``pclk`` edge is 5e21 years, against 3.6e23 years at 0.63 V.

What was not checked
--------------------

The MTBF extrapolates the fit from resolution times of at most 220 ps to 1.1 ns, past the
fall of ``fab_clk`` at 588 ps, after which the slave latch holds the late value. The slave
latch's own time constant, the FF and TT corners, device mismatch, supply noise and ageing
were not simulated.
