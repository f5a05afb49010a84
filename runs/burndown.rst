.. ============================================================================
.. burndown.rst : violations by class, closure under the corrected limits
.. ============================================================================

=====================================
Burn-down
=====================================

1 Scope
=======

The locked limits were corrected after run ``iotlb_top_signoff_3``: the top's
macro power names only the walk cache, the control clock is 1.776 ns, and
both levels gained an outline goal. The start counts below are those of the
layouts of ``iotlb_slice_signoff_2`` and ``iotlb_top_signoff_3`` judged
under the corrected limits (the top's power and drop by ``iotlb_top_ir_1``).
The end counts are those of the closing ``make signoff`` of release 1.0
from a clean checkout of 0a8dda5 (runs ``iotlb_slice_signoff_4`` and
``iotlb_top_signoff_5``), whose layouts release 1.1 keeps, except the slice's
control mutants, which are those of release 1.1 (section 4).
The ECO revisions had no layout at the start and are counted in section 3.

2 Base revision
===============

The violations of each class are given in the following table. A count is
of failing sign-off items, gcells or mutants, as the class gives it.

==========================  =====  ==========================================  ==========================================  =====
Class                       Start  Cause                                       Fix                                         End
==========================  =====  ==========================================  ==========================================  =====
setup                       0                                                                                              0      
hold                        0                                                                                              0     
slew and capacitance        0                                                                                              0     
clock slew and skew         0      (a 137.9 ps slew at the walk cache clock    (each macro clock pin on its own buffer,    0    
                                   pins was mended before, run                 ``iotlb_top_route_2``)
                                   ``iotlb_top_signoff_1``)
global-route overflow in    13     hold buffers and the slice 2 and 3 buses    tree and hold repair trials, the tree       9
the strip (gcells)                 in the strip's southwest corner; most       stage's margin kept at 10 ps
                                   hold buffers pad scan hops between          (``iotlb_top_groute_5`` to ``_7``,
                                   clock gate branches                         ``iotlb_top_route_3``)
global-route overflow in    49     as above, and the notch's inner corner      as above                                    44
the die (gcells)
router violations           0                                                                                              0
DRC                         0                                                                                              0    
antenna                     \-     the kit has no antenna rules                                                            \-
static drop, top            2      M8 and M9 mesh too thin at 0.4 ohm a        M8 and M9 at 2 um every 6.25 um, walk       0   
                                   square; walk cache fed by one M6 strap      cache M5 and M6 straps, VSS bumps 25 um
                                   a rail; 2.63% VDD and 2.59% VSS             east (``iotlb_top_ir_1``)
power, top                  0      (judged by the command, new limits)           0      
slice control mutants       14/20  five survivors without a test               directed tests in the ``cases`` and         20/20
(at the bar of 70%)                                                            ``replay`` runs
outline goals               0      (new goals; slice 20,404 and top 168,001                                                0     
                                   um2 against 20,420 and 168,100)
==========================  =====  ==========================================  ==========================================  =====

3 ECO revision
==============

The ECO revision's layouts were first built during this work, so its
counts start at the first run of each check on them. They are given in the
following table.

==================================  ==========================================================  =============================================================================================================  =========================================================================
Class                               First runs                                                  Cause                                                                                                          Closing runs
==================================  ==========================================================  =============================================================================================================  =========================================================================
slice patch size (under 100 gates)  861 gates, 1,057 cells with repair (``iotlb_slice_eco_1``)  each changed register's whole cone copied; the flag built as a compare of every entry's stream                 46 gates, 1 flip-flop, 1 buffer, 12 removed (``iotlb_slice_eco_2``); pass
slice setup                         +6.0 ps                                                     copied enable cones                                                                                            +16.8 ps; pass
top setup                           -57.4 ps (``iotlb_top_eco_1``), -43.0 ps at sign-off        copied hash cone; then the fold's gate order, a fan-out buffer, the new gates' start place, the repair margin  +24.1 ps; pass
top parasitics                      55 nets (``iotlb_top_eco_signoff_1``)                       new flip-flops named with bare brackets, read as bus indexes                                                   0; pass
top power and drop                  run stopped                                                 same cause                                                                                                     253.5 mW, 1.66% / 1.88%; pass
frozen items, both levels           0                                                                                                                                                                          0
grid, macros, moved cells           0 (own ECO check)                                                                                                                                                          0 (own ECO check, ``make_signoff_2``)
==================================  ==========================================================  =============================================================================================================  =========================================================================

4 Own checks at the close
=========================

The own flat timing check of the base top, which the first closing run did
not record, failed on the closing layout of release 1.0: hold at FF read
-7.1 ps on one slice-to-top path. The cause was the check's own reading of
the parasitics, which gave each boundary net's driver only its own level's
part of the net (run record *Boundary timing, views against flat*). Read
whole, the same layouts give +7.9 ps of hold at FF and +30.9 ps of setup at
SS in the base, and +7.9 ps and +17.7 ps in the ECO revision, which had no
flat check before. That count (one failing check) went to 0 with no change
to a layout. The slice's control mutants went from 19 of 20 to 20 of 20
with a replay case beside a full buffer macro, which catches mutant 93.

5 Totals
========

Base revision: of the classes above, the top's static drop (2 rails), the
slice's control mutants and the flat hold miss found at the close were
closed, and no class that passed at the start failed at the end. The strip
overflow went from 13 to 9 gcells and stays open (R11); release 1.1 did not
change it. ECO revision: all five classes that failed in the first runs
pass, and its flat timing passes.

6 Hold recovery of the top
==========================

The classes that release 1.2 works on are given in the following table,
from release 1.1's routed top to release 1.2's (record
``iotlb_top_recovery_1`` for the layout, record *Closing sign-off, release
1.2* for the closing run of af354e8 that signed it off).

==============================  =========  ==============================================  =========
Class                           Start      Fix                                             End
==============================  =========  ==============================================  =========
hold buffers (at most 6,700)    13,405     chains by clock gate, hold cells in the route   4,893
                                           stage, clock nets on M5 to M7
strip gcells over at global     9          the same; the strip's scan hop and link         0
route (R11)                                buffers went with them
standard-cell area (um2)        9,279.7    the same                                        8,632.9
power on the workload (mW)      258.1      the same                                        256.9
boundary correlation (own)      0          the check reads each pin's worst path, not its  0
items failing                   (3 on the  slack property; on the new layouts it had
                                new        failed three tables on that property alone
                                layouts)
top runs with no release        2          release runs of release 1.2                     0
verdict
==============================  =========  ==============================================  =========

7 Release 1.3
=============

The classes that moved between the first layout of the mended RTL (record
``iotlb_top_route_4``, commit 4f0dba2) and the closing layouts of release
1.3 (records *Closing sign-off, release 1.3*, *Closing sign-off 2, release
1.3* and *Closing sign-off 3, release 1.3*) are given in the following
table.

==============================  =========  ==============================================  =========
Class                           Start      Fix                                             End
==============================  =========  ==============================================  =========
top setup on the fabric inputs  +0.2 ps    hold repair keeps 20 ps of setup on the paths   +21.5 ps
at sign-off                                it pads (``iotlb_top_route_5``)
outline goals over              0 (2 on    slice outline held at the goals' 187.056 x      0
                                0e0ae4b)   109.080 um
slice ECO patch over its bar    0 (1 on    budget left at 320 ps                           0
                                4dbf3fe)
top hold buffers                6,520      none aimed at it; the layout changed with the   5,394
                                           route stage and the held outline; the routed
                                           round at the slices' pins added 254
strip gcells over at global     1          none; traced to a column under an M7 strap      1
route                                      beside the slices' pins (*Closing sign-off 3*)
ECO flat setup (own check)      -4.4 ps    routed repair round after the ECO's             +8.1 ps
                                           incremental route (*Closing sign-off 2*)
boundary correlation (own)      5 of 8     the same round mends the ECO's setup tables     0 of 8
tables failing                  tables     (*Closing sign-off 2*); a routed round with     tables
                                           12 ps more hold at the slices' pins ends the
                                           top's route stage and the ECO (*Closing
                                           sign-off 3*)
==============================  =========  ==============================================  =========

8 Release 1.4
=============

The classes that moved between the closing layouts of release 1.3 and
those of release 1.4 (records ``iotlb_top_route_7`` and *Closing sign-off,
release 1.4*) are given in the following table.

==============================  =========  ==============================================  =========
Class                           Start      Fix                                             End
==============================  =========  ==============================================  =========
walk cache keys lost after a    1 case     a lookup held off by a clear applies the write  0
clear                                      of its compare cycle (C9)
strip gcells over at global     1          no M7 strap in the column east of the slices    0
route                                      (C10, ``iotlb_top_route_7``)
top drop on VDD                 1.75%      none; the grid's column costs the slices'       2.11%
                                           supply about 6 mV (limit 2.2%)
top hold buffers                5,394      none aimed at it; the base's routed round at    4,731
                                           the slices' pins kept no cell
==============================  =========  ==============================================  =========
