.. ============================================================================
.. iotlb_top_groute_6.rst : hold padding across the tree and route stages
.. ============================================================================

=====================================
Run iotlb_top_groute_6
=====================================

1 Run
=====

The trials start from the base placement of ``iotlb_top_groute_5`` and are
judged at the route stage's second global route, in the same way. Two of
them were then routed to GDS and checked with ``signoff run --only
slack,electrical -j 4`` on a build-time copy of ``signoff/iotlb_top.toml``
whose ``def`` and ``gds`` name the trial's layout. The base's sign-off
figures are those recorded in ``iotlb_top_signoff_3`` for the layout that
the base rebuild reproduces.

2 Cause and fix
===============

The tree stage pads hold to 10 ps on placement estimates with the kit's
hold cells. The route stage repairs hold again on the global routes with
plain buffers only, and pads not just the ends under its 5 ps margin but
every end that is not well clear of it. In the base it gave a second cell
to 5,713 ends. Their hold slack on the global routes before that repair
was 9.0 ps or less for a tenth of them and 14.8 ps at the median, while
only 55 ends were under the margin (after its setup repair). Two fixes were
tried. The first frees the hold cells in the route stage too, for more
delay a cell. The second lets the tree stage pad to 14 to 16 ps, where the
hold cells are free, so that more ends stay clear of the route stage's
repair and get one larger hold cell instead of two. A third trial repaired
hold after the tree on global routes at once, so that the tree stage sees
the route stage's wires.

The results are given in the following table, with the buffers that each
stage added.

=============================  ======  ======  =======  ==========  ==========  ===========  =======  =======
Trial                          Tree    Route   Hold     Strip       Die         Worst cut    Setup    Hold
                                               buffers  gcells      gcells      of strip     (ps)     (ps)
=============================  ======  ======  =======  ==========  ==========  ===========  =======  =======
base (10 ps, plain buffers)    8,041   7,203   15,244   13 (1)      49 (3)      63.2%        +18.9    +7.7
hold cells in the route stage  8,041   7,552   15,593   1 (1)       35 (3)      63.7%        +23.6    +2.4
same, SLVT tree                7,324   6,656   13,980   4 (1)       46 (3)      62.4%        +20.5    +1.6
tree stage at 14 ps            8,711   5,767   14,478   0           45 (4)      62.5%        +23.8    +4.6
tree stage at 15 ps            8,946   5,735   14,681   5 (1)       46 (3)      62.3%        +20.9    +8.3
tree stage at 16 ps            9,584   5,474   15,058   1 (1)       45 (4)      63.9%        +12.6    +8.1
tree stage on global routes    12,237  3,595   15,832   21 (2)      60 (3)      63.2%        +26.8    +7.6
=============================  ======  ======  =======  ==========  ==========  ===========  =======  =======

Tracks over, at worst, are in brackets. Slack is the route stage's on the
global routes, setup at the slow corner and hold at the fast one.

Freeing the hold cells at the route stage gave more buffers, not fewer,
because the route stage still gives one cell to every end near its margin,
and hold on the global routes fell to +2.4 ps. The higher tree margin took
1,436 to 1,729 buffers off the route stage for 670 to 1,543 more at the
tree stage. Repair on global routes at the tree stage
added 12,237 buffers and still ended 40 ps short of hold there.

The tree stage at 14 and at 15 ps was routed, with no router violation.
The lines below are those of the 14 ps layout::

    route: 45 overflowing gcells (0 in the strip), up to 4 tracks, go to detailed routing
    PASS  electrical   13 of 13 items passed, 401 s
    PASS  slack        42 of 42 items passed, 402 s
    figures: period_ns=0.888 setup_slack_ns=0.030339 hold_slack_ns=0.00789

==================================  ===============  ===============  ===============
Figure                              base             tree at 15 ps    tree at 14 ps
==================================  ===============  ===============  ===============
setup slack, sign-off (func, SS)    +27.7 ps         +26.6 ps         +30.3 ps
hold slack, sign-off (func, FF)     +7.9 ps          +7.9 ps          +7.9 ps
setup slack, router (extracted)     +22.9 ps         +22.2 ps         +23.2 ps
hold slack, router (extracted)      +9.2 ps          +10.9 ps         +11.6 ps
hold buffers                        15,244           14,681           14,478
top cell area                       9,512 um2        9,469 um2        9,459 um2
overflowing gcells, strip           13               5                0
overflowing gcells, die             49               46               45
router violations after routing     0                0                0
==================================  ===============  ===============  ===============

The tree stage at 14 ps was first kept (flow commit 29f49ba). The stage
scripts as committed, exported from the repository into a folder of their
own, rebuilt the same routed DEF from the floorplan. On that grid it clears
the strip at global route, saves 766 buffers and 53 um2, and gains 2.6 ps
of sign-off setup with the same hold.

The top's grid then changed (commit a9f5c47), and both margins were
rebuilt from the floorplan on the new grid, through detailed routing, as
given in the following table (router's figures).

===================================  ===========  ===========
Figure, grid of a9f5c47              10 ps        14 ps
===================================  ===========  ===========
hold buffers                         13,405       12,672
overflowing gcells, strip            9            21
overflowing gcells, die              44           72
setup slack, router (extracted)      +22.3 ps     +28.4 ps
hold slack, router (extracted, FF)   +7.6 ps      +7.7 ps
===================================  ===========  ===========

On the new grid the 14 ps margin leaves the strip worse, so the margin went
back to 10 ps (commit a41d501) and no change of this run is kept.

3 Not met and not checked
=========================

R11 stays open: on the current grid the flow leaves 9 gcells of the strip
over. At 14 ps on the earlier grid the strip has no overflowing gcell, but the figure rests on noise
as much as on the fix: at 15 and 16 ps it is 5 and 1, and the strip's hold
buffers did not fall (1,243 against 1,206). Three gcells one track over
remain at y = 242.8 um, 0.1 um south of the strip's edge in its southwest
corner, and the notch's inner corner is now up to 4 tracks over against 3.
The 14 ps layout also passed ``signoff run --only clocks -j 4`` (16 of 16
items, 2,477 s), with clock slew 23.3 ps at TT against 23.2 ps, clock skew
30.8 ps against 25.3 ps and port skew 16.3 ps against 15.1 ps in
``iotlb_top_signoff_3``. The tree is built alike, so the skew moved with the
routes around it. DRC, LVS, the routing, power and drop checks and the rest
of the sign-off were not run on these layouts, nor anything on the 15 ps
layout beyond slack and electrical.
