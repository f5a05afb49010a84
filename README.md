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

<img src="doc/images/iotlb_top_placed.png" alt="Placed top level" width="320">

The picture shows the top after global placement (run `iotlb_top_groute_4`),
with the four slices along the west edge, the strip beside slices 2 and 3,
and the link layer's notch in the northeast corner.

**The design is not signed off.** No level has yet had a whole `signoff` run
that gives SIGNOFF PASS; what is closed and what is open is listed below.

## Targets and results

Each figure names the run that made it, recorded in `runs/`, at RTL commit
1552e72, the RTL freeze, unless the row says otherwise. Figures through the SRAM macros rest
on their single-corner views and are estimates.

| Target | Specification | Slice | Top | Run |
|---|---|---|---|---|
| setup slack at SS, 888 ps, 27 ps uncertainty, 5% derates | not negative | +16.8 ps | +29.0 ps | `iotlb_slice_signoff_1`, `iotlb_top_route_1`, `iotlb_top_signoff_1` |
| hold slack at FF, 8 ps uncertainty | not negative | +7.1 ps | +9.0 ps | same |
| hit latency, fabric port to link port | at most 8 cycles | 7 cycles | | bench `+test=workload` |
| hits translated per 100 cycles, own link per slice | at least 99 | 99 (62 under a uniform hash) | | bench `+test=workload` |
| SLVT share of cells | at most 28% | 1.3% | 11.6% | `iotlb_slice_signoff_1`, `iotlb_top_route_1` |
| slice starting utilization | 46% | 46.04% | | `iotlb_slice_place_1` |
| channels between slices | at most 12 um | | 10.152 um | `iotlb_top_groute_4` |
| strip beside slices 2 and 3 | no global-route overflow | | 1 gcell over by 1 track; clean after detailed routing | `iotlb_top_route_1` |
| signal layers | slice M1-M6, top M1-M7 | M1-M6 (routing check) | M1-M7 (routing check) | same |
| static IR drop, each SRAM at 3 mW | slice 0.8%, top 2.2% | 0.61% | not measured: the check stops on the locked macro power of a memory that sits inside the slices | same |
| synthesized cells | 22,000 a slice, 17,000 top (planned) | 22,935 | 35,591 | first synthesis of the committed RTL |
| scan chains | at most 600 flip-flops | 10 of 512 | 24 of at most 533 | scan shift check |
| DRC and LVS | no error beyond a stock block's | pass | LVS pass; DRC not judged (still running when the session ended) | same |
| power on the workload | estimate | 53.2 mW | not measured, as above | same |


## Status

The state of each part of the work is given below. Open items also stand
in `signoff/pending` and `tb/pending` where the sign-off command judges them.

Closed:
- Specification, interface page, integration notes and the review table
  (`doc/`), with every finding of the plan's review and of the second review
  of its cases entered with the test that covers it.
- Protocol models of the miss tracker (`make model`): message and pipeline
  models, each counterexample turned into a directed test.
- RTL of both levels, with MISS_ENTRIES = 8 set by the first synthesis.
- Testbench with its reference model: twelve runs pass at both levels,
  coverage 99.0% of lines and 98.8% of branches in the slice, 99.4% and
  99.2% in the top, mutants 29 of 30 and 14 of 20 in the slice, 27 of 30 and
  16 of 20 in the top.
- Constraints of the `func` and `shift` modes at both levels.
- The slice from synthesis to GDS; its whole sign-off run passes every check
  but mutants, which pass in a later run on the extended bench
  (`iotlb_slice_signoff_1`, then the CI trial at 817061e).
- The top from synthesis to a routed database and GDS (`iotlb_top_route_1`).
- CI: lock, design, bench, coverage and mutants of both levels, the slice
  flow through global placement and its equivalence proof, the early checks
  of both levels, the floorplan and scan check, and each own check on its bad
  input.

Open:
- The slice's whole sign-off run (`iotlb_slice_signoff_1`) failed only its
  mutants check, which ran on a bench then being extended; the same check
  passes on the committed bench in CI, but no single whole run at the slice
  has yet given SIGNOFF PASS.
- The top's whole sign-off run: every check that ended passed but clocks (clock slew
  137.9 ps at 12 pins near the walk cache, limit 60 ps), power and ir (the
  command stops on the locked macro power of a memory inside the slices);
  DRC and mutants had not ended (`iotlb_top_signoff_1`).
- The top's clock check had not finished in 20 minutes in the subset runs of
  `iotlb_top_route_1`; its verdict comes only from the whole run.
- The design review's R11: the top's global route leaves one gcell of the
  strip over by one track (`iotlb_top_route_1`); the detailed router cleared
  it, with no violation.
- Both ECO revisions exist only as RTL patches in `eco/`, synthesized once
  (slice +1 flip-flop, +14 um2; top +5 flip-flops, +2.7 um2). The scripted
  ECOs on the routed databases and their own sign-off configurations with a
  `[frozen]` table are not written.
- `make signoff` exists but has not been run from a clean checkout; the
  figures above come from stage-by-stage runs in one build folder.
- The hand-off views (LEF, Liberty, GDS, netlist, SPEF, SDC) are built by the
  flow's targets for the slice and by the top's GDS stage; there is no single
  make target that collects them yet.
- The protocol models were committed before the miss tracker and sequencer
  RTL, but the RTL was drafted in parallel with the message model and fitted
  to the models' decided rules after they landed.

RTL freeze: the RTL is frozen at commit 1552e72. Later functional changes go
through the ECO patches in `eco/`.

Outline (run `iotlb_top_route_1`): the die is an L of 352.256 x 476.928 um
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
| `make synth-slice synth-top` | synthesis of both levels |
| `make slice-route slice-gds slice-lef slice-views` | the slice from floorplan to GDS and its views |
| `make top-groute` | the top from floorplan through global route |
| `make checks` | the project's own checks: scan shift, targets, flat timing, IR split, four-state check |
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
