.. ============================================================================
.. iotlb_top_ir_1.rst : top static drop judged by sign-off, grid trials
.. ============================================================================

=====================================
Run iotlb_top_ir_1
=====================================

1 Run
=====

The corrected top limits give the 3 mW macro power to the walk cache alone,
and each slice counts at the power of its own run. Sign-off's power and IR
checks were run on the routed top of ``iotlb_top_signoff_3`` with ``signoff run signoff/iotlb_top.toml --only power,ir
-j 4``. The workload gave the activity. The top's share of the
specification's static drop is 2.2% (15.4 mV at 0.7 V), fed at the bumps.

2 Cause and fix
===============

Power passed and the drop failed on both rails::

    PASS  power        3 of 3 items passed, 727 s
            note: each iotlb_slice counts with the 53.22 mW of its own run
    OPEN  ir           0 of 2 items passed, 1141 s
            fail drop/VDD: 2.6283 % (at most 2.2), 18.4 mV at u_walker.u_cache.g_way[0].u_way.u_macro (338.984, 31.152)
            fail drop/VSS: 2.5916 % (at most 2.2), 18.1 mV at u_walker.u_cache.g_way[1].u_way.u_macro (338.984, 77.808)
    figures: power_mw=258.59

A map of the drop over 25 um squares, read from the check's voltage files,
showed three groups over or at the limit. The walk cache macros sat at
17.8 and 18.4 mV, about 10 mV below the cells beside them, so the feed from
M6 into their M4 rails was the weak part. The filler rows east of the walk
cache, which the macro cuts off from the top's straps, followed the macro's
straps at 15.7 mV. The slices' supply pins were at 14.0 to 15.4 mV, against
4 to 6 mV at the top cells beside them, so most of their drop lay in the M8
and M9 mesh, whose straps were 1.6 um wide every 12.5 um a rail at
0.4 ohm a square. The own stand-in check had read 2.11% because it took the
extraction rules' far lower M8 and M9 resistance.

The grid was changed in three ways. M8 and M9 carry each rail every
6.25 um at 2 um, the deck's largest width (rule M8.W.5 and M9.W.5), with
1.125 um between straps. The walk cache gets its own M5 straps every
1.08 um and its own M6 straps every 2.16 um, joined to the M7 straps. The
VSS bump columns were moved 25 um east of the VDD columns, because at the
old grid's strap offsets the two rails' 16 um pads stood 6.25 um apart and
would overlap. The bump pitch of 50 um for each rail is that of the plan.

Each trial grid was built on the routed top by removing its grid and
running the grid stage's definitions again, then judged with the same
command on a configuration in the build folder that differs only in the
DEF and the bump list. The routed signals were left in place, so these
layouts were judged for drop only.

3 Results
=========

The trials are given in the following table. Each drop is sign-off's, at
its worst instance.

===========================  ============  ============  =======================
Grid                         VDD           VSS           Worst place
===========================  ============  ============  =======================
layout of signoff_3          2.63%         2.59%         walk cache macros
M8, M9 2 um every 6.25 um,   1.83%         1.82%         link inputs by the
walk cache straps                                        notch (VDD), slice 0
                                                         (VSS)
as above, VSS bumps 25 um    1.83%         2.08%         slice 0 (VSS)
east and 25 um north
as above, VSS bumps 25 um    1.83%         1.91%         link inputs by the
east only (committed)                                    notch (VDD), slice 0
                                                         (VSS)
===========================  ============  ============  =======================

With the committed grid the slices' pins sit at 8.3 to 8.6 mV on VDD and
12.9 to 13.3 mV on VSS, the walk cache at 6.9 mV and 3.1 mV, and the rows
east of it at 5.5 mV. The VSS array set 25 um north as well lost a row of
bumps in the die (371 points against 437) and left slice 0 at 14.6 mV.
The committed grid was then built into the layout from the floorplan on
(run ``iotlb_top_route_3``), and its drop is that layout's whole sign-off
run's.

4 Not met and not checked
=========================

Current density in the new straps and vias was not judged; the limits set
none for ASAP7. The drop rests on the workload's activity, on the walk
cache's single view at 3 mW each and on the slices' power as one figure for
each, so it is an estimate. The trial layouts were not checked for DRC; the
layout built with this grid is checked in its whole run.
