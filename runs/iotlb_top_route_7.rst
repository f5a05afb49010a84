.. ============================================================================
.. iotlb_top_route_7.rst : top grid trials for the strip's overflow
.. ============================================================================

=====================================
Run iotlb_top_route_7
=====================================

1 Run
=====

Five layouts of the top in working copies of 77eec4c (the walk cache's
mend of release 1.4), each built by ``make synth-top top-route`` in a build
folder of its own on the slices of the third closing run of release 1.3
(base slice ``final.def`` SHA-1 2aa36d03). The trials differ only in the
M7 straps that the top grid leaves out in the column east of the slices'
edge (``flow/iotlb_top/grid.tcl``). The kept form is commit 60963c0 (the
fourth row), whose layout the closing run of release 1.4 rebuilds. The
figures are the route stage's own: the strip report of its second global
route, which the strip target judges, the first global route's congestion
report, and the stage's slack on extracted wires.

2 Cause
=======

With the release 1.3 grid on the mended RTL, the strip's gcell over lay at
196.65 to 197.22 um east and 246.2 to 246.8 um north, beside slice 2's
southeast corner, where the buses of the crossbars to slices 2 and 3 turn
north along the slices' pins. The gcells of the first 6 um east of the
slices held every overflow of the strip in this and the earlier runs, and
the repeater chains of the slices' nets run north and south in them. The
M5 pair of the top grid takes 10 of the 27 vertical tracks of its gcell
(capacity 17 in the reports), and the M7 strap beside it closes that
gcell's M7 tracks. A strap of the top's M7 also overhangs the slices' edge
by 0.11 um. Removing those M7 straps gives the router room to spread the
column's wires sideways. The M5 pair stays, because it takes the rails of
the rows there up to M6.

3 Result
========

The trials are given in the following table, with overflowing gcells in the
strip and, in parentheses, in the die.

=========================================  ==============  ==============  =========  =========
M7 straps left out east of the slices      First global    Second global   Setup      Hold, FF
                                           route           route           (ps)       (ps)
=========================================  ==============  ==============  =========  =========
none (release 1.3 grid)                    2 (21)          1 (38)          +3.3       +9.3
both, over the strip only                  1 (31)          0 (54)          +17.3      +8.8
both, slice 0's bottom to slice 3's top    0 (30)          0 (33)          +28.6      +8.3
both, over the die's height (kept)         0 (24)          0 (32)          +11.0      +5.5
the overhanging strap kept, die height     1 (30)          1 (23)          +3.6       +5.9
=========================================  ==============  ==============  =========  =========

Every trial placed the top differently, because the routability-driven
placement estimates congestion with the grid's straps in place, so the
counts carry some scatter of placement. The three trials that leave out both straps over the strip end
with no strip gcell over at the second global route; the one that keeps
the overhanging strap ends with one, as the release 1.3 grid did. The
kept trial reaches detailed routing with 32 gcells over in the die, up to
3 tracks, and the detailed router ends with no violation. Its vertical
tracks in the strip are used up to 54.5%, against 54.8% in the release 1.3
layout.

4 Not checked
=============

No trial was given sign-off's power and drop checks; the kept grid's drop
is read in the closing run. The die's overflow outside the strip, which no
target bounds, was not traced.
