.. ============================================================================
.. make_signoff_6.rst : second closing sign-off of release 1.3
.. ============================================================================

=====================================
Closing sign-off 2, release 1.3
=====================================

1 Run
=====

The first closing run of release 1.3 (record *Closing sign-off, release
1.3*) left the ECO top without a verdict of its own and the ECO revision's
flat setup at -4.4 ps. This run took both levels of both revisions to
sign-off again in one clean checkout, in the steps of ``make signoff``, run
by hand so that the slices' runs could start while the top ECO's routed
repair was written:

============  ========  ==================================================  ======================
Time (UTC)    Commit    Step                                                Result
============  ========  ==================================================  ======================
11:44-11:53   4d5d075   ``make build-eco``: all four layouts                as the first closing run
11:53-12:21   4d5d075   whole runs of both slices, side by side             SIGNOFF PASS, both
12:22-12:25   dd911d4   ``make build-eco``: the ECO top anew (routed        ECO top f4c7c96b
                        repair round); the ECO slice's stage ran again,
                        since the router's options file is among its
                        inputs, and gave the same ``final.def``
12:25-13:44   dd911d4   whole runs of both tops beside the flat checks      see section 2
13:48-        dd911d4   the base top's run again; the ECO slice's run       see section 2
                        again, then the ECO top's
============  ========  ==================================================  ======================

The commits between 4d5d075 and dd911d4 add the router's routed repair
round to the top ECO stage and its options file; neither is read by the
slices' stages other than the ECO slice's, whose layout came out byte for
byte the same (base slice ``final.def`` SHA-1 2aa36d03, ECO slice
ef097814, base top 22be2066, ECO top f4c7c96b). The base layouts are
those of the first closing run.

2 Verdicts
==========

The first top runs failed for reasons of the run. The base top's routing
check lost its router to the kernel's out-of-memory killer at 13:06,
when a mutant run of the testbench's new checks was started beside the two
top runs and the flat checks::

    error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 156 STEP 3042 ;; see .../routing/tile21-3.log

The ECO top's levels check did not take the ECO slice's run, because the
rebuilt ECO slice's GDS carried a new date, although its layout was the
same::

    fail iotlb_slice: no run of its own has judged this GDS; see 'signoff help levels'

Every other check of both passed (base 28, ECO 29). The base top and the
ECO slice were then run again, and the ECO top after the ECO slice. The
verdict of each whole run is given in the following table.

=============================  ========  ========  =================================
Run                            Revision  Commit    Verdict
=============================  ========  ========  =================================
``iotlb_slice_signoff_8``      base      4d5d075   SIGNOFF PASS, 28 passed
``iotlb_top_signoff_10``       base      dd911d4   SIGNOFF PASS, 29 passed
``iotlb_slice_eco_signoff_6``  eco       dd911d4   SIGNOFF PASS, 29 passed
``iotlb_top_eco_signoff_7``    eco       dd911d4   SIGNOFF PASS, 30 passed
=============================  ========  ========  =================================

The verdict lines read::

    SIGNOFF PASS iotlb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS iotlb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS iotlb_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS iotlb_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The base top's run again ended at 14:55 and the ECO top's at 15:17 UTC.
``runs/signoff.csv`` holds the figures that the four runs recorded.

3 Figures
=========

The slices read +8.9 ps of setup and hold (ECO +9.0 and +8.9 ps), 53.4 mW
(ECO 52.5 mW) and 0.68% of drop, as in the first closing run. The base top
reads +21.5 ps of setup, +3.7 ps of hold, 257.5 mW, 8,689.3 um2 of
standard cells and 52,164 placed cells, as before. The ECO top reads
+22.5 ps of setup and +4.6 ps of hold (+8.1 and +4.1 ps before the routed
repair round; hold +11.0 ps at SS), 48.6 ps of clock slew (at
``u_req_xbar.credit_peak[1]``, one of the new flip-flops), 251.3 mW, 1.60%
of drop on VDD and 1.88% on VSS, 52,470 placed cells and 8,723.7 um2 of
standard cells. Its ``frozen`` check counts 378 cells added, 72 removed, 25
resized and none moved.

The runs' mutant parts used the testbench of dd911d4: base top 86.7% and
control 90% (26 and 18 caught), ECO top 90% and 85%, slices 100% (ECO
slice control 95%). Commit 42ea755 adds four checks for survivors; its
mutant parts alone, in a fourth clean checkout, catch 28 of 30 and 19 of 20
control at the base top and 30 of 30 and 20 of 20 at the ECO slice.
At the ECO top they catch 28 of 30 and 19 of 20 control (the closing
run's draw left control 100 as well); the three left at both tops are 6, 22
and control 97.

4 Own checks
============

The own checks ran in the same checkout on the same layouts, after the
runs (the IR split after the ECO top's run again). Their results are given
in the following table.

=========================  ========  =================================================
Check                      Verdict   Figure
=========================  ========  =================================================
flat timing, base          PASS      setup +30.5 ps, hold +0.5 ps at SS, +2.8 ps at FF
flat timing, ECO           PASS      setup +9.7 ps, hold +6.9 ps at SS, +4.9 ps at FF
boundary correlation,      FAIL      setup passes (14.6 ps kept, 10.6 ps hidden); hold
base                                 7.4 ps kept at FF, 10.2 ps hidden
boundary correlation, ECO  FAIL      setup passes (15.5 ps kept, 11.5 ps hidden); hold
                                     7.7 ps kept at FF, 10.2 ps hidden
recovery targets           FAIL      hold buffers 5,140 (at most 6,700) pass; strip 1
                                     gcell over (at most 0), 25 in the die
IR split, base and ECO     PASS      2.59% and 2.56% in all (at most 3.0%)
scan shift, both           PASS      every chain of both levels and revisions
targets, four-state check  PASS
ECO layout checks          PASS      0 cells moved (limit 200), 25 resized, 378 added
every bad input            PASS      each fails as it must
=========================  ========  =================================================

The ECO revision's flat setup is the link fold's path from slice 3's
``xb_req_flit[33]`` into request queue 3, which read -4.4 ps in the first
closing run; the routed repair round sized three cells on it.

5 Boundary hold
===============

The largest amount that the views hide is at slice 2's ``cmd_vpn[32]``, an
input whose hold slack is 246 ps. Its flat path at FF, read by ``sta`` on
the joined design of the first closing run (same base layouts), is given
in part below::

      Slew  Delay   Time   Description
      10.4   26.7  126.0 ^ clkbuf_leaf_1_clk/Y (BUFx8_ASAP7_75t_L)
      17.3    1.9  236.6 ^ u_slice2/u_tracker.c_vpn[32]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       9.0   46.7  478.5 ^ u_slice2/input39/Y (BUFx4_ASAP7_75t_L)
                   246.0   slack (MET)

Flat timing gives the slice's own clock tree (110.6 ps from its clock pin
to the flip-flop) the late derate of 1.05 and its input buffer (46.7 ps)
the early derate of 0.95, which together take 7.7 ps from the hold slack.
A view's hold check at the pin is a constraint, which no derate reaches,
so the top reads that much more slack through the views; the rest of the
10.2 ps was not traced. The least slack through the views, 7.4 ps in the
base and 7.7 ps in the ECO, is at slice 0's ``fab_req_flit[133]``, in a
group of 158 pins whose least flat slack is 5.9 ps (ECO 6.4 ps), so flat
hold passes there. The check asks the top to keep the largest hidden
amount at every pin, which the route stage's 10 ps hold margin does not
give on the routed wires. A trial on 4d5d075's layouts that gave the top's
repair stages 5 ps more hold uncertainty at the slices' clock pins, and a
4% larger late derate on the slices' arcs, took the top to 7,516 hold
buffers, over the recovery target of 6,700; it was not kept, and its
layout was not judged further.

6 Strip
=======

The one gcell of the strip over its adjusted capacity lies at 197.5 um
east and 260.2 um north, beside the slices' east pin edge, over by one
track. A trial on dd911d4's layouts with 100 rounds of the global router's
overflow repair in the route stage, against the default 50 (one option
changed in ``flow/iotlb_top/route.tcl``, not kept), ended after 13 rounds
on the same 25 gcells in the die and 1 in the strip, each with free tracks
left for the detailed router. Detailed routing of every layout ended with
no violation.

7 Hand-off, clock insertion and CI
==================================

``make handoff handoff-check`` and ``make clock-insertion`` for both
revisions ran from 12:31 to 12:44 UTC in a second clean checkout of
dd911d4 with a build folder of its own, on layouts byte for byte the same
(ECO top ``6_route.odb`` SHA-1 1c04d912). The hand-off check passed for
all 56 files; the clock insertion passed for both revisions, with the
figures of the first closing run but for 0.1 ps. ``.ci/run`` passed with an
empty home folder in a third clean checkout of 4d5d075 in 1,324 s, beside
the closing run, and at 42ea755 in 1,127 s. The mutant parts of section 3 ran in a
fourth clean checkout of 42ea755.

