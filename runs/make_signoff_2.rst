.. ============================================================================
.. make_signoff_2.rst : closing sign-off of both revisions, clean checkout
.. ============================================================================

=====================================
Closing sign-off, release 1.0
=====================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean checkout of commit
0a8dda5. It rebuilt both levels of both revisions to GDS, gave the four whole
sign-off runs named below (the two slices side by side, then the two tops,
each at six cores) and then the own checks with their bad inputs. The run
took 2 hours 56 minutes. The layouts are those of the working tree at the
same commit: base slice ``final.def`` SHA-1 8086145a, base top eaa403ce (the
layout of ``iotlb_top_route_3``), ECO slice 706a703b
(``iotlb_slice_eco_2``) and ECO top 1f8ee215 (``iotlb_top_eco_2``).
``runs/signoff.csv`` holds the figures that these runs recorded. The lock
check is not applicable in a checkout outside the project's own folder.

2 Verdicts
==========

The verdict of each run is given in the following table.

=============================  ========  =======================
Run                            Revision  Verdict
=============================  ========  =======================
``iotlb_slice_signoff_4``      base      SIGNOFF PASS, 27 passed
``iotlb_top_signoff_5``        base      SIGNOFF PASS, 28 passed
``iotlb_slice_eco_signoff_2``  eco       SIGNOFF PASS, 28 passed
``iotlb_top_eco_signoff_2``    eco       SIGNOFF PASS, 29 passed
=============================  ========  =======================

The verdict lines read::

    SIGNOFF PASS iotlb_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS iotlb_slice_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS iotlb_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS iotlb_top_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

3 Figures
=========

The figures of the four runs, as the command reported them, are given in
the following table. Drop is given for VDD and VSS at the top.

============================  ==========  =========  ===========  ==========  ===========
Figure                        Slice base  Top base   Slice ECO    Top ECO     Limit
============================  ==========  =========  ===========  ==========  ===========
setup slack, SS (ps)          +16.8       +25.0      +16.8        +24.1       0 or better
hold slack, FF (ps)           +7.1        +6.7       +7.1         +8.0        0 or better
clock slew, TT (ps)           21.9        30.3       21.9         32.1        at most 60
static drop (%)               0.61        1.77/1.91  0.61         1.66/1.88   0.8, 2.2
power, workload (mW)          53.2        258.1      52.5         253.5       estimate
line / branch coverage (%)    99.0/98.8   99.3/99.2  99.0/98.9    99.4/99.2   command bars
mutants, all / control (%)    96.7/95     90.0/80    93.3/90      86.7/80     85 / 70
placed cells                  27,808      59,544     27,844       59,794
cells added / removed         \-          \-         48 / 12      270 / 20
cells resized / moved         \-          \-         0 / 0        0 / 0       moved 200
nets rerouted                 \-          \-         135          590
DRC violations                0           0          0            0           0
============================  ==========  =========  ===========  ==========  ===========

The base figures equal those of the closing run at 8e19cb8
(*Closing sign-off at 8e19cb8*), since the base layouts are the same.

4 Own checks
============

The own checks of both revisions ran after the sign-off runs. Their results
are given in the following table.

===========================  =====================================  ======
Check                        Figure                                 Result
===========================  =====================================  ======
scan shift, base             10 slice chains, 64 top chains,        pass
                             no wrong or unknown bit
targets, slice and top       SLVT 1.33% and 11.39%, channels        pass
                             10.152 um, strip 80.016 um
flat timing, base            setup +34.2 ps (func, slow), hold      FAIL
                             +2.2 ps slow, -7.1 ps fast (func and
                             shift), at a slice-to-top boundary
IR split, base               1.905% top + 0.615% slice = 2.520%     pass
four-state check             no unknown control output              pass
ECO check, slice and top     grid, macros unchanged; no cell moved  pass
                             or resized; new flip-flops on leaves
                             and chains
ECO scan shift               10 slice chains, 64 top chains         pass
IR split, ECO                1.880% + 0.615% = 2.495%               pass
bad inputs (each own check)  each failed, as it must, the slice     pass
                             patch's gate bar among them
===========================  =====================================  ======

``make signoff`` therefore ended with an error, on the flat timing check
alone. The failing path runs from ``u_slice1/u_tracker.stat_entries[4]``
(through an inverter and the slice's output buffer) into the top's
``u_core_regs.slice_entries[9]`` at the fast corner. The data reach the top's
register at 248.2 ps, 139.8 ps after the slice's clock pin, and the capture
clock arrives at 248.5 ps; with 8 ps of uncertainty, 8.1 ps of reconvergence
credit and 6.9 ps of hold time, hold misses by 7.1 ps. The sign-off command
times the top with the slice's fast Liberty view, whose clock-to-output for
that pin (148.3 ps at the least slew) is 8.5 ps longer than the flat
netlist's, and reads +6.7 ps for the top. The view hides the miss. The base
top was built and repaired against those views, so the fix is hold repair of
the boundary paths on flat timing, or on views that give the boundary's
minimum delays, and a new top layout with its sign-off; that was not run. On
the earlier top layout of ``iotlb_top_signoff_2`` the same check read
+3.8 ps.

5 Release runs
==============

``signoff run --release`` was started at each level of each revision in the
same checkout after this run, with an output folder of its own for each. The
slices' verdict lines read::

    SIGNOFF PASS iotlb_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS iotlb_slice_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The two top release runs had not ended when this record was written, and
have no verdict.
