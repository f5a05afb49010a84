.. ============================================================================
.. iotlb_top_groute_1.rst : first full-size top through global route
.. ============================================================================

=====================================
Run iotlb_top_groute_1
=====================================

1 Run
=====

The top was taken from its floorplan through global placement, placed timing
and global route at full size, from the first synthesized top netlist
(RTL at bf0f0ef, 49,469 standard cells, 12,502 flip-flops, netlist SHA-1
0c39ebd9) and the slice abstract written from the slice's placed stage
(187.056 x 109.080 um, LEF SHA-1 417c424b). The command was ``make
top-groute top-pictures`` with four threads. Timing is at the slow corner in
the ``func`` mode of ``constraints/iotlb_top.sdc`` (5% derates, 10% on the
walk cache macros, 27 ps setup uncertainty) with ideal clocks and wires
estimated from placement or from the global routes.

The slices are timed by ``iotlb_slice_slow.lib`` (SHA-1 ef126438), which the
slice flow wrote from its placed stage with an ideal clock. Every figure
through a slice pin is therefore an estimate, as is every figure through the
walk cache, whose macro has a single-corner view. The flow ran from the
floorplan to the global route report in about 40 s.

2 Floorplan
===========

The die is an L derived from the slice abstract. Its figures are given in the
following table.

==============================  ===================================
Item                            Value
==============================  ===================================
die                             352.064 x 476.928 um, notch cut out
notch (retry buffers)           80 x 240 um from (272.064, 236.928)
notch                           no rows; blockage on M1 to M9
slices                          R0 at x 4.992, y 4.992 + K x 119.232
channels between slices         10.152 um
strip                           80.016 um
walk cache macros               R0 at x 330.432, y 9.984 and 57.024
fabric pins                     2,064 on M4, level with slice pins
link 2 and 3 pins               1,032 on M4 and M6, notch west edge
link 0 and 1 pins               1,032 on M5 and M7, notch south edge
south edge pins                 572 on M5 and M7, x 195 to 327 um
scan flip-flops                 12,498 swapped
top chains                      22 x 536 and 527 on clk, 179 on ctl_clk
==============================  ===================================

The notch is both an L-shaped die and core, which leaves no row there, and a
routing blockage on every layer, which keeps routes and straps out. No
supply strap and no global route lies in the notch. The four reset
synchroniser flip-flops (asynchronous clear, no scan twin) and the control
clock gate stay out of the chains.

3 Results
=========

The results are given in the following table.

=================================  ===============  ==================
Figure                             Value            Target
=================================  ===============  ==================
worst setup slack, placed          +50.6 ps         -44 ps or better
total negative setup slack         0
worst hold slack (ideal clock)     -7.8 ps          repaired after CTS
worst setup slack, global routes   +20.7 ps
top cells after placement          56,432
top cell area                      8,851 um2
utilization (placer)               55.6%
SLVT share of top cells            4.0%             at most 28%
overflowing gcells, strip          0                none (R11)
overflowing gcells, die            37 (45 tracks)
largest overflow of a gcell edge   1 track
wire length (global routes)        1,219,491 um
scan enable tree                   357 buffers      at most 66 pins a net
=================================  ===============  ==================

The 37 overflowing gcells lie at the notch's inner corner (29) and at slice
pins on the slices' east edge (8). None exceeds its edge by more than one
track.

Setup slack through each interface, from the stage summaries, is given in the
following table.

=====================  ===============  ==================
Through                Placed (ps)      Global routes (ps)
=====================  ===============  ==================
``fab*`` ports         +141.6           +141.2
``lnk*`` ports         +126.6           +117.9
``ptw_*`` ports        +188.4           +203.2
``csr_*`` ports        +660.6           +658.2
slice ``xb_req_*``     +109.0           +65.4
slice ``xb_rsp_*``     +81.5            +29.9
slice ``walk_*``       +207.0           +156.5
slice ``fault_*``      +120.8           +20.7
slice ``cmd_*``        +117.0           +87.9
slice ``stat_*``       +300.4           +235.8
=====================  ===============  ==================

4 Strip
=======

The strip beside slices 2 and 3 shows no overflow. Route crossings of the
strip on the vertical layers, from ``reports/4_groute_strip.rpt``::

    strip 192.0 to 272.2 um east, 243.5 to 471.8 um north
    overflowing gcells: 37 in the die, 0 in the strip
    y (um)       layer     wires   tracks  use (%)
    263.5        all        3635     5145     70.7
    283.5        all        2213     5145     43.0
    303.5        all        1823     5145     35.4
    343.5        all        1005     5145     19.5

The crossings 20 um above the bottom of slice 2 include the crossbars' own
nets, whose registers reach y = 271 um. From 40 um up the count falls to the
plan's estimate of about 2,400 and below. The picture
``doc/images/iotlb_top_route_demand.png`` shows route length over track
length in 5 um bins, the strip outlined in white (that picture now comes
from run ``iotlb_top_groute_2``). It counts every guide, so it reads higher
than the router's own capacity and serves only to compare areas.

5 Decisions
===========

The following table gives the trials on this netlist that set the floorplan.
Each row is one full run from the floorplan through global route.

======================================  ==========  ==========  =========  ========
Floorplan                               WNS placed  WNS routes  gcells     strip
======================================  ==========  ==========  =========  ========
crossbars fenced at the corner          -149.4 ps   -93.1 ps    495        9
no fence                                +63.8 ps    +49.4 ps    72         0
no fence, corner density 20% (kept)     +51.9 ps    +38.1 ps    17         0
same, slice views rewritten (this run)  +50.6 ps    +20.7 ps    37         0
======================================  ==========  ==========  =========  ========

A fence around the crossbars (their registers by name, their gates joined by
connectivity) kept every other cell out of a band across the south arm. The
walker's and slices' wires then crossed the band and piled up along its
edges. Without the fence the crossbars settle at the corner by their pins
(``reports/3_place_modules.rpt``)::

    notch corner at 272.2 237.0 um, channel between slices 1 and 2 at y 238.4 um
    unit         registers   x 10/50/90% (um)     y 10/50/90% (um)
    crossbars        8309    205.8  243.9  310.7    171.6  211.3  271.2
    walker           2114    231.8  257.8  285.1     30.9   64.4   92.2
    registers        1257    199.0  218.0  233.3     40.9   67.1   93.0
    fault_queue       819    199.4  212.7  225.9    106.2  119.7  133.2

The links' wires turn at the notch's inner corner, which held every
overflowing gcell of the second row. A 20% density limit over 50 x 30 um
there took them from 72 to 17. The last row differs from the third only by
the slice views, which the slice flow rewrote during the run; the global
routes' slack moved by 17 ps, so these figures carry that much noise.

6 Worst path
============

The worst placed path lies inside the walker, from a captured read to a
slot's stale flag through 21 cells::

    0.0    0.0 ^ u_walker.capture_valid[3]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
   75.0   75.0 ^ u_walker.capture_valid[3]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
   50.1  241.6 ^ rebuffer41974/Y (BUFx3_ASAP7_75t_SL)
   40.3  698.8 ^ _059196_/Y (OA21x2_ASAP7_75t_SL)
   13.6  779.2 ^ _086783_/Y (NOR2x1_ASAP7_75t_L)
         829.8   data required time
          50.6   slack (MET)

After global route the worst paths run from slice 3's ``fault_*`` outputs
down the strip into the fault queue's records in the south arm (+20.7 ps).

7 Not checked
=============

``signoff run signoff/iotlb_top.toml --early`` on ``3_place.def`` gave
SIGNOFF PARTIAL with lock, placement (taps, all 56,432 cells on a row),
exceptions, constrained and sdc passing. The clock tree, hold repair,
detailed routing, extraction, IR drop, DRC and the ``shift`` mode were not
run. Setup slack rests on estimated wires, ideal clocks and the
slice's placed-stage views. The scan chains were traced once by a throwaway
query (24 chains, 12,498 flip-flops, each scan output behind its buffer);
no committed check traces them.
