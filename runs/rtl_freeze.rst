RTL freeze
==========

The RTL is frozen at commit f7f5c88. From there on an RTL change needs a reason from a
report, a review finding or a failing test, named in its commit message.

Changes made for the first full pass
------------------------------------

==========  ===================================  ==============================================
Commit      Change                               Called for by
==========  ===================================  ==============================================
f7f5c88     tx output register loads through     the top's tree put the output clock gate about
            its D inputs instead of a clock      250 ps ahead of the registers, and its
            gate                                 tx_ready-driven enable missed the gating check
                                                 by 150 ps (top run 4)
==========  ===================================  ==============================================

Later changes
-------------

==========  ===================================  ==============================================
Commit      Change                               Called for by
==========  ===================================  ==============================================
29cf8e0     the selected tx entry is a kept net  top_place_9 met the placement bound with the
            (``read_data``) between the entry    output registers' whole input logic beside the
            multiplexers and the output          tx pins (-49.2 ps), but synthesis had folded
            registers' enable multiplexers       the tx_ready load enable into the entry
                                                 multiplexers, so the 1,536 entry nets ran into
                                                 that box and global routing overflowed by
                                                 295,351 (top route 23)
==========  ===================================  ==============================================

The tile RTL did not change in this pass. Its last change, the registered bypass enable and
the test_mode port, came from the placement runs (runs/tile_place.rst).

State at the freeze
-------------------

Both benches pass on the frozen RTL: the tile bench's 7 runs and the fabric bench's 11
runs. The mutation bars are met at both levels, and every bench run together covers 98.0%
of the RTL's lines and 96.8% of its branches before exclusions (``make coverage``). The
open items at the freeze are those of ``signoff/pending``.
