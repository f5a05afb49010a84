.. ============================================================================
.. iotlb_slice_signoff_2.rst : slice signed off, in the working build and clean
.. ============================================================================

=====================================
Run iotlb_slice_signoff_2
=====================================

1 Run
=====

The slice of ``iotlb_slice_signoff_1``, unchanged since (the routed DEF's
SHA-1 is 8086145a in both builds below), was judged twice by a whole
``signoff run signoff/iotlb_slice.toml``:

- in the working build at commit 1c31150, with four jobs, in 43 minutes;
- in a clean checkout of commit 27dbce3 by ``make signoff JOBS=6
  SIGNOFF_FLAGS=--record``, which first rebuilt the slice from synthesis to
  GDS, abstract and views (about 5 minutes).

Both runs gave SIGNOFF PASS. The clean checkout lies outside the folder that
holds the locked limits, so its lock check had nothing to compare and its
record check wrote figures instead of comparing them. The working-build run
compared both.

2 Verdict
=========

The working-build run ended as follows::

    PASS  slack        36 of 36 items passed, 2139 s
    PASS  coverage     3 of 3 items passed, 2157 s
    PASS  ir           2 of 2 items passed, 2173 s
    PASS  clocks       10 of 10 items passed, 2450 s
    PASS  gatesim      24 of 24 items passed, 2464 s
    PASS  drc          3 of 3 items passed, 2471 s
    PASS  mutants      2 of 2 items passed, 2591 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS iotlb_slice: 28 passed; not applicable: frozen, antenna,
        rebuilt, levels, goals, faults

The clean checkout's run ended with ``SIGNOFF PASS iotlb_slice: 26 passed;
not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults,
record``.

3 Figures
=========

The main figures, equal in both runs, are given in the following table.

==============================  ===========  ==================
Figure                          Value        Limit
==============================  ===========  ==================
setup slack, SS (func)          +16.8 ps     not negative
hold slack, FF (func)           +7.1 ps      not negative
clock skew                      12.4 ps
clock slew at registers (TT)    21.9 ps      60 ps
power (workload)                53.2 mW      estimate (1)
static drop                     0.61%        0.8%
mutants caught                  96.7%        limit of the command
control mutants caught          70%          limit of the command
DRC markers                     0 beyond the stock block's
placed cells                    27,808
==============================  ===========  ==================

(1) The six SRAMs count at the specification's 3 mW each plus their
switching, and their views are typical only.

4 Not checked
=============

The run judges the slice alone. Flat timing across both levels is the
project's own check (``make flat-timing``). The slice's control mutants sit
at the command's bar, with the survivors listed in ``tb/README.rst``.
