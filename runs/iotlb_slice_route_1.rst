.. ============================================================================
.. iotlb_slice_route_1.rst : slice clock tree, routing and sign-off subsets
.. ============================================================================

=====================================
Run iotlb_slice_route_1
=====================================

1 Run
=====

The slice was taken from placement through the clock tree and routing, and
the routed ``final.def`` was judged by sign-off's timing and layout checks.
The netlist was the synthesized slice of 22,928 cells and 5,120 flip-flops
(SHA-1 15180339). The command was ``make slice-route slice-views
floorplan-check`` with four threads, then ``signoff run
signoff/iotlb_slice.toml --only slack,electrical,clocks`` and ``--only
placement,macros,grid,routing,antenna``. The flow took 55 s from the
floorplan to the views.

2 Port buffers
==============

The first routed slice (netlist SHA-1 257809bc) failed sign-off's electrical
check, with slack and clocks passing::

    FAIL  electrical   12 of 13 items passed, 122 s
            fail port_buffers: 48 ports meet logic with no buffer or pad between:
            cmd_op[1], cmd_valid, fab_req_flit[102], fab_req_flit[15], ...

Repair had left most ports buffered, but 48 inputs and outputs still met a
gate directly. The global placement stage now gives every input and output
its own buffer after the chains are stitched (617 input and 647 output
buffers), and the check passed. The figures before and after are given in
the following table. The two runs used different netlists, because the
slice RTL changed between them.

====================  ==============  ==============
Sign-off item         Before          After
====================  ==============  ==============
netlist SHA-1         257809bc        15180339
port_buffers          48 ports fail   pass
electrical            12 of 13        13 of 13
setup slack           +16.3 ps        +5.8 ps
hold slack            +5.8 ps         +9.0 ps
====================  ==============  ==============

3 Results
=========

The figures of each stage of the second run are given in the following
table. The placed and tree figures use estimated wires, and the routed ones
wires extracted with the platform's rules.

======================  ===========  ===========  ===========  ===========
Figure                  Placed       Tree         Routed       Sign-off
======================  ===========  ===========  ===========  ===========
worst setup slack       +49.0 ps     +1.6 ps      +6.7 ps      +5.8 ps
worst hold slack        +8.1 ps      +10.0 ps     +8.9 ps      +9.0 ps
total negative slack    0            0            0
design area (um2)       9,823        9,942        10,036
SLVT share of cells     7.2%         2.6%         1.5%
======================  ===========  ===========  ===========  ===========

The tree has 191 buffers, latencies of 151 to 196 ps and 45 ps of skew at
the slow corner. Hold repair added 935 buffers behind the tree and 1,000
after global routing, with 10 ps kept in hand at both corners. Detailed
routing ended with no violation and 315,119 um of wire, none above M6.

Sign-off's results are given in the following table.

============  ======  =================================================
Check         Result  Note
============  ======  =================================================
slack         pass    36 of 36; paths through the macros are estimates
electrical    pass    13 of 13
clocks        pass    10 of 10
placement     pass    4 of 4
macros        pass    11 of 11
grid          pass    7 of 7
routing       pass    6 of 6
antenna       N/A     the kit has no antenna rules
============  ======  =================================================

4 Worst path
============

Behind the tree the worst setup path runs from ``xb_rsp_valid`` into the
east response register. The port's 600 ps budget counts from the tree's mean
arrival (194 ps at the slow corner), while the east registers are clocked at
about 164 ps, so the tree takes 30 ps of this path. Two hold buffers on it
(44 ps) guard the same port's zero minimum delay at the fast corner::

    0.1940   u_tlb.r1_flit[101]$_DFFE_PP_/CLK   (mean arrival, reference pin)
    0.7940 v input external delay
    0.8150 v input617/Y (BUFx6f_ASAP7_75t_SL)
    0.9189 v rebuffer3575/Y (BUFx12f_ASAP7_75t_SL)
    1.0038 v u_response.east_flit[222]$_DFFE_PP_/D
    1.0524 ^ u_response.east_flit[222]$_DFFE_PP_/CLK
    0.0090   slack (MET)

No path asks for an RTL change.

5 Not checked
=============

The GDS was not written, so drc and lvs did not run. Power and IR drop were
not run, because they take the workload's activity. The run did not cover
lock, design, bench, equivalence or the other sign-off groups, which
belong to the whole run. The routed timing views in
``build/flow/iotlb_slice/`` come from this run but were not read back by
the top here.
