.. ============================================================================
.. iotlb_top_recovery_1.rst : hold buffers, chains, tree and repair of the top
.. ============================================================================

=====================================
Run iotlb_top_recovery_1
=====================================

1 Run
=====

The base top was rebuilt from the floorplan for each trial into build
folders of its own, at four threads for the first four trials and six for
the rest. The kept settings are the flow's hold recovery (``make
TOP_HOLD_RECOVERY=1``), which is off by default. Each trial ran to a
routed database. Hold buffers and their
groups come from ``make hold-groups``, the tree's figures from ``make
tree-report``, both on the routed database with its extracted wires, and
the port registers' spread from a scratch script of this run that times
every register on a port path against the mean clock arrival (not kept).
Trials that reached the sign-off command ran ``signoff run --only slack``
on a build-time copy of ``signoff/iotlb_top.toml`` naming the trial's
layout. The before figures are those of the routed base of release 1.1
(``final.def`` SHA-1 eaa403ce).

2 Cause and fix
===============

Hold buffers of release 1.1 by the groups of ``iotlb_top_groute_5``, as the
hold-group script counts them, are given in the following table.

==================================  ======  =======  ========
Group                               Ends    Buffers  In strip
==================================  ======  =======  ========
scan hop into another gate branch   5,243   7,412    468
scan hop, same branch or ungated    751     1,346    49
slice outputs to top registers      507     1,298    0
link inputs to receive buffers      2,460   1,175    208
fabric inputs to slice pins         508     694      0
other register paths                402     690      153
register port inputs                208     507      0
walk cache macro inputs             140     283      0
total                               10,219  13,405   878
==================================  ======  =======  ========

The chains were stitched by bands over the whole die, so consecutive
flip-flops sat behind different clock gates and shared the tree only to its
upper levels. Each chain now runs through one gate's flip-flops, ordered
along bands, before it passes to the nearest end of the next gate's. The 24
chains keep their ports, their lengths (23 of 533, one of 520) and their
balance, with 45 hops between gates in all. A hop between gates takes a
hold buffer from the repair (46 buffers in the routed layout); lockup
latches were not used, because 45 hops do not pay for a new cell kind that
the equivalence, structure and scan shift checks would first have to accept.
The median scan hop now shares the tree down to its leaf buffer (level 11,
34.0 ps of pessimism taken back at FF, against level 7 and 21.9 ps before).

The route stage now frees the kit's hold cells (``HB1xp67`` to
``HB4xp67``), which pad an end with one cell where ``BUFx2`` and ``BUFx4``
took two or three. The tree stage's margin stays at 10 ps. The drop of hold
slack from the tree stage's placement estimates to the first global route
was measured on every end under 60 ps, on the chains-by-gate trial: median 0 and 90th percentile
0.6 ps on scan hops (99th 3.1 ps), 90th percentile 6.3 ps on other register
paths, but 22 to 29 ps on link inputs, fabric inputs and slice outputs,
whose clock has no common path with the port. A margin of 25 ps, which
would cover the port paths, pads 11,087 scan ends on placement estimates;
10 ps covers the register paths, and the port paths are padded once on the
global routes with the hold cells. On the global routes the repair aims at
10 ps; at 5 ps two link inputs missed sign-off hold at SS by 3.7 ps.

The clock nets were routed on M4 to M7. On the tree's estimates the
registers on port paths lay within 9 ps of the mean arrival, and on the
global routes the link transmit registers' branch came out up to 22 ps
late, up to 32 ps after routing (SS), near the sign-off's port skew window.
The clock nets are now held to M5 to M7, which brings the port registers
within 13 ps of the mean and gives 27.1 ps of router setup against 11.1.

The receive buffer gates were also clocked one and two buffers higher on
their branches, to move the link receive registers ahead of the mean. One
buffer saved 900 hold buffers but spread the port registers from 20 ps
before to 24 ps after the mean, and the sign-off's reference register
then missed hold by 7.4 ps at 128 ends (FF); two buffers missed 14.3 ps
in the router. The gates were left where the tree puts them.

The trials are given in the following table, each with the changes of the
rows above it unless the row says otherwise. Router slack is on extracted
wires after detailed routing; sign-off slack is ``--only slack``.

=================================  =======  =============  ============  ===============
Trial                              Hold     Strip (die)    Router setup  Sign-off setup
                                   buffers  gcells over    and hold      and hold
=================================  =======  =============  ============  ===============
release 1.1                        13,405   9 (44)         +22.3, +7.6   +25.0, +6.7
chains by gate                     8,776    0 (25)         +9.5, +4.3    not run
hold cells in the route stage      8,282    0 (15)         +12.0, +8.5   not run
receive gates two buffers up       5,327    0 (18)         +24.6, -14.3  not run
receive gates one buffer up        5,458    0 (20)         +17.6, +5.6   hold -3.7 (SS)
route repair to 10 ps              5,432    0 (22)         +15.8, +8.3   +33.8, +4.1 (1)
clock nets on M5 to M7             3,975    0 (26)         +35.0, +8.9   hold -7.4 (FF)
same, gates left in place (kept)   4,893    0 (39)         +27.1, +3.5   +32.5, +1.7
=================================  =======  =============  ============  ===============

(1) Port registers up to 32.2 ps after the mean at SS, and the tree's skew
60 ps; not kept.

3 Results
=========

The figures of the kept layout against release 1.1 are given in the
following table, from the two scripts on each routed database (base
``final.def`` SHA-1 f2bfb51a, ECO top d93b1d45; the default build still
gives eaa403ce and 1f8ee215, those of release 1.1).

==========================================  =================  =================
Figure                                      Release 1.1        Kept layout
==========================================  =================  =================
hold buffers                                13,405             4,893
  scan hop into another gate branch         7,412              46
  scan hop, same branch or ungated          1,346              350
  link inputs to receive buffers            1,175              2,260
  fabric inputs to slice pins               694                942
  slice outputs to top registers            1,298              476
  register port inputs                      507                495
  other register paths                      690                169
  walk cache macro inputs                   283                155
placed cells (no fill, decap or tap)        59,550             51,348
standard-cell area (um2)                    9,279.7            8,632.9
strip gcells over at global route (die)     9 (44)             0 (39)
tree levels, top registers                  10 to 11           10 to 11
tree levels, slice clock pins               4                  5
latency SS, min / mean / max (ps)           367 / 375 / 383    387 / 400 / 413
latency FF, min / mean / max (ps)           219 / 227 / 235    237 / 244 / 255
skew SS / FF (ps)                           16.0 / 16.7        25.7 / 17.7
scan hop, last shared level, CRPR at FF     7, 21.9 ps         11, 34.0 ps
link input, capture after port reference    28.6 ps            27.0 ps
==========================================  =================  =================

The link inputs now take more buffers than before (2,260 against 1,175);
the cause was not traced. The sign-off figures of this layout are given in
section 5. Its routed picture, ``doc/images/iotlb_top_recovery_routed.png``,
was made by ``make TOP_HOLD_RECOVERY=1 top-route-picture`` from that
``final.def``.

4 Tree
======

The tree has 10 to 11 levels because the builder's trunk over the
352 x 477 um outline takes seven: single and double fanouts with long spans
(``clkbuf_1_0_0_clk``, one load, 59.7 ps at SS) down to buffers at which
the 45 clock gates and the ungated leaves hang, and each gate's branch adds
two or three more. The slices' clock pins hang at level 4 or 5, and the
top's registers must line up with the slices' registers, which sit about
180 ps at SS inside each slice, so the top's latency follows that of the
slice pins. The routed tree of the kept layout is 25 ps later at SS than
that of release 1.1 (slice pins at 218 ps against 196), the builder having
given its trunk one more level on the new placement. Clustering at a
diameter of 60 um and a buffer distance of 120 um, tried at the tree stage,
gave 12 to 13 levels and no shorter tree. Fewer levels would need a trunk
of the project's own (placed buffers and ``-clk_nets`` below them), which
this run did not build.

5 Sign-off of the kept layout
=============================

The kept base and ECO tops were given the whole sign-off in the working
tree (runs ``iotlb_top_signoff_7`` and ``iotlb_top_eco_signoff_4``, six
jobs each, side by side), on the layouts that the hold recovery of commit
3d7675f rebuilds byte for byte (base ``final.def`` SHA-1 f2bfb51a, ECO
d93b1d45). The slices' own runs in that build folder
had judged an earlier GDS of the same layout, so the levels check failed
and the power check counted each slice by its Liberty view alone; the ECO
top's power and drop checks stopped for the same reason. The record check
failed only on the figures that the recovery moves (cell area and power),
as it must until the closing run records them. The figures are given in
the following table.

===============================  ===================  ===================  ===================
Figure                           Release 1.1 base     Recovery, base       Recovery, ECO
===============================  ===================  ===================  ===================
verdict                          SIGNOFF PASS         FAIL: levels,        FAIL: power, ir,
                                                      record               levels, record
setup slack, SS                  +25.0 ps             +32.5 ps             +22.3 ps
hold slack, FF                   +6.7 ps              +1.7 ps              +1.7 ps
clock skew, port skew            20.0, 9.8 ps         21.5, 10.8 ps        26.9, 14.3 ps
clock slew, TT                   30.3 ps              30.4 ps              34.0 ps
cell area (sign-off)             9,279.7 um2          8,632.9 um2          8,660.3 um2
top's own power (1)              45.2 mW              44.0 mW              not run
static drop                      1.91%                1.71%                not run
DRC, LVS                         0, pass              0, pass              0, pass
mutants, all and control         90.0%, 80%           90.0%, 80%           86.7%, 80%
===============================  ===================  ===================  ===================

(1) Cells and the walk cache, without the four slices (212.9 mW by their own
runs in release 1.1, whose layout has not changed); release 1.1's 258.1 mW
less those gives 45.2 mW, of which the walk cache takes 12.3 mW in both.
The internal, switching, leakage and clock parts fell from 24.0, 14.8, 0.43
and 5.5 mW to 23.1, 14.4, 0.42 and 5.3 mW.

The worst hold path at FF is a walk cache address input (+1.7 ps); paths
into the walk cache rest on its single-corner view and are estimates.

The lines below are those of the two runs' logs::

    iotlb_top:     PASS  slack     42 of 42 items passed
    iotlb_top:     PASS  clocks    16 of 16 items passed
    iotlb_top:     PASS  drc       3 of 3 items passed
    iotlb_top:     FAIL  levels    fail iotlb_slice: no run of its own has judged this GDS
    iotlb_top:     FAIL  record    fail cell_area_um2: 8632.9, recorded as 9279.7 (within 186)
    iotlb_top:     FAIL  record    fail power_mw: 43.989, recorded as 258.13 (within 5.16)
    SIGNOFF FAIL iotlb_top (not signed off): 28 passed; failed: levels, record
    iotlb_top_eco: FAIL  record    fail cell_area_um2: 8660.3, recorded as 9307.4 (within 186)
    SIGNOFF FAIL iotlb_top_eco (not signed off): 27 passed; failed: power, ir, levels, record

6 Not met and not checked
=========================

The tree was not redesigned: its levels are those of release 1.1 and its
latency is 25 ps longer at SS. The fabric inputs were measured (drop of
22.4 ps at the 90th percentile, capture at 151 ps) and left unchanged. The
port registers' spread in section 2 comes from a scratch script; the
sign-off's clock check on the kept layout reads 10.8 ps. Placed cells in
section 3 exclude fill, decap and tap cells. The slice's layout keeps its
1,707 hold buffers (1,104 ``BUFx2``, 602 ``BUFx4``, one ``BUFx3``), counted
in its routed DEF and not sorted into groups, since the hold-group script
knows only the top's paths.

The boundary correlation fails on the recovery's layouts: base setup keeps
30.1 ps through the views against 33.3 ps hidden, base hold 12.6 against
20.3, and ECO setup 19.4 against 39.1 (ECO hold passes, 12.9 against 7.3).
Flat timing itself passes on both (base +34.2 / +3.5 ps, ECO +17.7 /
+3.5 ps). The largest hidden amounts sit on single pins, and on each the
two readings' worst paths agree within 1.3 ps: slice 2's ``fault_valid``
reads 162.6 ps of setup as the views' pin slack against a 128.9 ps worst
path through the pin, slice 1's ``walk_req_vpn[33]`` 80.7 ps of hold
against 60.7, and in the ECO top slice 0's ``xb_rsp_ready`` reads 87.9 ps
flat against a 110.4 ps path, short by exactly that path's 22.5 ps of clock
pessimism taken back. The miss is in the check's reading of a pin's slack
property, which stands off the worst path through the pin in both
directions, not in the layout. A reading by path search through every pin
was written and tried: a views table took about 20 minutes and a flat table
many times that, too slow for make signoff, so it was not kept. The router's timer, given
both readings with the worst path through every pin (func mode, a second a
table, scratch scripts not kept), passes the base (setup 27.3 ps through
the views against 10.5 ps hidden, hold 12.8 against 7.1) and the ECO's hold
(13.0 against 7.1), but reads the ECO's setup 3.3 ps through the views
against 5.8 hidden: its timer gives the ECO top's flat setup as +4.6 ps
where the sign-off's and the own flat check's read +22.3 and +17.7. Release
1.1's layouts pass the check as before.

No clean-checkout ``make signoff`` with the hold recovery was run, so the
recovery is not signed off and stays off by default, and no release run of
release 1.2 was made.

Later: commit af354e8 changed the boundary correlation's reading to the
worst path through each pin, and the closing run of release 1.2 (record
*Closing sign-off, release 1.2*) passed it on these layouts (base setup
30.1 ps through the views against 5.5 ps hidden, hold 12.6 against 7.0; ECO
setup 19.4 against 9.0, hold 12.9 against 7.0), signed both revisions off
and made the recovery the default.
