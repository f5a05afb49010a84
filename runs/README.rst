.. ============================================================================
.. README.rst : table of the deciding runs
.. ============================================================================

=====================
Runs
=====================

1 Table
=======

Each run that decided something is listed in the following table, with a
record of its own beside this page. Slack is at the slow corner with the
specification's uncertainty and derates. A dash marks a figure that the
stage does not produce.

=========================  =====  ====================  =========  ========  =========  ============  ===  ================
Run                        Level  Stage reached         WNS (ps)   TNS (ps)  Hold (ps)  Overflow      DRC  Cell area (um2)
=========================  =====  ====================  =========  ========  =========  ============  ===  ================
iotlb_slice_place_1        slice  placed, ideal clock   +48.7      0         -10.8 (1)  \-            \-   3,846
iotlb_slice_route_1        slice  routed, sign-off      +5.8 (2)   0         +9.0 (2)   \-            0    10,036 (10)
iotlb_slice_signoff_1      slice  whole sign-off        +16.8 (2)  0         +7.1 (2)   \-            0    4,008
iotlb_slice_signoff_2      slice  whole sign-off, PASS  +16.8 (2)  0         +7.1 (2)   \-            0    4,008
iotlb_top_route_1          top    routed, GDS           +29.0 (4)  0         +9.0 (4)   36, strip 1   0    9,442
iotlb_top_signoff_1        top    whole sign-off, FAIL  +29.0 (4)  0         +9.0 (4)   36, strip 1   \-   9,442
iotlb_top_route_2          top    routed, GDS           +27.4 (4)  0         +7.7 (4)   49, strip 13  0    9,512
iotlb_top_signoff_2        top    whole sign-off, OPEN  +27.4 (4)  0         +7.7 (4)   49, strip 13  0    9,512
iotlb_top_signoff_3        top    whole sign-off, OPEN  +27.7 (4)  0         +7.9 (4)   49, strip 13  0    9,512
iotlb_top_groute_1         top    global route          +50.6 (3)  0         -7.8 (1)   37, strip 0   \-   8,851
iotlb_top_groute_2         top    global route          +62.2 (3)  0         -8.0 (1)   28, strip 0   \-   8,810
iotlb_top_groute_3         top    global route          +54.1 (3)  0         -8.0 (1)   11, strip 0   \-   8,819
iotlb_top_groute_4         top    global route          +89.3 (3)  0         -7.8 (1)   15, strip 1   \-   7,755
iotlb_top_groute_5         top    global route, trials  +38.1 (5)  0         +5.0 (5)   50, strip 7   \-   9,299
iotlb_top_groute_6         top    routed (6)            +30.3 (4)  0         +7.9 (4)   45, strip 0   0    9,459
iotlb_top_groute_7         top    routed (6)            +29.9 (4)  0         +1.3 (4)   37, strip 0   0    9,371
iotlb_top_ir_1             top    power and drop only   \-         \-        \-         \-            \-   \- (11)
iotlb_top_route_3          top    routed, GDS           +22.3 (8)  0         +7.6 (8)   44, strip 9   0    9,280
iotlb_slice_eco_1          slice  ECO, routed           +6.0 (2)   0         \-         \-            \-   \- (12)
iotlb_top_eco_1            top    ECO, routed           -57.4 (4)  \-        +6.9 (4)   \-            \-   \- (12)
iotlb_slice_signoff_3      slice  whole sign-off, PASS  +16.8 (2)  0         +7.1 (2)   \-            0    4,008
iotlb_top_signoff_4        top    whole sign-off, PASS  +25.0 (4)  0         +6.7 (4)   44, strip 9   0    9,280
iotlb_slice_eco_signoff_1  slice  whole sign-off, PASS  +3.6 (2)   0         +6.5 (2)   \-            0    \- (12)
iotlb_top_eco_signoff_1    top    whole sign-off, FAIL  -43.0 (4)  -83.3     not read   \-            0    \- (12)
iotlb_slice_eco_2          slice  ECO, routed           +16.3 (8)  0         +4.4 (8)   \-            0    4,012
iotlb_top_eco_2            top    ECO, routed           +18.3 (8)  0         +7.7 (8)   \-            0    9,307
iotlb_slice_signoff_4      slice  whole sign-off, PASS  +16.8 (2)  0         +7.1 (2)   \-            0    4,008
iotlb_top_signoff_5        top    whole sign-off, PASS  +25.0 (4)  0         +6.7 (4)   44, strip 9   0    9,280
iotlb_slice_eco_signoff_2  slice  whole sign-off, PASS  +16.8 (2)  0         +7.1 (2)   \-            0    4,012
iotlb_top_eco_signoff_2    top    whole sign-off, PASS  +24.1 (4)  0         +8.0 (4)   \-            0    9,307
iotlb_top_flat_1           both   flat, own check       +30.9 (9)  0         +7.9 (9)   \-            \-   9,280 and 4,008
iotlb_slice_signoff_5      slice  whole sign-off, PASS  +16.8 (2)  0         +7.1 (2)   \-            0    4,008
iotlb_top_signoff_6        top    whole sign-off, PASS  +25.0 (4)  0         +6.7 (4)   44, strip 9   0    9,280
iotlb_slice_eco_signoff_3  slice  whole sign-off, PASS  +16.8 (2)  0         +7.1 (2)   \-            0    4,012
iotlb_top_eco_signoff_3    top    whole sign-off, PASS  +24.1 (4)  0         +8.0 (4)   \-            0    9,307
iotlb_top_recovery_1       top    routed, trials        +32.5 (4)  0         +1.7 (4)   39, strip 0   0    8,633
iotlb_top_signoff_7        top    whole sign-off (13)   +32.5 (4)  0         +1.7 (4)   39, strip 0   0    8,633
iotlb_top_eco_signoff_4    top    whole sign-off (13)   +22.3 (4)  0         +1.7 (4)   \-            0    8,660
iotlb_slice_signoff_6      slice  whole sign-off, PASS  +16.8 (2)  0         +7.1 (2)   \-            0    4,008
iotlb_top_signoff_8        top    whole sign-off, PASS  +32.5 (4)  0         +1.7 (4)   39, strip 0   0    8,633
iotlb_slice_eco_signoff_4  slice  whole sign-off, PASS  +16.8 (2)  0         +7.1 (2)   \-            0    4,012
iotlb_top_eco_signoff_5    top    whole sign-off, PASS  +22.3 (4)  0         +1.7 (4)   \-            0    8,660
iotlb_slice_release_1      slice  release bars, PASS    +16.8 (2)  0         +7.1 (2)   \-            0    4,008
iotlb_top_release_1        top    release bars, PASS    +32.5 (4)  0         +1.7 (4)   39, strip 0   0    8,633
iotlb_slice_eco_release_1  slice  release bars, PASS    +16.8 (2)  0         +7.1 (2)   \-            0    4,012
iotlb_top_eco_release_1    top    release bars, PASS    +22.3 (4)  0         +1.7 (4)   \-            0    8,660
iotlb_top_route_4          top    routed, timing (14)   +0.2 (4)   0         +3.5 (4)   22, strip 1   0    8,819
iotlb_slice_layout_1       both   routed, trials (15)   +67.5 (4)  0         +4.9 (4)   4, strip 0    0    8,671
iotlb_top_route_5          top    routed, timing (16)   +23.7 (8)  0         +8.2 (8)   20, strip 0   0    \-
iotlb_slice_signoff_7      slice  whole sign-off, PASS  +8.9 (2)   0         +8.9 (2)   \-            0    4,109
iotlb_top_signoff_9        top    whole sign-off, PASS  +21.5 (4)  0         +3.7 (4)   25, strip 1   0    8,689
iotlb_slice_eco_signoff_5  slice  whole sign-off, PASS  +9.0 (2)   0         +8.9 (2)   \-            0    4,114
iotlb_top_eco_signoff_6    top    whole sign-off, FAIL  +8.1 (4)   0         +4.1 (4)   \-            0    \- (17)
iotlb_slice_signoff_8      slice  whole sign-off, PASS  +8.9 (2)   0         +8.9 (2)   \-            0    4,109
iotlb_top_signoff_10       top    whole sign-off, PASS  +21.5 (4)  0         +3.7 (4)   25, strip 1   0    8,689
iotlb_slice_eco_signoff_6  slice  whole sign-off, PASS  +9.0 (2)   0         +8.9 (2)   \-            0    4,114
iotlb_top_eco_signoff_7    top    whole sign-off, PASS  +22.5 (4)  0         +4.6 (4)   \-            0    8,724
iotlb_top_route_6          top    routed, trial (18)    +10.9 (8)  0         +9.8 (8)   25, strip 1   0    \-
iotlb_slice_signoff_9      slice  whole sign-off, PASS  +8.9 (2)   0         +8.9 (2)   \-            0    4,109
iotlb_top_signoff_11       top    whole sign-off, PASS  +21.5 (4)  0         +5.3 (4)   25, strip 1   0    8,704
iotlb_slice_eco_signoff_7  slice  whole sign-off, PASS  +9.0 (2)   0         +8.9 (2)   \-            0    4,114
iotlb_top_eco_signoff_8    top    whole sign-off, PASS  +20.9 (4)  0         +4.6 (4)   \-            0    8,733
iotlb_top_route_7          top    routed, trials (19)   +11.0 (8)  0         +5.5 (8)   32, strip 0   0    \-
iotlb_slice_signoff_10     slice  whole sign-off, PASS  +8.9 (2)   0         +8.9 (2)   \-            0    4,109
iotlb_top_signoff_12       top    whole sign-off, PASS  +16.8 (4)  0         +4.3 (4)   32, strip 0   0    8,656
iotlb_slice_eco_signoff_8  slice  whole sign-off, PASS  +9.0 (2)   0         +8.9 (2)   \-            0    4,114
iotlb_top_eco_signoff_9    top    whole sign-off, PASS  +17.9 (4)  0         +7.7 (4)   \-            0    8,741
=========================  =====  ====================  =========  ========  =========  ============  ===  ================

(1) Before the clock tree and hold repair.

(2) Sign-off's slack check on the routed database, with extracted wires; the
macros' paths rest on their single-corner views and are estimates.

(3) Placed slack; slack on the global routes is +20.7, +54.0, +58.2 and
+51.4 ps. The slices are timed by views of their placed stage, so every
figure through a slice pin is an estimate.

(4) Sign-off's slack check on the routed top; the slices are timed by their
routed views and the walk cache by its single-corner view, so paths through
them are estimates. The overflow is at global route; detailed routing ended
with no violation.

(5) Slack of the route stage on the global routes, setup at the slow corner
and hold at the fast one, for the SLVT tree; the run is a set of trials,
none of them routed.

(6) Routed and given sign-off's slack check only, on the grid before commit
a9f5c47. On the grid of that commit the kept flow leaves 9 gcells of the
strip over and 44 in the die.

(7) Power and drop checks only, on the grid of each trial; record
``iotlb_top_ir_1``.

(8) Slack of the router on extracted wires, in the stage itself; sign-off's
figures on the same layouts are those of the whole sign-off rows.

(9) Own flat timing of both levels, each boundary net read whole; the same
check read -7.1 ps of hold before (record ``iotlb_top_flat_1``).

(10) The design area of the router's report, cells and macros together; the
run recorded no standard-cell area.

(11) Power and drop checks only, on the grid of each trial; no cell area
was recorded.

(12) The run recorded only the cells that the ECO added or the placed cell
count, and its layout was replaced before a cell area was read.

(13) In the working tree, on the layouts of the top's hold recovery: every
check that such a run can judge passed; levels and record failed, as they
must there (the slices' runs had judged an earlier GDS, and the recovery
moves recorded figures), and the ECO top's power and drop did not run for
the same reason. The recovery row gives the kept trial, the sign-off's
slack of the same layout.

The cell area is the placed standard-cell area in um2, fill, decap and
macros aside, as the sign-off's placement check or the router's report
gives it for the run's layout.

The rows ``iotlb_slice_signoff_3`` to ``iotlb_top_eco_signoff_1`` are the
closing ``make signoff`` at 8e19cb8, recorded in ``make_signoff_1.rst``; the
four rows after them are that of 0a8dda5, recorded in ``make_signoff_2.rst``,
the four after them that of 53df867 (release 1.1), recorded in
``make_signoff_3.rst``, on the same layouts, and the last four that of
af354e8 with the top's hold recovery on (release 1.2), recorded in
``make_signoff_4.rst``, on the layouts of ``iotlb_top_recovery_1``. The
four ``release_1`` rows are ``signoff run --release`` on the same layouts in
the clean checkout of 7396923, recorded in section 6 of the same record. The
base layouts of the two are the same, and so are their figures. The ECO top
of 0a8dda5 was not read at global route (dash).

(14) The first layout of the mended RTL (4f0dba2): the slices' runs passed
every check up to ``routing`` before the run was stopped; the top's and the
ECO top's figures are sign-off's timing checks alone (``--only``).

(15) Trial A of the record, whose slice ECO patch failed; trial B's slice
failed setup (-8.5 ps). The figures are trial A's top.

(16) The route stage's own slack; sign-off's slack check on the ECO top
read +20.6 ps of setup and +5.4 ps of hold. No cell area was read.

(17) The closing run's ECO top run failed ``frozen`` on five flip-flops
missing from its exception list and was stopped by the kernel's
out-of-memory killer; the row is its run again at 84de865 on the same
layout, which failed routing (its router stopped by the same out-of-memory
event) and levels (the slice run copied beside it was not taken); 28 checks
passed. Slack is from its timing reports.

The four rows ``iotlb_slice_signoff_7`` to ``iotlb_top_eco_signoff_6`` are
the closing ``make signoff`` of fd8a659 (release 1.3), recorded in
``make_signoff_5.rst``.

The four rows ``iotlb_slice_signoff_8`` to ``iotlb_top_eco_signoff_7`` are
the second closing run of release 1.3, in one clean checkout, recorded in
``make_signoff_6.rst``: the base slice's run at 4d5d075, the others at
dd911d4, which adds the top ECO's routed repair round. The base top's and
the ECO top's rows are their runs again there, after a first run of each
failed for reasons of the run (a router stopped for memory, a slice GDS
rebuilt after its run).

The four rows ``iotlb_slice_signoff_9`` to ``iotlb_top_eco_signoff_8`` are
the third closing run of release 1.3, in one clean checkout of 0648e88,
recorded in ``make_signoff_7.rst``: the slices' layouts of the second
closing run, and tops whose route stage and ECO end with a routed repair
round that keeps 12 ps more hold at the slices' pins.

(18) The trial of the routed hold round in a working copy of 2240bcc, on
the second closing run's slices; its two top layouts are those of the
third closing run byte for byte. Its own checks are given in
``make_signoff_7.rst``, section 5.2; no cell area was read.

(19) Five grid trials on the walk cache's mend (77eec4c) and release 1.3's
slices, each routed through the route stage; the figures are the kept
trial's (commit 60963c0), whose layout the closing run of release 1.4
rebuilds. No cell area was read.

The four rows ``iotlb_slice_signoff_10`` to ``iotlb_top_eco_signoff_9`` are
the closing run of release 1.4, in one clean checkout of a406744, recorded
in ``make_signoff_8.rst``: the slices' layouts of release 1.3 and tops on
the walk cache's mend and the grid without M7 straps in the column east of
the slices.
