.. ============================================================================
.. iotlb_top_groute_7.rst : route stage hold repair, fewer passes
.. ============================================================================

=====================================
Run iotlb_top_groute_7
=====================================

1 Run
=====

The trials start from the base placement of ``iotlb_top_groute_5`` and are
judged at the route stage's second global route. One was routed to GDS and
checked with ``signoff run --only slack,electrical -j 4`` on a build-time
copy of ``signoff/iotlb_top.toml`` whose ``def`` and ``gds`` name its
layout. The base's sign-off figures are those recorded in
``iotlb_top_signoff_3`` for the layout that the base rebuild reproduces.

2 Cause and fix
===============

The route stage repairs hold twice on the global routes. The first pass
follows its setup repair. The second follows the swap of the tree stage's
hold cells whose edges come near the 320 ps limit, 28 of them in the base.
In the base the second pass found 33 ends under the margin and added
1,907 buffers, since each pass pads again every end near its margin. The
trial moves the swap ahead of the first pass, which then runs once, and
again only if it leaves a hold cell with a slow edge. A further trial kept
both passes and let them pad only the ends that miss the margin, with the
router's own option for that.

The results are given in the following table.

==================================  =====  =====  =======  ==========  ==========  ===========  =======  =======
Trial                               Tree   Route  Hold     Strip       Die         Worst cut    Setup    Hold
                                                  buffers  gcells      gcells      of strip     (ps)     (ps)
==================================  =====  =====  =======  ==========  ==========  ===========  =======  =======
base                                8,041  7,203  15,244   13 (1)      49 (3)      63.2%        +18.9    +7.7
one pass at the route stage         8,041  5,377  13,418   0           37 (3)      62.7%        +16.4    +4.5
same, tree stage at 14 ps           8,711  4,226  12,937   1 (1)       34 (3)      63.7%        +21.9    +5.4
tree at 14 ps, only ends that miss  8,711  597    9,308    14 (1)      55 (4)      62.1%        +22.3    +2.4
==================================  =====  =====  =======  ==========  ==========  ===========  =======  =======

Tracks over, at worst, are in brackets. Slack is the route stage's on the
global routes, setup at the slow corner and hold at the fast one.

The single pass at the tree stage's 10 ps was routed, with no router
violation. Its hold at sign-off fell to +1.3 ps::

    PASS  slack        42 of 42 items passed, 411 s
    figures: period_ns=0.888 setup_slack_ns=0.02992 hold_slack_ns=0.001323

==================================  ===============  ===============
Figure                              base             one pass
==================================  ===============  ===============
setup slack, sign-off (func, SS)    +27.7 ps         +29.9 ps
hold slack, sign-off (func, FF)     +7.9 ps          +1.3 ps
setup slack, router (extracted)     +22.9 ps         +22.4 ps
hold slack, router (extracted)      +9.2 ps          +2.5 ps
hold buffers                        15,244           13,418
top cell area                       9,512 um2        9,371 um2
overflowing gcells, strip           13               0
overflowing gcells, die             49               37
router violations after routing     0                0
==================================  ===============  ===============

Without the second pass the router's hold slack fell from +9.2 to +2.5 ps
and sign-off's from +7.9 to +1.3 ps, so the padding that the second pass
adds near the margin is what keeps hold clear once routed. This change was
not kept.

3 Not met and not checked
=========================

Across the trials of runs 5 to 7 the strip's count does not follow the
hold buffers. It is 14 gcells with 9,308 buffers, 0 with 13,418 and 14,478,
and 1 with 15,593. The overflow sits at the foot of the strip, where the
slice 2 and 3 buses leave the crossbars, and moves by whole gcells with
any change in how the repairs legalize cells there. Only slack and
electrical were checked at sign-off on the routed trial.
