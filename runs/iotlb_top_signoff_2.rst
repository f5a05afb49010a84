.. ============================================================================
.. iotlb_top_signoff_2.rst : make signoff from a clean checkout
.. ============================================================================

=====================================
Run iotlb_top_signoff_2
=====================================

1 Run
=====

A clean checkout of commit 27dbce3, with an empty build folder, ran ``make
signoff JOBS=6 SIGNOFF_FLAGS=--record``. It rebuilt both levels from the
RTL to GDS (synthesis, the slice's stages, abstract and views, the top's
stages and GDS) in about 10 minutes, ran the whole sign-off of the slice
(``iotlb_slice_signoff_2``) and of the top, then the project's own checks
and their bad inputs. The whole target took 101 minutes. While the slice
was being judged, the checkout was brought forward to commit c0765d2, which
removes the clock slew row from the pending list, and while the top was
being judged to ff9e12d, which adds the hand-off targets and mends the flat
timing check. Neither is an input of the layout; the top's run read the
first and the own checks the second. The layout is that of ``iotlb_top_route_2``: its final DEF has the
SHA-1 of the working build's (5eec0c7d), so the stages repeat exactly.

2 Verdict
=========

Every check of the top that could run passed. The two open items are the
pending rows whose reason starts with 'tool:'::

    PASS  equiv        6 of 6 items passed, 382 s
    PASS  lvs          7 of 7 items passed, 401 s
    PASS  crossings    4 of 4 items passed, 520 s
    PASS  slack        42 of 42 items passed, 1271 s
    OPEN  power        0 of 1 items passed, 1308 s
            error run: power.macro_mw: fakeram7_64x256 must be a macro of
            the layout, with a power above zero [open: tool: ...]
    OPEN  ir           0 of 1 items passed, 1308 s
    PASS  gatesim      24 of 24 items passed, 2158 s
    PASS  clocks       16 of 16 items passed, 3198 s
    PASS  mutants      2 of 2 items passed, 3633 s
    PASS  drc          3 of 3 items passed, 3755 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF OPEN iotlb_top (not signed off): 26 passed; open: power, ir;
        not applicable: lock, frozen, antenna, rebuilt, faults, record

The own checks passed (scan shift through all 64 chains, targets of both
levels, flat timing, the four-state check) except the IR split, which then
still looked for the top's drop in the sign-off report, where the command
gives none. Every bad input failed as it must. The make target therefore
ended with an error.

3 Figures
=========

The main figures of the top are given in the following table.

==============================  ===============  ==================
Figure                          Value            Limit
==============================  ===============  ==================
setup slack, SS (func)          +27.4 ps         not negative
hold slack, FF (func)           +7.7 ps          not negative
clock skew at registers         25.8 ps
port skew                       15.3 ps
clock slew at registers (TT)    23.2 ps          60 ps
clock latency                   367 ps
mutants caught                  90%              limit of the command
control mutants caught          80%              limit of the command
DRC markers                     0 beyond the stock block's
placed top cells                62,048
cells of both levels            127,235
top cell area                   9,512 um2
==============================  ===============  ==================

4 Not met and not checked
=========================

The top's power and static drop were not judged by the command. The own
check that stands in for them found this layout's grid short: 3.21% on VDD
and 3.33% on VSS against 2.2%, worst at the walk cache, whose M4 rails met
one M5 strap a rail. ``iotlb_top_signoff_3`` records the grid that mends
it. The lock check needs the locked limits beside the checkout and had
nothing to compare here; the working build's runs compare it.
