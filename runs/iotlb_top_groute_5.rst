.. ============================================================================
.. iotlb_top_groute_5.rst : hold paths of the routed top, tree trials
.. ============================================================================

=====================================
Run iotlb_top_groute_5
=====================================

1 Run
=====

The routed base of ``iotlb_top_route_2`` was rebuilt from the floorplan
with the flow of commit fc18a9a, six threads, into a build folder of its
own. Its routed DEF is byte for byte that of the base run, with the same 15,244
hold buffers and the same 49 overflowing gcells (13 in the strip). Each
trial below starts from that placement, runs the tree stage and the route
stage up to its second global route, and is judged there, since the strip's
count is taken from that route. Detailed routing was not run on these
trials.

2 Hold paths of the base
========================

Every hold buffer of the routed base was followed down its chain to the
pin that it pads, and the worst hold path through that pin was timed at the
fast corner on the extracted wires. The buffers fall into the following
groups (capture is the clock's arrival at the capturing register, CRPR the
pessimism taken back, both averaged over the group).

=================================  =====  =======  ========  =============  =========
Group                              Ends   Buffers  In strip  Capture (ps)   CRPR (ps)
=================================  =====  =======  ========  =============  =========
scan hop into another gate branch  5,878  8,997    627       243.5          16.5
link inputs to receive buffers     1,954  3,156    522       245.6          0
fabric inputs to slice pins        653    744      0         132.5          0
scan hop, same branch or ungated   275    533      40        240.3          13.2
other register paths               213    512      17        244.4          11.4
walker read data                   147    462      0         241.6          0
slice outputs to top registers     218    435      0         242.8          12.7
walk cache macro inputs            133    268      0         258.2          23.1
register port inputs               72     137      0         239.1          0
=================================  =====  =======  ========  =============  =========

Three fifths of the buffers sit on scan hops from a flip-flop of one
receive buffer entry, queue entry or fault record to one behind another
clock gate. Such a pair shares the tree only down to the second or third
level (about 85 ps at the fast corner of some 240 ps), so the early and
late derates on the rest are not taken back. One such hop on the routed
base, at the fast corner, is given in the following table.

==================================================================  ============
Point                                                               Arrival (ps)
==================================================================  ============
``clkbuf_2_1_0_clk``, last shared buffer, launch (early)            84.4
``clkbuf_2_1_0_clk``, last shared buffer, capture (late)            96.0
launch clock pin, ``g_buffer[0].u_buffer.g_entry[1].stored[173]``   213.6
capture clock pin, ``g_buffer[2].u_buffer.g_entry[3].stored[188]``  244.7
clock reconvergence pessimism taken back                            11.7
uncertainty                                                         8.0
slack with its two buffers (HB2xp67 and BUFx4, 34 ps)               29.7
==================================================================  ============

Without its buffers this hop misses by 4.5 ps. The second group is the
link inputs. Their budget counts from the register at the mean arrival,
which the timer takes at the early derate, while the receive buffer
captures at the late one, and a port path has no common clock path to
take back. On the tree stage's estimates the reference register
(``g_buffer[0].u_buffer.g_entry[3].stored[104]``) is clocked at 225.6 ps
and the receive buffer ``g_buffer[2].u_buffer.g_entry[0].stored[101]`` at
258.8 ps. A link bit therefore needs about 42 ps from the port to the
register. This one had 70 ps through its repeater and wire on placement estimates (slack
+27.9 ps) and 56 ps on the global routes (+8.7 ps), where the wire is
faster and the capture 4 ps later, so the route stage padded it.

The buffers were placed beside the pins that they pad: 1,206 of them (8%)
lie in the strip, mostly on the request queues' scan hops and at the link
2 and 3 pins on the notch's west edge. The 13 overflowing gcells of the
strip are all in its southwest corner (x 192 to 200 um, y 243 to 248 um),
each one track over on the vertical layers. Of the 337 nets that cross
them, 4 touch a hold buffer. The rest are the slice 2 and 3 buses and the
repeaters that the repairs put on them, which pass that corner on their way
from the crossbars. A map of the route demand with the hold buffers drawn
on it, made for this run and not kept, shows the buffers in a dense band along the slices' east edge
below the strip, and the strip itself lightly filled.

The two repairs split the buffers as follows. The tree stage added 8,041
of the kit's hold cells (HB1xp67 to HB4xp67), padding to 10 ps on
placement estimates, of which the route stage later made 28 with slow
edges into plain buffers. The route stage added 7,203 more on the global
routes, all plain BUFx2 and BUFx4, since the platform's dont-use pattern
bars the hold cells there and only the tree stage frees them. It gave one
more buffer to 5,713 ends. Of the strip's 13 gcells, 10 came with the route
stage's repair: its first global route, before that repair, had 3.

3 Tree trials
=============

Two trees were tried, each with the rest of the flow unchanged. The first
builds the tree from SLVT buffers (``BUFx4``, ``BUFx8`` and ``BUFx12f`` in
``_SL``), for a shorter insertion delay and so less derate to make up. The
second gives the clock gates of each unit (the response crossbar's 20, the
request crossbar's 8, the fault queue's 16) one driver of their own before
the tree is built, so that their branches share a longer path.

===========================  =======  ==========  ==========  ===========  =======  =======
Trial                        Hold     Strip       Die         Worst cut    Setup    Hold
                             buffers  gcells      gcells      of strip     (ps)     (ps)
===========================  =======  ==========  ==========  ===========  =======  =======
base                         15,244   13 (1)      49 (3)      63.2%        +18.9    +7.7
SLVT tree                    14,097   7 (1)       50 (4)      63.1%        +38.1    +5.0
one driver per gate group    14,811   25 (2)      65 (3)      63.1%        +1.9     +8.2
===========================  =======  ==========  ==========  ===========  =======  =======

Tracks over, at worst, are in brackets. Slack is the route stage's on the
global routes, setup at the slow corner and hold at the fast one.

The SLVT tree came out only 10 ps shorter (latency 192.8 to 390.4 ps
against 199.2 to 400.5 ps), since its depth of 11 levels stays. It saved
1,147 buffers and 19 ps of setup, and left 7 gcells of the strip over. The
gate drivers saved 460 buffers at the tree stage, but the tree builder
copied four of them, the route stage's repair gave the savings back, and
setup on the global routes fell to +1.9 ps. Neither was kept.

4 Not met and not checked
=========================

Neither tree clears the strip. The counts of 7 and 25 gcells, against 13,
move with where the repairs legalize cells in the southwest corner, not with
the number of hold buffers in the strip. Clock slew, port skew and the
sign-off checks were not run on these trials.
