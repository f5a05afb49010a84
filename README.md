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

<img src="doc/images/iotlb_top_routed.png" alt="Routed top level" width="320">

The picture shows the routed top (run `iotlb_top_signoff_3`), with the four
slices along the west edge, the top's logic in the strip beside them, the
walk cache in the southeast and the link layer's notch in the northeast
corner.

**The slice is signed off; the top is not.** The slice's whole `signoff` run
gives SIGNOFF PASS. The top's gives SIGNOFF OPEN: every check passes but
power and ir, which the command cannot judge at the top (a locked macro power
names a memory that lies inside the slices), so an own check stands in for
them. What is closed and what is open is listed below.

## Targets and results

Each figure names the run that made it, recorded in `runs/`. The RTL is that
of commit 1552e72, the RTL freeze, and the layout that of flow commit
c1fdfc3, judged at commit e61a1ee, unless the row says otherwise. Figures
through the SRAM macros rest on their single-corner views and are estimates.

| Target | Specification | Slice | Top | Run |
|---|---|---|---|---|
| setup slack at SS, 888 ps, 27 ps uncertainty, 5% derates | not negative | +16.8 ps | +27.7 ps (flat: +34.2 ps) | `iotlb_slice_signoff_2`, `iotlb_top_signoff_3`, flat timing |
| hold slack at FF, 8 ps uncertainty | not negative | +7.1 ps | +7.9 ps (flat: +3.4 ps at SS, +3.8 ps at FF) | same |
| clock slew at registers, TT | at most 60 ps | 21.9 ps | 23.2 ps | same |
| hit latency, fabric port to link port | at most 8 cycles | 7 cycles | | bench `+test=workload` |
| hits translated per 100 cycles, own link per slice | at least 99 | 99 (62 under a uniform hash) | | bench `+test=workload` |
| SLVT share of cells | at most 28% | 1.3% | 11.3% | targets check |
| slice starting utilization | 46% | 46.04% | | `iotlb_slice_place_1` |
| channels between slices | at most 12 um | | 10.152 um | targets check |
| strip beside slices 2 and 3 | no global-route overflow | | 13 gcells over by up to 3 tracks; clean after detailed routing | `iotlb_top_route_2` |
| signal layers | slice M1-M6, top M1-M7 | M1-M6 (routing check) | M1-M7 (routing check) | sign-off runs |
| static IR drop, each SRAM at 3 mW | slice 0.8%, top 2.2%, 3% in all | 0.61% | 2.11% VDD, 1.77% VSS (own check, vectorless); 2.72% in all | `iotlb_slice_signoff_2`, `make top-power`, `make ir-split` |
| cells | 105,000 (planned) | 22,935 synthesized, 27,808 placed | 35,591 synthesized, 62,048 placed; 127,235 both levels | sign-off runs |
| scan chains | at most 600 flip-flops | 10 of 512 or 513 | 24 of at most 533 | scan shift check |
| DRC and LVS | no error beyond a stock block's | pass | pass | sign-off runs |
| power | estimate | 53.2 mW on the workload | 263 mW, vectorless at 0.2 toggles a cycle | same, `make top-power` |

## Status

The state of each part of the work is given below. Open items also stand
in `signoff/pending`, with their figures.

Closed:
- Specification, interface page, integration notes and the review table
  (`doc/`), with every finding of the plan's review and of the second review
  of its cases entered with the test that covers it.
- Protocol models of the miss tracker (`make model`): message and pipeline
  models, each counterexample turned into a directed test.
- RTL of both levels, with MISS_ENTRIES = 8 set by the first synthesis,
  frozen at commit 1552e72.
- Testbench with its reference model: twelve runs pass at both levels,
  coverage 99.0% of lines and 98.8% of branches in the slice, 99.4% and
  99.2% in the top; mutants 96.7% (control 70%) in the slice and 90%
  (control 80%) in the top.
- Constraints of the `func` and `shift` modes at both levels.
- Both levels from synthesis to a routed database and GDS, with scan chains,
  clock trees, supply grids and fill.
- The slice's whole sign-off run: SIGNOFF PASS, in the working build and
  from a clean checkout (`iotlb_slice_signoff_2`).
- The top's whole sign-off run: SIGNOFF OPEN, with only the power and ir
  rows open (`iotlb_top_signoff_3`; the previous grid from a clean checkout
  in `iotlb_top_signoff_2`).
- `make signoff` from a clean checkout: both levels rebuilt to GDS, both
  sign-off runs and the own checks (`iotlb_top_signoff_2`).
- The own checks: scan shift through all 64 chains, the four-state check,
  flat timing of both levels with each copy's parasitics, the targets, the
  top's power and drop, and the IR split; each fails on its bad input.
- The hand-off views of both levels (`make handoff`) with their consistency
  check.
- CI: lock, design, bench, coverage and mutants of both levels, the slice
  flow through global placement and its equivalence proof, the early checks
  of both levels, the floorplan and scan check, and each own check on its bad
  input that needs no routed layout.

Open:
- The top's power and static drop are judged only by the own check, since
  the command stops on the locked power of `fakeram7_64x256`, which lies in
  the slices (a `tool:` row in `signoff/pending`). The check's activity is
  vectorless: at 0.2 toggles a cycle the drop is 2.11% on VDD against 2.2%,
  at 0.5 it would be 4.67%. The worst place is the rows of link port buffers
  between the last M6 strap and the notch.
- The design review's R11: the top's global route leaves 13 gcells of the
  strip over by up to 3 tracks (`iotlb_top_route_2`); the detailed router
  cleared them, with no violation.
- Both ECO revisions exist only as RTL patches in `eco/`, synthesized once
  (slice +1 flip-flop, +14 um2; top +5 flip-flops, +2.7 um2). The scripted
  ECOs on the routed databases and their own sign-off configurations with a
  `[frozen]` table are not written.
- The slice's control mutants sit at the command's bar of 70%.
- The slice repeats one assertion-arming block in four modules, where the
  top uses `rtl/common/iotlb_check_arm.sv`; the next RTL revision should use
  that module in the slice too.
- The protocol models were committed before the miss tracker and sequencer
  RTL, but the RTL was drafted in parallel with the message model and fitted
  to the models' decided rules after they landed.
- The hand-off carries the `func` mode only: no `shift` constraints or
  views.

RTL freeze: the RTL is frozen at commit 1552e72. Later functional changes go
through the ECO patches in `eco/`.

Outline (run `iotlb_top_route_2`): the die is an L of 352.256 x 476.928 um
bounding box with the 80 x 240 um notch removed, 148,801 um2. Each slice is
187.056 x 109.080 um with a 184.896 x 106.920 um core (46.04% starting
utilization); the channels between slices are 10.152 um and the strip 80.016
um.


## Building and checking

The project needs the installed `signoff` command (the project's sign-off),
the ASAP7 platform under `$FLOW_HOME`, and the tools that `tools/README.rst`
lists with the step that each one runs. `build/` is a scratch folder; every
result is rebuilt from committed files.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench and mutants of both levels, the slice flow through global placement, its equivalence proof, the early sign-off checks of both levels, the floorplan and scan check, and each own check on its bad input |
| `make signoff` | both levels rebuilt to GDS, the whole sign-off run of each, the own checks and their bad inputs (about 100 minutes on six jobs) |
| `make synth-slice synth-top` | synthesis of both levels |
| `make slice-route slice-gds slice-lef slice-views` | the slice from floorplan to GDS and its views |
| `make top-gds` | the top from floorplan to GDS |
| `make checks` | the project's own checks: scan shift, targets, flat timing, the top's power and drop, IR split, four-state check |
| `make handoff handoff-check` | the hand-off views of both levels (GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC) in `build/handoff/`, and their check |
| `make model` | the protocol models of the miss tracker (outside CI) |

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | the specification: design, floorplan, clocking, budgets |
| `doc/interface.rst` | ports, flits, registers, ordering, resets |
| `doc/integration.rst` | notes for chip integration |
| `doc/design_review.rst` | review findings and the tests that cover them |
| `tb/README.rst` | the testbench and its runs |
| `model/README.rst` | the protocol models and what they found |
| `runs/README.rst` | the table of deciding runs |
| `tools/README.rst` | tool versions and which tool runs each step |
