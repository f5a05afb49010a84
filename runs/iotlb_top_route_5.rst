.. ============================================================================
.. iotlb_top_route_5.rst : top hold repair that keeps setup on padded paths
.. ============================================================================

=====================================
Run iotlb_top_route_5
=====================================

1 Run
=====

One trial in a build folder of its own, from the tree of run
``iotlb_top_route_4`` (4f0dba2) with the route stage's two hold repairs
given ``-setup_margin 20``, built with ``make build-eco``. The slices are
those of run ``iotlb_top_route_4`` (base slice ``final.def`` SHA-1
994c5ad2). Timing is ``signoff run --only slack`` on the ECO top's layout;
the base top's was read in the closing run. The kept form of the change is
commit 0e0ae4b (``TOP_ROUTE_SETUP_KEEP``).

2 Result
========

=============================================  ================  ================
Figure                                         Run route_4       This run
=============================================  ================  ================
route stage setup on fab* ports                -5.5 ps           +23.7 ps
route stage hold at FF                         +7.3 ps           +8.2 ps
ECO top setup, hold at sign-off                +2.5, +3.4 ps     +20.6, +5.4 ps
top hold cells                                 6,520             6,520
strip gcells over at global route (die)        1 (22)            0 (20)
=============================================  ================  ================

The hold repair on global routes no longer puts the second cell on
``fab3_rsp_ready``, whose hold at FF kept 40.5 ps with it. The number of
hold cells came out the same, 6,520; where the cells went was not
compared. The strip's gcell over is gone at this run's global route, for a
cause that was not traced. The change holds only
where hold padding would take a path under 20 ps of setup, so hold misses
that it leaves would show in sign-off's hold check (none in the ECO top's).
