.. ============================================================================
.. iotlb_top_route_3.rst : top rebuilt on the strengthened grid
.. ============================================================================

=====================================
Run iotlb_top_route_3
=====================================

1 Run
=====

The top was rebuilt from the floorplan through GDS with ``make top-gds`` at
the default six threads, with the grid of commit a9f5c47 (run
``iotlb_top_ir_1``) and the tree stage's hold margin of 10 ps as it stood
before the trials of ``iotlb_top_groute_6`` (commit a41d501). Its final DEF
has SHA-1 eaa403ce. The clean checkout of the closing sign-off run builds
the same stages from the same committed files.

2 Cause and fix
===============

The grid change alone moved the strip's congestion. With the tree stage's
14 ps margin, which had cleared the strip on the old grid, the new grid left
21 strip gcells over at global route and 72 in the die. The 10 ps margin
leaves 9 and 44, so it was restored. The cells east of the slices now sit
where the legalizer puts them among wider M8 and M9 straps and more vias
down to M7, and the strip figure moves by whole gcells with any such change
(``iotlb_top_groute_6``, section 3).

3 Results
=========

The router's figures of this layout against those of ``iotlb_top_route_2``
are given in the following table.

==================================  ===============  ===============
Figure                              route_2          route_3
==================================  ===============  ===============
setup slack, router (extracted)     +23.1 ps         +22.3 ps
hold slack, router (extracted)      +9.0 ps          +7.6 ps
hold buffers                        15,244           13,405
overflowing gcells, strip           13               9
overflowing gcells, die             49               44
router violations after routing     0                0
==================================  ===============  ===============

The sign-off figures of this layout are those of the closing whole run,
``iotlb_top_signoff_4``.

4 Not met and not checked
=========================

Nine strip gcells stay one track over at global route, against design
review R11's aim of none. The detailed router cleared them.
