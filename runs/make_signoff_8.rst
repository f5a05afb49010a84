.. ============================================================================
.. make_signoff_8.rst : closing sign-off of release 1.4
.. ============================================================================

=====================================
Closing sign-off, release 1.4
=====================================

1 Run
=====

Release 1.4 changes the walk cache's set view of a lookup held off by a
clear (commit 77eec4c, both revisions of the top) and the top grid, which
leaves out the M7 straps in the 5.4 um east of the slices' edge (commits
60963c0 and a406744, the second a comment). This run took both levels of
both revisions to sign-off in one clean checkout of a406744, in the steps
of ``make signoff``, run by hand so that the flat checks could start beside
the slices' runs:

============  ==================================================  ======================
Time (UTC)    Step                                                Result
============  ==================================================  ======================
21:35-21:46   ``make build-eco``: all four layouts                see below
21:46-22:13   whole runs of both slices, side by side, beside     SIGNOFF PASS, both
              the flat checks of both revisions
22:13-23:29   whole runs of both tops, side by side, beside the   see section 2
              flat checks
23:29-00:23   the flat checks go on alone                         see section 4
00:23-00:34   own checks, hand-off and clock insertion of both    see sections 4 and 6
              revisions
============  ==================================================  ======================

A first start of the same run at 60963c0 was stopped a minute in, during
synthesis, because the grid's comment gave a wrong track count; a406744
mends the comment and nothing else.

The slices' layouts are those of release 1.3, byte for byte (base slice
``final.def`` SHA-1 2aa36d03, ECO slice ef097814). The tops are new: base
top 9e0c32b2, ECO top fabb5a13. The base top is byte for byte the kept
trial of run ``iotlb_top_route_7``.

2 Verdicts
==========

The verdict of each whole run is given in the following table.

==============================  ========  ========  =================================
Run                             Revision  Commit    Verdict
==============================  ========  ========  =================================
``iotlb_slice_signoff_10``      base      a406744   SIGNOFF PASS, 28 passed
``iotlb_top_signoff_12``        base      a406744   SIGNOFF PASS, 29 passed
``iotlb_slice_eco_signoff_8``   eco       a406744   SIGNOFF PASS, 29 passed
``iotlb_top_eco_signoff_9``     eco       a406744   SIGNOFF PASS, 30 passed
==============================  ========  ========  =================================

The verdict lines read::

    SIGNOFF PASS iotlb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS iotlb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS iotlb_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS iotlb_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The base top's run ended at 23:27 and the ECO top's at 23:28 UTC.
``runs/signoff.csv`` holds the figures that the four runs recorded.

3 Figures
=========

The slices read what they read in release 1.3: +8.9 ps of setup and hold
(ECO +9.0 and +8.9 ps), 53.4 mW (ECO 52.5 mW), 4,108.7 um2 (ECO 4,113.8
um2). The base top reads +16.8 ps of setup, +4.3 ps of hold at FF and +8.7
ps at SS, 257.3 mW, 2.11% of drop on VDD and 1.91% on VSS, 29.8 ps of clock
slew, 8,656.2 um2 of standard cells and 51,190 placed cells, from 35,711
synthesized cells (36,271 in release 1.3). The ECO top reads +17.9 ps of
setup, +7.7 ps of hold at FF and +18.0 ps at SS, 37.3 ps of clock slew,
251.2 mW, 2.07% of drop on VDD and 1.88% on VSS, and 8,741.4 um2. Its
``frozen`` check passes with the clock tree and the M8, V7, M9 and V8
layers unchanged. The sign-off lines of the tops' drop read::

    ir drop/VDD  2.1074 % (at most 2.2), 14.8 mV at u_slice3 (92.88, 417.616)
    ir drop/VSS  1.9101 % (at most 2.2), 13.4 mV at u_slice0 (97.834, 56.9)
    ir drop/VDD  2.0707 % (at most 2.2), 14.5 mV at u_slice3 (92.88, 417.616)   ECO
    ir drop/VSS  1.877 % (at most 2.2), 13.1 mV at u_slice0 (97.834, 56.9)      ECO

In release 1.3 the base top's worst VDD point was a link input buffer by
the notch (1.75%), and each slice's supply node read 0.6914 to 0.6917 V.
Here every slice's node reads 0.6853 to 0.6855 V, about 6 mV lower, and
VSS is unchanged. The grid no longer places the VDD strap that overhung
the slices' east edge by 0.11 um and landed on the ends of their M6 supply
pins, which is the only change to the VDD grid over the slices. The cause
was inferred from the drop check's node voltages of the two runs only;
no grid was tried that keeps the strap and clears the strip, since the
trial that kept it left one strip gcell over (run ``iotlb_top_route_7``).

Both tops' hold at FF is on the walk cache's write data (``macro_write_data``
into way 0), and at SS on a link input into its receive buffer
(``lnk2_rx_flit[54]`` base, ``lnk3_rx_flit[77]`` ECO).

The runs' mutant parts, on the testbench of f98f9ed, caught 93.3% and 95%
of control (28 of 30, 19 of 20) at both tops, with survivors 6, 22 and
control 97, and 100% and 100% at both slices.

The base top's route stage ends with its routed hold round at the slices'
pins, which added no cell: the slices' pins kept 2.1 ps of hold above the
round's 12 ps of added uncertainty, and the router undid both of its rounds
as gaining less than they cost (its padding of 915 ends that meet hold
too narrowly by its own rule for coupling and variation, 693 hold buffers
in the first round). The ECO top's routed round kept 724 hold pads and 11 slew buffers, so the
ECO adds 1,010 cells in all (27 flip-flops, 35 repair buffers), removes 3,
resizes 18 and moves none.

4 Own checks
============

The own checks ran in the same checkout on the same layouts. Their results
are given in the following table.

=========================  ========  =================================================
Check                      Verdict   Figure
=========================  ========  =================================================
flat timing, base          PASS      setup +15.1 ps, hold +10.4 ps at SS, +5.6 ps at FF
flat timing, ECO           PASS      setup +13.8 ps, hold +20.4 ps at SS, +8.1 ps at FF
boundary correlation,      PASS      setup 10.0 ps kept, 0.5 ps hidden; hold 13.6 ps
base                                 kept at FF, 7.4 ps hidden (both modes)
boundary correlation, ECO  PASS      setup 11.1 ps kept, 2.6 ps hidden; hold 22.1 ps
                                     kept at FF, 7.5 ps hidden (both modes)
recovery targets           PASS      hold buffers 4,731 (at most 6,700); strip 0 gcells
                                     over (at most 0), 32 in the die
IR split, base and ECO     PASS      2.79% and 2.75% in all (at most 3.0%)
scan shift, both           PASS      every chain of both levels and revisions
targets, four-state check  PASS      top SLVT share 12.6% (at most 28%)
ECO layout checks          PASS      0 cells moved (limit 200), new flip-flops on leaf
                                     nets and chains
every bad input            PASS      each fails as it must
=========================  ========  =================================================

The recovery targets' lines read::

    PASS hold buffers 4731, at most 6700
    PASS strip gcells over 0, at most 0 (32 in the die)

The least hold slack through the views at a slice pin is at slice 1's
``fab_req_flit[37]`` (ECO ``fab_req_flit[33]``), and the most that the
views hide is at slice 3's ``cmd_vpn[18]``.

5 Strip
=======

The route stage's second global route, whose count the strip target
judges, leaves no gcell of the strip over and 32 in the die, up to 3
tracks; its first global route leaves none in the strip and 24 in the die.
The strip's vertical tracks are used up to 54.5%. The detailed router ends
with no violation. The route stage's report of the global route's
congestion is written again by the routed hold round's incremental route,
so the count is read from the stage's strip report, which is taken right
after the second global route.

6 Hand-off, clock insertion and CI
==================================

``make handoff handoff-check`` and ``make clock-insertion`` for both
revisions ran in the same checkout from about 00:24 to 00:34 UTC, after the
own checks. The hand-off check passed for all 56 files (databases: base
slice ``7_route.odb`` SHA-1 fb1e5e57, base top ``6_route.odb`` b5ce1194,
ECO top a27a32bb). The clock insertion passed for both revisions; its
figures are given in the integration notes, section 4. The tree of the new
top reaches slices 1 to 3 about 12 ps later at SS than slice 0 (means
356.1 to 369.1 ps), against 353.7 to 361.0 ps in release 1.3.

``.ci/run`` passed with an empty home folder in a clean checkout of
60963c0 in 1,292 s, and again in one of b349f24, which adds the records
and the grid stage's input list, in 1,304 s (all six sign-off runs and the
flow checks PASS both times).
