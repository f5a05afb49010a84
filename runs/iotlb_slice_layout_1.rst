.. ============================================================================
.. iotlb_slice_layout_1.rst : fab_rsp_ready target, budget against layout
.. ============================================================================

=====================================
Run iotlb_slice_layout_1
=====================================

1 Run
=====

Two trials in build folders of their own, from the tree of run
``iotlb_top_route_4`` (4f0dba2) with one change each, built with ``make
build-all`` and the ECO stages. Timing is ``signoff run --only timing`` on
each trial's layout, hold cells ``make hold-groups``, the strip the route
stage's report.

* Trial A: the slice's budget for ``fab_rsp_ready`` set to 500 ps in
  ``constraints/iotlb_slice.sdc`` (commit 4dbf3fe), read by synthesis, the
  layout and sign-off.
* Trial B: the budget left at 320 ps and the layout alone aimed at 500 ps
  by a second constraints file that only the layout read (commit de4d8b8).

2 Result
========

=============================================  ================  ================  ================
Figure                                         Run route_4       Trial A           Trial B
=============================================  ================  ================  ================
slice view, setup on falling fab_rsp_ready     216 to 261 ps     110 to 150 ps     131 ps and up
top setup at SS (sign-off)                     +0.2 ps           +67.5 ps          (route stage +64.6)
top hold at FF (sign-off)                      +3.5 ps           +4.9 ps           (route stage +8.1)
slice setup, hold (sign-off)                   +26.7, +8.9 ps    +12.5, +3.0 ps    -8.5 ps (ECO)
top hold cells                                 6,520             3,902             4,556
link inputs' hold cells                        3,171             1,426             2,097
strip gcells over at global route (die)        1 (22)            0 (4)             5 (45)
slice ECO patch                                53 gates          216 gates, fails  51 gates
=============================================  ================  ================  ================

In trial A synthesis read the tighter budget and gave a base netlist into
whose L1 enable logic the slice ECO's patch could not splice: the generator
added 216 gates, over the 100-gate bar, and the patched base differed from
the ECO netlist at 19 ``r1_flit`` sinks on the second stimulus, so the ECO
revision could not be built; a closing run started on that commit stopped
there. The budget went back to 320 ps (adc210a).

In trial B synthesis and sign-off keep the budget, and the slice's patch
takes 51 gates with no sink differing. The top meets timing with margin at
its route stage, but the slice itself came out with 1,946 hold cells
against 1,548, three of them on ``xb_rsp_valid`` into the east response
register, and a closing run started on it (commit de4d8b8) read -8.5 ps of
setup in the ECO slice's sign-off (42 endpoints, -137.5 ps in all); the
base slice's route stage read -8.9 ps. The run was stopped, and 5 strip
gcells were over at the top's global route besides, by one or two tracks
beside slice 2's south-east corner. The layout target went back out
(reverted), and the margin at the top was taken at the top instead (record
*Run iotlb_top_route_5*).
