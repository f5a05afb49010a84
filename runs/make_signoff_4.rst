.. ============================================================================
.. make_signoff_4.rst : closing sign-off of release 1.2, clean checkout
.. ============================================================================

=====================================
Closing sign-off, release 1.2
=====================================

1 Run
=====

``make signoff TOP_HOLD_RECOVERY=1 SIGNOFF_FLAGS=--record`` ran in a clean
checkout of commit af354e8 beside the locked files, from 09:50 UTC, with
nothing else running. It rebuilt both levels of both revisions to GDS in
about ten minutes, with the layouts of the hold-recovery record (base slice
``final.def`` SHA-1 8086145a, base top f2bfb51a, ECO slice 706a703b, ECO top
d93b1d45): the slices are those of release 1.1, the tops those of record
*Run iotlb_top_recovery_1*. The two slice runs ran side by side, then the
two top runs beside the own flat checks, then the other own checks, in one
run with no restart. The run ended at 12:52 UTC with exit status 0, after 3 hours and 2 minutes.
``runs/signoff.csv`` holds the figures that the four runs recorded; only
the tops' moved.

2 Verdicts
==========

The verdict of each run is given in the following table.

=============================  ========  =======================
Run                            Revision  Verdict
=============================  ========  =======================
``iotlb_slice_signoff_6``      base      SIGNOFF PASS, 28 passed
``iotlb_top_signoff_8``        base      SIGNOFF PASS, 29 passed
``iotlb_slice_eco_signoff_4``  eco       SIGNOFF PASS, 29 passed
``iotlb_top_eco_signoff_5``    eco       SIGNOFF PASS, 30 passed
=============================  ========  =======================

The verdict lines read::

    SIGNOFF PASS iotlb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS iotlb_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS iotlb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS iotlb_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The lock check ran and passed at every level (0 of 7 locked files missing
or changed, no pending row off the locked list), since the checkout stood
beside the locked files; release 1.1's runs list it as not applicable.

3 Figures
=========

The slices' figures are those of release 1.1, since their layouts are the
same. The tops' figures against release 1.1 are given in the following
table, from the command's report of each run.

===========================================  ================  ================  ================  ================
Figure                                       Top 1.1           Top 1.2           ECO top 1.1       ECO top 1.2
===========================================  ================  ================  ================  ================
setup slack, SS (func)                       +25.0 ps          +32.5 ps          +24.1 ps          +22.3 ps
hold slack, FF (func and shift)              +6.7 ps           +1.7 ps           +8.0 ps           +1.7 ps
hold slack, SS and TT (func)                 \-                +12.3, +8.0 ps    \-                +12.1, +8.8 ps
standard-cell area                           9,279.7 um2       8,632.9 um2       9,307.4 um2       8,660.3 um2
power on the workload, TT                    258.1 mW          256.9 mW          253.5 mW          252.3 mW
static drop, VDD and VSS                     1.77%, 1.91%      1.72%, 1.91%      1.66%, 1.88%      1.60%, 1.88%
clock slew at registers, TT                  30.3 ps           30.4 ps           32.1 ps           34.0 ps
port skew of ``clk``, SS                     \-                10.8 ps           \-                14.3 ps
wire length                                  1,015,370 um      1,009,876 um      1,021,980 um      1,017,610 um
mutants caught, all and control              90.0%, 80%        90.0%, 80%        86.7%, 80%        86.7%, 80%
DRC and LVS                                  0, pass           0, pass           0, pass           0, pass
===========================================  ================  ================  ================  ================

The worst setup path of the base top is ``fab3_rsp_ready`` into slice 3,
and of the ECO top slice 3's ``xb_req_flit[35]`` into the request
crossbar's queue. The worst hold path of both at FF is the walk cache's
address input (``u_walker.u_cache.g_way[1].u_way.u_macro/addr_in[3]``),
timed by the macro's single typical view; the link inputs keep +12.1 ps at
SS and +8.0 ps at TT. The hold slack at FF is the thinnest of the four
runs. Power is the command's figure for the whole top, slices included.

4 Own checks
============

The own checks and their bad inputs ran in the same run. Their results are
given in the following table.

===========================  ==================================================  ======
Check                        Figure                                              Result
===========================  ==================================================  ======
scan shift, base and ECO     10 slice chains, 64 top chains; ECO: 5,123 and      pass
                             12,801 scan flip-flops on chains
targets                      SLVT 1.33% slice, 12.91% top (6,628 of 51,342       pass
                             cells); channels 10.152 um; strip 80.016 um
recovery targets             4,893 hold buffers (at most 6,700); 0 strip         pass
                             gcells over at global route (39 in the die)
flat timing, base            setup +34.2 ps SS, +251.7 ps FF; hold +6.3 ps SS,   pass
                             +3.5 ps FF; both modes; each boundary net whole
flat timing, ECO             setup +17.7 ps SS; hold +5.6 ps SS, +3.5 ps FF      pass
boundary correlation, base   setup: 30.1 ps through the views, 5.5 ps hidden;    pass
                             hold: 12.6 ps, 7.0 ps hidden (section 5)
boundary correlation, ECO    setup: 19.4 ps, 9.0 ps hidden; hold: 12.9 ps,       pass
                             7.0 ps hidden
IR split, base               top 1.905% and slice 0.615%, 2.520% in all          pass
IR split, ECO                top 1.880% and slice 0.615%, 2.495% in all          pass
four-state control outputs   no unknown after reset                              pass
ECO layouts                  slice: 0 of 31,239 cells moved, 48 added, 12        pass
                             removed; top: grid, macros, no moved cell, new
                             flip-flops on clock leaves and chains
every bad input              each failed as it must, the boundary                pass
                             correlation's grouped table among them
===========================  ==================================================  ======

The hold buffers by group, from ``make hold-groups`` inside the recovery
targets, are those of the recovery record: 2,260 on link inputs, 942 on
fabric inputs to slice pins, 495 on register port inputs, 476 on slice
outputs to top registers, 350 on scan hops within one branch, 169 on other
register paths, 155 on walk cache macro inputs and 46 on scan hops into
another gate's branch.

5 Boundary correlation
======================

The own boundary correlation read a pin's slack property until commit
af354e8 and failed on the recovery's layouts (record *Run
iotlb_top_recovery_1*, section 6) while flat timing passed. It now reads
each pin by the worst path through it, from the timer's path search. The
tables of the closing run are given in the following table: the least
slack through the views, the largest amount that the views hide at any pin
(exact, at a single pin), the flat path searches and the groups that they
left.

=========  ======  =====  ===================  ===================  ========  ======
Revision   Check   Mode   Least through views  Largest hidden       Searches  Groups
=========  ======  =====  ===================  ===================  ========  ======
base       setup   func   30.1 ps              5.5 ps               1,515     766
base       hold    func   12.6 ps              7.0 ps               161       89
base       setup   shift  2,511.8 ps           5.5 ps               1,591     804
base       hold    shift  12.6 ps              7.0 ps               161       89
ECO        setup   func   19.4 ps              9.0 ps               1,537     777
ECO        hold    func   12.9 ps              7.0 ps               155       86
ECO        setup   shift  2,507.7 ps           9.0 ps               1,569     793
ECO        hold    shift  12.9 ps              7.0 ps               155       86
=========  ======  =====  ===================  ===================  ========  ======

In the base the least setup slack through the views is slice 3's
``fab_rsp_ready`` and the largest hidden amount slice 3's
``fab_rsp_flit[102]``; in the ECO top the least is slice 3's
``xb_req_flit[35]``, the setup path that sign-off also reads as the
worst. The hold tables' least slack is slice 2's ``fab_req_flit[48]``, and
the most hidden slice 3's ``cmd_vpn[2]``. A setup table took about
13 minutes of flat searches beside the top runs, a hold table about two.

6 Release runs
==============

``signoff run --release`` runs in the same checkout at commit 7396923,
each level with its own ``--out`` under ``/var/cache``: the two slices side
by side with ``-j 3`` from 12:53 UTC, beside the hand-off and the clock
insertion, then the two tops side by side with ``-j 6`` and nothing else.
The base slice's first start left a log with only its end time and no
verdict, and was started again at 12:54. At -j 3 the two slice runs had
passed 11 and 17 checks after 45 minutes, with the bench and gate-level
simulations still to come, so they were stopped at 13:40 to give the tops
the machine; they have no verdict. The two top release runs started at
13:40 and 13:41 with ``-j 6`` and nothing beside them, and ended by 15:06 UTC:
base top SIGNOFF PASS, 30 passed, ECO top SIGNOFF PASS, 31 passed. The slices' release runs were then started
again at 15:07 with ``-j 6`` each, the two side by side, and ended by 15:49 UTC:
base slice SIGNOFF PASS, 29 passed, ECO slice SIGNOFF PASS, 30 passed.
All four release runs of release 1.2 gave SIGNOFF PASS; the run table
names them ``iotlb_slice_release_1``, ``iotlb_top_release_1``,
``iotlb_slice_eco_release_1`` and ``iotlb_top_eco_release_1``. The verdict lines of the tops read::

    SIGNOFF PASS iotlb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS iotlb_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The record check, which the closing run could not judge, passed in both
(its figures equal ``runs/signoff.csv``).

7 Not run
=========

The hand-off and the clock insertion are not part of ``make signoff``.
They ran afterwards in the same checkout, moved on to commit 7396923
(the recovery made the default, the renewed ``runs/signoff.csv``; the same
layouts, and no stage ran again): ``make handoff handoff-check`` wrote and
checked the 56 files of both revisions and levels (``HANDOFF CHECK PASS``
for each), and ``make clock-insertion`` passed for the base and the ECO
revision. Their figures are in *Sunrose IOTLB bridge: integration*.

8 Excerpts
==========

The check lines of the base top's run (``iotlb_top_signoff_8``), as the
command printed them::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 42 s
    PASS  placement    4 of 4 items passed, 46 s
    PASS  structure    7 of 7 items passed, 49 s
    PASS  design       14 of 14 items passed, 101 s
    PASS  crossings    4 of 4 items passed, 108 s
    PASS  grid         7 of 7 items passed, 123 s
    PASS  equiv        6 of 6 items passed, 258 s
    PASS  lvs          7 of 7 items passed, 498 s
    PASS  parasitics   3 of 3 items passed, 2162 s
    PASS  electrical   13 of 13 items passed, 2162 s
    PASS  slack        42 of 42 items passed, 2163 s
    PASS  corners      11 of 11 items passed, 2163 s
    PASS  bench        15 of 15 items passed, 2604 s
    PASS  coverage     3 of 3 items passed, 2684 s
    PASS  rtl          6 of 6 items passed, 2686 s
    PASS  macros       11 of 11 items passed, 2780 s
    PASS  power        3 of 3 items passed, 2798 s
    PASS  gatesim      24 of 24 items passed, 3301 s
    PASS  ir           2 of 2 items passed, 3321 s
    PASS  routing      6 of 6 items passed, 3490 s
    PASS  exceptions   3 of 3 items passed, 4710 s
    PASS  clocks       16 of 16 items passed, 4711 s
    PASS  constrained  19 of 19 items passed, 4712 s
    PASS  sdc          20 of 20 items passed, 4717 s
    PASS  mutants      2 of 2 items passed, 5072 s
    PASS  drc          3 of 3 items passed, 5373 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared

The ECO top's run (``iotlb_top_eco_signoff_5``) printed the same checks, with
frozen passing (10 of 10 items), in 30 checks; its slack, clock and drop
items that the tables above quote read::

    slack setup/func/SS pass 0.022276 ns (at least 0), u_slice3/xb_req_flit[35] to u_req_xbar.g_queue[3].u_queue.g_entry[1].stored_link[0]$
    slack hold/func/FF pass 0.001708 ns (at least 0), u_walker.u_cache.macro_address[3]$_DFFE_PP_/QN to u_walker.u_cache.g_way[1].u_way.u_
    clocks port_skew/func/SS/clk pass 0.01426 ns (at most 0.0444), u_req_xbar.credits[11]$_DFF_P_/CLK at 0.4223, mean 0.4081; 0 of 5373 port registe
    clocks slew/func/TT pass 33.957 ps (at most 60), u_req_xbar.g_queue[0].u_queue.entry_mark[0]$_DFF_P_/CLK; 0 of 12805 pins over
    ir drop/VDD pass 1.6043 % (at most 2.2), 11.2 mV at input32281 (309.474, 235.71)
    ir drop/VSS pass 1.8804 % (at most 2.2), 13.2 mV at u_slice0 (97.834, 56.9)
    frozen ports pass 0 changes
