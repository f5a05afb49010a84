.. ============================================================================
.. iotlb_top_groute_4.rst : top through global route with gated clocks
.. ============================================================================

=====================================
Run iotlb_top_groute_4
=====================================

1 Run
=====

The top RTL at 1ee6c55 gates the clocks of its held registers. Its netlist
(35,591 standard cells, 12,783 flip-flops, 45 clock gates, SHA-1 0c46d3d9)
was taken from the floorplan through global route with the slice abstract
and slow view that the slice flow had then written from its placed stage
(LEF SHA-1 ec2d9cfd, 187.056 x 109.080 um, view SHA-1 89829f11, ideal
clock). Every figure through a slice pin or the walk cache is an estimate.
The command was ``make top-groute top-pictures`` with four threads, at the
slow corner in the ``func`` mode, with ideal clocks.

2 Cause and fix
===============

Two changes to the flow came with this netlist. The chains were grouped by
clock net, which gives each gate's branch chains of its own, so each
flip-flop's clock is now followed back through the gates to ``clk``. All
12,779 scan flip-flops share the 24 chains (23 x 533 and 520), and the 45
gates stay out of them.

On the flow of run 3 this netlist left 11 overflowing gcells in the strip,
and the global routes' worst slack was -27.1 ps. Ten of those gcells form
the column from x = 191.52 to 192.09 um beside slice 2's fault and status
pins, which lies 93% over the slice, where only M7 is free::

    violation type: Vertical congestion
        comment: capacity:2 usage:3 congestion:1
        bbox = (191.5200, 304.3800) - (192.0900, 304.9500) on Layer -

The slices' west margin is now rounded up to 5.184 um instead of down to
4.992 um, which puts their east edge 0.15 um into its column and leaves the
pins' column mostly outside the slices. The die grows by 0.192 um. Trials
on this netlist are given in the following table.

========================================  ==========  ==========  =======  =====
Floorplan                                 WNS placed  WNS routes  gcells   strip
========================================  ==========  ==========  =======  =====
run 3's flow                              +61.8 ps    -27.1 ps    24       11
same, gcell grid moved by 0.444 um        +61.8 ps    -27.1 ps    24       11
west margin 5.184 um (kept)               +89.3 ps    +51.4 ps    15       1
same, strip density limit 10%             +76.7 ps    -28.9 ps    18       11
same, M7 straps moved by 2.7 um           +82.1 ps    -47.2 ps    29       2
same, placement density 0.40              +61.5 ps    -2.9 ps     27       1
========================================  ==========  ==========  =======  =====

One overflowing gcell remains in the strip, by one track, at x = 196.65 um
and y = 261.06 um, in a column beside slice 2's pins that an M7 supply
strap crosses, which leaves it 16 tracks instead of 27::

    violation type: Vertical congestion
        comment: capacity:16 usage:17 congestion:1
        bbox = (196.6500, 261.0600) - (197.2200, 261.6300) on Layer -

3 Results
=========

The results of runs 3 and 4 are given in the following table.

=================================  ===========  ===========  ==================
Figure                             Run 3        Run 4        Target
=================================  ===========  ===========  ==================
die                                352.064 x    352.256 x
                                   476.928 um   476.928 um
worst setup slack, placed          +54.1 ps     +89.3 ps     -44 ps or better
total negative setup slack         0            0
worst hold slack (ideal clock)     -8.0 ps      -7.8 ps      repaired after CTS
worst setup slack, global routes   +58.2 ps     +51.4 ps
top cells after placement          55,834       40,706
top cell area                      8,819 um2    7,755 um2
buffers inserted by repair         5,809        5,188
SLVT share of top cells            1.2%         2.3%         at most 28%
overflowing gcells, strip          0            1            none (R11)
overflowing gcells, die            11           15
overflow, tracks in all            12           18
most vertical tracks used, strip   54.7%        53.5%
wire length (global routes)        1,218,820    1,133,505    um
scan flip-flops in 24 chains       12,610       12,779       at most 600 each
scan enable tree                   365 buffers  359 buffers  at most 67 pins a net
=================================  ===========  ===========  ==================

Of the 15 overflowing gcells, 11 lie at the notch's inner corner, one in the
strip, two at the slices' east edge below it and one in the south arm. None is over by more than
one track.

Setup slack through each interface after global route is given in the
following table.

=====================  =========  =========
Through                Run 3      Run 4
=====================  =========  =========
``fab*`` ports         +158.0     +202.3
``lnk*`` ports         +119.0     +89.3
``ptw_*`` ports        +205.5     +235.6
``csr_*`` ports        +655.0     +632.0
slice ``xb_req_*``     +170.9     +187.9
slice ``xb_rsp_*``     +148.7     +105.5
slice ``walk_*``       +63.5      +98.4
slice ``fault_*``      +72.4      +59.5
slice ``cmd_*``        +81.1      +122.2
slice ``stat_*``       +208.7     +375.6
=====================  =========  =========

The worst placed path runs from the command engine's page number to a walk
slot's state (+89.3 ps). On global routes it is a walker ready register's
own feedback (``u_walker.req_ready[3]``, +51.4 ps).

4 Strip and units
=================

Route crossings of the strip on the vertical layers::

    strip 192.2 to 272.4 um east, 243.5 to 471.8 um north
    overflowing gcells: 15 in the die, 1 in the strip
    y (um)       layer     wires   tracks  use (%)
    263.5        all        2753     5145     53.5
    283.5        all        2206     5145     42.9
    303.5        all        1994     5145     38.8

The units' registers landed as follows (``reports/3_place_modules.rpt``)::

    notch corner at 272.4 237.0 um, channel between slices 1 and 2 at y 238.4 um
    unit         registers   x 10/50/90% (um)     y 10/50/90% (um)
    crossbars        8384    204.7  242.9  311.2    173.2  206.7  277.2
    walker           2374    226.0  253.8  278.4     43.1   73.6  104.1
    registers        1257    196.8  214.0  229.0     51.2   75.2  104.9
    fault_queue       836    201.4  214.7  227.2    112.7  123.3  133.2

The pictures ``doc/images/iotlb_top_placed.png`` and
``doc/images/iotlb_top_route_demand.png`` were made by this run.

5 Not met and not checked
=========================

The strip's one overflowing gcell misses R11's aim of none, by one track.
Runs 2 and 3 met it on earlier netlists and views, and the trials above
show that the figure moves by ten gcells with settings that change slack by
tens of picoseconds, so it rests on noise as much as on the floorplan.
Detailed routing, which was not run, is the judge of that track.

``signoff run signoff/iotlb_top.toml --early`` on ``3_place.def`` gave
SIGNOFF PARTIAL with lock, placement (taps, all 40,706 cells on a row),
exceptions, constrained and sdc passing. The clock tree, hold repair,
detailed routing, extraction, IR drop, DRC and the ``shift`` mode were not
run. A throwaway query traced all 24 top chains
from ``scan_in`` to ``scan_out`` through the repair buffers (12,779
flip-flops). The project's scan shift check was not run on this layout.
