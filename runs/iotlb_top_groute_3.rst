.. ============================================================================
.. iotlb_top_groute_3.rst : top through global route, strip kept clear lower
.. ============================================================================

=====================================
Run iotlb_top_groute_3
=====================================

1 Run
=====

The netlist and slice abstract are those of ``iotlb_top_groute_2`` (netlist
SHA-1 e1caad57 from the RTL at 1b76bcf, slice LEF SHA-1 417c424b). The slice
flow had meanwhile rewritten its slow view from its placed stage (SHA-1
a254da95, ideal clock), so every figure through a slice pin is an estimate,
as is every figure through the walk cache. The command was ``make top-groute
top-pictures`` with four threads, at the slow corner in the ``func`` mode,
with ideal clocks.

2 Cause and fix
===============

With the new slice view and the flow of run 2 unchanged, one gcell of the
strip overflowed by one track: the column just east of slice 2, at
y = 292 um, where the routes of slices 2 and 3 run south along their pins::

    violation type: Vertical congestion
        comment: capacity:23 usage:24 congestion:1
        bbox = (192.0900, 291.8400) - (192.6600, 292.4100) on Layer -

The strip's 20% density limit began 40 um above the channel between slices
1 and 2 (y = 278 um), so crossbar cells filled the strip's lowest 35 um,
and their nets crowded that column just above. The limit now begins 10 um above the channel. Other
trials on the same inputs are given with the result in the following table.

========================================  ==========  ==========  =======  =====  ==========
Floorplan                                 WNS placed  WNS routes  gcells   strip  strip use
========================================  ==========  ==========  =======  =====  ==========
run 2's flow, new slice view              +80.9 ps    +28.5 ps    33       1      67.2%
rows 4 um (not 2) east of the slices      +56.3 ps    +19.6 ps    50       0      64.5%
rows 6 um east of the slices              +59.2 ps    +17.6 ps    52       1      63.7%
placement density 0.40 (not 0.45)         +75.4 ps    +25.5 ps    16       0      67.9%
placement density 0.50                    +67.3 ps    +32.2 ps    58       1      68.9%
strip limit from 20 um above the channel  +61.5 ps    +34.7 ps    16       0      54.4%
same, density 0.40                        +75.4 ps    +45.1 ps    20       1      53.0%
strip limit from 10 um above (kept)       +54.1 ps    +58.2 ps    11       0      54.7%
========================================  ==========  ==========  =======  =====  ==========

A capacity cut of half on M3, M5 and M7 in the 2 um column beside the
slices, to push routes away from the pins, gave 119 overflowing gcells and
was dropped. More congestion passes change nothing: the router stopped after
13 of 200.

3 Results
=========

The results of runs 2 and 3 are given in the following table.

=================================  ===========  ===========  ==================
Figure                             Run 2        Run 3        Target
=================================  ===========  ===========  ==================
worst setup slack, placed          +62.2 ps     +54.1 ps     -44 ps or better
total negative setup slack         0            0
worst hold slack (ideal clock)     -8.0 ps      -8.0 ps      repaired after CTS
worst setup slack, global routes   +54.0 ps     +58.2 ps
top cells after placement          55,918       55,834
top cell area                      8,810 um2    8,819 um2
buffers inserted by repair         5,873        5,809
SLVT share of top cells            2.9%         1.2%         at most 28%
overflowing gcells, strip          0            0            none (R11)
overflowing gcells, die            28           11
overflow, tracks in all            33           12
most vertical tracks used, strip   66.4%        54.7%
wire length (global routes)        1,204,698    1,218,820    um
scan enable tree                   355 buffers  365 buffers  at most 66 pins a net
=================================  ===========  ===========  ==================

The chains are those of run 2 (22 x 541 and 529 on ``clk``, 179 on
``ctl_clk``). Of the 11 overflowing gcells, 5 lie at the notch's inner
corner and 6 at slice pins on the slices' east edge (y = 110 and 210 um),
none over by more than one track.

Setup slack through each interface after global route is given in the
following table.

=====================  =========  =========
Through                Run 2      Run 3
=====================  =========  =========
``fab*`` ports         +156.9     +158.0
``lnk*`` ports         +110.6     +119.0
``ptw_*`` ports        +199.3     +205.5
``csr_*`` ports        +666.3     +655.0
slice ``xb_req_*``     +154.3     +170.9
slice ``xb_rsp_*``     +86.6      +148.7
slice ``walk_*``       +116.5     +63.5
slice ``fault_*``      +62.2      +72.4
slice ``cmd_*``        +116.8     +81.1
slice ``stat_*``       +244.2     +208.7
=====================  =========  =========

The worst placed path runs inside the walker (``slot_state[4]`` to
``rsp_valid[3]``, +54.1 ps). On global routes it runs from the command
engine's page number (``u_core_regs.u_cmd_engine.cmd_vpn[29]``) to the walk
cache's address register (+58.2 ps).

4 Strip and crossbars
=====================

Route crossings of the strip on the vertical layers, from
``reports/4_groute_strip.rpt``::

    strip 192.0 to 272.2 um east, 243.5 to 471.8 um north
    overflowing gcells: 11 in the die, 0 in the strip
    y (um)       layer     wires   tracks  use (%)
    263.5        all        2812     5145     54.7
    283.5        all        2263     5145     44.0
    303.5        all        2034     5145     39.5
    343.5        all         900     5145     17.5

The crossbars moved south with the limit (``reports/3_place_modules.rpt``).
Their registers still span the channel between slices 1 and 2 (y = 238.4
um), with the median 39 um below it, against 26 um in run 2::

    unit         registers   x 10/50/90% (um)     y 10/50/90% (um)
    crossbars        8317    205.9  248.6  315.9    163.8  199.1  280.4
    walker           2218    225.1  253.9  278.9     33.1   72.5  103.5
    registers        1257    197.2  218.0  235.4     40.6   62.0   85.7
    fault_queue       819    199.5  214.8  229.3    104.4  116.2  127.8

The pictures ``doc/images/iotlb_top_placed.png`` and
``doc/images/iotlb_top_route_demand.png`` were made by this run and have
since been replaced by those of ``iotlb_top_groute_4``.

5 Not checked
=============

``signoff run signoff/iotlb_top.toml --early`` on ``3_place.def`` gave
SIGNOFF PARTIAL with lock, placement (taps, all 55,834 cells on a row),
exceptions, constrained and sdc passing. The clock tree, hold repair, detailed routing, extraction, IR drop, DRC and
the ``shift`` mode were not run. The figures moved by up to 30 ps of slack
and 20 overflowing gcells when only the slice's placed-stage view changed,
so margins below that are not firm. The scan chains were traced by a throwaway
query on run 2 only, and no committed check traces them.
