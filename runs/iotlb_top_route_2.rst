.. ============================================================================
.. iotlb_top_route_2.rst : top tree with buffered walk cache clocks
.. ============================================================================

=====================================
Run iotlb_top_route_2
=====================================

1 Run
=====

The top was rebuilt from its placement of ``iotlb_top_route_1`` through the
clock tree, repair, routing and GDS with ``make top-gds`` (six threads) at
flow commit a839474. Only the tree stage's script changed. The same layout
came out of the clean checkout of ``iotlb_top_signoff_2``, whose final DEF
has the same SHA-1 (5eec0c7d).

2 Cause and fix
===============

The whole sign-off run ``iotlb_top_signoff_1`` failed the clock slew limit
at the registers of one leaf net::

    fail slew/*: 137.9 ps at 12 of 12,783 clock pins (at most 60 ps at TT),
        u_walker.u_cache.macro_write_data[60]$_DFFE_PP_/CLK

Both walk cache macros had been joined to that leaf after the tree was built,
each with a 25 fF clock pin, on top of the leaf's ten registers. Each macro
now gets a buffer of its own, of the leaf buffer's master (BUFx4), driven
from the leaf buffer's input net and placed between the register and the
macro's pin. The macros are therefore clocked at the registers' level of the
tree without loading their leaf::

    cts: u_walker.u_cache.g_way\[0\].u_way.u_macro clock pin on clknet_cache_0
        (BUFx4_ASAP7_75t_L from clknet_7_31__f_clk, sibling of clkbuf_leaf_350_clk)

3 Results
=========

The results against the third layout of ``iotlb_top_route_1`` are given in
the following table.

==================================  ===============  ===============  ============
Figure                              route_1 (third)  route_2          Target
==================================  ===============  ===============  ============
clock slew check                    FAIL, 137.9 ps   PASS             60 ps at TT
setup slack, sign-off (func, SS)    +29.0 ps         +27.4 ps         0 or better
hold slack, sign-off (func, FF)     +9.0 ps          +7.7 ps          0 or better
setup slack, router                 +27.4 ps         +23.1 ps
hold slack, router                  +9.0 ps          +9.0 ps
flat setup, func, SS                \-               +34.2 ps         0 or better
flat hold, func, SS and FF          \-               +3.4, +3.8 ps    0 or better
top standard cells                  61,310           62,048
of them hold buffers                14,493           15,244
top cell area (um2)                 9,442            9,512
clock buffers                       1,172            1,174
SLVT share of top cells             11.6%            11.3%            at most 28%
overflowing gcells, global route    36               49               none (R11)
of them in the strip                1                13
router violations after routing     0                0                0
==================================  ===============  ===============  ============

The sign-off figures come from ``signoff run signoff/iotlb_top.toml --only
clocks,slack,electrical -j 6``::

    PASS  electrical   13 of 13 items passed, 155 s
    PASS  slack        42 of 42 items passed, 155 s
    FAIL  clocks       16 of 17 items passed, 1762 s
            fail pending/slew/*: nothing fails under the pending row
            iotlb_top:clocks:slew/*: remove the row
    figures: period_ns=0.888 setup_slack_ns=0.027354 hold_slack_ns=0.007735

The one failing item is the pending row itself, which was then removed. The
flat figures come from ``make flat-timing`` on this layout, with both levels'
netlists and each copy's extracted parasitics. That check had until then
read estimated top wires, because it looked for parasitics files under
other names, and it read the port budgets before the tree's arrivals were
known. Both were mended before these figures were taken.

4 Not met and not checked
=========================

The repair after the tree added 751 more hold buffers than in
``iotlb_top_route_1``, and global routing now leaves 13 gcells of the strip
over, by up to 3 tracks, against R11's aim of none. The detailed router
cleared them with no violation. The strip's most used cut still takes 63%
of its vertical tracks. The row in ``signoff/pending`` carries the figure.

The new buffers' arrival against the registers beside them was not
measured separately. The walk cache's views are typical only, so every path
through the macros is an estimate.
