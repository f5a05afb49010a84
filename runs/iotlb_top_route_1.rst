.. ============================================================================
.. iotlb_top_route_1.rst : top from clock tree to routed layout and GDS
.. ============================================================================

=====================================
Run iotlb_top_route_1
=====================================

1 Run
=====

The top was taken from its placement through the clock tree, hold and
setup repair at both corners, global and detailed routing, fill, extraction
and the merged GDS. The netlist is that of ``iotlb_top_groute_4`` (SHA-1
0c46d3d9). The slices are timed by the views that the slice flow wrote from
its routed stage at 05:43 (``iotlb_slice_slow.lib`` SHA-1 4905a1fb,
``iotlb_slice_fast.lib`` dc52374c), with the abstract ec2d9cfd and the
slice GDS 478df30d. The command was ``make top-route top-gds
top-route-picture`` with six threads. Every stage from the floorplan to the
GDS took about 3 minutes, detailed routing 18 s of it.

Three layouts are recorded. The first (flow commit 84f68e8) was the first
routed top. The second (commit d126a7b) adds rows in the west margin for
the fabric ports. The third (commit 0e747d1) mends two slow hold cells and
is the layout that ``build/flow/iotlb_top/final.def`` and ``final.gds``
hold now.

2 Clock tree
============

One tree is built from ``clk`` over the top's 12,787 clock sinks: the
registers, the 45 data clock gates and the control clock gate, behind which
the builder balances the gated branches, and the four slices' clock pins.
The builder reads each slice's insertion delay from its view
(``max_clock_tree_path``, 178 to 226 ps at the slow corner and 111 to
151 ps at the fast one), so the slice pins are clocked about 180 ps ahead
of the top's registers. The two walk cache macros are taken off the net
before the tree and joined to the leaf net of the nearest register on their
clock after it. The tree's figures are given in the following table.

==============================  ==========================================
Item                            Value (second layout)
==============================  ==========================================
clock buffers                   1,172 (BUFx4, BUFx8, BUFx12f, LVT)
latency at the slow corner      199 to 401 ps (slice pins to registers)
skew at the registers           16 ps by the builder, 103 ps by the timer
                                over both corners and edges, with derates
largest slew at a register      32 ps
tree wire                       35,411 um, estimated on M5
==============================  ==========================================

3 Cause and fix
===============

The first route stage overflowed by 460,000 tracks. Repair on the global
routes had added 3,100 buffers on nets over the slices, against crosstalk,
which no limit asks for, and 7,900 hold buffers. The route stage no longer
runs ``repair_design``, since slew and load were repaired after the tree.

Inputs with a minimum delay of 0 ps need about 70 ps of hold delay at the
slow corner, because the budget counts from the mean clock arrival and the
5% derates split 400 ps of latency by 40 ps. Some 3,000 such bits feed the
gated receive buffers, the walker's read data and the register port. The
kit's hold cells (``HB*xp67``), which the platform's pattern bars with the
weak cells, are freed for that repair, which took it from 9,257 to 7,149
buffers after the tree.

The fabric ports go straight from the west edge into the slices. In the
first layout no row stood in the 5 um margin, so they had no port buffer
and their hold rested on the slice's clock alone. A hold buffer on one of
them pulled its wire through the channel between slices 2 and 3, which
overflowed 191 gcells there. The flow then kept those nets from repair and
moved each slice's leaf clock buffer up the tree until the fabric hold at
the fast corner was met by the placement's estimate. Sign-off still found
6 fabric inputs of slice 2 short of hold and 2,082 ports without a buffer.
The second layout gives the margin a column of rows, 2 um clear of the
slices, kept free of other cells during placement. Every port now has a
buffer (4,540), the fabric ports' in the margin, and hold cells there mend
the fabric hold. The slices' leaf buffers stand where the builder put them.

Hold repair at a margin of 0 ps on global routes padded ends that already
met, with 4,000 to 5,600 buffers. At 5 ps, with the fabric ends reachable,
it adds 4,430, and the receive buffers behind the link ports no longer miss
by up to 3 ps once routed, as they did at -1 ps.

In the second layout sign-off's electrical check found two hold cells over
the 320 ps slew limit, each driving a walk cache input alone::

    fail slew/func/SS: 2 pins over; worst hold37811/Y 0.3239 ns (at most 0.32),
        hold39133/Y 0.3215 ns (at most 0.32)

The route stage now turns each hold cell whose edge comes within 10% of the
limit into a plain buffer (52 cells) and repairs hold again ahead of it,
which added 1,807 buffers.

The link pins touched the notch's inner edges. The router takes the notch,
outside the die, for an obstruction, and every link pin gave a short and an
end-of-line fault there (4,128 in all). They now stand 0.1 um back from
the edges.

The slice's GDS holds its own copies of the kit's cells and vias, which the
reader renamed on merging (``AND2x2_ASAP7_75t_L$1``). The GDS step now
builds one library of the slice's GDS and the kit's cell layouts and gives
the slice's vias names of their own, and it fails on any renamed cell.

4 Results
=========

The results of the three layouts are given in the following table. Router
figures come from its own extraction with the slow and fast views loaded
together.

==================================  ==========  ==========  ==========  ============
Figure                              First       Second      Third       Target
==================================  ==========  ==========  ==========  ============
overflowing gcells, global route    18          36          36          none (R11)
of them in the strip                0           1           1
largest overflow of a gcell         1 track     4 tracks    4 tracks
router violations after routing     0           0           0           0
setup slack, router                 +57.3 ps    +27.6 ps    +27.4 ps    0 or better
hold slack, router                  +0.1 ps     +4.5 ps     +9.0 ps     0 or better
top standard cells                  \-          59,503      61,310
of them hold buffers                7,247       12,686      14,493
of them port buffers                0 fabric    4,540       4,540
top cell area (um2)                 \-          9,304       9,442
SLVT share of top cells             \-          11.9%       11.6%       at most 28%
signal wire (um)                    \-          1,018,554   1,018,991
==================================  ==========  ==========  ==========  ============

The overflow of the later layouts lies at the notch's inner corner (24
gcells) and along the slices' east edges (12), and the router cleared all
of it. The strip's most used cut takes 63% of its vertical tracks. R11's
aim of no overflow at global route is missed by one gcell in the strip, by
one track, as in ``iotlb_top_groute_4``. Between runs on equal inputs the
strip's count went from 0 to 7 gcells, so it rests on noise as much as on
the floorplan.

5 Sign-off subsets
==================

The subsets were run as ``signoff run signoff/iotlb_top.toml --only
slack,electrical,clocks --out build/flow/iotlb_top/signoff_timing`` and
``--only placement,macros,grid,routing,antenna --out
build/flow/iotlb_top/signoff_layout``, each with ``-j 4``. Their verdicts on
each layout are given in the following table.

=============  ========================  ========================  ========================
Check          First layout              Second layout             Third layout
=============  ========================  ========================  ========================
slack          FAIL (40 of 42)           PASS (42 of 42)           PASS (42 of 42)
electrical     FAIL (12 of 13)           FAIL (11 of 13)           PASS (13 of 13)
clocks         stopped after 15 min      stopped after 18 min      see section 6
placement      not run                   not run                   PASS (4 of 4)
macros         not run                   not run                   PASS (11 of 11)
grid           not run                   not run                   PASS (7 of 7)
routing        not run                   not run                   PASS (6 of 6)
antenna        not run                   not run                   N/A, no rules in the kit
=============  ========================  ========================  ========================

The first layout failed on the fabric ports, as section 3 explains::

    fail port_buffers: 2082 ports meet logic with no buffer or pad between:
        fab0_req_flit[0], fab0_req_flit[100], ... and 2077 more
    fail hold/func/FF: -0.003398 ns (at least 0), fab2_req_flit[189] to
        u_slice2/fab_req_flit[189]; 6 of 28193 endpoints miss

The second layout met setup and hold in both modes at both corners, with
+27.7 ps of setup (func, slow) and +8.7 ps of hold (func, fast) at worst,
and failed only on the two slow hold cells. The third passed both checks
(``--only slack,electrical``, the clocks check left out)::

    PASS  electrical   13 of 13 items passed, 308 s
    PASS  slack        42 of 42 items passed, 309 s
    figures: period_ns=0.888 setup_slack_ns=0.028987 hold_slack_ns=0.009004

The layout subset on the third layout reported::

    PASS  placement    4 of 4 items passed, 36 s
    PASS  grid         7 of 7 items passed, 84 s
    PASS  macros       11 of 11 items passed, 292 s
    PASS  routing      6 of 6 items passed, 437 s
    figures: die_area_um2=1.68e+05 core_area_um2=1.6617e+05
        cell_area_um2=9441.6 wire_length_um=1.018e+06

6 Not met and not checked
=========================

The clocks check did not finish. On the first and second layouts it was
stopped after 15 and 18 minutes of its own, still working through the port paths, so
that the layout subset could run. On the third layout it was started on
its own (``--only clocks --out build/flow/iotlb_top/signoff_clocks``) and
was stopped unfinished after 20 minutes. Its
rule that registers on port paths lie within 5% of the period of the mean
arrival is therefore unchecked. The builder's skew at the registers is
16 ps, and the timer's spread over both corners and edges is 103 ps.

The walk cache macros hang on the leaf net of a register 17 to 30 um away.
Their clock arrives after that register's, and how far was not measured on
the final layout. Their views are typical only, so every path through them
is an estimate.

Hold repair takes 14,493 buffers, a quarter of the top's cells. Most serve
inputs whose minimum delay is 0 ps against the mean clock arrival, which
the derates widen. The timing figures rest on the slices' views of 05:43.
A later view moves the fabric hold by a few picoseconds. Flat timing with
the slices' netlists, the shift mode in the flow (sign-off times it),
power, IR drop, DRC and LVS were not run at the top. The walk cache macros
have no layout in the GDS, in the slices either, since the platform ships
none. Antenna repair was not run, since the kit has no antenna rules. Fill
is the kit's filler and decap cells, and no metal fill was drawn.
