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
  by ``constraints/iotlb_slice_layout.sdc`` (commit de4d8b8).

2 Result
========

=============================================  ================  ================  ================
Figure                                         Run route_4       Trial A           Trial B
=============================================  ================  ================  ================
slice view, setup on falling fab_rsp_ready     216 to 261 ps     110 to 150 ps     131 ps and up
top setup at SS (sign-off)                     +0.2 ps           +67.5 ps          (route stage +64.6)
top hold at FF (sign-off)                      +3.5 ps           +4.9 ps           (route stage +8.1)
slice setup, hold (sign-off)                   +26.7, +8.9 ps    +12.5, +3.0 ps    not read
top hold cells                                 6,520             3,902             4,556
link inputs' hold cells                        3,171             1,426             2,097
strip gcells over at global route (die)        1 (22)            0 (4)             5 (45)
slice ECO patch                                53 gates          216 gates, fails  51 gates
=============================================  ================  ================  ================

In trial A synthesis read the tighter budget and gave a base netlist into
whose L1 enable logic the slice ECO's patch could not splice: the generator
added 216 gates, over the 100-gate bar, and the patched base differed from
the ECO netlist at 19 ``r1_flit`` sinks on the second stimulus, so the ECO
revision could not be built. The budget went back to 320 ps (adc210a).

In trial B synthesis and sign-off keep the budget, and the slice's patch
takes 51 gates with no sink differing. The top meets timing with margin at
its route stage, but 5 strip gcells are over at global route, by one or two
tracks, in the strip's first row beside slice 2's south-east corner (193.5
to 195.8 um east, 244.8 to 245.4 um north). They are the edge of a band of
43 overflowing gcells south of the strip, over the crossbars (220 to 250 um
north), which comes with the route stage's hold repair: the band holds 27
gcells over at the stage's first global route and 43 at its second. The
link inputs' hold cells, which pad the receive buffers' registers that the
tree clocks after the mean arrival (capture at 252 ps at FF against 237 ps
in trial A), are the largest group. Trial B is the layout of the closing
run (record *Closing sign-off, release 1.3*); its strip target is open.
