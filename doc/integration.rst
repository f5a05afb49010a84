.. ============================================================================
.. integration.rst : notes for the chip team on placing the bridge
.. ============================================================================

======================================
Sunrose IOTLB bridge: integration
======================================

1 Design
========

The bridge is delivered as one hard block, ``iotlb_top``, which contains
four copies of the hard partition ``iotlb_slice``. The I/O die carries two
bridges. Both levels are delivered in two revisions, ``base`` and ``eco``,
signed off against the same targets. The design is given in *Sunrose IOTLB
bridge: specification* and the ports and registers in *Sunrose IOTLB bridge:
interface*, cited below as the specification and the interface page.

Every figure below names the run that gave it. The layouts of both
revisions are those of release 1.4 (base slice ``final.def`` SHA-1
2aa36d03, base top 9e0c32b2, ECO slice ef097814, ECO top fabb5a13), built
and judged by the closing run of release 1.4, of commit a406744. The hand-off and the
clock insertion of both revisions were made in the same clean checkout,
after the sign-off runs. Timing and power through the SRAM
macros rest on their single-corner views and are estimates.

2 Views
=======

``make handoff`` writes the views of both revisions and both levels into
``build/handoff_rev/views/REVISION/LEVEL/``, from the routed layouts, and
``make handoff-check`` checks them. The files of each level are listed in
the following table.

==============================  ===========================================  ===========
File                            Content                                      Per
==============================  ===========================================  ===========
``LEVEL.gds``                   routed layout with the kit's cells; the top
                                holds the slices' layouts
``LEVEL.lef``                   abstract: outline, pins, supplies,
                                obstructions
``LEVEL_MODE_NAME.lib``         timing view without driving cells, written   mode and
                                in a session of its own corner               corner
``LEVEL.v``                     routed netlist without taps, decaps and
                                fill
``LEVEL_CORNER.spef``           extracted parasitics                         corner
``LEVEL_MODE.sdc``              constraints as the timer holds them, port    mode
                                budgets counted from the mean clock arrival
==============================  ===========================================  ===========

MODE is ``func`` or ``shift``, NAME is ``slow``, ``typ`` or ``fast`` and
CORNER the matching ``SS``, ``TT`` or ``FF``. ``MANIFEST.txt`` gives each
file's SHA-256, revision, level, view, mode and corner, the file it was
copied from and the SHA-1 of the routed database that it came from, with the
commit of the checkout. A view older than its routed database stops the
hand-off. The top's Liberty views of each mode are timed with the slice's
views of the same revision, mode and corner.

The timer keeps the checks of both inputs of the scan flip-flops whatever
value ``scan_en`` holds, so the slice's Liberty views of the two modes are
equal but for rounding. The top's views differ, because ``ctl_clk`` follows
``clk`` in the shift mode. Each mode's SDC carries that mode's clock period
and ``scan_en`` value.

The check compares, for each revision and level, the LEF's pins with the
netlist's ports and every Liberty view's pins, the LEF's size with the
routed die and the GDS's single top cell and size with the LEF. It reads
each SPEF's design name, each SDC's ports, clock period and ``scan_en``
value against its mode, and each Liberty view's nominal supply against its
corner, and requires the two modes' views of a corner to differ, which
catches one view written twice but not, for the slice, a view written in
the wrong mode. The ECO
abstracts must hold the base's outline and every pin with the same direction
and shapes. Every file is checked against the manifest, and the manifest
against the list of views. ``make handoff-check-bad`` plants one fault of
each kind, and the check fails on each.

3 Outline and pins
==================

The block is an L of 352.256 x 476.928 um whose northeast corner, 80 x 240
um, is left for the link layer's retry buffers. Each slice is 187.056 x
109.080 um. The pins of the top's abstract are given in the following table,
with coordinates along their edge from the die's southwest corner.

===========================================  ======================================  ======  ========
Pins                                         Edge                                    Layers  Span (um)
===========================================  ======================================  ======  ========
``fab0_*``                                   west                                    M4      10 to 109
``fab1_*``                                   west                                    M4      129 to 228
``fab2_*``                                   west                                    M4      249 to 347
``fab3_*``                                   west                                    M4      368 to 467
``lnk0_*``                                   notch's south inner edge (y 236.928)    M5, M7  282 to 312
``lnk1_*``                                   notch's south inner edge                M5, M7  312 to 342
``lnk2_*``                                   notch's west inner edge (x 272.256)     M4, M6  247 to 297
``lnk3_*``                                   notch's west inner edge                 M4, M6  297 to 347
``scan_*``                                   south                                   M5, M7  195 to 225
``csr_*``                                    south                                   M5, M7  225 to 252
``clk``, ``rst_n``, ``ctl_rst_n``,           south                                   M5, M7  252 to 253
``ctl_clk_en``
``ptw_*``                                    south                                   M5, M7  253 to 328
===========================================  ======================================  ======  ========

Signals use M1 to M7 and the slices M1 to M6. M8 and M9 carry only the
supply mesh. The spans were read from the base hand-off's abstract of
release 1.1. The top's pins in release 1.4's routed DEF are those of
release 1.3 and of a rebuild of release 1.2, shape for shape, and the ECO
keeps every pin.

4 Clocks
========

4.1 Clocks and modes
--------------------

The clocks of each mode are given in the following table.

===========  ===========  ======  ==================================================
Clock        Period (ps)  Mode    Source
===========  ===========  ======  ==================================================
``clk``      888          func    port ``clk``
``ctl_clk``  1,776        func    ``clk`` through the bridge's control clock gate
``clk``      5,000        shift   port ``clk``; the gate passes every edge
===========  ===========  ======  ==================================================

The clock controller drives ``ctl_clk_en`` from a ``clk`` flip-flop, high on
every second cycle, and keeps it toggling through both resets. ``ctl_clk``
rises on the ``clk`` edge after each edge that samples ``ctl_clk_en`` high, so
its rising edges are ``clk`` edges. The AXI4-Lite master must be clocked on
those edges, which it finds as ``ctl_clk_en`` delayed by one ``clk`` cycle.
The ``csr_*`` budgets count from the mean arrival of ``ctl_clk`` at the
bridge's registers, whose offset from ``clk`` is given in section 4.3.

4.2 Insertion delay
-------------------

The clock's insertion delay from the ``clk`` port to the clock pins of the
registers of both levels is given in the following table. It was measured
with both levels' routed netlists and parasitics timed flat in the ``func``
mode, each boundary net read whole, by ``make clock-insertion`` in a clean
checkout of commit a406744 on its own hand-off (databases: base slice
``7_route.odb`` SHA-1 fb1e5e57, base top ``6_route.odb`` b5ce1194). Each
pin's delay is the mean of its early and late arrival with the 5% derates,
and the skew is the spread of those delays within the group.

=================  =====  ======  ======  ========  =========  ========  ==========
Registers          Clock  Sinks   Corner  Min (ps)  Mean (ps)  Max (ps)  Skew (ps)
=================  =====  ======  ======  ========  =========  ========  ==========
top                clk    12,621  SS      347.9     361.6      376.2     28.3
slice 0            clk    5,189   SS      352.0     356.1      364.8     12.8
slice 1            clk    5,189   SS      363.8     368.0      376.6     12.8
slice 2            clk    5,189   SS      364.9     369.1      377.7     12.8
slice 3            clk    5,189   SS      363.2     367.3      376.0     12.8
both levels        clk    33,377  SS      347.9     363.8      377.7     29.8
top                clk    12,621  FF      213.3     222.1      233.7     20.4
slice 0            clk    5,189   FF      223.6     227.0      230.9     7.3
slice 1            clk    5,189   FF      225.4     228.8      232.7     7.3
slice 2            clk    5,189   FF      226.9     230.2      234.1     7.3
slice 3            clk    5,189   FF      233.3     236.6      240.5     7.3
both levels        clk    33,377  FF      213.3     227.4      240.5     27.2
=================  =====  ======  ======  ========  =========  ========  ==========

Each slice's own tree spreads its registers by 12.8 ps at SS and 7.3 ps at
FF, the same in every copy, since the copies share one layout. On average
the slices' registers are reached 3.5 ps after the top's at SS and 8.6 ps
after them at FF; slice 0 is reached about 12 ps before slices 1 to 3 at
SS.

4.3 Control clock phase
-----------------------

The phase of ``ctl_clk`` against ``clk``, from the same run, is given in the
following table. It is the mean delay at the 181 ``ctl_clk`` registers less
the mean delay at the top's ``clk`` registers.

======  ================  ==========================  ==========
Corner  ``ctl_clk`` mean  ``ctl_clk`` min to max      Phase
======  ================  ==========================  ==========
SS      358.2 ps          355.3 to 359.8 ps           -3.4 ps
FF      222.3 ps          219.8 to 224.0 ps           +0.2 ps
======  ================  ==========================  ==========

The two domains are therefore clocked within a few picoseconds of each
other, and the paths between them are timed at one core period with that
offset included.

4.4 ECO revision
----------------

The ECO revision keeps the clock tree, and its new flip-flops take existing
leaf nets. Its figures from ``make clock-insertion CLOCK_REVISION=eco`` on
the ECO hand-off of the same checkout (ECO top ``6_route.odb`` SHA-1
a27a32bb) are given in the following table.

=================  ===========  ===============  ===============
Figure             Corner       Base             ECO
=================  ===========  ===============  ===============
registers          both         33,377           33,408
mean insertion     SS           363.8 ps         363.7 ps
skew, both levels  SS           29.8 ps          30.1 ps
mean insertion     FF           227.4 ps         227.3 ps
skew, both levels  FF           27.2 ps          27.1 ps
phase ``ctl_clk``  SS           -3.4 ps          -3.4 ps
phase ``ctl_clk``  FF           +0.2 ps          +0.2 ps
=================  ===========  ===============  ===============

The ECO top's own registers spread by 30.1 ps at SS against 28.3 ps in the
base: its latest register is reached at 378.0 ps.

5 Resets and link partners
==========================

``rst_n`` resets the core domain and ``ctl_rst_n`` the control domain. Each is
asserted asynchronously and may be asserted alone, at any time, and the two
may be released in either order. The fabric partners, the link layer and the
walker's AXI4 interconnect are reset with ``rst_n``, and the AXI4-Lite master
with ``ctl_rst_n``. Inside the bridge each reset reaches its synchroniser
within 888 ps. The lengths and release latencies that the chip must keep are given
in the following table, counted from the ``clk`` edge that samples the reset
high. They are the specification's (sections 4.3 and 4.4).

=========================================  ==========================================
Event                                      Time
=========================================  ==========================================
``rst_n`` low                              at least 8 ``clk`` cycles
``ctl_rst_n`` low                          at least 4 ``ctl_clk`` cycles (8 ``clk``)
core logic out of reset                    at most 4 cycles after ``rst_n``
control logic out of reset                 at most 2 ``ctl_clk`` edges after
                                           ``ctl_rst_n``
link layer out of reset                    within 8 cycles after ``rst_n``
link layer's first credit to the bridge    no earlier than 16 cycles after ``rst_n``
bridge's 4 credits on each link            on consecutive edges, starting 16 to 20
                                           cycles after ``rst_n``
``fabK_req_ready`` high                    256 cycles after the core logic leaves
                                           reset, once the TLBs and walk cache are
                                           cleared
=========================================  ==========================================

The link layer's receive buffer may hold at most 15 flits, the reach of the
bridge's credit counter. What each reset does alone is given in section 4.3 of
the specification.

6 Scan
======

The bridge has 64 scan chains, shifted on ``clk`` at 200 MHz with ``scan_en``
high. Chains 10s to 10s+9 run through slice s and chains 40 to 63 through the
top's own flip-flops. The kit's scan flip-flop drives only its inverted
output, so a chain of an odd length inverts. The control clock gate passes ``clk`` while ``scan_en`` is high.
The reset synchronisers are on no chain. The chain lengths of the base
layouts are given in the following table, traced by the scan check's chain
script on the routed DEFs (top DEF 9e0c32b2, slice DEF 2aa36d03). Each of
the top's chains runs through one clock gate's flip-flops before the next
gate's.

=========  =================  ============================  ================
Chains     Level              Flip-flops per chain          Flip-flops
=========  =================  ============================  ================
10s to     slice s            7 chains of 518, 3 of 519     5,183 per slice
10s+9
40 to 62   top                534                           12,282
63         top                514                           514
=========  =================  ============================  ================

Every chain holds at most 600 flip-flops. The ECO adds one flip-flop to
chain 3 of each slice, which then holds 520, and 27 to the top's chains,
which keep their numbers; each new flip-flop of the top takes a chain that
passes its own clock gate's flip-flops. The chains that change are given in
the following table, traced by the ECO's scan check on the ECO layouts (top
DEF fabb5a13, slice DEF ef097814) of release 1.4.

=====================  ====  ===
Chain                  Base  ECO
=====================  ====  ===
10s+3                  519   520
40                     534   537
41                     534   535
45                     534   536
46                     534   555
=====================  ====  ===

The timing of the shift mode is given in the following table, from the
sign-off runs of each level in the closing run of release 1.4, with the
tester's 2,000 ps on ``scan_in`` and ``scan_out`` at the top. The top's
reset recovery slack in shift is +786.9 ps.

=====  =======================  ====================  ==========================
Level  Setup, SS (5,000 ps)     Hold, FF              Run
=====  =======================  ====================  ==========================
top    +2,492.5 ps              +4.3 ps               ``iotlb_top_signoff_12``
slice  +2,214.4 ps              +8.9 ps               ``iotlb_slice_signoff_10``
=====  =======================  ====================  ==========================

The top's hold at FF in shift is the walk cache's write data input, the
same path as in ``func``.

7 Port budgets
==============

The input and output delays that the bridge meets are given in the following
table. They count from the mean clock arrival at the port registers, and
every port is registered inside the bridge.

==================================  ===========  =====
Ports                               Budget (ps)  Mode
==================================  ===========  =====
``fab*``                            320          func
``lnk*``                            355          func
``ptw_*``, ``ctl_clk_en``           480          func
``csr_*``                           890          func
``scan_in``, ``scan_out``           2,000        shift
==================================  ===========  =====

The budgets of the slice partition are derived from these in section 8.4 of
the specification.

8 Power and IR drop
===================

The slice's grid has M1 and M2 rails and M5 and M6 straps, with its supply
pins on M6. The top's grid adds M7 straps that land on the slices' M6 pins,
its own straps over the walk cache, and M8 and M9 meshes of 2 um straps. The
bridge is fed at bumps on M9, at a 50 um pitch for each rail with a 16 um
pad, and the VSS bumps stand 25 um east of the VDD bumps so that the pads
alternate. The bump list is written by the top's grid stage.

The static drop limit of 3% is shared between the levels, because their
drops add. The power and drop of each level are given in the following
table, at the 0.7 V typical supply, with the workload's activity.

==========================  =============================  =========  ====================================
Figure                      Value                          Limit      Run
==========================  =============================  =========  ====================================
slice power                 53.4 mW                                   ``iotlb_slice_signoff_10``
slice drop, M6 pins to      0.68% VDD, 0.51% VSS           0.8%       ``iotlb_slice_signoff_10``
cells
bridge power                257.3 mW, each slice at                   ``iotlb_top_signoff_12``
                            53.4 mW
top drop, bumps to slice    2.11% VDD, 1.91% VSS           2.2%       ``iotlb_top_signoff_12``
pins
both levels                 2.79%                          3%         ``make ir-split``, closing run
==========================  =============================  =========  ====================================

The bridge draws about 370 mA from each rail. The top's worst spots are
slice 3's supply on VDD and slice 0's on VSS. The top grid has no M7 strap
in the 5.4 um east of the slices' edge, which leaves the VDD drop 0.09
points under its share. The drop
rests on the workload's activity, the walk cache's single view at 3 mW a
macro and one power figure for each slice, so it is an estimate. The chip's supply up to the bumps is budgeted apart from the
3%.

9 ECO revisions
===============

9.1 Slice: faulted-stream wait
------------------------------

In the slice's ECO revision a lookup that hits in the TLB and whose stream is
faulted in that slice waits in L3, stalling the slice, until the stream is no
longer faulted there. While it waits, the whole fabric port stalls, every
stream included, so a fault that software leaves unanswered stops its port
at the next hit of the faulted stream. Misses do not wait. The rule is given
in section 15.1 of the interface page.

9.2 Top: link disable
---------------------

The top's ECO revision implements ``LINK_DISABLE`` (interface page, section
15.2). A request whose hash selects a disabled link goes to its pair link, 0
with 1 and 2 with 3. A value that disables both links of a pair is not
applied and sets ``STATUS[4]``. Software writes the register only while
``STATUS[0]`` (bridge idle) and ``STATUS[5]`` (links drained) are both set,
and keeps the fabric from sending until the write is answered. The bridge
does not enforce the rule. The rules that concern the chip are the
following:

* Each link layer must return its whole receive depth in credits within 256
  cycles of the release of the core reset, because ``STATUS[5]`` compares
  each credit counter with its highest value since that reset.
* ``LINK_DISABLE`` and ``STATUS[4]`` are cleared only on a ``clk`` edge at
  which both resets are asserted. The power-up reset must therefore assert
  ``rst_n`` and ``ctl_rst_n`` together, with ``clk`` running. A core reset
  alone keeps the register, so a disabled link stays disabled through a
  recovery reset.
* A link that stops returning credits keeps ``STATUS[5]`` clear. To disable
  it, software stops the fabric's traffic, takes a core reset, which also
  resets the link layers, waits for both flags and then writes the register.

With a link disabled its pair carries both links' shares at one flit a
cycle. With each slice's traffic hashed to its own link, as in the
throughput figure, the two slices of the folded pair then share one link.
The testbench's registers run of the ECO top on the RTL measures it with
link 1 disabled: ports 0 and 1 translate 50 hits per 100 cycles each and
ports 2 and 3 keep 100 (``hit_rate_link_disabled_per_100``, 50 at the
lowest port). Under a uniform hash half of all requests go to the one
remaining link of the pair, so no port can exceed 50 requests per 100
cycles, a bound from the link rate that no run has measured.

9.3 Differences between the revisions
-------------------------------------

The revisions differ as given in the following table. Macros, partition
pins, the clock tree and the supply grid are those of the base, so the LEF
views are equal, and ``make handoff-check`` holds every ECO pin to the base's.

=============================  ===========================  ===============================
Item                           Base                         ECO
=============================  ===========================  ===============================
hit of a faulted stream        passes the held requests     waits in L3 behind the fault
``LINK_DISABLE``               reads 0, ignores writes      folds a disabled link onto its
                                                            pair
``STATUS[5:4]``                read 0                       refused value, links drained
flip-flops per slice           5,122                        5,123
top's own flip-flops           12,783                       12,805
power-up reset                 no rule                      both resets together
link layer's credits           first no earlier than 16     whole depth within 256 cycles
                               cycles after the release     of the release
views that change                                           GDS, netlist, SPEF, Liberty,
                                                            SDC
=============================  ===========================  ===============================

The flip-flop counts are those of the synthesis of each revision
(``make synth-eco-slice synth-eco-top``, specification section 10).

10 Open entries
===============

Both levels of both revisions sign off (run record *Closing sign-off,
release 1.4*): the ECO slice keeps setup +9.0 ps, hold +8.9 ps, 52.5 mW and
0.68%, and the ECO top setup +17.9 ps, hold +7.7 ps, 251.2 mW, 2.07% VDD
and 1.88% VSS. Both tops' hold at FF is on the walk cache's write data,
and at SS on a link input (``lnk2_rx_flit[54]`` base, ``lnk3_rx_flit[77]``
ECO). The project's flat timing of both levels, with each boundary net read
whole, gives hold +5.6 ps at FF and +10.4 ps at SS and setup +15.1 ps in the
base, and hold +8.1 and +20.4 ps and setup +13.8 ps in the ECO. Through the
slices' timing views the top reads up to 7.5 ps more hold slack at FF than
flat timing (slice 3's ``cmd_vpn[18]``) and up to 2.6 ps more setup slack
at SS (slice 0's ``scan_in[9]`` in the ECO), each pin read by its worst
path; the least pin keeps 13.6 ps of hold (ECO 22.1 ps) and 10.0 ps of
setup (ECO 11.1 ps) through them. The views carry the constraints' derates;
what they hide lies in the boundary nets, since a view lumps the slice's
wire behind a pin into the pin's capacitance, which slows the driver on the
other level in a reading through the views. A chip-level run that uses the
views should keep at least 7.5 ps of hold and 2.6 ps of setup at the
slices' pins, as the top does. The
throughput with a link disabled under a uniform hash was not measured; the
testbench measures the folded pair alone (50 hits per 100 cycles on each port of the pair).
