.. ============================================================================
.. iotlb_top_signoff_3.rst : top grid for the drop share, whole sign-off
.. ============================================================================

=====================================
Run iotlb_top_signoff_3
=====================================

1 Run
=====

The top's grid was strengthened (flow commit c1fdfc3) and the top rebuilt
from its grid stage to GDS with ``make top-gds`` (six threads, 76 s). The
netlist, placement script, tree and routing scripts are those of
``iotlb_top_route_2``. The layout was then judged by two whole runs of
``signoff run signoff/iotlb_top.toml`` in the working build: the first with
eight jobs and ``--record`` at commit 18c53f5, the second with twelve jobs
at commit e61a1ee, which compared its figures with that record. The slice's
own whole run ``iotlb_slice_signoff_2`` was repeated in between, with the
same verdict (SIGNOFF PASS, 28 checks).

2 Cause and fix
===============

The own power and drop check (``make top-power``), which stands in for the
command at the top, found the grid of ``iotlb_top_route_2`` short of the
top's 2.2% share::

    FAIL VDD worst drop  22.47 mV   3.21 %  at most 2.2 %
         worst pin: walk cache way 0 at (338.98, 31.15)
    FAIL VSS worst drop  23.31 mV   3.33 %  at most 2.2 %

The walk cache macro is 16.7 um wide, so the top's M5 straps at a 10.8 um
pitch crossed it once a rail and fed its M4 rails through three or four
vias. The M8 and M9 mesh, each rail every 25 um, left the slices' supply
pins 2.5% below the supply at their measured 53.2 mW each. Three changes
were made:

- M8 and M9 carry each rail every 12.5 um, at the same 1.6 um width that
  the deck passed before. They carry no signal, so no track is lost.
- The walk cache gets its own M5 straps every 2.16 um, 3 um clear of its
  pin edge, joined to M4 below and M6 above.
- Each bump feeds its M9 strap at seven points 2.5 um apart, along the
  16 um of its pad, instead of at its centre alone. The source list of
  ``signoff/iotlb_top.toml`` is copied from the grid stage's report, now
  437 points a rail.

3 Results
=========

The results against ``iotlb_top_route_2`` are given in the following table.
The drop figures come from ``make top-power`` at a vectorless activity of
0.2 toggles a cycle, with the slices at their measured power and each walk
cache macro at 3 mW.

==================================  ================  ================  ============
Figure                              route_2           this run          Target
==================================  ================  ================  ============
static drop, VDD                    3.21%             2.11%             2.2%
static drop, VSS                    3.33%             1.77%             2.2%
both levels, with the slice 0.61%   3.94%             2.72%             3%
top power (estimate)                263.0 mW          263.1 mW
setup slack, sign-off (func, SS)    +27.4 ps          +27.7 ps          0 or better
hold slack, sign-off (func, FF)     +7.7 ps           +7.9 ps           0 or better
router violations after routing     0                 0                 0
DRC markers beyond the stock        0                 0                 0
==================================  ================  ================  ============

The worst pin is now a link input buffer in the rows between the last M6
strap (y 229.9 um) and the notch (y 236 um), which only M5 straps feed. At
an activity of 0.5 the drop there would be 4.67% on VDD, so the figure rests
on the activity assumed.

4 Verdicts
==========

The first whole run passed every check but one besides the two rows of the
pending list::

    PASS  grid         7 of 7 items passed, 87 s
    PASS  lvs          7 of 7 items passed, 396 s
    PASS  slack        42 of 42 items passed, 590 s
    OPEN  power        0 of 1 items passed, 1698 s
    OPEN  ir           0 of 1 items passed, 1698 s
    PASS  clocks       16 of 16 items passed, 2257 s
    PASS  mutants      2 of 2 items passed, 2766 s
    PASS  drc          3 of 3 items passed, 2844 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail iotlb_slice: no run of its own has judged this GDS
    SIGNOFF FAIL iotlb_top (not signed off): 26 passed; failed: levels;
        open: power, ir

The levels check failed because the slice's own report had been removed
during the run: a dry run of ``make signoff`` executed the recipe of that
target, which started a second slice run in the same build folder, and
that run empties its folder first. It was stopped, and the slice's whole run
was repeated before the second top run.

The second whole run, 37 minutes with twelve jobs, is the deciding one::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  grid         7 of 7 items passed, 78 s
    PASS  slack        42 of 42 items passed, 324 s
    PASS  lvs          7 of 7 items passed, 406 s
    PASS  equiv        6 of 6 items passed, 968 s
    OPEN  power        0 of 1 items passed, 1102 s
            error run: power.macro_mw: fakeram7_64x256 must be a macro of
            the layout, with a power above zero [open: tool: ...]
    OPEN  ir           0 of 1 items passed, 1102 s
    PASS  coverage     3 of 3 items passed, 1197 s
    PASS  gatesim      24 of 24 items passed, 1210 s
    PASS  routing      6 of 6 items passed, 1265 s
    PASS  mutants      2 of 2 items passed, 2005 s
    PASS  drc          3 of 3 items passed, 2088 s
    PASS  clocks       16 of 16 items passed, 2201 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN iotlb_top (not signed off): 28 passed; open: power, ir;
        not applicable: frozen, antenna, rebuilt, faults

Its main figures are given in the following table.

==============================  ===============  ==================
Figure                          Value            Limit
==============================  ===============  ==================
setup slack, SS (func)          +27.7 ps         not negative
hold slack, FF (func)           +7.9 ps          not negative
clock skew at registers         25.3 ps
port skew                       15.1 ps
clock slew at registers (TT)    23.2 ps          60 ps
clock latency                   370 ps
mutants caught                  90%              limit of the command
control mutants caught          80%              limit of the command
DRC markers                     0 beyond the stock block's
placed top cells                62,048
cells of both levels            127,235
==============================  ===============  ==================

5 Not met and not checked
=========================

The command's power and ir checks stay open as ``tool:`` rows, and the own
check's figures are estimates: vectorless activity, a single-corner walk
cache view and one power figure for a whole slice. Current density is not
judged. The margin on VDD at the notch rows is 0.6 mV.
