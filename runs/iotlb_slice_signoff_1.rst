.. ============================================================================
.. iotlb_slice_signoff_1.rst : first whole sign-off run of the slice
.. ============================================================================

=====================================
Run iotlb_slice_signoff_1
=====================================

1 Run
=====

The slice was rebuilt from the committed RTL (synthesis, floorplan to route,
GDS, abstract and views, 48 s with four threads), then judged by a whole
``signoff run signoff/iotlb_slice.toml -j 6 --record`` at commit f63b99d.
The run took 24 minutes. Its figures were written to ``runs/signoff.csv``.

2 Verdict
=========

Every check passed but one, as the excerpt below shows::

    PASS  placement    4 of 4 items passed
    PASS  lvs          7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  rtl          6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  coverage     3 of 3 items passed
    PASS  drc          3 of 3 items passed
    ERROR mutants      0 of 1 items passed
            error run: with no mutant on, run test=replay of iotlb_tb does not
            pass on the RTL as Yosys reads it: BENCH FAIL cycle 11077: 100
            requests or responses still outstanding after 8000 cycles
    PASS  gatesim      24 of 24 items passed
    SIGNOFF FAIL iotlb_slice (not signed off): 26 passed; failed: mutants

The mutants check ran on a testbench that was being extended for the
surviving mutants of the earlier mutant run, with a full-buffer case in the
replay run that did not yet pass. The bench check of the same run, on the
bench as it stood when that check started, passed all twelve runs. The
slice is therefore not signed off, and the mutants item stays open.

3 Figures
=========

The main figures are given in the following table.

==============================  ===========  ==================
Figure                          Value        Limit
==============================  ===========  ==================
setup slack, SS (func)          +16.8 ps     not negative
hold slack, FF (func)           +7.1 ps      not negative
clock skew                      12.4 ps
clock slew at registers (TT)    21.9 ps      60 ps
power (workload)                53.2 mW      estimate (1)
static drop                     0.61%        0.8%
lines and branches covered      99.0%, 98.8% 90%
synthesized cells               22,935       66,000
router violations, DRC          0, 0
utilization (sign-off, box)     50.7%
==============================  ===========  ==================

(1) 37.0 mW of it is the six macros, taken at the specification's 3 mW
each plus their switching; every figure through a macro rests on its
single-corner view.
