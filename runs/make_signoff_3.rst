.. ============================================================================
.. make_signoff_3.rst : closing sign-off of release 1.1, clean checkout
.. ============================================================================

=====================================
Closing sign-off, release 1.1
=====================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean checkout of commit
53df867, from 19:21 UTC. It rebuilt both levels of both revisions to GDS in
seven minutes, with the same layouts as release 1.0 (base slice
``final.def`` SHA-1 8086145a, base top eaa403ce, ECO slice 706a703b, ECO top
1f8ee215). The two slice runs gave SIGNOFF PASS. The two top runs were then
stopped by the kernel's out-of-memory killer after about 20 minutes, with
two release runs of the tops and the own flat checks running beside them, so
make went on to the own checks and ended with an error. The release runs of
the tops were stopped by hand, and the two top runs were started again in
the same checkout with the Makefile's command lines
(``signoff run signoff/iotlb_top.toml -j 6 --record`` and the same for
``iotlb_top_eco``), followed by ``make ir-split ir-split-eco``, the only own
checks that read the tops' runs. ``runs/signoff.csv`` holds the figures that
the four runs recorded.

2 Verdicts
==========

The verdict of each run is given in the following table.

=============================  ========  =======================
Run                            Revision  Verdict
=============================  ========  =======================
``iotlb_slice_signoff_5``      base      SIGNOFF PASS, 27 passed
``iotlb_top_signoff_6``        base      SIGNOFF PASS, 28 passed
``iotlb_slice_eco_signoff_3``  eco       SIGNOFF PASS, 28 passed
``iotlb_top_eco_signoff_3``    eco       SIGNOFF PASS, 29 passed
=============================  ========  =======================

The verdict lines read::

    SIGNOFF PASS iotlb_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS iotlb_slice_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS iotlb_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS iotlb_top_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

3 Figures
=========

The layouts are those of release 1.0, and so are the timing, drop, power
and cell figures of every level (record *Closing sign-off, release 1.0*,
section 3). The figures that changed are given in the following table.

==============================  =============  ==============================
Figure                          Release 1.0    Release 1.1
==============================  =============  ==============================
slice control mutants, base     19 of 20       20 of 20 (mutant 93 caught)
slice control mutants, ECO      18 of 20       19 of 20 (106 survives)
``replay_flits_per_100_full``   none           74, each level and revision
``_macro``
==============================  =============  ==============================

4 Own checks
============

The own checks and their bad inputs ran in the same checkout. Their results
are given in the following table.

===========================  ==================================================  ======
Check                        Figure                                              Result
===========================  ==================================================  ======
scan shift, base and ECO     10 slice chains, 64 top chains                      pass
targets                      SLVT 1.33% slice, 11.39% top; channels 10.152 um;   pass
                             strip 80.016 um
flat timing, base            setup +30.9 ps SS, +248.4 ps FF; hold +5.5 ps SS,   pass
                             +7.9 ps FF; both modes; 0 partial drivers
flat timing, ECO             setup +17.7 ps SS; hold +5.5 ps SS, +7.9 ps FF      pass
boundary correlation, base   hold: views -31.9 to +8.9 ps against flat, least    pass
                             12.3 ps through the views; setup: -30.9 to +4.2 ps
boundary correlation, ECO    hold -31.9 to +8.9 ps, least 13.2 ps; setup -30.9   pass
                             to +5.9 ps
IR split, base               top 1.905% and slice 0.615%, 2.520% in all           pass
IR split, ECO                top 1.880% and slice 0.615%, 2.495% in all           pass
four-state control outputs   no unknown after reset                              pass
ECO layouts                  grid (101,765 shapes at the top, the rest to the    pass
                             command), macros, no moved cell, new flip-flops
every bad input              each failed as it must                              pass
===========================  ==================================================  ======

5 Release runs
==============

``signoff run --release`` ran in the same checkout, each level with its own
``--out`` under ``/var/cache`` and ``-j 3``. The slices' first release runs,
started at 19:22 in the working tree before the closing run had renewed
``runs/signoff.csv``, failed only the record check (the new figure
``bench_replay_flits_per_100_full_macro`` was not in it). Run again at 21:11
in the clean checkout, after the slices' runs had renewed it, both gave
SIGNOFF PASS (base 28 passed, ECO 29 passed). The tops' release runs,
started at 20:12, were stopped by hand at 21:12, the base's with eight
checks passed and the ECO's with ten (size, structure, placement, design,
crossings, grid, LVS and RTL, and at the ECO also frozen and equivalence);
they have no verdict.

6 Not run
=========

The hand-off and the clock insertion are not part of ``make signoff``. They
ran in the working tree at commits fe3459e and eaaf97e on the same layouts
(``doc/integration.rst``).
