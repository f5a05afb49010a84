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

<img src="doc/images/iotlb_top_routed.png" alt="Routed top level" width="320">

The picture shows the routed base top (run `iotlb_top_route_3`), with the
four slices along the west edge, the top's logic in the strip beside them,
the walk cache in the southeast and the link layer's notch in the northeast
corner.

**Release 1.1** takes its figures from the clean-checkout `make signoff` of
commit 53df867 (record `runs/make_signoff_3.rst`); the commits after it change
the clock insertion's reading of the parasitics, documents and records
only. The release note names the commit of release 1.1; the repository
keeps no tags. It keeps the layouts of release 1.0 (figures of
0a8dda5, documents ending at 6d37b6d). **Both revisions are signed off**: slice and top give SIGNOFF PASS in base and ECO, and every own check passes, flat timing included. `signoff run --release` gave SIGNOFF PASS for both slices; the two top release runs were stopped before their end (see Open).
The release note is `doc/release_notes.rst`.

**Release 1.2** is in progress and not signed off. The top's hold recovery
(`make TOP_HOLD_RECOVERY=1`, record `runs/iotlb_top_recovery_1.rst`)
stitches the chains by clock gate, routes the clock nets on M5 to M7 and pads
hold with the kit's hold cells. It gives 4,893 hold buffers against 13,405,
8,632.9 um2 of standard cells against 9,279.7 and no strip gcell over at
global route. Whole top runs of its base and ECO layouts in the working tree
passed every timing, layout, drop and function check they could judge there
(runs `iotlb_top_signoff_7` and `iotlb_top_eco_signoff_4`, on the layouts
that commit 3d7675f builds with the setting on). The setting
stays off by default, so the default build gives the layouts of release 1.1,
until a clean-checkout `make signoff` passes with it.

## Targets and results

Each figure comes from the closing `make signoff` in a clean checkout of
commit 53df867 (runs `iotlb_slice_signoff_5`, `iotlb_top_signoff_6`,
`iotlb_slice_eco_signoff_3` and `iotlb_top_eco_signoff_3`, recorded in
`runs/signoff.csv`), unless the row names another run. Figures through the
SRAM macros rest on their single-corner views and are estimates.

| Target | Specification | Slice, base | Top, base | Slice, ECO | Top, ECO |
|---|---|---|---|---|---|
| verdict of the whole run | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| setup slack at SS, 888 ps, 27 ps uncertainty, 5% derates | not negative | +16.8 ps | +25.0 ps | +16.8 ps | +24.1 ps |
| hold slack at FF, 8 ps uncertainty | not negative | +7.1 ps | +6.7 ps (flat, own check: +7.9 ps) | +7.1 ps | +8.0 ps (flat: +7.9 ps) |
| clock slew at registers, TT | at most 60 ps | 21.9 ps | 30.3 ps | 21.9 ps | 32.1 ps |
| static IR drop, each SRAM at 3 mW | slice 0.8%, top 2.2%, 3% in all | 0.61% | 1.77% VDD, 1.91% VSS; 2.52% in all | 0.61% | 1.66% VDD, 1.88% VSS; 2.50% in all |
| power on the workload | estimate | 53.2 mW | 258.1 mW | 52.5 mW | 253.5 mW |
| hit latency, fabric port to link port | at most 8 cycles | 7 cycles | 7 cycles | 7 cycles | 7 cycles |
| hits per 100 cycles, own link per slice | at least 99 | 99 | 99 | 99 | 99 |
| outline | slice 20,420 um2, top 168,100 um2 | 20,404 um2 | 168,001 um2 | 20,404 um2 | 168,001 um2 |
| line and branch coverage | command bars | 99.0%, 98.8% | 99.3%, 99.2% | 99.0%, 98.9% | 99.4%, 99.2% |
| mutants caught, all and control | command bars | 96.7%, 100% | 90.0%, 80% | 93.3%, 95% | 86.7%, 80% |
| cells, synthesized and placed | 105,000 planned | 22,935, 27,808 | 35,591, 59,544 | 22,917, 27,844 | 36,184, 59,794 |
| ECO patch on the routed base | slice under 100 gates, 2 flip-flops; 200 moved cells | | | 48 cells added (46 gates, 1 flip-flop, 1 buffer), 12 removed, 0 moved | 270 added (22 flip-flops, 28 buffers), 20 removed, 0 moved |
| DRC and LVS | no error beyond a stock block's | DRC 0, LVS pass | DRC 0, LVS pass | DRC 0, LVS pass | DRC 0, LVS pass |

The top's figures count its own cells and the slices as macros; both levels
hold 127,235 cells in the base against the plan's 105,000 (the corrected
count of the specification is about 127,300). The hits per 100 cycles with
link 1 disabled are 50 on each port of the folded pair in both ECO runs. The
clock's insertion delay to all 33,116 base registers, timed flat, is
370.1 ps at SS with 64.2 ps of skew, and 370.1 ps with 64.3 ps to the 33,142
ECO registers (`make clock-insertion` at commit eaaf97e, same layouts).

## Status

What is closed and what is open is listed below. Open items that a check
judges also stand in `signoff/pending`, with their figures.

Closed:
- The corrected locked limits are copied into `signoff/`. The top's power and static drop are judged by the command, and the own stand-in check was retired.
- The top's grid was strengthened (M8 and M9 at 2 um every 6.25 um, the walk cache's own M5 and M6 straps, VSS bumps 25 um east of VDD); the command's drop went from 2.63% to under 2.2% (`iotlb_top_ir_1`).
- Base revision: slice and top SIGNOFF PASS from a clean checkout (`iotlb_slice_signoff_5`, `iotlb_top_signoff_6`).
- ECO revision: slice and top SIGNOFF PASS from a clean checkout (`iotlb_slice_eco_signoff_3`, `iotlb_top_eco_signoff_3`), each with its `[frozen]` table against the base's routed DEF; the ECO patches add 48 cells at the slice (46 gates, 1 flip-flop, 1 buffer) and 270 at the top, and move none.
- Flat timing: the own check's hold miss of 7.1 ps in release 1.0 came from the check, which read each level's parasitics apart and so gave every boundary net's driver only its own level's wire. Each boundary net is now read whole; the base gives hold +7.9 ps at FF and setup +30.9 ps at SS, and the ECO revision, now checked flat too, +7.9 and +17.7 ps. The views agree with flat timing within -31.9 to +8.9 ps of hold at every slice pin, and every pin keeps at least 12.3 ps through them (record `runs/iotlb_top_flat_1.rst`); the layouts did not change.
- ECO stages as scripts on the routed databases (`make slice-eco top-eco`): each new function is spliced in front of the base net that it replaces, so the slice patch is 46 gates and one flip-flop in the layout (was 1,056 cells, `iotlb_slice_eco_2`) and the top ECO meets setup (was -43.0 ps, `iotlb_top_eco_2`). The generator checks its patch against the ECO netlist on a second stimulus and fails a slice patch over the 100-gate bar (`make eco-patch-bad` shows it).
- The top ECO's `[frozen]` table holds its power-only layers (M8, V7, M9, V8) to the base; the own ECO check compares the grid on the layers that also carry signals.
- Testbench: the slice's control mutants went from 14 of 20 to 20 of 20 (mutant 93 is caught by a replay beside a full buffer macro, held to the specification's 74 flits per 100 cycles); every test runs on both revisions (`+revision`); the L4 wait's cost is measured (review entry C1).
- Hand-off of both revisions, both levels and both modes passes its check, and the clock insertion of both revisions was measured, on the final layouts (commits fe3459e and eaaf97e, `doc/integration.rst`).
- `make signoff` builds and judges both revisions from a clean checkout; CI runs lock, design, bench and coverage on both revisions.
- Hold recovery of the top, as a flow setting off by default (`make TOP_HOLD_RECOVERY=1`): chains through one clock gate at a time (45 hops between gates), clock nets on M5 to M7, route-stage repair with the kit's hold cells to 10 ps. Hold buffers 13,405 to 4,893, scan hops between gates 7,412 buffers to 46, cell area 9,279.7 to 8,632.9 um2, strip gcells over 9 to 0 (39 in the die), setup +32.5 ps and hold +1.7 ps at sign-off (`runs/iotlb_top_recovery_1.rst`). The own scripts `hold_groups.tcl` and `tree_report.tcl` measure hold buffers by path group and the tree; `make recovery-targets` holds the recovery's targets.

Open:
- Release 1.2: no clean-checkout `make signoff` with the hold recovery has run, and no release run of it. The top's release runs of release 1.1 also have no verdict.
- With the hold recovery: `make boundary-correlation` fails on its layouts (base setup keeps 30.1 ps through the views against 33.3 ps hidden, hold 12.6 against 20.3; ECO setup 19.4 against 39.1), while flat timing passes; on each worst pin the views and flat timing agree within 1.3 ps on the worst path, and the miss comes from the check's reading of a pin's slack property, which stands up to 34 ps off that path (record `runs/iotlb_top_recovery_1.rst`, section 6). A path-search reading was too slow to keep. The tree keeps 10 to 11 levels and is 25 ps longer at SS than in release 1.1 (not redesigned); the link inputs take 2,260 hold buffers (1,175 before); the top's own power on the workload is 44.0 mW against 45.2 mW, measured without the slices' own runs (working tree). The slice's 1,707 hold buffers are counted but not sorted by group.
- Design review R11: the top's global route leaves 9 strip gcells one track over (44 in the die), cleared by the detailed router. The largest cause is hold buffers on scan hops between clock gate branches (13,405 hold buffers at the top). Unchanged in release 1.1; the hold recovery clears it, and stays off until signed off.
- `signoff run --release`: both slices, base and ECO, give SIGNOFF PASS (28 and 29 passed). The two top release runs were stopped by hand after an hour, with their first eight (base) and ten (ECO) checks passed, to let the closing top runs finish after the out-of-memory stop; they have no verdict.
- The first `make signoff` of 53df867 lost its two top runs to the kernel's out-of-memory killer, with the tops' release runs beside them; the two runs were started again in the same checkout (record `runs/make_signoff_3.rst`).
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
| `make signoff` | both revisions of both levels rebuilt to GDS, the whole sign-off run of each, the own checks and their bad inputs (about 3 hours on twelve cores) |
| `make synth-slice synth-top` | synthesis of both levels |
| `make slice-route slice-gds slice-lef slice-views` | the slice from floorplan to GDS and its views |
| `make top-gds` | the top from floorplan to GDS |
| `make eco-rtl slice-eco top-eco` | the patched RTL copies and the ECO stages on the routed base databases |
| `make checks` | the project's own checks of the base: scan shift, targets, flat timing with each boundary net whole, views against flat timing at every slice pin, IR split, four-state check |
| `make eco-checks` | the own checks of the ECO revision: grid, macros, moved cells and new flip-flops against the base, scan shift, IR split, flat timing and views against flat, the slice patch's gate bar, and their bad inputs |
| `make handoff handoff-check` | the hand-off views of both revisions and levels (GDS, LEF, Liberty per mode and corner, netlist, SPEF per corner, SDC per mode) in `build/handoff_rev/views/`, and their check |
| `make clock-insertion` | the clock's insertion delay to both levels' registers, flat (`CLOCK_REVISION=base` or `eco`) |
| `make hold-groups tree-report` | the top's hold buffers by path group and its clock tree, on any stage's database (`HOLD_DB`, `TREE_DB`) |
| `make TOP_HOLD_RECOVERY=1 ...` | any target with the top's hold recovery on (not yet signed off); `make signoff` then also runs `recovery-targets` |
| `make model` | the protocol models of the miss tracker (outside CI) |

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | the specification: design, floorplan, clocking, budgets, ECO rules |
| `doc/interface.rst` | ports, flits, registers, ordering, resets, link disable |
| `doc/integration.rst` | notes for chip integration, both revisions |
| `doc/design_review.rst` | review findings, the ECO review and later changes, with the tests that cover them |
| `doc/release_notes.rst` | releases 1.0 and 1.1, and the state of 1.2: revisions, verdicts, views, open items |
| `tb/README.rst` | the testbench, its runs and its revision switch |
| `model/README.rst` | the protocol models and what they found |
| `runs/README.rst` | the table of deciding runs, and `runs/burndown.rst` the closure by class |
| `scripts/README.rst` | the project's own checks |
| `tools/README.rst` | tool versions and which tool runs each step |
