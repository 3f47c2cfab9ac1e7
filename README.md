# niobrara-lmf

niobrara-lmf is one scan slice of a data-analytics accelerator: a late-materialization row dropper with a split-block Bloom-filter probe, built as four hardened lane partitions (`lmf_lane`) and a top (`lmf_slice`) in SystemVerilog for ASAP7 at 1.0 GHz. The key lane hashes every key and probes the filter in the top. The selection vector that comes back is broadcast to all lanes, which skip pages and runs without survivors and send only surviving values and their row positions to the operator array. The slice is built at `DECODE_ROWS` = 4.

![Routed slice 16: four lanes on the west, the top column with its two SRAM columns on the east](runs/pictures/slice_routed.png)

The picture shows the routed slice 16 of slice sign-off run 4 (slice 16c of run 5 differs only by its ECO cells), with the lanes as blocks (`flow/layout_picture.tcl`). The routed lane is in runs/pictures/lane_routed.png and the congestion map of slice 16's first global route in runs/pictures/slice_congestion.png.

## Status

The lane is signed off at the current RTL, and the slice is not. The scan-hang fix of commit 32846c5 (runs/rtl_changes.rst) changed the lane's RTL after release 1.0, so both levels were built again from it. Lane 8, built by the flow of commit bada03d, passed its whole sign-off run 6 (`SIGNOFF PASS lane: 28 passed`, recorded at commit 753806d): setup +8.5 ps at SS, hold +5.05 ps at FF, and `signoff run signoff/lane.toml --release` on the same build gave `SIGNOFF PASS lane: 29 passed`. Its trees are built without the tree builder's dummy loads, which took the compliance script's trunk wire below M5 from 194 runs to 78 (runs/clock_layers.rst), and its ECO stage gives an LVT driver to a net whose slew comes near the limit (runs/lane_eco.rst). Slice 17, the slice of the same RTL on lane 8's views, is being built: its global route, now resistance-aware, ends at +0.05 ps of setup at SS with no overflow (runs/slice_global_route.rst), and its route, ECO passes and sign-off run have not yet been made.

The slice's last whole sign-off run is therefore slice sign-off run 5, on slice 16c of the RTL before the fix (slice 16's route with the ECO stage of commit 3da474f, on lane 7), recorded at commit f1a4cb3: `SIGNOFF OPEN slice (not signed off): 26 passed; open: routing, lvs, slack`. Setup met at every corner (+3.74 ps at SS); one hold endpoint at FF (-5.65 ps) and 8 routing violations with one LVS short at lanes 2 and 3's west pins remained, where the ECO's hold buffers on the fetch streams stand beside the pins (runs/slice_hold.rst). The ECO stage now takes a second pass on its own routed result for those (runs/slice_hold.rst). The RTL is frozen at commit 26b1634 (doc/plan.rst, RTL freeze), with the changes listed in runs/rtl_changes.rst. Lane figures below come from lane sign-off run 6 and the project's scripts on lane 8 where a row names them, and slice figures from slice sign-off run 5 and the scripts on lane 7 and slice 16c, of the RTL before the fix; runs/signoff.csv holds lane run 6 and slice run 5. Release 1.0 is described in doc/release.rst; its layouts are lane 7 and slice 16c.

Closed: the interface specification (doc/interface.rst), the plan with its sizing, lane budgets, floorplan, outline and clock budget (doc/plan.rst), the review table R1 to R19 (doc/design_review.rst), the RTL of both levels, the reference model, the testbench (passing at both levels), coverage and mutants at both levels (in CI), the constraints of both modes, the lane to SIGNOFF PASS with the release bars at the current RTL (lane 8), the scan hang (fixed in the RTL, its cases in the sign-off bench), the slice's global route without overflow, its setup at every corner (slice sign-off run 5), slew, port register skew, IR drop, levels, crossings, gate-level simulation, power and deck at sign-off, the flat clock tree at TT and FF, the hand-off views (`make views`) with the integration notes (doc/integration.rst), and the project's own scripts (scan shift simulation, four-state simulation, flat clock insertion and skew, flat timing, compliance with its self-test, floorplan check, utilization, channels and SLVT share), each in make, with their results below. Stages rebuild when their sources' content changes (flow/stamps.mk).

Open (each also in signoff/pending with its figure and cause):

- Slice of the fixed RTL (slice 17, on lane 8): routed with 1 router violation (the M3 spacing below). The ECO stage's first pass (2,170 cells) meets hold at every corner (+2.46 ps at FF) but leaves setup at -104.3 ps at SS on `scan_in[1]` to lane 0, behind an undersized wire-repair buffer, and 279 router violations, 240 of them at lane 2's east pins, where the first pass's global route guided nets into the lane as it did at the west pins of slice 16. The second pass repairs setup to +0.51 ps at SS with 28 cells (estimate), and after three tries that stopped at its own lane-edge check, a fourth, with keep-outs over whole gcells at each lane's edges, was routing when these figures were written; its result, the finish and the slice's sign-off run are not yet done. At the tree stage the column registers reach 621.8 ps at SS (`u_loader`), over the flat limit of 600 ps, so the flat clock tree is expected to stay open (runs/slice_hold.rst, runs/slice_route.rst).
- Slice timing (slice sign-off run 5): hold -5.65 ps at FF on one endpoint (a scan input in the bank queues, captured behind a wire-repair buffer of the column's tree); setup meets. The ECO stage now runs a second pass on its routed result in make (`make eco-slice`), which repairs that endpoint and routes with the lanes' west edges kept out; on slice 16d its first route left 2 router violations, and no sign-off run has been made on it (runs/slice_hold.rst).
- Slice routing and LVS (slice sign-off run 5): 1 M3 spacing in the west strip and 7 shorts at lanes 2 and 3's west pins, one of them an LVS short. The route before the ECO stage had only the spacing. The ECO's hold buffers on the fetch streams stand in the 6 um west strip beside the pins that they load; its first route pass ends with 142 router violations, and a clean session takes that to 23 but no further, and its first guide-tile iteration left `ring_clk` open twice, so it stops before it.
- Flat clock tree (`make clock-tree` on slice 16 and 16c, the same figures): 506.1 to 612.2 ps and 106.2 ps of skew at SS (limits 600 and 100 ps); TT (90.0 ps) and FF (82.2 ps) pass. The latest sinks are lane 1's registers; on the routed wires the lanes' clock pins spread over 51.8 ps at SS (321.2 to 373.0 ps), against 9 ps at the tree stage's estimate. The global router took the H's north leg round the full M7 of the strip on M5 and M4; flow/slice/clock_guides.py gives such nets the plan's guides but is not yet in the flow (runs/slice_clock_tree.rst).
- Flat timing (`make flat-sta`, lane 7 and slice 16c): setup -28.8 ps at SS (23 endpoints, all top to lane), hold +18.0 ps at SS and -5.7 ps at FF (29 endpoints). The lane's timing model is timed from a sharp input edge, which reads these paths up to 25 ps early at the slews that the slice delivers; a model timed at a 50 ps budget was tried and stopped at global route (setup -119.5 ps on the scan inputs to the lanes, runs/slice_flat_timing.rst).
- Compliance: clock trunk wire below the trunk layers, lane 78 runs and 188.6 um (lane 8, from 194 runs on lane 7), slice 316 runs and 1,554.4 um (slice 16; runs/compliance.rpt). The lane's remaining runs are drops that the detailed router joins below M5 beyond the 0.5 um of pin access (runs/clock_layers.rst).
- Surviving mutants: the mutation check passes on both levels. Every survivor was read against the RTL (runs/mutants.rst): slice 10, 19, 106 and lane 31, 103, 105, 109 cannot change an output, slice 105 and lane 19 change only latencies that the specification leaves free, and lane 21 is now caught by the bench.
- The cell counts stay far above the plan at the lowest allowed `DECODE_ROWS` (doc/plan.rst, Sizing).

## Targets and measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lane cells, synthesis | 52,000 x 1.5 | 57,665 (10,140 registers); lane 7: 57,547, 59,864 as placed and routed | lane sign-off run 6; lane 7: runs 3 and 5 |
| Top own cells, synthesis | 34,000 x 1.5 | 30,599 (8,825 flops) | `make synth-slice` |
| Cells as placed, slice in all | about 121,000 | 287,004 cells with 16 SRAMs: 4 x 59,864 lane cells and 47,548 top cells (routed, `make targets`) | slice 16 |
| Lane setup and hold, every mode and corner | 0 ps | setup +8.5 ps (SS), hold +5.05 ps (FF) | lane sign-off run 6 (lane 8) |
| Slice setup and hold | 0 ps | setup +3.74 ps (SS), outputs met, hold -5.65 ps (FF, 1 endpoint), with the lane's routed views | slice sign-off run 5 |
| Lane rows per cycle | 0.98 R | 3.970 (0.993 R) | bench `workload` |
| 64-bit lane rows per cycle | 0.98 R/2 | 1.986 (0.993 R/2) | bench `lane64` |
| Key rows per cycle, random keys | 0.75 R | 3.899 (0.975 R) | bench `keys` |
| Probe latency without bank conflicts | 7 cycles | asserted in `lmf_slice` on every qualifying group, all runs pass | bench |
| Coverage | 90% of lines and branches | lane 99.37% and 98.98%, slice 99.43% and 98.70% | lane sign-off run 2; `signoff --only bench,coverage` on the slice |
| Partition utilization | 52% | lane 53.3% after routing | lane sign-off runs 3 and 5 |
| Channels between lanes | 12 um | 10.02 um | `make targets` on slice 16 and 16c |
| Insertion delay, skew (flat) | 600 ps, 100 ps | slice at SS 506.1 to 612.2 ps, skew 106.2 ps; TT 400.4 to 490.4 ps, 90.0 ps; FF 338.9 to 421.0 ps, 82.2 ps (lane 7 169.0 to 219.4 ps behind its pin at SS) | `make clock-tree` on slice 16 |
| Flat timing across the hierarchy | 0 ps | setup -28.8 ps at SS (23 endpoints, all top to lane), hold +18.0 ps at SS and -5.7 ps at FF (29 endpoints) | `make flat-sta` on lane 7 and slice 16c |
| Clock slew | 60 ps | lane 40.8 ps at TT; slice within the limit (the check passed) | lane sign-off runs 3 and 5, slice sign-off runs 4 and 5 |
| Routing and DRC violations | zero | lane 0 and 0; slice 8 routing violations (1 spacing, 7 shorts at the lanes' west pins, from the ECO route) and no deck marker beyond a stock block's classes | lane sign-off run 5, slice sign-off run 5 |
| SLVT share | 28% | 0% of 287,004 cells (the flow maps to LVT and RVT only) | `make targets` on slice 16 and 16c |
| Static IR drop | 0.5% lane, 1.5% top | lane 0.31% (2.1 mV) with the workload's power; slice 0.89% (6.2 mV) on VDD at 159.9 mW, an estimate since the SRAMs have typical-only models | lane sign-off run 3 (run 5 passes ir too), slice sign-off run 4 (run 5 passes ir too) |
| Scan shift through every chain | all chains | lane 8: 6 chains, 10,140 flops, PASS; slice: 30 chains, 49,378 flops, PASS | `make scan-shift-lane` on lane 8, `make scan-shift-slice` on slice 16 and 16c |
| Compliance report | zero | lane 8: 0 unpadded cells, 0 shapes on reserved tracks, 78 trunk runs (188.6 um) below M5 beyond pin access; slice: 0, 0, 316 trunk runs (1,554.4 um) below M6 | `make compliance-lane` on lane 8, `make compliance` on slice 16 and `make compliance-slice` on slice 16c with the same figures (runs/compliance.rpt holds lane 7 and slice 16) |

The run table and records are in runs/, and the sign-off figures in runs/signoff.csv.

## Use

The sign-off command `signoff` (installed, version 1.6d) is needed, with Yosys (read_slang built in), OpenROAD, OpenSTA, Verilator, Icarus Verilog and KLayout.

The test command is `make ci`. It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, `signoff run --early` on the slice's synthesized netlist, and the lane flow through detailed placement followed by `signoff run --early` on the placed lane and the floorplan and scan check (flow/check/floorplan_check.py).

`make signoff` builds both levels from the sources to GDS, runs `signoff run --record` on the lane and then on the slice, and runs the project's own scripts: the four-state simulation (`make fourstate`), the scan shift simulation through every chain of the routed netlists (`make scan-shift-lane`, `make scan-shift-slice`), flat timing (`make flat-sta`), flat clock insertion and skew at each corner (`make clock-tree`), the compliance report (`make compliance-lane`, `make compliance-slice`) and the utilization, channel and SLVT figures (`make targets`). It takes several hours.

`make compliance` writes the compliance report of both levels (build/checks/compliance.rpt, committed as runs/compliance.rpt with the run and commit it comes from).

Hand-off views: `make views` writes into build/views the GDS and databases of both levels, the slice's LEF abstract (M7 open on the reserved tracks), its Liberty at SS, TT and FF with the clock insertion of each corner, the slice netlist with the lane's and a port-only model, SPEF of both levels, and plain SDC of `func` and `shift`, all from the final databases. The views of this release were built at commit 3da474f from lane 7 and slice 16c (slice 16's route with the ECO stage of commit 3da474f); slice 16c is not signed off.

Stage targets: `make synth-lane`, `make place-lane`, `make cts-lane`, `make global-route-lane`, `make route-lane`, `make gds-lane`, `make abstract-lane`, and the same for the slice (`-slice`), which needs the lane's views.
