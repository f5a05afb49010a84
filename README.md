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

<img src="doc/images/iotlb_top_release_1_3_routed.png" alt="Routed top level" width="320">

The picture shows the routed base top of release 1.3 (the layout that
`iotlb_top_signoff_11` judged, `final.def` SHA-1 6943408c), with the four
slices along the west edge, the top's logic in the strip beside them, the
walk cache in the southeast and the link layer's notch in the northeast
corner. It is drawn by `flow/iotlb_top/picture.tcl` (`make
top-route-picture`).

**Release 1.3** takes its figures from its third closing run, in one
clean checkout of commit 0648e88 (record `runs/make_signoff_7.rst`). All
four levels gave SIGNOFF PASS, and every own check passes but the strip's
recovery target (see Open). Release 1.3 mends six defects in both levels'
RTL and the ECO flow (design review C2 to C7): a TLB or walk cache fill
now chooses its way as it writes, so misses of one set in flight fill
different ways; the clear after a core reset keeps its 256 cycles when an
invalidation is written during it; `LINK_DISABLE` survives a core and a
control reset that never overlap; the core reset's asynchronous assertion
reaches only flip-flops that it clears; and the top ECO's hold repair takes
the route stage's margin. Both levels of both revisions were laid out anew
from the mended RTL, the slice on its release 1.2 outline. The top's route
stage and the top ECO end with a repair round on their routed wires, which
keeps 12 ps more hold at the slices' pins than the constraints ask, so that
every slice pin keeps more hold through the slices' views than the views
hide; the slices' layouts are those of the second closing run. The commits
after 0648e88 change documents and records. The release note is
`doc/release_notes.rst`; the repository keeps no tags.

## Targets and results

Each figure comes from the third closing run of release 1.3 at 0648e88
(runs `iotlb_slice_signoff_9`, `iotlb_top_signoff_11`,
`iotlb_slice_eco_signoff_7` and `iotlb_top_eco_signoff_8`, recorded in
`runs/signoff.csv`), unless the row names another run. Figures through the
SRAM macros rest on their single-corner views and are estimates.

| Target | Specification | Slice, base | Top, base | Slice, ECO | Top, ECO |
|---|---|---|---|---|---|
| verdict of the whole run | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| setup slack at SS, 888 ps, 27 ps uncertainty, 5% derates | not negative | +8.9 ps | +21.5 ps | +9.0 ps | +20.9 ps |
| hold slack at FF, 8 ps uncertainty | not negative | +8.9 ps | +5.3 ps, +10.0 ps at SS (flat, own check: +4.6 ps) | +8.9 ps | +4.6 ps, +9.5 ps at SS (flat: +5.0 ps) |
| clock slew at registers, TT | at most 60 ps | 21.8 ps | 30.1 ps | 21.8 ps | 47.9 ps |
| static IR drop, each SRAM at 3 mW | slice 0.8%, top 2.2%, 3% in all | 0.68% | 1.91% at the worse rail | 0.68% | 1.88% at the worse rail |
| power on the workload | estimate; top below 258.1 mW (release 1.2) | 53.4 mW | 257.5 mW | 52.5 mW | 251.3 mW |
| hit latency, fabric port to link port | at most 8 cycles | 7 cycles | 7 cycles | 7 cycles | 7 cycles |
| hits per 100 cycles, own link per slice | at least 99 | 99 | 99 | 99 | 99 |
| outline | slice 20,420 um2, top 168,100 um2 | 20,404 um2 | 168,001 um2 | 20,404 um2 | 168,001 um2 |
| line and branch coverage | command bars | 99.4%, 99.3% | 99.5%, 99.4% | 99.7%, 99.7% | 99.7%, 99.6% |
| mutants caught, all and control | command bars | 100%, 100% | 93.3%, 95% | 100%, 100% | 93.3%, 95% |
| cells, synthesized and placed | 105,000 planned | 23,354, 28,730 | 36,271, 52,433 | 23,354, 28,780 | 35,931, 52,656 |
| standard-cell area | top below 9,279.7 um2 (release 1.2) | 4,108.7 um2 | 8,703.8 um2 | 4,113.8 um2 | 8,733.1 um2 |
| top hold buffers | at most 6,700 (release 1.2) | | 5,394 | | |
| strip gcells over at global route | none (design review R11) | | 1, by one track (25 in the die): missed | | |
| ECO patch on the routed base | slice under 100 gates, 2 flip-flops; 200 moved cells | | | patch of 60 gates and 1 flip-flop; 65 cells added (6 repair buffers among them), 15 removed, 0 moved | 295 added (27 flip-flops; 17 repair buffers, and 16 hold pads of the routed repair round), 72 removed, 3 resized, 0 moved |
| DRC and LVS | no error beyond a stock block's | DRC 0, LVS pass | DRC 0, LVS pass | DRC 0, LVS pass | DRC 0, LVS pass |

The top's figures count its own cells and the slices as macros; both levels
hold 129,687 synthesized cells in the base against the plan's 105,000 (the
corrected count of the specification is about 127,300; the mend added 419
cells to each slice and 680 to the top). The hold buffers and strip gcells
come from `make recovery-targets` in the same run. Both tops' hold slack at FF is on `ptw_rvalid` into the walker's response flag, and at SS on a link input (`lnk2_rx_flit[153]` into its receive buffer); flat timing reads +5.1 ps of hold at SS and +4.6 ps at FF in the base, +5.2 and +5.0 ps in the ECO. The
clock's insertion delay to all registers, timed flat, is given in
`doc/integration.rst`.

## Status

What is closed and what is open is listed below, as of the third closing
run of release 1.3 at commit 0648e88. Every level gives SIGNOFF PASS, so no
row of `signoff/pending` names a check of the sign-off command; its one row
(`strip_overflow`) is the project's own check that fails, with its figures.

Closed:
- Release 1.3: six defects mended in both levels' RTL and the ECO flow, each with a test that fails on release 1.2's RTL where a zero-delay simulation can show it (design review C2 to C7, `tb/README.rst` section 4): TLB and walk cache fills choose their way as they write; the clear after a core reset keeps 256 cycles with an invalidation written during it; `LINK_DISABLE` is cleared only by both reset pins low on one `clk` edge; the core reset's asynchronous net reaches only flip-flops that it clears (AXI4-Lite ready flags, walk cache address and data, `LINK_DISABLE`'s write); the ECO top's hold repair takes the route stage's margin. Both levels of both revisions were laid out anew, and all four give SIGNOFF PASS (record `runs/make_signoff_7.rst`).
- Boundary correlation passes in both revisions, all eight tables. The top's route stage and the top ECO end with a routed repair round that keeps 12 ps more hold at the slices' clock pins than the constraints (`flow/iotlb_top/slice_hold.tcl`): the least hold slack through the views at a slice pin went from 7.4 to 15.6 ps in the base and from 7.7 to 14.2 ps in the ECO, against at most 10.2 ps that the views hide (slice 2's `cmd_vpn[32]`). The views carry the derates; what they hide comes from boundary nets, whose slice wire a view lumps into the pin's capacitance (record `runs/make_signoff_7.rst`, section 5, which corrects the second closing run's trace). The round added 269 cells to the base top; flat hold went from +0.5 to +5.1 ps at SS and from +2.8 to +4.6 ps at FF in the base.
- The floorplan and scan check holds the slice's settings and its placed layout to the specification's targets, typed into the check; a bad settings file fails every settings item (`scripts/README.rst`, section 5).
- The interface page and the specification state the twelve rules that they left open, and two false statements are corrected (a read racing a core reset, the walk cache index).
- The top ECO's routed repair round repairs setup to 5 ps on its routed wires, clock tree untouched: flat timing of the ECO revision reads +8.1 ps of setup, against -4.4 ps on release 1.3's first closing layout.
- Hand-off of both revisions and levels (`make handoff handoff-check`, 56 files) and the clock insertion of both revisions (`make clock-insertion`) on the release 1.3 layouts, in the clean checkout of the third closing run (`doc/integration.rst`).
- Mutant survivors: four answered by checks added in 42ea755 (the base top's 0, 15 and 106, the ECO slice's control 105), and three stated with their reasons in `tb/README.rst` section 10 (6, an order of walk results that the interface leaves free; 22, a hit counter bit reached after over a million hits; control 97, equivalent at the ports).
- CI runs its six sign-off runs side by side, and the testbench compiles in about 2 minutes, each test sequence in a process of its own; `make ci` takes about 25 minutes.
- Release 1.2, the top's hold recovery (`runs/make_signoff_4.rst`, `runs/iotlb_top_recovery_1.rst`), and release 1.1 (`runs/make_signoff_3.rst`), each signed off at all four levels; `make TOP_HOLD_RECOVERY=0` still builds release 1.1's top layouts.
- The corrected locked limits are copied into `signoff/`. The top's power and static drop are judged by the command; its grid keeps the drop under 2.2% (`iotlb_top_ir_1`).
- Boundary correlation reads each slice pin by the worst path through it, and flat timing reads each boundary net whole (`scripts/README.rst`, section 4).
- ECO stages as scripts on the routed databases (`make slice-eco top-eco`); the generator checks its patch against the ECO netlist on a second stimulus and fails a slice patch over the 100-gate bar (`make eco-patch-bad`). The top ECO's `[frozen]` table holds its power-only layers to the base.
- `make signoff` builds and judges both revisions from a clean checkout; CI runs lock, design, bench and coverage on both revisions.

Open:
- The strip's recovery target (no gcell over at the route stage's global route, design review R11) is missed by one gcell, over by one track of 18 (197.2 to 197.8 um east, 259.9 to 260.5 um north), in both the second and third closing runs, which share the layout up to that count; `make recovery-targets` fails on it. The gcell's column lies under an M7 strap of the top's grid, 5 um east of the slices' pin edge, where repeater chains of the slices' nets run north and south; the stage's first global route leaves none in the strip, and 100 rounds of the global router's overflow repair, against 50, end on the same count (`runs/make_signoff_7.rst`, section 6). Not mended.
- The top's hold buffers went from 4,893 (release 1.2) to 5,394 and the slice's to 1,971 (1,707 in release 1.2); the slice's are counted, not sorted by group. The link inputs remain the largest group, padding receive registers that the tree clocks after the mean arrival.
- The AXI4-Lite port now accepts up to the second control edge after a core reset's assertion, one more than before, since its ready flags see the reset through a register (interface page, section 11.1).
- Mutant survivors left: the base top's 6, 22 and control 97 (stated, not caught), and the ECO top's the same three (`tb/README.rst` section 10).
- The testbench judges the TLB's victim counter and the walk cache's victim bit only by their advance, and saw the walk cache compare stage's race at one offset of its sweep (`tb/README.rst`).
- The TLB's L1 and L2 set-view updates, the tracker's and the walker's are four copies of one update; the slice repeats one assertion-arming block in four modules (next RTL revision).

RTL: the RTL was frozen at commit 1552e72. Release 1.3 changes it in both
revisions to mend defects (commits 012c2ea and 402246e); the ECO patches in
`eco/`, which make applies to copies of `rtl/`, are rebased on it.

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
| `doc/release_notes.rst` | releases 1.0 to 1.3: revisions, verdicts, views, open items |
| `tb/README.rst` | the testbench, its runs and its revision switch |
| `model/README.rst` | the protocol models and what they found |
| `runs/README.rst` | the table of deciding runs, and `runs/burndown.rst` the closure by class |
| `scripts/README.rst` | the project's own checks |
| `tools/README.rst` | tool versions and which tool runs each step |
