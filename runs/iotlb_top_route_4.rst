.. ============================================================================
.. iotlb_top_route_4.rst : first layout of the mended RTL, timing read
.. ============================================================================

=====================================
Run iotlb_top_route_4
=====================================

1 Run
=====

``make build-eco`` then ``make signoff`` ran in a clean checkout of commit
808fb20, whose layout inputs are those of 4f0dba2 (the mended RTL of
012c2ea and 402246e, the ECO stage's hold margin, the floorplan check); the
testbench held an unfinished copy of the new tests, so the run's function
checks claim nothing. The whole run was stopped after the slices' checks up
to ``routing`` had passed, once the top's timing had been read. The top's
timing came from ``signoff run signoff/iotlb_top.toml --only timing`` and the
ECO top's crossings from ``--only crossings``, each with an ``--out`` of its
own on the same layouts. Hold cells come from ``make hold-groups``, the strip
from the route stage's report.

2 Result
========

============================================  ================  ================
Figure                                        Release 1.2       This run
============================================  ================  ================
top setup at SS (sign-off)                    +32.5 ps          +0.2 ps
top hold at FF (sign-off)                     +1.7 ps           +3.5 ps
slice setup, hold (sign-off)                  +16.8, +7.1 ps    +26.7, +8.9 ps
top hold cells                                4,893             6,520
strip gcells over at global route (die)       0 (39)            1 (22)
top standard-cell area                        8,632.9 um2       8,819.3 um2
============================================  ================  ================

The top's worst setup path runs from ``fab3_rsp_ready`` into slice 3::

    0.7716 v input external delay
    0.7972 v hold41642/Y (HB1xp67_ASAP7_75t_L)
    0.8141 v input28279/Y (BUFx3_ASAP7_75t_SL)
    0.8619 v hold43919/Y (HB1xp67_ASAP7_75t_L)
    1.1125 ^ u_slice3/clk (iotlb_slice)
   -0.2230    library setup time
    0.0002    slack (MET)

The slice's view asks 223 ps of setup for a falling ``fab_rsp_ready``
(189 to 237 ps in release 1.2's rebuilt slice, 216 to 261 ps here), because
the pin enables the response skid's 256 data registers through a tree that
the slice's 320 ps budget leaves 160 ps to spare. At the top the path takes
two hold cells, and sign-off reads 40.5 ps of hold on it at FF, so the
route stage's repair padded it past its 10 ps margin. The slices are clocked
about 70 ps ahead of the top's mean arrival that the 320 ps counts from.
With boundary correlation's margin of at least 5.5 ps of setup through the
views, and the recovery target of no strip gcell over, the layout would not
pass the own checks.

The ECO top's crossings check passed (5 of 5 items) with the two pin
synchronisers that clear ``LINK_DISABLE``, placed on scan chains by the ECO
stage::

    func  ctl_rst_n  asynchronous  u_core_regs.reset_pins_meta[0]  clk  synchroniser/rst_n
    func  rst_n      asynchronous  u_core_regs.reset_pins_meta[1]  clk  synchroniser/rst_n

3 Next
======

The slice's layout is aimed at a tighter target for ``fab_rsp_ready``
(record *Run iotlb_slice_layout_1*).
