.. ============================================================================
.. iotlb_top_flat_1.rst : boundary timing, views against flat
.. ============================================================================

=====================================
Boundary timing, views against flat
=====================================

1 Run
=====

The own flat timing check of the closing sign-off of release 1.0 failed hold
at FF by 7.1 ps in both modes, on the path from ``u_slice1``
``u_tracker.stat_entries[4]`` through the pin ``stat_entries[4]`` into the
top's ``u_core_regs.slice_entries[9]``. Sign-off's top run, which times the
slices by their views, read +6.7 ps at its worst and +32.5 ps on this path.
This record finds the cause of that difference and measures the views
against flat timing on every slice pin, before and after the fix. The
layouts are those of release 1.0 (base slice ``final.def`` SHA-1 8086145a,
base top eaa403ce, ECO slice 706a703b, ECO top 1f8ee215) with their flow
SPEFs. The runs were made in the working tree at commits 6d37b6d (before)
and 2c40566 (after, ``make flat-timing boundary-correlation`` and their ECO
twins); ``FLAT_PARASITIC_STYLE=split`` at 2c40566 repeats the reading of
6d37b6d.

2 The path, step by step
========================

The path was timed three ways at FF in func: inside the slice alone with
its own constraints, at the top through the slice's fast view, and flat.
The items that could make the view and flat timing disagree are given in the
following table.

=================================  ==============================================  ===========================
Item                               Found                                           Effect on the path
=================================  ==============================================  ===========================
derates                            the view holds raw delays (its min arc at       none: the top applies the
                                   2.38 fF and 0 ps is 148.25 ps, the slice alone  0.95 early derate once
                                   gives 147.63 ps derated at 7.38 fF, raw 155.4,
                                   the table's value there)
clock slew at the slice's pin      9.4 ps at the top; the table runs 0 to 319 ps   none: inside the table
output load                        20.1 fF at the top; the table runs from the     none: inside the table
                                   pin's own 2.38 fF to 92.16 fF
clock latency                      the arc holds the slice's tree (92.5 ps alone,  none
                                   96.1 ps flat at the top's slew)
uncertainty, common-path credit    none folded into the arcs; the top credits      none
                                   8.1 ps in both readings
wire from output buffer to pin     in the view's pin capacitance and arc           see below
=================================  ==============================================  ===========================

The difference came from flat timing, not from the view. The flat check
read each level's SPEF apart, so the timer gave the driver of a boundary net
only its own level's part of the net. The slice's output buffer
``output943`` then drove 0.6 fF with no wire to the top's register, where
the whole net holds 20.1 fF and 21.4 ps of wire. The arrivals at the top
register's D pin are given in the following table.

==============================  ===========  =========  ============
Reading                         Buffer load  Arrival    Hold slack
==============================  ===========  =========  ============
flat, each level's SPEF apart   0.6 fF       248.2 ps   -7.1 ps
top through the fast view       20.1 fF      283.0 ps   +32.5 ps
flat, boundary nets whole       20.1 fF      282.4 ps   +32.2 ps
==============================  ===========  =========  ============

The 8.5 ps recorded for release 1.0 set the view's clock-to-output at the
top's load against the flat path at 0.6 fF. The view agrees with whole-net
flat timing on this path within 0.6 ps.

3 Fix
=====

``scripts/flat_spef.py`` joins the slice and top SPEFs of a corner into one
file, in which each of the 5,052 boundary nets is whole under the top's
name. The flat check reads it and fails a report with any partially
annotated driver (was 5,052). The views, the slice layout and the top layout
are unchanged: the cause was in the check, and every boundary pin already
keeps through the views more hold slack than the views hide anywhere
(section 4), so a new top layout or a hold ECO on the routed top would
change no path. The stub that the old check left out is now annotated, so
no bound on it is needed. The flat results are given in the following
table, base and ECO alike.

=====================  ====================  ====================  ====================
Figure                 Before, base          After, base           After, ECO
=====================  ====================  ====================  ====================
setup, SS, func        +34.2 ps              +30.9 ps              +17.7 ps
setup, FF, func        +251.2 ps             +248.4 ps             +248.4 ps
hold, SS               +2.2 ps               +5.5 ps               +5.5 ps
hold, FF               -7.1 ps               +7.9 ps               +7.9 ps
boundary hold, FF      -7.1 ps               +14.2 ps              +14.3 ps
boundary setup, SS     +80.5 ps              +30.9 ps              +28.6 ps
partial drivers        5,052                 0                     0
drivers without        98                    110                   110
parasitics
=====================  ====================  ====================  ====================

Shift gives the same hold figures and setup of +788.1 ps (SS) and
+833.3 ps (FF) in the base. The 110 drivers without parasitics drive no
load; 12 of them are slice output buffers whose pins the top leaves open,
which the old reading counted as partial. Setup at SS falls 3.3 ps with the
top wire on boundary nets; it stays positive.

4 Correlation
=============

For every slice pin, the slack through the views (the top as its flow and
sign-off read it) was set against flat timing (the slack at the slice's port
buffer on the pin's net). A positive difference means that the views read
more slack than flat timing. 5,044 pins are timed in both readings and 16
in neither. The spread before and after the fix, base layouts, is given in
the following table. Func and shift give the same spreads.

===========================  ======================  ======================
Check, pins                  Before (split)          After (whole)
===========================  ======================  ======================
hold FF, inputs              -30.2 to +74.9 ps       -31.9 to +8.9 ps
hold FF, outputs             +2.9 to +95.4 ps        -18.9 to +3.1 ps
setup SS, inputs             -155.9 to -0.1 ps       -30.9 to +0.2 ps
setup SS, outputs            -167.6 to +1.1 ps       -15.0 to +4.2 ps
===========================  ======================  ======================

The ECO layouts after the fix give hold -31.9 to +8.9 ps and setup -30.9 to
+5.9 ps. The ten largest differences in hold at FF, func, before the fix
are given in the following table. Each is a slice output whose top wire
the split reading left out.

==============================  =========  =========  ==========
Pin                             Views      Flat       Difference
==============================  =========  =========  ==========
``u_slice2/fault_vpn[2]``       198.6      103.2      +95.4
``u_slice2/walk_req_entry[1]``  172.0      77.3       +94.7
``u_slice2/fault_vpn[18]``      182.9      91.9       +91.0
``u_slice2/fault_vpn[15]``      168.7      79.6       +89.1
``u_slice2/fault_vpn[20]``      189.5      100.5      +89.0
``u_slice2/fault_vpn[16]``      183.4      95.7       +87.7
``u_slice2/fault_vpn[29]``      188.5      101.7      +86.9
``u_slice2/xb_req_valid``       152.1      65.9       +86.2
``u_slice2/fault_vpn[9]``       197.4      111.4      +86.0
``u_slice2/stat_entries[3]``    152.3      66.7       +85.7
==============================  =========  =========  ==========

After the fix the ten largest are all inputs of the response flit on which
the views are pessimistic (``u_slice3/xb_rsp_flit[42]`` -31.9 ps,
``u_slice2/xb_rsp_flit[42]`` -31.1, then eight bits of slice 3 from -31.0
to -30.8 ps). The ten largest where the views read more hold slack than flat
are given in the following table.

==============================  =========  =========  ==========
Pin                             Views      Flat       Difference
==============================  =========  =========  ==========
``u_slice3/walk_rsp_ppn[8]``    298.9      289.9      +8.9
``u_slice3/walk_rsp_ppn[21]``   266.2      258.7      +7.5
``u_slice2/walk_rsp_ppn[8]``    254.6      247.8      +6.8
``u_slice3/cmd_vpn[2]``         295.2      290.0      +5.2
``u_slice2/walk_rsp_ppn[21]``   223.2      218.7      +4.5
``u_slice3/cmd_vpn[10]``        287.3      283.0      +4.3
``u_slice1/walk_rsp_ppn[8]``    176.2      172.1      +4.1
``u_slice3/cmd_vpn[24]``        264.6      261.1      +3.5
``u_slice3/cmd_vpn[33]``        271.3      268.0      +3.3
``u_slice2/cmd_vpn[10]``        227.2      224.0      +3.2
==============================  =========  =========  ==========

The remaining difference is one that a Liberty view cannot model. The walk
response and command buses reach all four slices, and the view gives each
slice pin a lumped capacitance (its wire and port buffer) where flat timing
sees that wire's resistance. The top's repeaters on those nets are slower
through the views, by 3.9 ps on the first repeater of ``walk_rsp_ppn[8]``,
and the difference grows along the chain of six repeaters.

5 Margin
========

The top's hold repair works through the views, so each boundary pin must
keep through them at least the most that the views hide on any pin: 8.9 ps
of hold and 4.2 ps of setup (5.9 ps in the ECO). The least boundary slack
through the views is 12.3 ps of hold at ``u_slice2/fab_req_flit[112]`` (flat
14.2 ps; ECO 13.2 and 14.3 ps) and 25.9 ps of setup at
``u_slice0/fab_rsp_ready`` (flat 30.9 ps). The routed top therefore meets the
margin without a change to its repair. ``make boundary-correlation`` judges
this on every run, and fails a later layout on which a pin keeps less; its
bad input shows it failing. The margin is a check, not a setting of the
repair, because the repair cannot hold one group of paths to a margin of its
own, and a global hold margin of 9 ps would add buffers to paths that do
not cross a boundary. Uncertainty, derates and port budgets are unchanged.

6 Not done
==========

The slice's views were not rewritten, since no cause was found in them. No
difference was traced for the input pins on which the views read up to
31.9 ps less hold slack than flat timing, since it is on the safe side.
