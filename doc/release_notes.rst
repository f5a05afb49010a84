.. ============================================================================
.. release_notes.rst : release 1.0 of the bridge, both revisions
.. ============================================================================

======================================
Sunrose IOTLB bridge: release 1.0
======================================

1 Release
=========

Release 1.0 delivers the bridge top ``iotlb_top`` with its four slice
partitions ``iotlb_slice`` in two revisions, built from commit 8e19cb8 and
judged by the closing ``make signoff`` from a clean checkout of that
commit. The repository tag is ``v1.0``, set on the commit that adds this note.

2 Revisions
===========

The base revision is the RTL of the freeze (commit 1552e72). The eco
revision adds the slice ECO (hits of a faulted stream wait; ``eco/iotlb_slice/``)
in each of the four slices, and the top ECO (link-disable register, fold of a
disabled link onto its pair, links-drained flag; ``eco/iotlb_top/``).

The revisions and the verdict of each level's whole sign-off run are given
in the following table.

========  =====  =============================  ============
Revision  Level  Run                            Verdict
========  =====  =============================  ============
base      slice  ``iotlb_slice_signoff_3``      SIGNOFF PASS
base      top    ``iotlb_top_signoff_4``        SIGNOFF PASS
eco       slice  ``iotlb_slice_eco_signoff_1``  SIGNOFF PASS
eco       top    ``iotlb_top_eco_signoff_1``    SIGNOFF FAIL
========  =====  =============================  ============

The base revision signs off at both levels, and so does the ECO slice. The
ECO top does not: it misses setup by 43.0 ps at two endpoints, 55 of its
nets lack full parasitics, and its power and drop were therefore not judged.
The cause is the ECO stages' patch generator, which copies each changed
register's whole fan-in cone; *Sunrose IOTLB run records: closing sign-off*
gives it. The ECO revision is therefore delivered as not signed off at the
top.

3 Hand-off views
================

``make handoff`` builds the views of each level of each revision into
``build/handoff_rev/views/REVISION/LEVEL/`` with a manifest, and ``make
handoff-check`` checks them (``make handoff-check-bad`` shows it failing on
planted faults). The views are given in the following table.

==========================  ==============================================  ==========================
View                        Files                                           Target
==========================  ==============================================  ==========================
layout                      ``LEVEL.gds``                                   ``make handoff``
abstract                    ``LEVEL.lef``                                   ``make handoff``
timing, per mode and        ``LEVEL_MODE_CORNER.lib`` (func, shift; slow,   ``make handoff``
corner                      typ, fast)
netlist                     ``LEVEL.v``                                     ``make handoff``
parasitics, per corner      ``LEVEL_SS.spef``, ``_TT``, ``_FF``             ``make handoff``
constraints, per mode       ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``         ``make handoff``
manifest                    ``MANIFEST.txt`` (SHA-256, revision, level,     ``make handoff-check``
                            view, mode, corner, source database, commit)
clock insertion             ``build/handoff_rev/clock/REVISION/``           ``make clock-insertion``
==========================  ==============================================  ==========================

The hand-off of the clean checkout passed ``make handoff-check`` for both
revisions and both levels, and ``make handoff-check-bad`` failed each planted
fault. *Sunrose IOTLB bridge: integration* gives the chip team the clocks,
resets, scan, supply, pins and the link-disable rules.

4 Open items
============

The items that stay open in this release are given in the following table,
each with its reason. They also stand in ``signoff/pending`` where a check
judges them.

======================  ====================================================================================================
Item                    Reason
======================  ====================================================================================================
ECO top setup           misses by 43.0 ps at 2 endpoints (``iotlb_top_eco_signoff_1``); copied hash cone behind the new fold
ECO top parasitics      55 nets without full parasitics, clock leaves of new flip-flops among them
ECO top power and drop  not judged: the power run stopped on the parasitics
slice patch size        1,056 cells added against 100 gates; whole fan-in cones are copied
strip overflow (R11)    9 strip gcells over by one track at global route, 44 in the die; the detailed router clears them
release runs            ``signoff run --release`` was not run at either level of either revision
======================  ====================================================================================================
