.. ============================================================================
.. iotlb_slice_eco_1.rst : faulted-stream wait on the routed slice
.. ============================================================================

=====================================
Run iotlb_slice_eco_1
=====================================

1 Run
=====

The slice ECO ("faulted-stream wait", patch of commit 81f2e32) was applied
to the routed base slice by ``make slice-eco`` at flow commit 64e0214, with
four threads. The base database is ``build/flow/iotlb_slice/7_route.odb``
of the base run (SHA-1 bf1b1993), read with its SS and FF
parasitics. The stage wrote ``build/flow/iotlb_slice_eco/`` with the routed
database, ``final.def``, ``final.gds``, the routed netlist, the SPEF and
Liberty view of each corner and the abstract. The abstract is written by the
base's own script from the base's power-grid stage, which the ECO leaves
unchanged, and is byte-identical to the base LEF.

2 Patch
=======

The ECO netlist (``make synth-eco-slice``, 22,959 cells, one flip-flop more
than the base) is matched against the routed base's own netlist, not the
base synthesis. The router had renamed, rebuffered and rebuilt enough of
the synthesized logic that an earlier patch, matched against the base
synthesis, read a kept inverter whose input the router had moved to the
other polarity, and sign-off's equivalence check failed 1,107 registers.

Nets of the two netlists are matched by simulation signatures and by the
set of sources that each net depends on. Uniform random stimulus was not
enough. Logic behind wide compares looked constant, and the first patches
that passed the generator's own comparison still failed the equivalence
check on 768, 8 and then 7 registers (``u_ingress.out_data``,
``u_buffer.free``). The stimulus now holds whole buses at one value in part
of the patterns, and a net whose sources differ is never matched. A base net
that the patch drives anew, or whose gate it keeps on a changed path, no
longer lends its function to the new logic. The scan outputs are left to
the chains, because the RTL ties them low.

The generator's summary (``eco_patch.txt``) is given in the following
table.

================================  ========
Figure                            Count
================================  ========
ECO sinks with a new function     1,410
base gates kept on those paths    1,810
gates added                       861
flip-flops added                  1
nets driven anew                  277
load pins reconnected             2,095
================================  ========

The gate count is far above the 24 cells that synthesis adds, because
synthesis of the patched RTL restructured the L1 to L3 stall and enable
logic, and the generator copies the new functions from the first point
where the structures part. The patch is therefore not within the 100 gates
that the requirements set for the slice ECO, as a patch to the layout. The
RTL patch itself stays within that limit in synthesis.

3 Layout
========

Fill is removed, global routing is opened incrementally, the patch is
applied, dead gates are swept and the new flip-flop is joined to the nearest
scan flip-flop's clock leaf and scan enable net and placed after it in its
chain. New cells are legalized with every other cell locked. The new paths
are repaired with every base cell held and 20 ps of setup kept in hand,
then the changed nets lose their wires and are routed again. The stage's
report lines::

    u_tracker.faulted_lookup$_DFF_P_   u_tracker.cause\[15\]$_DFFE_PP_   clknet_leaf_98_clk   scan_enable_0_57
    chain scan_in[3] -> scan_out[3]: 513 flip-flops and 0 block chains, reaches scan_out[3]

The figures against the base are given in the following table.

==========================================  ==========  ==========  =============
Figure                                      Base        ECO         Limit
==========================================  ==========  ==========  =============
cells added (new flip-flop, repair)         \-          1,057 (1, 202)
cells removed (swept as dead)               \-          716
cells resized                               \-          0
existing cells moved                        \-          0           at most 200
nets rerouted                               \-          2,217
router violations                           0           0           0
antenna violations                          0           0
chains and their lengths                    10 of 512   10, one of  at most 600
                                            or 513      513 more
setup slack, router, SS                     +16.3 ps    +6.2 ps
hold slack, router, FF                      +4.4 ps     +3.8 ps
setup slack, sign-off, SS                   +16.8 ps    +6.0 ps     0 or better
hold slack, sign-off, FF                    +7.1 ps     +6.7 ps     0 or better
L3 result register (r3_flit), setup, SS     +258.5 ps   +98.6 ps
==========================================  ==========  ==========  =============

The L3 result register's 256 enables now pass the new gate that holds a hit
of a faulted stream (an OA211 on ``u_tracker.faulted_lookup``) and a buffer
tree that the repair built. Its worst path starts at ``u_tracker.r3_issue``
and keeps 98.6 ps, so the wait costs that register 160 ps but does not bind.
The base figures of the sign-off rows are those of
``iotlb_slice_signoff_2``. The ECO's come from ``signoff run
signoff/iotlb_slice_eco.toml --only slack,electrical,equiv -j 4 --out
build/eco_try/slice_eco_11``::

    PASS  equiv        6 of 6 items passed, 86 s
    PASS  electrical   13 of 13 items passed, 150 s
    PASS  slack        36 of 36 items passed, 150 s
    figures: period_ns=0.888 setup_slack_ns=0.006039 hold_slack_ns=0.006722

The run before it (``slice_eco_8``) failed the electrical check on eleven
fabric inputs that the new logic read before their port buffers; new logic
now reads a port through its buffer.

4 Not met and not checked
=========================

The patch adds 861 gates, not under 100. Setup keeps 6.0 ps, against
16.8 ps in the base. The ECO's whole sign-off run, its frozen and placement
items, DRC, LVS, antennas in the GDS and the scan shift of the new chain
were not run here. The stage's own scan trace follows buffers and inverters only. The ECO slice's
views lengthen the setup constraint at ``fab_req_valid`` by about 57 ps,
because the patched ingress enable passes two more gates after it. The slice
meets its own port budget, but the top does not, which
``iotlb_top_eco_1`` records.

The ECO's own check (``scripts/eco_check.py slice``, run by hand on the
base and ECO DEFs, output in ``build/eco_try/eco_check``) passes: 41,297
grid shapes and 6 macros unchanged, 0 of 31,239 existing cells moved, the
new flip-flop on ``clknet_leaf_98_clk`` (32 sinks in the base) at position
144 of chain 3.
