# niobrara-lmf

niobrara-lmf is one scan slice of a data-analytics accelerator: a late-materialization row dropper with a split-block Bloom-filter probe, built as four hardened lane partitions (`lmf_lane`) and a top (`lmf_slice`) in SystemVerilog for ASAP7 at 1.0 GHz. The key lane hashes every key and probes the filter in the top. The selection vector that comes back is broadcast to all lanes, which skip pages and runs without survivors and send only surviving values and their row positions to the operator array. The slice is built at `DECODE_ROWS` = 4.

![Routed slice 15: four lanes on the west, the top column with its two SRAM columns on the east](runs/pictures/slice_routed.png)

The picture shows the routed slice 15 of slice sign-off run 3, with the lanes as blocks (`flow/layout_picture.tcl`). The routed lane is in runs/pictures/lane_routed.png and the congestion map of slice 15's first global route in runs/pictures/slice_congestion.png.

## Status

The lane is signed off, and the slice is not. Lane 7 with its hold ECO passed its whole sign-off run 5 (`SIGNOFF PASS lane: 28 passed`, commit 5d73586). The build of commit 854e370 made it again unchanged from the sources (same ECO swaps and slacks), and `signoff run signoff/lane.toml --release` on that build gave `SIGNOFF PASS lane: 29 passed`. The slice's last whole run is slice sign-off run 2, on slice 14 (flow of commit 854e370, recorded at commit 136dc1e): `SIGNOFF FAIL slice (not signed off): 21 passed; failed: ir, lvs, levels; open: routing, drc, slack, clocks, electrical`. Its three failures were pending rows with nothing left under them, and those rows are removed. The RTL is frozen at commit 26b1634 (doc/plan.rst, RTL freeze), with the changes listed in runs/rtl_changes.rst. The figures below come from lane sign-off run 5, slice sign-off run 2 and the project's scripts on slice 14 unless a row says otherwise. Release 1.0 is described in doc/release.rst. Slice 15 (flow of commit d3db5e2: M8 grid over alternating M6 bands, late-leaf fix of the tree, scripted ECO stage) went through slice sign-off run 3 (`--record`): `SIGNOFF FAIL slice (not signed off): 23 passed; failed: lvs; open: routing, drc, slack, clocks, electrical`. Against run 2 the grid's 7,657 deck markers are gone (19 left, at the lanes' east pins), hold at FF went from -44.9 ps on 577 endpoints to -1.0 ps on one, setup from -70.2 to -48.2 ps, outputs from -100.4 to -72.9 ps and slew from 559.7 ps on 178 pins to 369.2 ps on 15. It lost ground on the port register skew (128.9 ps, the H's north leg passes one more repair buffer), on routing (93 router violations and 17 shorts at the lanes' east pins, because the router stops at its guide-tile iteration and the ECO route ends at its 4th) and on LVS (5 of those shorts). Flat on slice 15: insertion 547.7 to 750.3 ps and skew 202.6/156.2/130.4 ps at SS/TT/FF (`make clock-tree`), setup -79.6 ps at SS (`make flat-sta`, its fast corner not run), compliance 366 violations on the slice, scan shift passing all 30 chains. The table below still carries slice 14's figures where it names run 2; runs/signoff.csv holds run 3.

Closed: the interface specification (doc/interface.rst), the plan with its sizing, lane budgets, floorplan, outline and clock budget (doc/plan.rst), the review table R1 to R19 (doc/design_review.rst), the RTL of both levels, the reference model, the testbench (passing at both levels), coverage and mutants at both levels (in CI), the constraints of both modes, the lane to SIGNOFF PASS with the release bars, the slice routed to the router's end with LVS, IR drop, levels, crossings, gate-level simulation and power passing at sign-off, the hand-off views (`make views`, built from lane 7 and slice 15) with the integration notes (doc/integration.rst), and the project's own scripts (scan shift simulation, four-state simulation, flat clock insertion and skew, flat timing, compliance with its self-test, utilization, channels and SLVT share), each in make, with their results below. Stages rebuild when their sources' content changes (flow/stamps.mk).

Open (each also in signoff/pending, whose rows carry slice 15's figures from run 3):

- Slice timing (slice sign-off run 2): setup -70.2 ps at SS on 401 endpoints, output setup -100.4 ps on 474 of 1,498 outputs (the surviving-row streams reach the east ports over wires of up to 250 um), hold -8.9 ps at SS and -44.9 ps at FF on 577 endpoints (lane outputs into the top's registers). (Slice 14. Slice 15 with the ECO stage: setup -48.2 ps, outputs -72.9 ps, hold -1.0 ps at FF on one endpoint.)
- Slice clocks: port register skew 92.0 ps at SS (limit 50 ps), 24 registers of `u_registers` at 646 ps. Flat, the insertion is 538.1 to 691.5 ps and the skew 153.4, 135.5 and 124.3 ps at SS, TT and FF (`make clock-tree`; slice 11: 451.9 to 755.7 ps, 303.8 ps). The lanes' registers lie at 538 to 607 ps.
- Slice electrical: slew up to 559.7 ps at SS on 178 pins, at output port buffers and queue entry inputs.
- Slice routing and DRC: 9 router violations (5 M6 landings at lane 1's east pins, 4 M4 spacing at the corner pin of abutting SRAM pairs) and 7,657 deck markers in the grid's M8 and V8 stacks; no routing class remains beyond a stock block's (runs/slice_route.rst). The first global route overflows in 101 gcell edges, 5 gcells listed, after the column's west strip was widened from 12 to 30 um (runs/slice_global_route.rst).
- Flat timing (`make flat-sta`, lane 7 and slice 14): setup -113.9 ps at SS, hold -53.0 ps at FF.
- Compliance: clock trunk wire below the trunk layers, lane 194 runs and 2,778.9 um, slice 337 runs and 910.9 um (runs/compliance.rpt). The global router keeps the clock layer range only for clock nets without register pins (runs/clock_layers.rst).
- Surviving mutants: the mutation check passes on both levels. Every survivor was read against the RTL (runs/mutants.rst): slice 10, 19, 106 and lane 31, 103, 105, 109 cannot change an output, slice 105 and lane 19 change only latencies that the specification leaves free, and lane 21 is now caught by the bench.
- Scan hang (design fault): a value lane whose repeated RLE run has no survivor for more than a window past its last sent group stops the scan. `make bench-misses` holds the case (`run_hang` fails, its twin `run_short` passes), outside CI and the sign-off bench. The RTL is unchanged.
- The cell counts stay far above the plan at the lowest allowed `DECODE_ROWS` (doc/plan.rst, Sizing).

## Targets and measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lane cells, synthesis | 52,000 x 1.5 | 57,547 (10,139 registers), 59,864 as placed and routed | lane sign-off runs 3 and 5 |
| Top own cells, synthesis | 34,000 x 1.5 | 30,599 (8,825 flops) | `make synth-slice` |
| Cells as placed, slice in all | about 121,000 | 286,205 cells with 16 SRAMs: 4 x 59,864 lane cells and 46,749 top cells (routed, `make targets`) | slice 14 |
| Lane setup and hold, every mode and corner | 0 ps | setup +15.0 ps (func, SS), hold +6.5 ps (FF) | lane sign-off run 5 |
| Slice setup and hold | 0 ps | setup -70.2 ps (func, SS), outputs -100.4 ps, hold -8.9 ps (SS) and -44.9 ps (FF), with the lane's routed views | slice sign-off run 2 |
| Lane rows per cycle | 0.98 R | 3.970 (0.993 R) | bench `workload` |
| 64-bit lane rows per cycle | 0.98 R/2 | 1.986 (0.993 R/2) | bench `lane64` |
| Key rows per cycle, random keys | 0.75 R | 3.899 (0.975 R) | bench `keys` |
| Probe latency without bank conflicts | 7 cycles | asserted in `lmf_slice` on every qualifying group, all runs pass | bench |
| Coverage | 90% of lines and branches | lane 99.37% and 98.98%, slice 99.43% and 98.70% | lane sign-off run 2; `signoff --only bench,coverage` on the slice |
| Partition utilization | 52% | lane 53.3% after routing | lane sign-off runs 3 and 5 |
| Channels between lanes | 12 um | 10.02 um | `make targets` on slice 14 |
| Insertion delay, skew (flat) | 600 ps, 100 ps | slice at SS 538.1 to 691.5 ps, skew 153.4 ps; TT 428.5 to 564.1 ps, 135.5 ps; FF 365.1 to 489.4 ps, 124.3 ps (lane 7 169.0 to 219.4 ps behind its pin at SS) | `make clock-tree` on slice 14 |
| Flat timing across the hierarchy | 0 ps | setup -113.9 ps at SS (1,160 endpoints, 1,032 in the top), hold -53.0 ps at FF (1,126 endpoints, 544 lane to top) | `make flat-sta` on lane 7 and slice 14 |
| Clock slew | 60 ps | lane 40.8 ps at TT; slice within the limit (the check passed) | lane sign-off runs 3 and 5, slice sign-off run 2 |
| Routing and DRC violations | zero | lane 0 and 0; slice 9 router violations and 7,657 deck markers, all in the grid's M8 and V8 | lane sign-off run 5, slice sign-off run 2 |
| SLVT share | 28% | 0% of 286,205 cells (the flow maps to LVT and RVT only) | `make targets` on slice 14 |
| Static IR drop | 0.5% lane, 1.5% top | lane 0.31% (2.1 mV) with the workload's power; slice 0.92% (6.4 mV) on VDD at 161.2 mW, an estimate since the SRAMs have typical-only models | lane sign-off run 3 (run 5 passes ir too), slice sign-off run 2 |
| Scan shift through every chain | all chains | lane: 6 chains, 10,139 flops, PASS; slice: 30 chains, 49,378 flops, PASS | `make scan-shift-lane`, `make scan-shift-slice` on lane 7 and slice 14 |
| Compliance report | zero | lane: 0 unpadded cells, 0 shapes on reserved tracks, 194 trunk runs (2,778.9 um) below M5 beyond pin access; slice: 0, 0, 337 trunk runs (910.9 um) below M6 | `make compliance` on lane 7 and slice 14 (runs/compliance.rpt) |

The run table and records are in runs/, and the sign-off figures in runs/signoff.csv.

## Use

The sign-off command `signoff` (installed, version 1.6d) is needed, with Yosys (read_slang built in), OpenROAD, OpenSTA, Verilator, Icarus Verilog and KLayout.

The test command is `make ci`. It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, `signoff run --early` on the slice's synthesized netlist, and the lane flow through detailed placement followed by `signoff run --early` on the placed lane and the floorplan and scan check (flow/check/floorplan_check.py).

`make signoff` builds both levels from the sources to GDS, runs `signoff run --record` on the lane and then on the slice, and runs the project's own scripts: the four-state simulation (`make fourstate`), the scan shift simulation through every chain of the routed netlists (`make scan-shift-lane`, `make scan-shift-slice`), flat timing (`make flat-sta`), flat clock insertion and skew at each corner (`make clock-tree`), the compliance report (`make compliance-lane`, `make compliance-slice`) and the utilization, channel and SLVT figures (`make targets`). It takes several hours.

`make compliance` writes the compliance report of both levels (build/checks/compliance.rpt, committed as runs/compliance.rpt with the run and commit it comes from).

Hand-off views: `make views` writes into build/views the GDS and databases of both levels, the slice's LEF abstract (M7 open on the reserved tracks), its Liberty at SS, TT and FF with the clock insertion of each corner, the slice netlist with the lane's and a port-only model, SPEF of both levels, and plain SDC of `func` and `shift`, all from the final databases.

Stage targets: `make synth-lane`, `make place-lane`, `make cts-lane`, `make global-route-lane`, `make route-lane`, `make gds-lane`, `make abstract-lane`, and the same for the slice (`-slice`), which needs the lane's views.
