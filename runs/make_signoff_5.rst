.. ============================================================================
.. make_signoff_5.rst : closing sign-off of release 1.3, clean checkout
.. ============================================================================

=====================================
Closing sign-off, release 1.3
=====================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean checkout of commit
fd8a659 beside the locked files, from 03:41 UTC. It built both levels of
both revisions to GDS from the mended RTL in about seven minutes
(base slice ``final.def`` SHA-1 2aa36d03, base top 22be2066, ECO slice
ef097814, ECO top 26c1d3fe), then ran the two slice runs side
by side, the two top runs beside the own flat checks, and the other own
checks. It ended at 08:07 UTC with exit status 2, after 4 hours and 26 minutes. ``runs/signoff.csv``
holds the figures that the four runs recorded. Beside it ran ``make handoff
handoff-check`` and ``make clock-insertion`` for both revisions, in a second
clean checkout of the same commit with a build folder of its own, on
layouts byte for byte the same.

The ECO top's run failed its ``frozen`` check on the five flip-flops that
release 1.3 adds to the register's write and to the reset pins'
synchronisers, which the configuration's exception list did not yet name::

    fail clock_tree: 5 changes: u_core_regs.link_pending$_DFF_P_ (added), u_core_regs.reset_pins[0]$_DFF_P_ (added), ...

With the two names added (commit 84de865, a change to the sign-off
configuration alone), the ECO top's whole run, ``iotlb_top_eco_signoff_6``
below, ran again from 05:52 UTC in the second checkout at that commit, with
the ECO slice's run of the closing run copied beside it for the levels
check, on the same layouts. It ended at 08:23 UTC::

    SIGNOFF FAIL iotlb_top_eco (not signed off): 28 passed; failed: routing, levels; not applicable: antenna, rebuilt, faults, record

Its routing check's router was stopped with signal 9 by the out-of-memory
event of 07:45 UTC, when three top runs and the flat checks ran together,
and its levels check did not take the copied slice run (``no run of its own
has judged this GDS``). The other 28 checks passed, ``frozen`` among
them.

Three earlier starts of this run were stopped, each on a finding that its
own build or first checks gave:

=========  ==========================================================  ===========================
Commit     Finding                                                     Record
=========  ==========================================================  ===========================
4dbf3fe    the slice ECO's patch generator could not splice into the   *Run iotlb_slice_layout_1*,
           base synthesized against a 500 ps ``fab_rsp_ready``          trial A
           budget (216 gates, 19 sinks wrong)
de4d8b8    the ECO slice's sign-off read -8.5 ps of setup with the     *Run iotlb_slice_layout_1*,
           layout alone aimed at 500 ps                                trial B
0e0ae4b    the outline, sized from the mended netlist at 46%, was      this record, section 3
           20,588 um2 for the slice and 169,113 um2 for the top,
           over their goals
=========  ==========================================================  ===========================

2 Verdicts
==========

The verdict of each run is given in the following table.

=============================  ========  =======================
Run                            Revision  Verdict
=============================  ========  =======================
``iotlb_slice_signoff_7``      base      SIGNOFF PASS, 28 passed
``iotlb_top_signoff_9``        base      SIGNOFF PASS, 29 passed
``iotlb_slice_eco_signoff_5``  eco       SIGNOFF PASS, 29 passed
``iotlb_top_eco_signoff_6``    eco       SIGNOFF FAIL, 28 passed (run again)
=============================  ========  =======================

The verdict lines read::

    SIGNOFF PASS iotlb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS iotlb_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS iotlb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

3 Outline
=========

The slice's floorplan sizes the core from the netlist at 46%. The mended
RTL adds 73.8 um2 of cells (3,256.4 against 3,182.6 um2), which gave a slice
of 187.812 x 109.620 um and, since the top's outline follows the slice's, a
top of 353.024 x 479.040 um, over both outline goals. The floorplan now
holds the outline on which the top and the goals were set, and stops if the
netlist takes its core more than half a point from 46%; the mended netlist
takes 46.42% (``make floorplan-check`` judges 46% within 0.5 points).

4 Figures
=========

The slices read +8.9 ps of setup and hold (ECO +9.0 and +8.9 ps), 53.4 mW (ECO 52.5 mW) and 0.68% of drop, with 28,730 placed cells (ECO 28,780) and mutants 100% (ECO control 95%). The base top reads +21.5 ps of setup (``fab3_rsp_ready`` into slice 3), +3.7 ps of hold at SS and +4.4 ps at FF (``lnk3_rx_flit[247]`` into its receive buffer), 30.1 ps of clock slew, 257.5 mW, 1.91% of drop at the worse rail, 52,164 placed cells and 8,689.3 um2 of standard cells, mutants 86.7% and control 90%. The ECO top's run again reads +8.1 ps of setup and +4.1 ps of hold at FF. Hold buffers at the top: 5,140; strip gcells over at global route: 1 (25 in the die).

5 Own checks
============

Flat timing: base PASS (+30.5 ps setup, +2.8 ps hold at FF, +0.5 ps at SS); ECO FAIL, setup -4.4 ps at SS. Boundary correlation: FAIL in both revisions; base setup 14.6 ps through the views against 10.6 ps hidden (pass), hold 7.4 ps against 10.2 ps (fail); ECO setup -5.5 ps and hold 5.7 ps against 9.8 and 10.2 ps. Recovery targets: hold buffers 5,140 (pass), strip 1 gcell over (fail). IR split: base 2.59% in all (pass); the ECO's split failed for want of the ECO top's report, whose run the out-of-memory killer had stopped. Scan shift, targets, four-state check, ECO layout checks and the bad inputs pass (the same checks in the second checkout on the same layouts gave the same).
