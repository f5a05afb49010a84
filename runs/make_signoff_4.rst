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
verdict, and was started again at 12:54. No release run had ended when
this record was written; none of them claims anything yet.

7 Not run
=========

The hand-off and the clock insertion are not part of ``make signoff``.
They ran afterwards in the same checkout, moved on to commit 7396923
(the recovery made the default, the renewed ``runs/signoff.csv``; the same
layouts, and no stage ran again): ``make handoff handoff-check`` wrote and
checked the 56 files of both revisions and levels (``HANDOFF CHECK PASS``
for each), and ``make clock-insertion`` passed for the base and the ECO
revision. Their figures are in *Sunrose IOTLB bridge: integration*.
