.. ============================================================================
.. iotlb_top_signoff_1.rst : first whole sign-off run of the top
.. ============================================================================

=====================================
Run iotlb_top_signoff_1
=====================================

1 Run
=====

The routed top of ``iotlb_top_route_1`` (third layout, final.def and GDS of
07:32) was judged by ``signoff run signoff/iotlb_top.toml -j 4``, with the
slice's routed abstract, views and GDS of ``iotlb_slice_signoff_1``. An
earlier start of the same run was stopped because the layout was rewritten
while it read it. The constraint and structure entries that a first attempt
showed missing (constant and unread ports, the two reset synchronisers) were
added before this run.

2 Verdict
=========

The run had not ended when the figures below were taken: DRC and mutants
were still running after 70 minutes, so neither is judged here. The checks
that had ended are given in the excerpt below::

    PASS  size         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  structure    7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    4 of 4 items passed
    PASS  rtl          6 of 6 items passed
    PASS  macros       11 of 11 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    ERROR power        0 of 1 items passed
            error run: power.macro_mw: fakeram7_64x256 must be a macro of
            the layout, with a power above zero
    ERROR ir           0 of 1 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  exceptions   3 of 3 items passed
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 137.9 ps (at most 60),
            u_walker.u_cache.macro_write_data[60]$_DFFE_PP_/CLK; 12 of
            12783 pins over
    PASS  constrained  19 of 19 items passed
    PASS  sdc          20 of 20 items passed

3 Cause and next step
=====================

Power and drop stop on the locked macro power of ``fakeram7_64x256``, a
memory that sits inside the slices and not in the top's own layout. Both
stand in ``signoff/pending`` as rows of the command, and the top's power and
drop are not measured.

The clock slew miss lies on the leaf net to which the tree stage joins the
walk cache's clock pins after the tree. Twelve registers on that net see
137.9 ps at the typical corner. The tree stage must give those pins a buffer
of their own instead of a leaf that was sized without them. The top is
therefore not signed off.
