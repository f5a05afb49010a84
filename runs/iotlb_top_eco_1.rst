.. ============================================================================
.. iotlb_top_eco_1.rst : link disable on the routed top
.. ============================================================================

=====================================
Run iotlb_top_eco_1
=====================================

1 Run
=====

The top ECO ("link disable", patch of commit bfa3fb9) was applied to the
routed base top by ``make top-eco`` at flow commit 64e0214, with four
threads. The base database is ``build/flow/iotlb_top/6_route.odb`` as it
was rebuilt at 19:22 UTC with the changed clock tree and hold
repair (SHA-1 51fcd500), read with its slow and fast parasitics. The slices
are timed by the ECO slice's views of ``iotlb_slice_eco_1``, and the GDS
takes the ECO slice's GDS. The top's database carries the slice's abstract,
which the slice ECO leaves unchanged. The stage wrote
``build/flow/iotlb_top_eco/`` with the routed database, ``final.def``,
``final.gds`` and the SPEF of each corner. The routed netlist, abstract and
constraints are the hand-off rules' own.

2 Patch
=======

The patch generator and the stage are those of ``iotlb_slice_eco_1``. The
22 new flip-flops (``u_core_regs.link_disable``, ``link_refused``,
``links_home`` and ``u_req_xbar.credit_peak``) each take the clock leaf
of the nearest scan flip-flop on the same clock root (the ``clk`` port) and
follow that flip-flop in its chain. The generator's summary is given in the
following table.

================================  ========
Figure                            Count
================================  ========
ECO sinks with a new function     79
base gates kept on those paths    27
gates added                       292
flip-flops added                  22
nets driven anew                  25
load pins reconnected             17
================================  ========

3 Results
=========

The figures against the base are given in the following table. The base's
router figures are taken in the ECO stage itself, with the ECO slice's
views, and the base's sign-off figures are those of ``iotlb_top_signoff_3``.

==========================================  ==========  ==========  =============
Figure                                      Base        ECO         Limit
==========================================  ==========  ==========  =============
cells added (new flip-flops, repair)        \-          359 (22, 49)
cells removed (swept as dead)               \-          158
cells resized                               \-          0
existing cells moved                        \-          0           at most 200
nets rerouted                               \-          795
router violations                           0           0           0
antenna violations                          0           0
top chains traced to their outputs          \-          64 of 64
setup slack, router, slow                   -29.0 ps    -63.7 ps
hold slack, router, fast                    +7.7 ps     +7.9 ps
setup slack, sign-off, SS                   +27.7 ps    -57.4 ps    0 or better
hold slack, sign-off, FF                    +7.9 ps     +6.9 ps     0 or better
==========================================  ==========  ==========  =============

The ECO's sign-off figures come from ``signoff run
signoff/iotlb_top_eco.toml --only slack,electrical,equiv -j 4 --out
build/eco_try/top_eco_2``::

    PASS  equiv        6 of 6 items passed, 37 s
    PASS  electrical   13 of 13 items passed, 328 s
    FAIL  slack        41 of 42 items passed, 329 s
        fail setup/func/SS: -0.057386 ns (at least 0), u_slice3/xb_req_flit[15] to
        u_req_xbar.g_queue[3].u_queue.g_entry[0].stored_link[0]$_DFF_P_/D; 3 of 28237 endpoints miss,
        by 0.1349 ns in all

4 Cause
=======

The worst failing end is a link number stored in the request queue of the
crossbar's input 3. The hash folds a disabled link onto its pair after the
hash itself, so each path from a slice's flit output gains a four-way select
of ``link_disable`` by the hashed link and an XOR (``eco__58438_`` AO331,
``eco__58439_`` XOR2, about 70 ps). Repair of the new cells alone gains
little, and a second repair that may also size base cells was taken back by
the repair itself, because it ended worse than it began.

The base's router setup of -29.0 ps, against +28.4 ps with the base slice's
views, comes from the ECO slice. Its setup constraint at ``fab_req_valid``
grew by about 57 ps, because the patched ingress enable passes two more
gates after that input (path ``fab3_req_valid`` into ``u_slice3``). Sign-off
does not count that path among the failing ends.

5 Not met and not checked
=========================

Setup at SS misses by 57.4 ps at three ends, so the top ECO does not meet
timing. A fold of the disabled link that selects on the hash's inputs rather
than after it, or a faster slice ingress enable, would be needed, which is a
change of the patches. The ECO's whole sign-off run, its frozen and levels
items, DRC, LVS, antennas in the GDS, flat timing across the levels and the
scan shift were not run here. The stage's scan trace passes the slices' chains
only as block pins.

The ECO's own check (``scripts/eco_check.py top``, run by hand with the
slice's figures, output in ``build/eco_try/eco_check``) passes: 113,846
grid shapes and 6 macros unchanged, 0 of 70,544 existing cells moved, 22
new flip-flops on clock leaves and all 12,801 scan flip-flops of the level
on its 64 chains.
