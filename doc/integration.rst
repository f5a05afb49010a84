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
bridges. Each level is delivered in a base and an ECO revision, signed off
against the same targets. The design is given in *Sunrose IOTLB bridge:
specification* and the ports and registers in *Sunrose IOTLB bridge:
interface*, cited below as the specification and the interface page.

2 Views
=======

The views delivered for each level and revision, and the make targets that
build them from a clean checkout, are given in the following table. The
tools that run each step are listed in the README of tools/.

==============  =====================================  ================  ==============================
View            Content                                Corners           Make target
==============  =====================================  ================  ==============================
GDS             merged layout, macros included                           none yet
LEF             outline, pins, obstructions                              ``slice-lef`` (slice), none
                                                                         yet for the top
Liberty         timing model of the level's ports      slow, typical,    ``slice-views`` (slice), none
                                                       fast              yet for the top
netlist         synthesized Verilog netlist                              ``synth-slice``, ``synth-top``,
                                                                         ``synth-eco-slice``,
                                                                         ``synth-eco-top``
netlist         routed Verilog netlist                                   none yet
SPEF            extracted parasitics                   each timing       none yet
                                                       corner
SDC             constraints by mode (func, shift)                        kept in constraints/, not built
==============  =====================================  ================  ==============================

The flow builds the slice through placement and the top through global
routing so far, so the routed views have no target yet. The macros' own
views are the kit's and have one typical corner, so timing that passes
through a macro is an estimate at the other corners.

3 Outline and pins
==================

The block is an L whose northeast corner, 80 x 240 um, is left for the link
layer's retry buffers. Its outline is derived from the slice's, and with the
first placed slice it is 352.256 x 476.928 um (run iotlb_top_groute_4). The
pin sides and layers are given in the following table.

===========================================  ==============================================  ==========
Pins                                         Edge                                            Layers
===========================================  ==============================================  ==========
``fabK_*``                                   west edge, level with slice K (slice 0 south)   M4
``lnk2_*``, ``lnk3_*``                       notch's west inner edge, next to the corner     M4, M6
``lnk0_*``, ``lnk1_*``                       notch's south inner edge                        M5, M7
``ptw_*``, ``csr_*``, clock, resets, scan    south edge                                      M5, M7
===========================================  ==============================================  ==========

Signals use M1 to M7. M8 and M9 carry the bridge's power mesh, fed at bumps
on M9 at a 50 um pitch for each rail.

4 Clocks
========

``clk`` runs at 888 ps. The clock controller drives ``ctl_clk_en`` from a
``clk`` flip-flop, high on every second cycle and low on the others, and
keeps it toggling through both resets. The bridge makes ``ctl_clk`` from
``clk``, and ``ctl_clk`` rises on the ``clk`` edge after each edge that
samples ``ctl_clk_en`` high. The AXI4-Lite master must be clocked on those same
edges, which it finds as ``ctl_clk_en`` delayed by one ``clk`` cycle. In the
shift mode the bridge ignores ``ctl_clk_en`` and shifts every flip-flop on
``clk`` at 200 MHz.

5 Resets and link partners
==========================

The reset rules that the chip must keep are the following:

* ``rst_n`` is held low for at least 8 ``clk`` cycles, and ``ctl_rst_n`` for
  at least 4 ``ctl_clk`` cycles (8 ``clk`` cycles). Either may be asserted
  alone, at any time.
* The fabric partners, the link layer and the walker's AXI4 interconnect are
  reset with ``rst_n``. The AXI4-Lite master is reset with ``ctl_rst_n``.
* The link layer leaves reset within 8 cycles after ``rst_n`` is sampled
  high and returns its first credit no earlier than 16 cycles after it. Its
  receive buffer holds at most 15 flits, the reach of the bridge's credit
  counter.
* The bridge returns 4 credits on each link, on consecutive edges starting
  16 to 20 cycles after ``rst_n`` is sampled high.
* ``fabK_req_ready`` stays low for 256 cycles after the core reset ends,
  while the bridge clears its TLBs and walk cache.

What each reset does alone is given in section 4.3 of the specification.

6 Scan
======

The bridge has 64 scan chains, shifted on ``clk`` at 200 MHz with
``scan_en`` high. Chains 10s to 10s+9 run through slice s and chains 40 to 63
through the top's own flip-flops. Each chain holds at most 600 flip-flops and
may invert between them. One of the top's chains holds the control-domain
flip-flops and is clocked by ``ctl_clk``, which the bridge passes from
``clk`` while ``scan_en`` is high. The reset synchronisers are not on any
chain.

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

``rst_n`` and ``ctl_rst_n`` are asynchronous and go only to their
synchronisers, which they must reach within 888 ps. The budgets of the slice
partition are derived from these in section 8.4 of the specification.

8 Power and IR drop
===================

The static drop limit of 3% is shared between the levels, because their drops
add. The top takes 2.2% from the bumps to the slices' M6 supply pins and each
slice 0.8% within its own grid, 15.4 mV and 5.6 mV at 0.7 V. Each SRAM is
taken at 3 mW. Each slice draws about 53 mW with the workload's activity,
and the top's own power has not been measured yet. The 3% covers the drop from the bridge's bumps to its
cells, and the chip's supply up to the bumps is budgeted apart from it.

9 ECO revisions
===============

Both ECO revisions keep the macros, the partition pins, the clock tree and the
power grid of the base, so the LEF views do not change. The netlist, GDS,
SPEF and Liberty views do.

The slice revision makes a hit of a stream with an outstanding fault wait
behind the faulted request instead of passing it. While such a hit waits,
the whole fabric port stalls, every stream included, so a fault that software
leaves unanswered stops its port at the next hit of the faulted stream.
``SLICE_STATUS`` reads as in the base.

The top revision implements ``LINK_DISABLE`` (interface page, section 15).
Software writes it only while ``STATUS`` reads the bridge idle, and a value
that disables both links of a pair is refused and sets ``STATUS[4]``. In the
base the register reads 0 and ignores writes.
