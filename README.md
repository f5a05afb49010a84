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

<img src="doc/images/iotlb_top_recovery_routed.png" alt="Routed top level" width="320">

The picture shows the routed base top of release 1.2 (run
`iotlb_top_recovery_1`, the layout that `iotlb_top_signoff_8` signed off),
with the four slices along the west edge, the top's logic in the strip
beside them, the walk cache in the southeast and the link layer's notch in
the northeast corner.

**Release 1.3 is in progress at this commit.** The RTL of both levels was
changed after release 1.2 to mend six defects (commits 012c2ea, 402246e,
0aa3079; design review C2 to C7), each with a test in the testbench, and
both levels of both revisions were laid out anew. The closing `make
signoff` of commit fd8a659 gave SIGNOFF PASS for the base slice
(`iotlb_slice_signoff_7`) and the ECO slice (`iotlb_slice_eco_signoff_5`);
the tops' runs had not ended when this was written, and the ECO top's run
failed `frozen` on five new flip-flops missing from its exception list
(mended in 84de865, run again). Until the record *Closing sign-off,
release 1.3* lands, the target table, the picture and the status below are
release 1.2's, and claim nothing for the current RTL.

**Release 1.2** takes its figures from the clean-checkout `make signoff
TOP_HOLD_RECOVERY=1` of commit af354e8 (record `runs/make_signoff_4.rst`),
which gave SIGNOFF PASS at all four levels and passed every own check;
`signoff run --release` then gave SIGNOFF PASS at all four levels.
Commit 7396923 makes that hold recovery the default, with the same layouts
and the renewed `runs/signoff.csv`; the commits after it change documents
and records only. The recovery stitches the top's scan chains by clock gate,
routes its clock nets on M5 to M7 and pads hold with the kit's hold cells:
4,893 hold buffers against 13,405, 8,632.9 um2 of standard cells against
9,279.7, 256.9 mW on the workload against 258.1, and no strip gcell over at
global route, which closes design review R11. The slices' layouts are those
of release 1.1. The release note is `doc/release_notes.rst`; the repository
keeps no tags. `make TOP_HOLD_RECOVERY=0` builds the layouts of release 1.1
(figures of 53df867, documents ending at e1783dc), and the release note
keeps those of release 1.0.

## Targets and results

Each figure comes from the closing `make signoff` in a clean checkout of
commit af354e8 with the hold recovery on (runs `iotlb_slice_signoff_6`,
`iotlb_top_signoff_8`, `iotlb_slice_eco_signoff_4` and
`iotlb_top_eco_signoff_5`, recorded in `runs/signoff.csv`), unless the row
names another run. Figures through the SRAM macros rest on their
single-corner views and are estimates.

| Target | Specification | Slice, base | Top, base | Slice, ECO | Top, ECO |
|---|---|---|---|---|---|
| verdict of the whole run | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| setup slack at SS, 888 ps, 27 ps uncertainty, 5% derates | not negative | +16.8 ps | +32.5 ps | +16.8 ps | +22.3 ps |
| hold slack at FF, 8 ps uncertainty | not negative | +7.1 ps | +1.7 ps (flat, own check: +3.5 ps) | +7.1 ps | +1.7 ps (flat: +3.5 ps) |
| clock slew at registers, TT | at most 60 ps | 21.9 ps | 30.4 ps | 21.9 ps | 34.0 ps |
| static IR drop, each SRAM at 3 mW | slice 0.8%, top 2.2%, 3% in all | 0.61% | 1.72% VDD, 1.91% VSS; 2.52% in all | 0.61% | 1.60% VDD, 1.88% VSS; 2.50% in all |
| power on the workload | estimate; top below 258.1 mW (release 1.2) | 53.2 mW | 256.9 mW | 52.5 mW | 252.3 mW |
| hit latency, fabric port to link port | at most 8 cycles | 7 cycles | 7 cycles | 7 cycles | 7 cycles |
| hits per 100 cycles, own link per slice | at least 99 | 99 | 99 | 99 | 99 |
| outline | slice 20,420 um2, top 168,100 um2 | 20,404 um2 | 168,001 um2 | 20,404 um2 | 168,001 um2 |
| line and branch coverage | command bars | 99.0%, 98.8% | 99.3%, 99.2% | 99.0%, 98.9% | 99.4%, 99.2% |
| mutants caught, all and control | command bars | 96.7%, 100% | 90.0%, 80% | 93.3%, 95% | 86.7%, 80% |
| cells, synthesized and placed | 105,000 planned | 22,935, 27,808 | 35,591, 51,342 | 22,917, 27,844 | 36,184, 51,590 |
| standard-cell area | top below 9,279.7 um2 (release 1.2) | 4,008.1 um2 | 8,632.9 um2 | 4,011.7 um2 | 8,660.3 um2 |
| top hold buffers | at most 6,700 (release 1.2) | | 4,893 | | |
| strip gcells over at global route | none (design review R11) | | 0 (39 in the die) | | |
| ECO patch on the routed base | slice under 100 gates, 2 flip-flops; 200 moved cells | | | 48 cells added (46 gates, 1 flip-flop, 1 buffer), 12 removed, 0 moved | 268 added (22 flip-flops, 24 repair buffers), 20 removed, 0 moved |
| DRC and LVS | no error beyond a stock block's | DRC 0, LVS pass | DRC 0, LVS pass | DRC 0, LVS pass | DRC 0, LVS pass |

The top's figures count its own cells and the slices as macros; both levels
hold 127,235 synthesized cells in the base against the plan's 105,000 (the
corrected count of the specification is about 127,300). The hits per 100
cycles with link 1 disabled are 50 on each port of the folded pair in both
ECO runs. The hold buffers and strip gcells come from `make
recovery-targets` in the same run. The hold slack at FF is the walk cache's
address input, timed by the macro's single typical view; the link inputs
keep +12.1 ps at SS. The clock's insertion delay to all registers, timed
flat, is given in `doc/integration.rst`.

## Status

What is closed and what is open is listed below. Open items that a check
judges would stand in `signoff/pending`, with their figures; the list is
empty.

Closed:
- Release 1.2, the top's hold recovery: clean-checkout `make signoff` of af354e8 with the recovery on gave SIGNOFF PASS at all four levels (`iotlb_slice_signoff_6`, `iotlb_top_signoff_8`, `iotlb_slice_eco_signoff_4`, `iotlb_top_eco_signoff_5`) and every own check passed, the recovery targets among them (record `runs/make_signoff_4.rst`). The recovery is the default since 7396923. Against release 1.1: hold buffers 13,405 to 4,893 (scan hops between gates 7,412 buffers to 46), placed cells 59,544 to 51,342, cell area 9,279.7 to 8,632.9 um2, workload power 258.1 to 256.9 mW, strip gcells over at global route 9 to 0 and 44 to 39 in the die (design review R11 closed), setup +25.0 to +32.5 ps, hold +6.7 to +1.7 ps (`runs/iotlb_top_recovery_1.rst`).
- `signoff run --release` of release 1.2 in the clean checkout of 7396923: base top SIGNOFF PASS (30 passed) and ECO top SIGNOFF PASS (31 passed), run side by side alone; base slice SIGNOFF PASS (29 passed) and ECO slice SIGNOFF PASS (30 passed) (`runs/make_signoff_4.rst`, section 6). The tops' release runs of release 1.1 had no verdict.
- ECO revision on the new base: the top ECO adds 268 cells (22 flip-flops, 24 repair buffers), removes 20 and moves none (release 1.1: 270, 20, none); SIGNOFF PASS with its `[frozen]` table against the new base.
- Boundary correlation reads each slice pin by the worst path through it (path search), where the pin's slack property stood up to 35 ps off that path; flat pins are searched in groups and the largest hidden amount is exact. On the release 1.2 layouts every pin keeps 19.4 ps of setup and 12.6 ps of hold through the views, against at most 9.0 and 7.0 ps hidden (`scripts/README.rst`, section 4).
- Hand-off of both revisions and levels (`make handoff handoff-check`, 56 files) and the clock insertion of both revisions (`make clock-insertion`) on the release 1.2 layouts, in the clean checkout of 7396923 (`doc/integration.rst`).
- Both revisions of release 1.1 signed off (`runs/make_signoff_3.rst`); `make TOP_HOLD_RECOVERY=0` still builds those layouts.
- The corrected locked limits are copied into `signoff/`. The top's power and static drop are judged by the command.
- The top's grid (M8 and M9 at 2 um every 6.25 um, the walk cache's own M5 and M6 straps, VSS bumps 25 um east of VDD) keeps the drop under 2.2% (`iotlb_top_ir_1`).
- Flat timing reads each boundary net whole; base setup +34.2 ps and hold +3.5 ps at FF, ECO +17.7 and +3.5 ps (release 1.2 closing run).
- ECO stages as scripts on the routed databases (`make slice-eco top-eco`); the generator checks its patch against the ECO netlist on a second stimulus and fails a slice patch over the 100-gate bar (`make eco-patch-bad`).
- The top ECO's `[frozen]` table holds its power-only layers (M8, V7, M9, V8) to the base; the own ECO check compares the grid on the layers that also carry signals.
- Testbench: the slice's control mutants 20 of 20 in the base; every test runs on both revisions (`+revision`); the L4 wait's cost is measured (review entry C1).
- `make signoff` builds and judges both revisions from a clean checkout; CI runs lock, design, bench and coverage on both revisions.

Open:
- Hold slack at FF is +1.7 ps at both tops, on the walk cache's address input, timed by the macro's single typical view (release 1.1: +6.7 ps on a link input). It passes, but thinly.
- The tree was not redesigned: 10 to 11 levels, 25 ps longer at SS than in release 1.1 (slice clock pins at level 5 against 4). The link inputs take 2,260 hold buffers against 1,175 in release 1.1, cause not traced. The slice's 1,707 hold buffers are counted, not sorted by group.
- The ECO slice's control mutant 106 (`~r3_go` stuck at 1 in the L3 stall) survives, as in release 1.0; the top's control survivors (80%) were not answered.
- The slice repeats one assertion-arming block in four modules, where the top uses `rtl/common/iotlb_check_arm.sv` (next RTL revision).

RTL freeze: the RTL is frozen at commit 1552e72. Functional changes after it
are the ECO patches in `eco/`, which make applies to copies of `rtl/`.

## Building and checking

The project needs the installed `signoff` command (the project's sign-off),
the ASAP7 platform under `$FLOW_HOME`, and the tools that `tools/README.rst`
lists with the step that each one runs. `build/` is a scratch folder; every
result is rebuilt from committed files.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench and coverage of both levels in both revisions, mutants of both base levels, the slice flow through global placement, its equivalence proof, the early sign-off checks of both levels, the floorplan and scan check, and each own check on its bad input |
| `make signoff` | both revisions of both levels rebuilt to GDS, the whole sign-off run of each, the own checks and their bad inputs (3 hours on twelve cores in release 1.2) |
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
| `doc/release_notes.rst` | releases 1.0, 1.1 and 1.2: revisions, verdicts, views, open items |
| `tb/README.rst` | the testbench, its runs and its revision switch |
| `model/README.rst` | the protocol models and what they found |
| `runs/README.rst` | the table of deciding runs, and `runs/burndown.rst` the closure by class |
| `scripts/README.rst` | the project's own checks |
| `tools/README.rst` | tool versions and which tool runs each step |
