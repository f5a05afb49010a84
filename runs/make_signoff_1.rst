.. ============================================================================
.. make_signoff_1.rst : closing sign-off of both revisions, clean checkout
.. ============================================================================

=====================================
Closing sign-off at 8e19cb8
=====================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean checkout of commit
8e19cb8, which rebuilt both levels of both revisions to GDS and gave four
whole sign-off runs, named below, with the base and ECO slice side by side
and then the two tops, each at six cores. The base top's final DEF has
SHA-1 eaa403ce, the layout of ``iotlb_top_route_3``. ``runs/signoff.csv``
holds the figures that these runs recorded. A first start with
``--record --release`` stopped at once, because the command compares a
release with the record and writes the record only in a run of its own.
The lock check is not applicable in a checkout outside the project's own
folder; it passed in the working tree's runs.

2 Verdicts
==========

The verdict of each run is given in the following table.

=============================  ========  =======================
Run                            Revision  Verdict
=============================  ========  =======================
``iotlb_slice_signoff_3``      base      SIGNOFF PASS, 27 passed
``iotlb_slice_eco_signoff_1``  eco       SIGNOFF PASS, 28 passed
``iotlb_top_signoff_4``        base      SIGNOFF PASS, 28 passed
``iotlb_top_eco_signoff_1``    eco       SIGNOFF FAIL, 25 passed
=============================  ========  =======================

The ECO top's failing checks of timing and parasitics read::

    FAIL  parasitics   0 of 3 items passed, 542 s
            fail SS: 55 of 64765 loaded nets have no or partial parasitics (unrouted or open?): _01410_, _01411_, clknet_leaf_117_clk, clknet_leaf_133_clk, clknet_leaf_134_clk and 50 more
    FAIL  slack        41 of 42 items passed, 545 s
            fail setup/func/SS: -0.042977 ns (at least 0), u_slice3/xb_req_flit[16] to u_req_xbar.g_queue[3].u_queue.g_entry[1].stored_link[0]$_DFF_P_/D; 2 of 28237 endpoints miss, by 0.08333 ns in all

Its power run stopped, because the parasitics do not fit the layout (net
``u_core_regs.link_disable[1]`` not found), so power and ir failed as well.

3 Cause
=======

The ECO stages copy each changed register's whole fan-in cone from the
patched netlist into the routed base, back to the nets whose function is
unchanged. The slice ECO's wait reaches ``l3_stall`` and ``l3_go``, on which
the skid, L1 and L3 enables depend, so the slice's layout patch adds 1,056
cells and removes 716 for an RTL change that synthesizes to 24 cells. The
top ECO's fold of a disabled link sits behind the hash, so the hash's cone
is copied as well, without the base's buffering and repair. The path from
slice 3's request flit through the copied hash and the new select into the
queue entry's link register misses setup by 43 ps. The nets with missing
parasitics include clock leaves to which the new flip-flops were joined and
nets that the incremental routing rerouted; LVS passed on the same layout.
The fix is to re-drive only the nets whose function changes, matched with
the new flip-flops held at 0, so that the base's downstream logic and its
repair stay in place.

4 Figures
=========

The figures of the four runs, as the command reported them, are given in
the following table.

=============================  ==========  =========  ===========  ==========  ===========
Run                            Setup (ps)  Hold (ps)  Drop (%)     Power (mW)  Mutants (%)
=============================  ==========  =========  ===========  ==========  ===========
``iotlb_slice_signoff_3``      +16.8       +7.1       0.61         53.2        96.7
``iotlb_slice_eco_signoff_1``  +3.6        +6.5       passed       52.6        93.3
``iotlb_top_signoff_4``        +25.0       +6.7       1.77 / 1.91  258.1       90.0
``iotlb_top_eco_signoff_1``    -43.0       not read   failed       failed      not read
=============================  ==========  =========  ===========  ==========  ===========

The top's drop is given for VDD and VSS. The slice ECO's frozen figures
were 1,056 cells added, 716 removed, none resized or moved, and 3,133 nets
rerouted. The base top's clock slew was 30.3 ps and its skew 20.0 ps. The
own checks of this run (``make checks checks-bad eco-checks``) were started
but their results were not recorded, so none is claimed here.
