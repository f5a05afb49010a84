.. ============================================================================
.. release_notes.rst : release 1.0 of the bridge, both revisions
.. ============================================================================

======================================
Sunrose IOTLB bridge: release 1.0
======================================

1 Release
=========

Release 1.0 delivers the bridge top ``iotlb_top`` with its four slice
partitions ``iotlb_slice`` in two revisions, built from commit 0a8dda5 and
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
base      slice  ``iotlb_slice_signoff_4``      SIGNOFF PASS
base      top    ``iotlb_top_signoff_5``        SIGNOFF PASS
eco       slice  ``iotlb_slice_eco_signoff_2``  SIGNOFF PASS
eco       top    ``iotlb_top_eco_signoff_2``    SIGNOFF PASS
========  =====  =============================  ============

Both revisions sign off at both levels by the sign-off command, in the
clean-checkout run of the run record *Closing sign-off, release 1.0*. The
ECO patches are spliced into the routed bases: the slice's adds 46 gates,
one flip-flop and one buffer, removes 12 cells and moves none; the top's adds
270 cells (22 flip-flops) and removes 20. The project's own flat timing of
the base top reads a hold miss of 7.1 ps at the fast corner on one
slice-to-top path, which the slice's timing view hides; it is listed below.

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

The hand-off of the clean checkout of 8e19cb8 passed ``make handoff-check`` for both
revisions and both levels, and ``make handoff-check-bad`` failed each planted
fault. *Sunrose IOTLB bridge: integration* gives the chip team the clocks,
resets, scan, supply, pins and the link-disable rules.

4 Open items
============

The items that stay open in this release are given in the following table,
each with its reason. ``signoff/pending`` holds the first two with their
figures.

====================  ======================================================================================================================================================================================================================================================================================================
Item                  Reason
====================  ======================================================================================================================================================================================================================================================================================================
flat hold, base top   -7.1 ps at FF from ``u_slice1`` ``stat_entries[4]`` into ``u_core_regs.slice_entries[9]`` (own flat timing check); the slice's fast view gives 8.5 ps more clock-to-output than the flat netlist, so repair and sign-off did not see it; a new top layout with boundary hold repaired flat was not run
strip overflow (R11)  9 strip gcells over by one track at global route, 44 in the die; the detailed router clears them
release runs          ``signoff run --release`` in the clean checkout of 0a8dda5, after the closing run: both slices gave SIGNOFF PASS (base 28 passed, ECO 29 passed); the two top runs had not ended when this note was written and have no verdict
ECO hand-off figures  ``make handoff`` and the ECO clock insertion were not run again on the ECO layouts of 0a8dda5
assertion arming      the slice repeats one arming block in four modules (next RTL revision)
slice mutant 93       a hit also written into a free buffer slot survives the bench
====================  ======================================================================================================================================================================================================================================================================================================
