.. ============================================================================
.. README.rst : table of the deciding runs
.. ============================================================================

=====================
Runs
=====================

1 Table
=======

Each run that decided something is listed in the following table, with a
record of its own beside this page. Slack is at the slow corner with the
specification's uncertainty and derates. A dash marks a figure that the
stage does not produce.

======================  ======  ===================  =========  ========  ===========  ==========  ====  ====================
Run                     Level   Stage reached        WNS (ps)   TNS (ps)  Hold (ps)    Overflow    DRC   Area (um2)
======================  ======  ===================  =========  ========  ===========  ==========  ====  ====================
iotlb_slice_place_1     slice   placed, ideal clock  +48.7      0         -10.8 (1)    \-          \-    3,846 cells, 19,769 core
======================  ======  ===================  =========  ========  ===========  ==========  ====  ====================

(1) Before the clock tree and hold repair.
