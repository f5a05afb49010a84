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
The end counts are those of the closing ``make signoff`` from a clean
checkout (runs ``iotlb_slice_signoff_3`` and ``iotlb_top_signoff_4``).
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
power, top                  0      (judged by the command from this issue on)                                              0      
slice control mutants       14/20  five survivors without a test               directed tests in the ``cases`` and         19/20
(at the bar of 70%)                                                            ``replay`` runs
outline goals               0      (new goals; slice 20,404 and top 168,001                                                0     
                                   um2 against 20,420 and 168,100)
==========================  =====  ==========================================  ==========================================  =====

3 ECO revision
==============

The ECO revision's layouts were first built during this work, so its
counts start at the first run of each check on them. They are given in the
following table.

==========================  ==========================================  ==========================================  ======================
Class                       First runs                                  Cause                                       Closing runs
==========================  ==========================================  ==========================================  ======================
slice patch size            861 gates, 1,057 cells with repair          each changed register's whole fan-in cone   1,056 cells added,
(under 100 gates)           (``iotlb_slice_eco_1``)                     is copied, and the wait reaches the skid,   716 removed; open
                                                                        L1 and L3 enables
slice setup                 +6.0 ps                                     copied enable cones                         +3.6 ps, pass
top setup                   -57.4 ps (``iotlb_top_eco_1``)              copied hash cone behind the new fold        -43.0 ps, 2 endpoints;
                                                                                                                    open
top parasitics              not run                                     nets of the incremental routing and new     55 nets; open
                                                                        clock leaf joins without full parasitics
frozen items, both levels   0                                                                                       0
grid, macros, moved cells   0 (own ECO check)                                                                       not read: the closing
                                                                                                                    run's own checks ended
                                                                                                                    with the session
==========================  ==========================================  ==========================================  ======================

