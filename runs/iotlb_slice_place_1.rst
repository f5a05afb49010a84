.. ============================================================================
.. iotlb_slice_place_1.rst : first full-size placement of the slice
.. ============================================================================

=====================================
Run iotlb_slice_place_1
=====================================

1 Run
=====

The slice was placed at full size from the first synthesized netlist of the
complete slice RTL (MISS_ENTRIES = 8, 22,740 cells, 5,120 flip-flops, netlist
SHA-1 1ebdc0e6). The command was ``make slice-place floorplan-check
slice-lef slice-views slice-image`` with four threads, at the slow corner in
the ``func`` mode of ``constraints/iotlb_slice.sdc`` (5% derates, 10% on the
macros, 27 ps setup uncertainty), with ideal clocks. The flow ran from the
floorplan to the placed report in 14 s. The CI path (floorplan to global
placement, then both floorplan checks) took 15 s from an empty build folder.

2 Results
=========

The results are given in the following table.

==============================  =================  ==================
Figure                          Value              Target
==============================  =================  ==================
core                            184.896 x 106.920  about 190 x 110 um
die                             187.056 x 109.080
starting utilization            46.05%             46% within 0.5
utilization after placement     49.5%
cell area after placement       3,846 um2
worst setup slack               +48.7 ps           -44 ps or better
total negative setup slack      0
worst hold slack (ideal clock)  -10.8 ps           repaired after CTS
SLVT share of cells             7.6%               at most 28%
slew, capacitance, fanout       no violation
scan chains                     10 of 512          at most 600 each
scan enable tree                175 buffers        at most 32 loads a net
==============================  =================  ==================

The core is smaller than the plan's 190 x 110 um because the netlist's cell
area (3,182 um2) is below the plan's estimate (3,630 um2). The abstract for
the top (``build/flow/iotlb_slice/iotlb_slice.lef``) was rewritten from this
floorplan.

Setup repair after legal placement moved the worst slack as given in the
following table.

=====================  =========  ============  ============
Step                   WNS (ps)   Cells sized   Area
=====================  =========  ============  ============
before repair_timing   +15.1
after repair_timing    +48.7      3,661         +0.3%
=====================  =========  ============  ============

3 Worst paths
=============

The worst paths start at ``xb_req_ready``, which has 600 ps of outside
budget, and end at the output skid's data registers, which it selects
through one inverter tree of about 40 loads and two AO32 levels::

    600.0  600.0 v input external delay
     12.9  612.9 v xb_req_ready (in)
     44.2  658.7 v remap2644/Y (AND2x2_ASAP7_75t_SL)
     36.5  695.8 ^ rebuffer768/Y (INVx5_ASAP7_75t_SL)
     47.4  750.8 ^ _30529_/Y (AO32x1_ASAP7_75t_SL)
     31.1  783.5 ^ _30530_/Y (AO32x1_ASAP7_75t_SL)
           832.2   data required time
            48.7   slack (MET)

The next are ``walk_req_ready`` into the walk port's registers (+53 ps) and
the tracker state into the sequencer (+52 ps). The TLB read through the
four-way compare keeps more than 180 ps (``u_tlb.l2_way[0]``, +187 ps). No
path asks for an RTL change.

4 Observations
==============

The placer keeps the ingress and west response skid registers on average
about 50 and 110 um east of the fabric pins, nearer their fan-out, and most
TLB registers east of the compare channel (mean x of 80 um against a channel
at 38 to 58 um). Every such path meets, so no region constraint
was added. The floorplan and scan check passed every item on this run, and
``signoff run --early`` on ``4_gpl.def`` gave SIGNOFF PARTIAL with lock,
placement (taps), exceptions, constrained and sdc passing. The picture
``doc/images/iotlb_slice_placed.png`` was drawn from this run's placed DEF by
``make slice-image`` (``flow/common/image.tcl``).

5 Not checked
=============

The clock tree, hold repair, routing, parasitic extraction, IR drop and the
``shift`` mode were not run. Setup slack is measured on estimated wires with
ideal clocks, and the macros' single-corner views make every figure through
them an estimate. The netlist holds no clock gates, so none were in the
timing.
