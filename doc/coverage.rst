Code coverage
=============

Line and branch coverage of the RTL in ``rtl/`` is measured over every run of the two
self-checking testbenches, ``clb_tile_tb`` and ``clb_fabric_tb``. The runs are those of
``bench.plusargs`` in ``designs/clb_tile.json`` and ``designs/clb_fabric.json``, read when
the coverage target starts, so the sign-off and the coverage measurement use one run list.
The goal is 90% of lines and 90% of branches, each counted over all RTL files together.

Measurement
-----------

Both benches are built by Verilator 5.046 with ``--binary --timing --coverage-line`` from
the file lists of the design files and the cell models in ``tb/cells/``, with the default
X handling of the project makefiles. Each run is started from the project root with its
plusargs and ``+period_ns`` of the design's first clock (1.176 ns), and writes its own
coverage file. The files are merged by ``verilator_coverage --write``.

``--coverage-line`` places a point on every procedural block and on every arm of a
decision. Verilator 5.046 has no separate branch option, and ``--coverage-expr`` measures
expressions, not branches, so it is not used. Toggle coverage is not enabled.

=============  ==========================================================================
Figure         Definition
=============  ==========================================================================
line           a line of an RTL file that appears in the line list of at least one point,
               hit when one of those points counted at least once in any run
branch         one arm of an ``if`` (the implicit ``else`` included), of an ``else if``
               chain, of a ``case`` (``default`` included) or of a conditional operator,
               also in a continuous assignment, hit when it counted at least once
=============  ==========================================================================

Points with the same file, line, column and arm are merged, so a module counts once
whatever its number of instances, parameter sets and benches. Points in ``tb/`` and
``tb/cells/`` are dropped. A hit is any evaluation, including those at time zero and
during reset.

Running
-------

The measurement is started from the project root::

   make -f tb/Makefile.coverage coverage BUILD=build/coverage JOBS=4

The two benches are built one after the other with ``-j JOBS``, and at most ``JOBS``
runs go side by side. A run that has not finished after ``RUN_SECONDS`` (300 s) is
stopped and fails. The whole target takes 3 to 4.5 minutes, nearly all of it in the two
builds.

===========================  ===============================================================
Output in ``BUILD``          Contents
===========================  ===============================================================
``runs/NAME.log``            output of one run (``NAME`` is ``clb_tile.3``, for example,
                             the third entry of the tile's run list)
``runs/NAME.rc``             exit code of the run
``runs/NAME.dat``            coverage data of the run
``merged.dat``               all runs merged
``annotated/``               RTL sources annotated by ``verilator_coverage``, with every
                             point under one hit marked ``%000000`` (a header line comes
                             first, so line numbers are one higher than in ``rtl/``)
``summary.txt``              run verdicts, the table per file and the verdict
``uncovered.txt``            lines and arms without a hit, after the exclusions
===========================  ===============================================================

The report (``scripts/coverage_report.py``) passes when every run passed and both totals
are at least 90%. A run passes when it exits with 0, prints no ``BENCH FAIL`` and no
``%Error``, ends on ``BENCH PASS`` (Verilator's closing lines and ``FIGURE`` lines aside)
and wrote its coverage file. The report exits with 1 when a run or a total fails, and
with 2 when an input is missing or cannot be parsed. A point of an unknown type (toggle
or expression coverage), a point in a file that no design file lists and an exclusion
that matches no point are parse errors.

``make -f tb/Makefile.coverage coverage-selftest`` checks that the report sees each
failure. It passes when the good case is accepted and each bad case is refused with the
expected message.

===========================================  ==========================================
Case in ``tests/cases/coverage_selftest/``   Expected result
===========================================  ==========================================
``good.dat``, ``runs_pass``                  accepted
``garbled.dat`` (a truncated point)          refused, line cannot be parsed
``low.dat`` (the ``else`` arm never hit)     refused, both totals under 90%
``runs_fail`` (a run ending ``BENCH FAIL``)  refused, run did not pass
``exclusions_bad.txt`` (no reason)           refused, entry cannot be parsed
``missing.dat``                              refused, input cannot be read
===========================================  ==========================================

Results
-------

The figures below come from ``make -f tb/Makefile.coverage coverage JOBS=4`` on commit
47a7c2c (7 tile runs and 10 fabric runs, every one ``BENCH PASS``). The same command on
that commit's work tree with the fabric testbench under revision (16 runs) gave the same
figures.

=============================  ===========  ======  ============  ========
RTL file                       Lines        Line %  Branches      Branch %
=============================  ===========  ======  ============  ========
``clb_xbar_mux.sv``            3/3          100.0   0/0           n/a
``clb_module.sv``              27/27        100.0   18/18         100.0
``clb_slot_frames.sv``         4/4          100.0   0/0           n/a
``clb_frame_port.sv``          20/20        100.0   4/4           100.0
``clb_reset_sync.sv``          5/5          100.0   2/2           100.0
``clb_sync.sv``                7/7          100.0   2/2           100.0
``clb_apb_slave.sv``           86/86        100.0   51/51         100.0
``clb_apb_cdc.sv``             32/32        100.0   15/15         100.0
``clb_registers.sv``           67/67        100.0   45/45         100.0
``clb_mode_control.sv``        27/27        100.0   25/25         100.0
``clb_stream_rx.sv``           30/30        100.0   8/8           100.0
``clb_stream_tx.sv``           26/26        100.0   17/17         100.0
``clb_frame_engine.sv``        73/73        100.0   40/40         100.0
``clb_scrubber.sv``            60/60        100.0   33/33         100.0
``clb_frame_bus.sv``           37/37        100.0   4/4           100.0
``clb_top_frames.sv``          13/13        100.0   6/6           100.0
``clb_switch.sv``              3/3          100.0   0/0           n/a
``clb_fabric.sv``              7/7          100.0   0/0           n/a
total                          527/527      100.0   270/270       100.0
total before exclusions        527/538      98.0    270/279       96.8
=============================  ===========  ======  ============  ========

``clb_pkg.sv``, ``clb_clock_gate.sv``, ``clb_timing_break.sv``, ``clb_cluster.sv``,
``clb_tile.sv``, ``clb_ecc_encode.sv`` and ``clb_ecc_check.sv`` hold only declarations,
instances and continuous assignments, and have no points.

Every point has at least one hit, but a few are hit rarely. These are listed so that
tests can be aimed at them.

============================  ======  ====================================================
Point                         Hits    Behaviour
============================  ======  ====================================================
``clb_scrubber.sv`` 152       1       the scrubber finds a double-bit error and records
                                      its address
``clb_scrubber.sv`` 105       3       a host write hits the frame whose scrub read is in
                                      flight, which cancels the write-back
``clb_registers.sv`` 164      6       an APB write of the upper frame data word
``clb_mode_control.sv`` 52    14      a mode request that waits for a busy frame engine
============================  ======  ====================================================

Exclusions
----------

Exclusions are kept in ``tests/cases/coverage_exclusions.txt``, one a line in the form
``FILE:LINE[-LINE] lines|branches|all REASON``. An entry without a reason is refused.

================================  =====  =============================================================
Lines                             Kind   Reason
================================  =====  =============================================================
``clb_fabric.sv`` 528-533         all    ``entry_holder`` is a constant function that sets the
                                         ``HELD`` parameter of the switches at elaboration, so it
                                         never executes in simulation
``clb_fabric.sv`` 535-541         all    ``held_frames``, the same
``clb_mode_control.sv`` 61        all    the ``default`` arm is recovery from an upset state. Reset
                                         loads ``IDLE`` and every arm assigns one of the five named
                                         states, so encodings 5 to 7 cannot occur without fault
                                         injection
================================  =====  =============================================================

The exclusions remove 11 lines and 9 branches.

Not measured
------------

Continuous assignments carry no line point, so the 196 ``assign`` statements of ``rtl/``
count only through the arms of their conditional operators. The combinational files
listed above, the ECC encoder and checker among them, are therefore checked by the
benches' comparisons alone. Expression, condition, toggle and FSM transition coverage are
not measured. A ``case`` without ``default`` would have no point for its missing arm, but
every ``case`` of ``rtl/`` has one. The gate-level netlists are not measured.
