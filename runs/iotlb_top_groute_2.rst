.. ============================================================================
.. iotlb_top_groute_2.rst : top through global route on the 1b76bcf netlist
.. ============================================================================

=====================================
Run iotlb_top_groute_2
=====================================

1 Run
=====

The top was taken again from its floorplan through global route, on the
netlist synthesized from the RTL at 1b76bcf (50,137 standard cells, 12,614
flip-flops, netlist SHA-1 e1caad57), with the flow of
``iotlb_top_groute_1`` and one fix: the 24 buffers that synthesis placed
between a tie cell and ``scan_out[63:40]`` are now removed when the chains
are stitched, where the first run left them with open outputs. The slice
abstract is unchanged (187.056 x 109.080 um, LEF SHA-1 417c424b). The slices
are timed by ``iotlb_slice_slow.lib`` (SHA-1 1d5ec21c), written by the slice
flow from its placed stage with an ideal clock, so every figure through a
slice pin is an estimate, as is every figure through the walk cache.

The command was ``make top-groute top-pictures`` with four threads, at the
slow corner in the ``func`` mode of ``constraints/iotlb_top.sdc``, with ideal
clocks. Global placement took 14 s, repairs 5 s and global routing 3 s.

2 Results
=========

The floorplan is that of ``iotlb_top_groute_1`` (die 352.064 x 476.928 um).
The results of both runs are given in the following table.

=================================  ===========  ===========  ==================
Figure                             Run 1        Run 2        Target
=================================  ===========  ===========  ==================
worst setup slack, placed          +50.6 ps     +62.2 ps     -44 ps or better
total negative setup slack         0            0
worst hold slack (ideal clock)     -7.8 ps      -8.0 ps      repaired after CTS
worst setup slack, global routes   +20.7 ps     +54.0 ps
top cells after placement          56,432       55,918
top cell area                      8,851 um2    8,810 um2
buffers inserted by repair         7,046        5,873
SLVT share of top cells            4.0%         2.9%         at most 28%
overflowing gcells, strip          0            0            none (R11)
overflowing gcells, die            37           28
overflow, tracks in all            45           33
wire length (global routes)        1,219,491    1,204,698    um
scan flip-flops                    12,498       12,610
chains on ``clk``                  22 x 536,    22 x 541,    at most 600 each
                                   527          529
chain on ``ctl_clk``               179          179
scan enable tree                   357 buffers  355 buffers  at most 66 pins a net
=================================  ===========  ===========  ==================

Of the 28 overflowing gcells, 23 lie at the notch's inner corner and 5 at
slice pins on the slices' east edge. No gcell edge is over by more than one
track.

Setup slack through each interface after global route is given in the
following table.

=====================  =========  =========
Through                Run 1      Run 2
=====================  =========  =========
``fab*`` ports         +141.2     +156.9
``lnk*`` ports         +117.9     +110.6
``ptw_*`` ports        +203.2     +199.3
``csr_*`` ports        +658.2     +666.3
slice ``xb_req_*``     +65.4      +154.3
slice ``xb_rsp_*``     +29.9      +86.6
slice ``walk_*``       +156.5     +116.5
slice ``fault_*``      +20.7      +62.2
slice ``cmd_*``        +87.9      +116.8
slice ``stat_*``       +235.8     +244.2
=====================  =========  =========

3 Strip
=======

The strip shows no overflow. Route crossings on the vertical layers, from
``reports/4_groute_strip.rpt``::

    strip 192.0 to 272.2 um east, 243.5 to 471.8 um north
    overflowing gcells: 28 in the die, 0 in the strip
    y (um)       layer     wires   tracks  use (%)
    263.5        all        3417     5145     66.4
    283.5        all        2187     5145     42.5
    303.5        all        2002     5145     38.9
    343.5        all         939     5145     18.3

The pictures ``doc/images/iotlb_top_placed.png`` (cell density) and
``doc/images/iotlb_top_route_demand.png`` (route length over track length in
5 um bins, the strip outlined) were made by this run and have since been
replaced by those of ``iotlb_top_groute_3``.

4 Worst path
============

The worst path, placed and on global routes, runs inside the walker from an
entry's number to the walk cache's address register through 22 cells::

     0.0    0.0 ^ u_walker.entry_id[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
    55.0   55.0 ^ u_walker.entry_id[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
    45.8  202.9 ^ rebuffer35938/Y (BUFx5_ASAP7_75t_SL)
    41.1  536.3 v _064404_/Y (OR3x2_ASAP7_75t_SL)
    33.9  783.0 v _078683_/Y (AO32x1_ASAP7_75t_L)
          837.1   data required time
           54.0   slack (MET)

It is the path that synthesis named as its worst (``u_walker.entry_id`` to
the slot address), at -87 ps with ideal wires there and +62 ps here after
setup repair.

5 Observations
==============

The slice's fault outputs, the worst interface of run 1, gained 41 ps. Run 1
and this run differ in netlist and slice views at once, so the gain cannot
be given to either. The crossbars' registers again centre 29 um west and 26
um south of the notch's inner corner, the walker, registers and fault queue
in the south arm (``reports/3_place_modules.rpt``).

6 Not checked
=============

``signoff run signoff/iotlb_top.toml --early`` on ``3_place.def`` gave
SIGNOFF PARTIAL with lock, placement (taps, all 55,918 cells on a row),
exceptions, constrained and sdc passing. The clock tree, hold repair, detailed routing,
extraction, IR drop, DRC and the ``shift`` mode were not run. The scan
chains were traced by a throwaway query only (all 24 reach their scan
output), and no committed check traces them.
