.. ============================================================================
.. release_notes.rst : releases of the bridge, both revisions
.. ============================================================================

======================================
Sunrose IOTLB bridge: release notes
======================================

1 Releases
==========

Each release is named by the commit that holds its documents and records,
and by the commit whose clean checkout gave its figures. The repository
keeps no tags. The releases are given in the following table.

=======  ==================  ==================  =====================================
Release  Figures from        Documents end at    Verdict
=======  ==================  ==================  =====================================
1.4      a406744             this note           SIGNOFF PASS at every level; every own
                                                 check passes
1.3      0648e88             34e18db             SIGNOFF PASS at every level; one
                                                 own check fails (strip target)
1.2      af354e8, default    5fc4fe5             SIGNOFF PASS at every level; every own
         since 7396923                           check passes
1.1      53df867             e1783dc             SIGNOFF PASS at every level; every own
                                                 check passes
1.0      0a8dda5             6d37b6d             SIGNOFF PASS at every level; own flat
                                                 timing failed (hold -7.1 ps)
=======  ==================  ==================  =====================================

2 Release 1.4
=============

Release 1.4 mends the walk cache's view of a lookup taken in the last cycle
of a clear, in both revisions of the top, and lays out the top of both
revisions anew on a grid that leaves the M7 straps out of the column east
of the slices. Its figures come from one clean checkout of a406744 (run
record *Closing sign-off, release 1.4*). The slices are unchanged: base
slice ``final.def`` SHA-1 2aa36d03 and ECO slice ef097814, as in release
1.3. The tops are new: base top 9e0c32b2 and ECO top fabb5a13.

2.1 Changes against 1.3
-----------------------

The changes are given in the following table. The walk cache change has a
test of the testbench that fails on the RTL of release 1.3 in both
revisions (*Sunrose IOTLB bridge: testbench*, section 4).

==============================  ==============================================================
Change                          Effect
==============================  ==============================================================
walk cache set view             a lookup held off by a clear applies the write of its compare
                                cycle to its empty view, so a lookup in the clear's last
                                cycle no longer fills the way that the first fill after the
                                clear took (design review C9)
top grid                        no M7 strap in the 5.4 um east of the slices' edge, over the
                                die's height; the strip has no gcell over at the route
                                stage's global route (design review C10, R11)
==============================  ==============================================================

2.2 Before and after
--------------------

The figures are given in the following table, from the closing runs of the
two releases. The slices' figures are unchanged.

=========================================  ================  ================
Figure                                     Release 1.3       Release 1.4
=========================================  ================  ================
top setup, hold slack at sign-off          +21.5, +5.3 ps    +16.8, +4.3 ps
top hold buffers (at most 6,700)           5,394             4,731
strip gcells over at global route (die)    1 (25)            0 (32)
top standard-cell area                     8,703.8 um2       8,656.2 um2
power on the workload, TT                  257.5 mW          257.3 mW
static drop, VDD and VSS                   1.75%, 1.91%      2.11%, 1.91%
ECO top setup, hold slack at sign-off      +20.9, +4.6 ps    +17.9, +7.7 ps
ECO top cell area, power                   8,733.1 um2,      8,741.4 um2,
                                           251.3 mW          251.2 mW
ECO top patch: added, removed, moved       295, 72, 0        1,010, 3, 0
                                           (3 sized)         (18 sized)
=========================================  ================  ================

The top's drop on VDD rose by 0.36 points, to 0.09 points under its 2.2%
share: the M7 strap that the grid no longer places overhung the slices'
east edge and fed their M6 supply pins, and each slice's supply reads
about 6 mV lower. VSS, whose strap in the column lay outside the slices,
is unchanged. The base top's routed hold round at the slices' pins added
no cell: the slices' pins already kept 2.1 ps of hold above the round's
12 ps, and the router undid both of its rounds as gaining less than they
cost. The ECO top's round kept 724 hold pads and 11 slew buffers, the
pads on ends that meet hold too narrowly by the router's own rule for
coupling and variation.

2.3 Verdicts
------------

The verdict of each level's whole sign-off run in the closing run is given
in the following table.

========  =====  ==============================  ========  =======================
Revision  Level  Run                             Commit    Verdict
========  =====  ==============================  ========  =======================
base      slice  ``iotlb_slice_signoff_10``      a406744   SIGNOFF PASS, 28 passed
base      top    ``iotlb_top_signoff_12``        a406744   SIGNOFF PASS, 29 passed
eco       slice  ``iotlb_slice_eco_signoff_8``   a406744   SIGNOFF PASS, 29 passed
eco       top    ``iotlb_top_eco_signoff_9``     a406744   SIGNOFF PASS, 30 passed
========  =====  ==============================  ========  =======================

Own checks on the same layouts: flat timing of both revisions (base +15.1
ps setup, +5.6 ps hold at FF and +10.4 ps at SS; ECO +13.8, +8.1 and +20.4
ps), boundary correlation of both revisions (all eight tables; the least hold slack through the views at a slice pin 13.6 ps base and 22.1 ps ECO, against at most 7.5 ps that the views hide), scan shift through
every chain of both revisions, floorplan and scan targets, four-state
check, IR split, the ECO layout checks and every bad input pass, as do the
recovery targets (4,731 hold buffers, no strip gcell over).

2.4 Open items
--------------

The items that stay open in release 1.4 are given in the following table.
``signoff/pending`` is empty.

======================  ====================================================================
Item                    Reason
======================  ====================================================================
top drop on VDD         2.11% against the 2.2% share, 0.09 points of margin, since the
                        column east of the slices has no M7 strap
hold buffers            the slice's 1,971 not sorted by group; the link inputs remain the
                        top's largest group
AXI4-Lite acceptance    up to the second control edge after a core reset's assertion,
                        since the ready flags see the reset through a register
mutant survivors        base top 6 (an order of walk results that the interface leaves
                        free), 22 (needs over a million hits of one slice) and control 97
                        (equivalent at the ports); the ECO top leaves the same three
testbench limits        victim counter and bit judged by their advance only; the walk
                        cache compare stage's race seen at one offset of the sweep; a
                        lookup in a clear's second-to-last cycle not told from one in its
                        last at the ports
duplicated RTL          four copies of the set-view update; assertion arming repeated in
                        the slice
======================  ====================================================================

3 Release 1.3
=============

Release 1.3 mends six defects found after release 1.2, in the RTL of both
levels and in the ECO flow, and lays out both levels of both revisions
anew. Its figures come from the third closing run, in one clean checkout
of 0648e88 (run record *Closing sign-off 3, release 1.3*). The layouts are
base slice ``final.def`` SHA-1 2aa36d03, base top 6943408c, ECO slice
ef097814 and ECO top 82e34aa5. The first closing run, of fd8a659 (run
record *Closing sign-off, release 1.3*), left the ECO top without a
verdict; the second, of dd911d4 (run record *Closing sign-off 2, release
1.3*), signed off every level on the same slices and on tops without the
routed hold round, where boundary correlation failed on hold.

3.1 Changes against 1.2
-----------------------

The changes are given in the following table. Each functional change has a
test of the testbench that fails on the RTL of release 1.2 (*Sunrose IOTLB
bridge: testbench*, section 4), except the reset paths, which a zero-delay
simulation cannot show and which are judged in the RTL.

==============================  ==============================================================
Change                          Effect
==============================  ==============================================================
TLB fill way                    chosen as the fill writes, from the set's valid ways and the
                                page's way as the lookup read them with every later write
                                applied; misses of one set in flight fill different ways
walk cache fill way             the same for the walk slots; two walks of one index no longer
                                both fill way 0
clear after a core reset        a set every cycle while ``fabK_req_ready`` is low, also with
                                an invalidation written during it (260 cycles, not 490)
AXI4-Lite ready flags           take a registered copy of the synchronised core reset; the
                                port accepts nothing after the second control edge that
                                follows the assertion, and again at most 6 cycles after the
                                release
walk cache address and data     no longer held by the core reset's asynchronous net
``LINK_DISABLE`` (ECO top)      cleared two edges after a ``clk`` edge at which both reset
                                pins are low, each pin sampled by a synchroniser; a write is
                                applied one edge later from a flag that the core reset clears
ECO top hold repair             to the route stage's margin (10 ps), not 5 ps
ECO top routed repair           a round on the extracted wires after the incremental route
                                repairs setup to 5 ps without changing the clock tree: the
                                link fold's flat setup goes from -4.4 to +8.1 ps
top route stage                 hold repair keeps 20 ps of setup on the paths it pads; a
                                routed repair round after detailed routing keeps 12 ps more
                                hold at the slices' clock pins than the constraints (269
                                cells), which the ECO's routed round keeps as well
slice outline                   held at 187.056 x 109.080 um; the mended netlist takes 46.4%
                                of its core
floorplan check                 holds the slice's settings and layout to the specification's
                                targets, typed into the check
documents                       twelve rules that the interface page left open, and two
                                statements that were false
testbench                       each test sequence in a process of its own, so the bench
                                compiles in about 2 minutes, not 30; four checks for
                                surviving mutants
continuous integration          the six sign-off runs side by side; about 25 minutes
==============================  ==============================================================

3.2 Before and after
--------------------

The figures are given in the following table, from the closing runs of the
two releases.

=========================================  ================  ================
Figure                                     Release 1.2       Release 1.3
=========================================  ================  ================
slice setup, hold slack at sign-off        +16.8, +7.1 ps    +8.9, +8.9 ps
slice cell area, power                     4,008.1 um2,      4,108.7 um2,
                                           53.2 mW           53.4 mW
top setup, hold slack at sign-off          +32.5, +1.7 ps    +21.5, +5.3 ps
top hold buffers (at most 6,700)           4,893             5,394
strip gcells over at global route (die)    0 (39)            1 (25)
top standard-cell area                     8,632.9 um2       8,703.8 um2
power on the workload, TT                  256.9 mW          257.5 mW
static drop, VDD and VSS                   1.72%, 1.91%      1.75%, 1.91%
ECO top setup, hold slack at sign-off      +22.3, +1.7 ps    +20.9, +4.6 ps
ECO top cell area, power                   8,660.3 um2,      8,733.1 um2,
                                           252.3 mW          251.3 mW
ECO top patch: added, removed, moved       268, 20, 0        295, 72, 0
                                                             (3 sized)
ECO slice patch: added, removed, moved     48, 12, 0         65, 15, 0
=========================================  ================  ================

3.3 Verdicts
------------

The verdict of each level's whole sign-off run in the third closing run
is given in the following table.

========  =====  =============================  ========  =======================
Revision  Level  Run                            Commit    Verdict
========  =====  =============================  ========  =======================
base      slice  ``iotlb_slice_signoff_9``      0648e88   SIGNOFF PASS, 28 passed
base      top    ``iotlb_top_signoff_11``       0648e88   SIGNOFF PASS, 29 passed
eco       slice  ``iotlb_slice_eco_signoff_7``  0648e88   SIGNOFF PASS, 29 passed
eco       top    ``iotlb_top_eco_signoff_8``    0648e88   SIGNOFF PASS, 30 passed
========  =====  =============================  ========  =======================

Own checks on the same layouts: flat timing of both revisions (base +30.5
ps setup, +4.6 ps hold at FF and +5.1 ps at SS; ECO +8.1, +5.0 and +5.2
ps), boundary correlation of both revisions (all eight tables; the least
hold slack through the views at a slice pin 15.6 ps base and 14.2 ps ECO,
against at most 10.2 ps that the views hide), scan shift through every
chain of both revisions, floorplan and scan targets, four-state check, IR
split, the ECO layout checks (grid, macros, no cell moved, new flip-flops
on leaf nets and chains) and every bad input pass, as do 5,394 hold buffers
against the recovery target. The strip's recovery target is missed by one
gcell, over by one track.

3.4 Open items
--------------

The items that stay open in release 1.3 are given in the following table.
The strip target stands in ``signoff/pending`` as a row of the project's
own checks.

======================  ====================================================================
Item                    Reason
======================  ====================================================================
strip target            1 gcell over by one track at the route stage's global route
                        (197.5, 260.2 um, under an M7 strap 5 um east of the slices' pin
                        edge), 25 in the die; ``make recovery-targets`` fails; more rounds
                        of the global router (100 against 50) end on the same count
hold buffers            top 5,394 (4,893 in 1.2), slice 1,971 (1,707), the slice's not
                        sorted by group; the link inputs remain the largest group
AXI4-Lite acceptance    up to the second control edge after a core reset's assertion,
                        since the ready flags see the reset through a register
mutant survivors        base top 6 (an order of walk results that the interface leaves
                        free), 22 (needs over a million hits of one slice) and control 97
                        (equivalent at the ports); the ECO top leaves the same three
testbench limits        victim counter and bit judged by their advance only; the walk
                        cache compare stage's race seen at one offset of the sweep
duplicated RTL          four copies of the set-view update; assertion arming repeated in
                        the slice
======================  ====================================================================

4 Release 1.2
=============

Release 1.2 recovers the top's hold buffers, area and power at their
causes. Its flow setting, the top's hold recovery, passed the closing
``make signoff TOP_HOLD_RECOVERY=1`` in a clean checkout of af354e8 (run
record *Closing sign-off, release 1.2*) and is the default since commit
7396923, which changes nothing else in the build; ``make
TOP_HOLD_RECOVERY=0`` builds release 1.1's layouts. The recovery leaves the
function, the tests, the constraints, the budgets, uncertainty and derates
as they are, and the slices' layouts too (base slice ``final.def`` SHA-1
8086145a, ECO slice 706a703b); the tops' are f2bfb51a (base) and d93b1d45
(ECO).

4.1 Changes against 1.1
-----------------------

The changes are given in the following table.

==============================  ==============================================================
Change                          Effect
==============================  ==============================================================
chains by clock gate            each of the 24 chains runs through one gate's flip-flops
                                before the next gate's (45 hops between gates); the scan
                                hops between gates take 46 hold buffers against 7,412
clock nets on M5 to M7          the port registers lie within 13 ps of the mean arrival once
                                routed (the sign-off's port skew reads 10.8 ps)
hold cells in the route stage   one cell pads an end where two or three plain buffers did;
                                the route stage repairs to 10 ps
own scripts                     hold buffers by path group, the clock tree's levels, latency
                                and shared paths, and the recovery targets
boundary correlation reading    each slice pin is read by the worst path through it, from the
                                timer's path search; the pin's slack property, read before,
                                stood up to 35 ps off that path in both directions on the
                                recovery's layouts. Flat pins are searched in groups, and the
                                largest hidden amount is exact. The margin is unchanged
==============================  ==============================================================

4.2 Before and after
--------------------

The figures of the top are given in the following table, from the closing
runs of the two releases (record *Closing sign-off, release 1.2*) and, for
hold buffers, tree and strip, the record *Run iotlb_top_recovery_1* and the
recovery targets of the closing run.

=========================================  ================  ================
Figure                                     Release 1.1       Release 1.2
=========================================  ================  ================
hold buffers (at most 6,700)               13,405            4,893
scan hops into another gate's branch       7,412             46
link inputs to receive buffers             1,175             2,260
placed cells (command's count)             59,544            51,342
standard-cell area                         9,279.7 um2       8,632.9 um2
power on the workload, TT                  258.1 mW          256.9 mW
strip gcells over at global route (die)    9 (44)            0 (39)
tree levels, mean latency at SS            10 to 11, 375 ps  10 to 11, 400 ps
setup, hold slack at sign-off              +25.0, +6.7 ps    +32.5, +1.7 ps
static drop, VDD and VSS                   1.77%, 1.91%      1.72%, 1.91%
ECO top setup, hold slack at sign-off      +24.1, +8.0 ps    +22.3, +1.7 ps
ECO top cell area, power                   9,307.4 um2,      8,660.3 um2,
                                           253.5 mW          252.3 mW
ECO top patch: added, removed, moved       270, 20, 0        268, 20, 0
=========================================  ================  ================

4.3 Verdicts
------------

The verdict of each level's whole sign-off run in the clean checkout of
af354e8, and of its release run, is given in the following table.

========  =====  =============================  ============  =======================
Revision  Level  Run                            Verdict       Release run
========  =====  =============================  ============  =======================
base      slice  ``iotlb_slice_signoff_6``      SIGNOFF PASS  SIGNOFF PASS, 29 passed
base      top    ``iotlb_top_signoff_8``        SIGNOFF PASS  SIGNOFF PASS, 30 passed
eco       slice  ``iotlb_slice_eco_signoff_4``  SIGNOFF PASS  SIGNOFF PASS, 30 passed
eco       top    ``iotlb_top_eco_signoff_5``    SIGNOFF PASS  SIGNOFF PASS, 31 passed
========  =====  =============================  ============  =======================

Every own check passes, and each bad input fails as it must: scan shift
through every chain, floorplan and scan targets, recovery targets, flat
timing and boundary correlation of both revisions, IR split, four-state
check and the ECO layout checks. The closing run ran once, with no restart
and nothing beside it. ``make handoff handoff-check`` passed for both
revisions and levels, and ``make clock-insertion`` for both revisions, in
the clean checkout of 7396923 on the same layouts (*Sunrose IOTLB bridge:
integration*). The four release runs ran in that checkout, the two tops
side by side alone, and each gave SIGNOFF PASS.

4.4 Open items
--------------

The items that stay open in release 1.2 are given in the following table.
``signoff/pending`` is empty.

======================  ====================================================================
Item                    Reason
======================  ====================================================================
hold at FF              +1.7 ps at both tops, on the walk cache's address input, timed by
                        the macro's single typical view; it passes, thinly
clock tree              not redesigned: 10 to 11 levels, 25 ps longer at SS than in 1.1
link input padding      2,260 hold buffers against 1,175 in 1.1, cause not traced
slice hold buffers      1,707, counted but not sorted by group
control mutants         ECO slice mutant 106 survives; the tops' four control survivors
                        were not answered
assertion arming        the slice repeats one arming block in four modules
======================  ====================================================================

5 Release 1.1
=============

5.1 Changes against 1.0
-----------------------

Release 1.1 keeps every layout of release 1.0 (base slice ``final.def``
SHA-1 8086145a, base top eaa403ce, ECO slice 706a703b, ECO top 1f8ee215)
and changes the checks, the testbench and the ECO configuration, as given
in the following table.

==============================  ==============================================================
Change                          Effect
==============================  ==============================================================
flat timing reads each          the hold miss of 7.1 ps at FF of release 1.0 came from the
boundary net whole              check, which gave each boundary net's driver only its own
                                level's wire; read whole, hold is +7.9 ps and setup +30.9 ps
                                in the base (run record *Boundary timing, views against flat*)
boundary correlation            slack at every slice pin through the views against flat
                                timing; the views read -31.9 to +8.9 ps more hold slack, and
                                every pin keeps at least 12.3 ps through them
flat timing of the ECO          both ECO levels flat: setup +17.7 ps, hold +7.9 ps
revision
replay beside a full buffer     the specification states 74 flits per 100 cycles for it; the
macro                           test catches slice mutant 93 (control mutants 20 of 20)
top ECO frozen layers           the command holds M8, V7, M9 and V8 to the base; the own ECO
                                check compares the grid on the layers that carry signals
clock insertion                 reads the hand-off's parasitics whole; figures unchanged
==============================  ==============================================================

5.2 Verdicts
------------

The verdict of each level's whole sign-off run in the clean checkout of
53df867 is given in the following table (run record *Closing sign-off,
release 1.1*). The timing, drop, power and cell figures are those of
release 1.0, since the layouts are the same.

========  =====  =============================  ============  =======================
Revision  Level  Run                            Verdict       Release run
========  =====  =============================  ============  =======================
base      slice  ``iotlb_slice_signoff_5``      SIGNOFF PASS  SIGNOFF PASS, 28 passed
base      top    ``iotlb_top_signoff_6``        SIGNOFF PASS  stopped, no verdict
eco       slice  ``iotlb_slice_eco_signoff_3``  SIGNOFF PASS  SIGNOFF PASS, 29 passed
eco       top    ``iotlb_top_eco_signoff_3``    SIGNOFF PASS  stopped, no verdict
========  =====  =============================  ============  =======================

Every own check passes, flat timing of both revisions among them, and each
bad input fails as it must. The two top runs of the first ``make signoff``
were stopped by the kernel's out-of-memory killer, with the tops' release
runs beside them, and were run again in the same checkout with the
Makefile's command lines. The tops' release runs were then stopped by hand
after their first eight and ten checks had passed, so that the closing runs
could end within the session.

5.3 Open items
--------------

The items that stay open in release 1.1 are given in the following table.
``signoff/pending`` holds the first.

======================  ====================================================================
Item                    Reason
======================  ====================================================================
strip overflow (R11)    9 strip gcells over by one track at global route, 44 in the die;
                        the detailed router clears them; unchanged
top release runs        stopped before their end, no verdict
control mutants         ECO slice mutant 106 survives; the tops' four control survivors
                        were not answered
assertion arming        the slice repeats one arming block in four modules
======================  ====================================================================

6 Release 1.0
=============

Release 1.0 delivers the bridge top ``iotlb_top`` with its four slice
partitions ``iotlb_slice`` in two revisions, built from commit 0a8dda5 and
judged by the closing ``make signoff`` from a clean checkout of that
commit. Its documents and records end at commit 6d37b6d.

6.1 Revisions
-------------

The base revision is the RTL of the freeze (commit 1552e72). The eco
revision adds the slice ECO (hits of a faulted stream wait; ``eco/iotlb_slice/``)
in each of the four slices, and the top ECO (link-disable register, fold of a
disabled link onto its pair, links-drained flag; ``eco/iotlb_top/``).

The revisions and the verdict of each level's whole sign-off run are given
in the following table.

========  =====  =============================  ============
Revision  Level  Run                            Verdict
========  =====  =============================  ============
base      slice  ``iotlb_slice_signoff_4``      SIGNOFF PASS
base      top    ``iotlb_top_signoff_5``        SIGNOFF PASS
eco       slice  ``iotlb_slice_eco_signoff_2``  SIGNOFF PASS
eco       top    ``iotlb_top_eco_signoff_2``    SIGNOFF PASS
========  =====  =============================  ============

Both revisions sign off at both levels by the sign-off command, in the
clean-checkout run of the run record *Closing sign-off, release 1.0*. The
ECO patches are spliced into the routed bases: the slice's adds 46 gates,
one flip-flop and one buffer, removes 12 cells and moves none; the top's adds
270 cells (22 flip-flops) and removes 20. The project's own flat timing of
the base top reads a hold miss of 7.1 ps at the fast corner on one
slice-to-top path, which the slice's timing view hides; it is listed below.

6.2 Hand-off views
------------------

``make handoff`` builds the views of each level of each revision into
``build/handoff_rev/views/REVISION/LEVEL/`` with a manifest, and ``make
handoff-check`` checks them (``make handoff-check-bad`` shows it failing on
planted faults). The views are given in the following table.

==========================  ==============================================  ==========================
View                        Files                                           Target
==========================  ==============================================  ==========================
layout                      ``LEVEL.gds``                                   ``make handoff``
abstract                    ``LEVEL.lef``                                   ``make handoff``
timing, per mode and        ``LEVEL_MODE_CORNER.lib`` (func, shift; slow,   ``make handoff``
corner                      typ, fast)
netlist                     ``LEVEL.v``                                     ``make handoff``
parasitics, per corner      ``LEVEL_SS.spef``, ``_TT``, ``_FF``             ``make handoff``
constraints, per mode       ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``         ``make handoff``
manifest                    ``MANIFEST.txt`` (SHA-256, revision, level,     ``make handoff-check``
                            view, mode, corner, source database, commit)
clock insertion             ``build/handoff_rev/clock/REVISION/``           ``make clock-insertion``
==========================  ==============================================  ==========================

The hand-off of the clean checkout of 8e19cb8 passed ``make handoff-check`` for both
revisions and both levels, and ``make handoff-check-bad`` failed each planted
fault. *Sunrose IOTLB bridge: integration* gives the chip team the clocks,
resets, scan, supply, pins and the link-disable rules.

6.3 Open items
--------------

The items that stay open in this release are given in the following table,
each with its reason. ``signoff/pending`` holds the first two with their
figures.

====================  ======================================================================================================================================================================================================================================================================================================
Item                  Reason
====================  ======================================================================================================================================================================================================================================================================================================
flat hold, base top   -7.1 ps at FF from ``u_slice1`` ``stat_entries[4]`` into ``u_core_regs.slice_entries[9]`` (own flat timing check); the slice's fast view gives 8.5 ps more clock-to-output than the flat netlist, so repair and sign-off did not see it; a new top layout with boundary hold repaired flat was not run
strip overflow (R11)  9 strip gcells over by one track at global route, 44 in the die; the detailed router clears them
release runs          ``signoff run --release`` in the clean checkout of 0a8dda5, after the closing run: both slices gave SIGNOFF PASS (base 28 passed, ECO 29 passed); the two top runs had not ended when this note was written and have no verdict
ECO hand-off figures  ``make handoff`` and the ECO clock insertion were not run again on the ECO layouts of 0a8dda5
assertion arming      the slice repeats one arming block in four modules (next RTL revision)
slice mutant 93       a hit also written into a free buffer slot survives the bench
====================  ======================================================================================================================================================================================================================================================================================================
