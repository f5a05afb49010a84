.. ============================================================================
.. make_signoff_7.rst : third closing sign-off of release 1.3
.. ============================================================================

=====================================
Closing sign-off 3, release 1.3
=====================================

1 Run
=====

The second closing run of release 1.3 (record *Closing sign-off 2, release
1.3*) passed every level, but boundary correlation failed on hold at FF in
both revisions: the least slack that a slice pin kept through the views
(7.4 ps base, 7.7 ps ECO) was less than the most that the views hid at any
pin (10.2 ps). Commit 2240bcc ends the top's route stage with a routed
repair round that gives the slices' clock pins 12 ps more hold uncertainty
than the SDC (``flow/iotlb_top/slice_hold.tcl``), and the top ECO's routed
round takes the same margin; 2b70972 and 0648e88 name the router's routed
repair for both callers. This run took both levels of both revisions to
sign-off again in one clean checkout of 0648e88, in the steps of ``make
signoff``, run by hand so that the flat checks could start beside the
slices' runs:

============  ==================================================  ======================
Time (UTC)    Step                                                Result
============  ==================================================  ======================
17:32-17:39   ``make build-eco``: all four layouts                see below
17:40-18:08   whole runs of both slices, side by side, beside     SIGNOFF PASS, both
              the flat checks of both revisions
18:08-19:26   whole runs of both tops, side by side, beside the   see section 2
              flat checks
19:27-20:07   the flat checks go on alone                         see section 4
19:47-20:09   hand-off and clock insertion, beside the flat       see section 7
              checks' end; own checks after the flat checks
============  ==================================================  ======================

The slices' layouts are those of the second closing run, byte for byte
(base slice ``final.def`` SHA-1 2aa36d03, ECO slice ef097814). The tops are
new: base top 6943408c, ECO top 82e34aa5. A trial in a working copy of the
same flow on the second closing run's slices gave the same two top layouts
byte for byte, and its own checks are given in section 5.

2 Verdicts
==========

The verdict of each whole run is given in the following table.

=============================  ========  ========  =================================
Run                            Revision  Commit    Verdict
=============================  ========  ========  =================================
``iotlb_slice_signoff_9``      base      0648e88   SIGNOFF PASS, 28 passed
``iotlb_top_signoff_11``       base      0648e88   SIGNOFF PASS, 29 passed
``iotlb_slice_eco_signoff_7``  eco       0648e88   SIGNOFF PASS, 29 passed
``iotlb_top_eco_signoff_8``    eco       0648e88   SIGNOFF PASS, 30 passed
=============================  ========  ========  =================================

The verdict lines read::

    SIGNOFF PASS iotlb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS iotlb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS iotlb_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS iotlb_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The base top's run ended at 19:23 and the ECO top's at 19:26 UTC.
``runs/signoff.csv`` holds the figures that the four runs recorded.

3 Figures
=========

The slices read what they read in the second closing run: +8.9 ps of setup
and hold (ECO +9.0 and +8.9 ps), 53.4 mW (ECO 52.5 mW), 4,108.7 um2
(ECO 4,113.8 um2). The base top reads +21.5 ps of setup, +5.3 ps of hold
at FF and +10.0 ps at SS (+4.4 and +3.7 ps in the second closing run),
257.5 mW, 1.75% of drop on VDD and 1.91% on VSS, 30.1 ps of clock slew,
8,703.8 um2 of standard cells and 52,433 placed cells (52,164 before). The
ECO top reads +20.9 ps of setup (+22.5 ps before), +4.6 ps of hold at FF
and +9.5 ps at SS, 47.9 ps of clock slew (at ``u_req_xbar.credit_peak[1]``,
one of the new flip-flops), 251.3 mW, 1.60% of drop on VDD and 1.88% on
VSS, 8,733.1 um2 and 52,656 placed cells. Its ``frozen`` check counts 295
cells added, 72 removed, 3 resized and none moved, and the clock tree
unchanged. Both tops' hold at FF is on ``ptw_rvalid`` into the walker's
response flag, and at SS on ``lnk2_rx_flit[153]`` into its receive buffer.

The runs' mutant parts, on the testbench of 42ea755, caught 93.3% and 95%
of control (28 of 30, 19 of 20) at both tops, with survivors 6, 22 and
control 97, and 100% and 100% at both slices.

4 Own checks
============

The own checks ran in the same checkout on the same layouts. Their results
are given in the following table.

=========================  ========  =================================================
Check                      Verdict   Figure
=========================  ========  =================================================
flat timing, base          PASS      setup +30.5 ps, hold +5.1 ps at SS, +4.6 ps at FF
flat timing, ECO           PASS      setup +8.1 ps, hold +5.2 ps at SS, +5.0 ps at FF
boundary correlation,      PASS      setup 14.6 ps kept, 10.6 ps hidden; hold 15.6 ps
base                                 kept at FF, 10.2 ps hidden (both modes)
boundary correlation, ECO  PASS      setup 14.4 ps kept, 11.0 ps hidden; hold 14.2 ps
                                     kept at FF, 10.2 ps hidden (both modes)
recovery targets           FAIL      hold buffers 5,394 (at most 6,700) pass; strip 1
                                     gcell over (at most 0), 25 in the die
IR split, base and ECO     PASS      2.59% and 2.56% in all (at most 3.0%)
scan shift, both           PASS      every chain of both levels and revisions
targets, four-state check  PASS      top SLVT share 13.2% (at most 28%)
ECO layout checks          PASS      0 cells moved (limit 200), new flip-flops on leaf
                                     nets and chains
every bad input            PASS      each fails as it must
=========================  ========  =================================================

The least hold slack through the views at a slice pin is now at slice 0's
``fab_req_flit[38]``, in a group of 316 pins whose least flat slack is
14.3 ps (ECO 15.0 ps).

5 Boundary hold
===============

5.1 What the views hide
-----------------------

The second closing run's record traced about 7.7 ps of the 10.2 ps that
the views hide at slice 2's ``cmd_vpn[32]`` to the derate of the slice's
own clock tree and input buffer, which it took a view's hold check to leave
out. That was wrong. The slice's fast view was written again from the same
routed slice with the derates of the constraints and with them removed
(``unset_timing_derate``): the two differ (the hold constraint of one pin
at one table point 65.7 ps with the derates, 58.9 ps without), and the
view of the release equals the one with the derates. The views carry the
derates.

The difference lies in the boundary nets. Read by ``sta`` on the second
closing run's layouts (the top with the slices' fast views and its own
parasitics; flat, both netlists with the joined parasitics), the path into
``cmd_vpn[32]`` passes two top buffers that drive slice pins, whose delays
differ between the two readings::

    cell              drives                           views     flat
    load_slew32455    slice 1 cmd_vpn[32] and a buffer 27.8 ps   22.5 ps
    load_slew32458    slice 2 cmd_vpn[32]              33.3 ps   25.9 ps

The fast view gives ``cmd_vpn[32]`` a pin capacitance of 22.4 fF (2.0 fF
at ``cmd_vpn[35]``): the slice's wire from the pin to its input buffer,
lumped at the pin. Flat timing sees the same capacitance behind that wire's
resistance (22.6 ps of wire delay to ``input39``), which loads the driver
less. The views thus read the data later at the pin by 12.9 ps at these two
drivers, of which the slice's wire and input buffer in the view's
constraint give back part; the sum is the 10.2 ps. Hold at a pin behind a
long slice wire is therefore read better through the views, setup worse.

5.2 Margin at the slices' pins
------------------------------

The least pin, slice 0's ``fab_req_flit[133]`` and its neighbours, kept
10 ps of hold through the views on the route stage's global routes, as the
stage's repair asks, and 7.4 ps once routed. The route stage now ends with
a routed repair round on the extracted wires (``slice_hold.tcl``): the
slices' clock pins carry 12 ps more hold uncertainty than the SDC's 8 ps
during the round, hold margin 0 elsewhere, and setup is only kept. The
round added 269 cells to the base top (254 hold pads and 15 slew buffers;
30 cells sized). The ECO top's routed round, which pads hold at the same
margin, added 16 hold pads, against 83 in the second closing run.

The trial (working copy of 2240bcc, the same layouts as this run) read:

=====================================  ==================  ==================
Reading                                Second closing run  This run's layouts
=====================================  ==================  ==================
least hold slack through the views     7.4 ps base,        15.6 ps base,
at a slice pin, FF                     7.7 ps ECO          14.2 ps ECO
most hidden by the views, hold FF      10.2 ps             10.2 ps
boundary correlation, 8 tables         4 fail              all pass
flat hold, SS and FF                   +0.5, +2.8 ps base  +5.1, +4.6 ps base
                                       +6.9, +4.9 ps ECO   +5.2, +5.0 ps ECO
flat setup                             +30.5 ps base       +30.5 ps base
                                       +9.7 ps ECO         +8.1 ps ECO
top hold buffers                       5,140               5,394
=====================================  ==================  ==================

A first trial set the same uncertainty for the route stage's repair on
global routes instead (6 ps more). A probe of the routed top, of the kind
that reads about 1 ps below the check, then gave the least pin 9.0 ps,
since the global routes read those inputs up to 11 ps better than their
routed wires; it was not kept.

6 Strip
=======

The strip's gcell over capacity is the same as in the second closing run,
since the route stage counts it before detailed routing and the new round
comes after: one gcell at 197.2 to 197.8 um east and 259.9 to 260.5 um
north, capacity 18 tracks, used 19, 25 in the die. Its column lies under an
M7 strap of the top's grid, which takes that layer's tracks (the gcells
beside it have 27), 5 um east of the slices' pin edge, where repeater
chains of the slices' nets run north and south (19 nets cross the gcell,
most of them 90 um long or more). The count is from the global route
that follows the route stage's hold repair; the first global route of the
stage leaves none in the strip. It was not mended.

7 Hand-off, clock insertion and CI
==================================

``make handoff handoff-check`` and ``make clock-insertion`` for both
revisions ran in the same checkout from about 19:47 to 20:09 UTC, beside the end
of the flat checks. The hand-off check passed for all 56 files (databases:
base top ``6_route.odb`` SHA-1 a6710acd, ECO top a9793c60). The clock
insertion passed for both revisions: the base's figures are those of the
second closing run to the 0.1 ps, since the routed round leaves the clock
tree alone, and the ECO's differ by up to 0.5 ps (mean 362.3 ps and skew
43.0 ps at SS over both levels). The hand-off's make first placed the top
again (``3_place``): that stage's inputs name the slice's slow view only
where it exists when make starts, and in the clean build it did not yet;
the later stages' inputs, which hold the placed database's checksum, were
unchanged, so nothing after the placement ran again, and the GDS files
kept their build dates. The script's own hand-off after the own checks
passed again at 20:09.

``.ci/run`` passed with an empty home folder in a second clean checkout of
3d0016d, which adds only documents and records to 0648e88, in 1,128 s
(all six sign-off runs and the flow checks PASS).
