# Sunrose IOTLB bridge

The bridge sits on the I/O die between the GPU fabric of one compute die and
four die-to-die links. It translates the 48-bit device virtual address of each
fabric request into a 40-bit physical address through a four-level page table,
and sends the request to one of four links chosen by a hash of the physical
address. Four identical slice partitions (`iotlb_slice`) each serve one fabric
port with a 4-way, 1,024-entry TLB, a miss tracker and a 128-flit held buffer.
The top (`iotlb_top`) holds the shared page walker with its walk cache, the
link hash, a 4x4 crossbar in each direction, the fault queue and the AXI4-Lite
registers. The kit is ASAP7 and the core clock runs at 888 ps (1.126 GHz).
Two revisions ship: `base`, the RTL of the freeze, and `eco`, with the slice
ECO (hits of a faulted stream wait) in every slice and the top ECO (the
link-disable register) at the top.

<img src="doc/images/iotlb_top_release_1_4_routed.png" alt="Routed top level" width="320">

The picture shows the routed base top of release 1.4 (the layout that
`iotlb_top_signoff_12` judged, `final.def` SHA-1 9e0c32b2), with the four
slices along the west edge, the top's logic in the strip beside them, the
walk cache in the southeast and the link layer's notch in the northeast
corner. It is drawn by `flow/iotlb_top/picture.tcl` (`make
top-route-picture`).

**Release 1.4** takes its figures from one clean checkout of commit
a406744 (record `runs/make_signoff_8.rst`). All four levels gave SIGNOFF
PASS, and every own check passes. Release 1.4 mends the walk cache's view
of a lookup taken in a clear's last cycle, which lost the key of the first
fill after the clear (design review C9), in both revisions of the top. The
top of both revisions was laid out anew on a grid that leaves the M7
straps out of the column east of the slices (C10), which meets the strip
target that release 1.3 missed. The slices are those of release 1.3. The
commits after a406744 change documents and records, and the grid stage's
list of inputs (b349f24), which rebuilds the same layout. The release note is
`doc/release_notes.rst`; the repository keeps no tags.

## Targets and results

Each figure comes from the closing run of release 1.4 at a406744 (runs
`iotlb_slice_signoff_10`, `iotlb_top_signoff_12`,
`iotlb_slice_eco_signoff_8` and `iotlb_top_eco_signoff_9`, recorded in
`runs/signoff.csv`), unless the row names another run. Figures through the
SRAM macros rest on their single-corner views and are estimates.

| Target | Specification | Slice, base | Top, base | Slice, ECO | Top, ECO |
|---|---|---|---|---|---|
| verdict of the whole run | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| setup slack at SS, 888 ps, 27 ps uncertainty, 5% derates | not negative | +8.9 ps | +16.8 ps | +9.0 ps | +17.9 ps |
| hold slack at FF, 8 ps uncertainty | not negative | +8.9 ps | +4.3 ps, +8.7 ps at SS (flat, own check: +5.6 ps) | +8.9 ps | +7.7 ps, +18.0 ps at SS (flat: +8.1 ps) |
| clock slew at registers, TT | at most 60 ps | 21.8 ps | 29.8 ps | 21.8 ps | 37.3 ps |
| static IR drop, each SRAM at 3 mW | slice 0.8%, top 2.2%, 3% in all | 0.68% | 2.11% at the worse rail | 0.68% | 2.07% at the worse rail |
| power on the workload | estimate; top below 258.1 mW (release 1.2) | 53.4 mW | 257.3 mW | 52.5 mW | 251.2 mW |
| hit latency, fabric port to link port | at most 8 cycles | 7 cycles | 7 cycles | 7 cycles | 7 cycles |
| hits per 100 cycles, own link per slice | at least 99 | 99 | 99 | 99 | 99 |
| outline | slice 20,420 um2, top 168,100 um2 | 20,404 um2 | 168,001 um2 | 20,404 um2 | 168,001 um2 |
| line and branch coverage | command bars | 99.4%, 99.3% | 99.5%, 99.4% | 99.7%, 99.7% | 99.7%, 99.6% |
| mutants caught, all and control | command bars | 100%, 100% | 93.3%, 95% | 100%, 100% | 93.3%, 95% |
| cells, synthesized and placed | 105,000 planned | 23,354, 28,730 | 35,711, 51,190 | 23,354, 28,780 | 36,476, 52,197 |
| standard-cell area | top below 9,279.7 um2 (release 1.2) | 4,108.7 um2 | 8,656.2 um2 | 4,113.8 um2 | 8,741.4 um2 |
| top hold buffers | at most 6,700 (release 1.2) | | 4,731 | | |
| strip gcells over at global route | none (design review R11) | | none (32 in the die) | | |
| ECO patch on the routed base | slice under 100 gates, 2 flip-flops; 200 moved cells | | | patch of 60 gates and 1 flip-flop; 65 cells added (6 repair buffers among them), 15 removed, 0 moved | 1,010 added (27 flip-flops; 35 repair buffers, and 724 hold pads and 11 slew buffers of the routed repair round), 3 removed, 18 resized, 0 moved |
| DRC and LVS | no error beyond a stock block's | DRC 0, LVS pass | DRC 0, LVS pass | DRC 0, LVS pass | DRC 0, LVS pass |

The top's figures count its own cells and the slices as macros; both levels
hold 129,127 synthesized cells in the base against the plan's 105,000 (the
corrected count of the specification is about 127,300). The hold buffers
and strip gcells come from `make recovery-targets` in the same run. The base
top's hold slack at FF is on the walk cache's write data
(`macro_write_data[16]` into way 0), and at SS on a link input
(`lnk2_rx_flit[54]` into its receive buffer); flat timing reads +10.4 ps of
hold at SS and +5.6 ps at FF in the base, +20.4 and +8.1 ps in the ECO. The
top's VDD drop rose from 1.75% to 2.11% with the grid's column (see Open).
The clock's insertion delay to all registers, timed flat, is given in
`doc/integration.rst`.

## Status

What is closed and what is open is listed below, as of the closing run of
release 1.4 at commit a406744. Every level gives SIGNOFF PASS and every own
check passes, so `signoff/pending` is empty.

Closed:
- Release 1.4: a walk cache lookup held off by a clear applies the write of its compare cycle to its empty set view, so a lookup in the clear's last cycle keeps the key of the first fill after it (design review C9). The test in `+test=misses` places the fill in the first cycle after a clear and the lookup in the clear's last cycle and either side; it fails on release 1.3's RTL in both revisions and passes on both now (`tb/README.rst`). The slices' TLB holds lookups off during its clear and has no such view.
- The strip target (design review R11): the top grid leaves out the M7 straps in the 5.4 um east of the slices' edge (C10), and the route stage's global route leaves no strip gcell over (32 in the die), against one in release 1.3; five grid trials are recorded in `runs/iotlb_top_route_7.rst`. `make recovery-targets` passes in the closing run.
- Release 1.3: six defects mended in both levels' RTL and the ECO flow, each with a test that fails on release 1.2's RTL where a zero-delay simulation can show it (design review C2 to C7, `tb/README.rst` section 4).
- Boundary correlation passes in both revisions, all eight tables (the least hold slack through the views at a slice pin 13.6 ps base and 22.1 ps ECO, against at most 7.5 ps that the views hide). The top's route stage and the top ECO end with a routed repair round that keeps 12 ps more hold at the slices' clock pins than the constraints (`flow/iotlb_top/slice_hold.tcl`, C8); the views hide hold because a view lumps a boundary net's slice wire into the pin's capacitance (record `runs/make_signoff_7.rst`, section 5).
- The floorplan and scan check holds the slice's settings and its placed layout to the specification's targets, typed into the check; a bad settings file fails every settings item (`scripts/README.rst`, section 5).
- Hand-off of both revisions and levels (`make handoff handoff-check`, 56 files) and the clock insertion of both revisions (`make clock-insertion`) on the release 1.4 layouts, in the clean checkout of the closing run (`doc/integration.rst`).
- Mutant survivors: four answered by checks added in 42ea755, and three stated with their reasons in `tb/README.rst` section 10 (6, 22, control 97).
- CI runs its six sign-off runs side by side; `make ci` takes about 25 minutes.
- Releases 1.3 (`runs/make_signoff_7.rst`), 1.2 with the top's hold recovery (`runs/make_signoff_4.rst`) and 1.1 (`runs/make_signoff_3.rst`), each signed off at all four levels; `make TOP_HOLD_RECOVERY=0` still builds release 1.1's top layouts.
- The corrected locked limits are copied into `signoff/`. The top's power and static drop are judged by the command.
- ECO stages as scripts on the routed databases (`make slice-eco top-eco`); the generator checks its patch against the ECO netlist on a second stimulus and fails a slice patch over the 100-gate bar (`make eco-patch-bad`). The top ECO's `[frozen]` table holds its power-only layers to the base.
- `make signoff` builds and judges both revisions from a clean checkout; CI runs lock, design, bench and coverage on both revisions.

Open:
- The top's drop on VDD is 2.11% (ECO 2.07%) against its 2.2% share, 0.09 points of margin, up from 1.75%: the M7 strap that overhung the slices' east edge fed their M6 supply pins, and every slice's supply reads about 6 mV lower without it. A grid that keeps that strap left one strip gcell over (`runs/iotlb_top_route_7.rst`).
- The ECO top's routed repair round kept 724 hold pads (16 in release 1.3), on ends that meet hold too narrowly by the router's own rule, while the base's round kept none; the ECO adds 1,010 cells in all, with none moved.
- The slice's hold buffers (1,971) are counted, not sorted by group; the link inputs remain the top's largest group, padding receive registers that the tree clocks after the mean arrival.
- The AXI4-Lite port accepts up to the second control edge after a core reset's assertion, one more than before release 1.3, since its ready flags see the reset through a register (interface page, section 11.1).
- Mutant survivors left: the base top's 6, 22 and control 97 (stated, not caught), and the ECO top's the same three (`tb/README.rst` section 10).
- The testbench judges the TLB's victim counter and the walk cache's victim bit only by their advance, saw the walk cache compare stage's race at one offset of its sweep, and cannot tell at the ports a walk cache lookup in a clear's second-to-last cycle from one in its last (`tb/README.rst`, section 12).
- The TLB's L1 and L2 set-view updates, the tracker's and the walker's are four copies of one update; the slice repeats one assertion-arming block in four modules (next RTL revision).

RTL: the RTL was frozen at commit 1552e72. Release 1.3 changes it in both
revisions to mend defects (commits 012c2ea and 402246e), and release 1.4
in the walk cache (commit 77eec4c); the ECO patches in `eco/`, which make
applies to copies of `rtl/`, apply to it unchanged. No script or patch of
an earlier ECO is left unused by the release 1.4 layouts.

## Building and checking

The project needs the installed `signoff` command (the project's sign-off),
the ASAP7 platform under `$FLOW_HOME`, and the tools that `tools/README.rst`
lists with the step that each one runs. `build/` is a scratch folder; every
result is rebuilt from committed files.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench and coverage of both levels in both revisions and mutants of both base levels (six sign-off runs side by side, two threads each), beside the slice flow through global placement, its equivalence proof, the early sign-off checks of both levels, the floorplan and scan check, and each own check on its bad input (about 25 minutes) |
| `make signoff` | both revisions of both levels rebuilt to GDS, the whole sign-off run of each, the own checks and their bad inputs (about 3.5 hours, most of it the flat checks beside the top runs; two top runs and the flat checks take up to 45 GB, so nothing else should run beside them) |
| `make synth-slice synth-top` | synthesis of both levels |
| `make slice-route slice-gds slice-lef slice-views` | the slice from floorplan to GDS and its views |
| `make top-gds` | the top from floorplan to GDS |
| `make eco-rtl slice-eco top-eco` | the patched RTL copies and the ECO stages on the routed base databases |
| `make checks` | the project's own checks of the base: scan shift, targets, flat timing with each boundary net whole, views against flat timing at every slice pin, IR split, four-state check |
| `make eco-checks` | the own checks of the ECO revision: grid, macros, moved cells and new flip-flops against the base, scan shift, IR split, flat timing and views against flat, the slice patch's gate bar, and their bad inputs |
| `make handoff handoff-check` | the hand-off views of both revisions and levels (GDS, LEF, Liberty per mode and corner, netlist, SPEF per corner, SDC per mode) in `build/handoff_rev/views/`, and their check |
| `make clock-insertion` | the clock's insertion delay to both levels' registers, flat (`CLOCK_REVISION=base` or `eco`) |
| `make hold-groups tree-report` | the top's hold buffers by path group and its clock tree, on any stage's database (`HOLD_DB`, `TREE_DB`) |
| `make TOP_HOLD_RECOVERY=0 ...` | any target with the top's hold recovery off, which builds the top layouts of release 1.1; `make signoff` runs `recovery-targets` only with the recovery on (the default) |
| `make model` | the protocol models of the miss tracker (outside CI) |

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | the specification: design, floorplan, clocking, budgets, ECO rules |
| `doc/interface.rst` | ports, flits, registers, ordering, resets, link disable |
| `doc/integration.rst` | notes for chip integration, both revisions |
| `doc/design_review.rst` | review findings, the ECO review and later changes, with the tests that cover them |
| `doc/release_notes.rst` | releases 1.0 to 1.4: revisions, verdicts, views, open items |
| `tb/README.rst` | the testbench, its runs and its revision switch |
| `model/README.rst` | the protocol models and what they found |
| `runs/README.rst` | the table of deciding runs, and `runs/burndown.rst` the closure by class |
| `scripts/README.rst` | the project's own checks |
| `tools/README.rst` | tool versions and which tool runs each step |
