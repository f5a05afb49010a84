.. ============================================================================
.. iotlb_slice_ir_1.rst : slice static drop and the M5 strap pitch
.. ============================================================================

=====================================
Run iotlb_slice_ir_1
=====================================

1 Run
=====

Sign-off's power and IR checks were run on the routed slice (netlist SHA-1
15180339, 22,928 cells) with ``signoff run signoff/iotlb_slice.toml --only
power,ir``. The workload gave the activity, and each SRAM was taken at its
Liberty power and 3 mW. The slice's share of the specification's static
drop is 0.8% (5.6 mV at 0.7 V), with the slice's grid fed at its M6 pins.

2 Cause and fix
===============

The first run failed both rails::

    FAIL  ir           0 of 2 items passed, 401 s
            fail drop/VDD: 0.95 % (at most 0.8), 6.65 mV at clkbuf_4_1__f_clk (48.978, 46.71)
            fail drop/VSS: 1.6891 % (at most 0.8), 11.8 mV at hold3876 (135.405, 31.86)

A map of the drop in 15 um squares put the worst spots in the rows beside
the macros, in the compare channel and west of the buffer macros, where hold
buffers crowd near the macro pins. The M1 and M2 rails are 0.018 um wide
and, with M5 straps of each net every 10.8 um, ran up to 5.4 um to a strap.
The rails, not the straps, carried most of the drop. The M5 straps were set
every 5.4 um for each net, so that no rail runs more than 2.7 um to one. The
M6 straps, which are the supply pins for the top, kept their 10.8 um pitch.

3 Results
=========

The figures before and after are given in the following table.

=======================  ==============  ==============
Figure                   M5 at 10.8 um   M5 at 5.4 um
=======================  ==============  ==============
static drop, VDD         0.95%           within 0.8%
static drop, VSS         1.69%           within 0.8%
worst drop (sign-off)    11.8 mV         5.07 mV (0.72%)
power                    53.2 mW         53.3 mW
routed setup slack       +6.7 ps         +5.3 ps
routed hold slack        +8.9 ps         +7.6 ps
router violations        0               0
wire length              315,119 um      313,800 um
=======================  ==============  ==============

Of the 53.3 mW, the macros take 37.0 mW, the clock 3.6 mW and leakage
0.8 mW. The routed slacks are the flow's own, on extracted wires.

4 Sign-off on this layout
=========================

The same ``final.def`` and ``final.gds`` (flow commit df6da2d) were then run
through the other layout, timing and logic groups, with the results given
in the following table.

============  ======  ====================================================
Check         Result  Note
============  ======  ====================================================
slack         pass    setup +5.7 ps, hold +8.8 ps, both modes and corners
electrical    pass    13 of 13
clocks        pass    10 of 10
placement     pass    4 of 4
macros        pass    11 of 11
grid          pass    7 of 7
routing       pass    6 of 6, 313,800 um of wire
drc           pass    on 42 of 209 windows; markers of rules that stock
                      blocks break are not judged
lvs           pass    macros taken as their LEF pins
equiv         pass    with ``scan_en`` at 0; scan outputs not compared
rtl           pass    with ``scan_en`` at 0
structure     pass
crossings     pass
corners       pass
parasitics    pass
gatesim       fail    every test stops at time 0 in the top walker's
                      assertion ``a_response_expected``, on the
                      synthesized netlist as on this one
============  ======  ====================================================

5 Not checked
=============

The drop is static and fed at ideal M6 pins, so the top's share (2.2%)
comes on top of it. Current density was not judged. The macro power rests
on their typical views and the 3 mW figure, so the drop is an estimate.
