# niobrara-lmf

niobrara-lmf is one scan slice of a data-analytics accelerator: a late-materialization row dropper with a split-block Bloom-filter probe, built as four hardened lane partitions (`lmf_lane`) and a top (`lmf_slice`) in SystemVerilog for ASAP7 at 1.0 GHz. The key lane hashes every key and probes the filter in the top. The selection vector that comes back is broadcast to all lanes, which skip pages and runs without survivors and send only surviving values and their row positions to the operator array. The slice is built at `DECODE_ROWS` = 4.

![Routed slice 17: four lanes on the west, the top column with its two SRAM columns on the east](runs/pictures/slice_routed.png)

The picture shows the routed slice 17 of slice sign-off run 6, with the lanes as blocks (`flow/layout_picture.tcl`, commands of `make pictures` run on slice 17's final database). The routed lane in runs/pictures/lane_routed.png is lane 7, and the congestion map in runs/pictures/slice_congestion.png is that of slice 16's first global route.

## Status

The lane is signed off at the current RTL, and the slice is not. The scan-hang fix of commit 32846c5 (runs/rtl_changes.rst) changed the lane's RTL after release 1.0, so both levels were built again from it. Lane 8, built by the flow of commit bada03d, passed its whole sign-off run 6 (`SIGNOFF PASS lane: 28 passed`, recorded at commit 753806d): setup +8.5 ps at SS, hold +5.05 ps at FF, and `signoff run signoff/lane.toml --release` on the same build gave `SIGNOFF PASS lane: 29 passed`. Its trees are built without the tree builder's dummy loads, which took the compliance script's trunk wire below M5 from 194 runs to 78 (runs/clock_layers.rst), and its ECO stage gives an LVT driver to a net whose slew comes near the limit (runs/lane_eco.rst).

Slice 17, the fixed RTL on lane 8's views (flow of commit 1703f47), went through both ECO passes to GDS, and its slice sign-off run 6 (recorded at commit 1703f47 plus records, in runs/signoff.csv) gave `SIGNOFF FAIL slice (not signed off): 24 passed; failed: clocks, electrical; open: routing, lvs, slack` (runs/slice_hold.rst). Its misses have two causes that the flow now treats at their source in slice 18, which is being routed (flow of commit 6d7a811, runs/slice_clock_tree.rst):

- The scan inputs of the lanes' chains ran about 450 um from the south edge to lane 0 against a port budget of 500 ps, and every slice missed `scan_in[1]` to lane 0 before its ECO (slice 17: -84.5 ps at SS after both ECO passes, whose estimate had been +0.51 ps). Each lane chain now begins on a top flop beside its `scan_in` port (flow/scan/chain_heads.py), as it already ended beside its `scan_out` port. Slice 18's tree stage went from -171.3 ps to +4.39 ps of setup at SS, and its global route ends at +3.69 ps with no overflow.
- `clock_center` drove 413 um of wire to both legs of the H, the column's roots and the west strip, with 132 to 160 ps of slew at SS, and the global router took the H's north leg 58 um beyond the plan's route: on the routed slice 17 the lanes' clock pins spread from 358.2 to 420.7 ps at SS, and the flat tree reached 643.3 ps with 118.9 ps of skew. The centre now drives the two legs alone, a second buffer feeds the column and the strip, and the H's nets get the plan's guides where the global router detours. On slice 18's global routes the lanes' clock pins arrive within 8.9 ps of each other (369.5 to 378.4 ps).

The ECO stage's first pass now also keeps M5 to M7 out of the lanes' edges during its global route; on slice 17 its route left 240 of 279 router violations at lane 2's east edge, and the second pass that cleared them routed 604 nets again and lost the timing that the edit had estimated. The RTL is frozen at commit 26b1634 (doc/plan.rst, RTL freeze), with the changes listed in runs/rtl_changes.rst. Lane figures below come from lane sign-off run 6 and the project's scripts on lane 8, and slice figures from slice sign-off run 6 and the scripts on slice 17 where a row names them (earlier rows name slice 16 or 16c, of the RTL before the fix). Release 1.0 is described in doc/release.rst; its layouts are lane 7 and slice 16c.

Closed: the interface specification (doc/interface.rst), the plan with its sizing, lane budgets, floorplan, outline and clock budget (doc/plan.rst), the review table R1 to R19 (doc/design_review.rst), the RTL of both levels, the reference model, the testbench (passing at both levels), coverage and mutants at both levels (in CI), the constraints of both modes, the lane to SIGNOFF PASS with the release bars at the current RTL (lane 8), the scan hang (fixed in the RTL, its cases in the sign-off bench), the slice's global route without overflow, IR drop, levels, crossings, gate-level simulation, power and deck at sign-off (slice sign-off run 6), the flat clock tree at TT and FF, the hand-off views (`make views`) with the integration notes (doc/integration.rst), and the project's own scripts (scan shift simulation, four-state simulation, flat clock insertion and skew, flat timing, compliance with its self-test, floorplan check, utilization, channels and SLVT share), each in make, with their results below. Stages rebuild when their sources' content changes (flow/stamps.mk).

Open (each also in signoff/pending with its figure and cause):

- Slice timing (slice sign-off run 6, slice 17): setup -84.5 ps at SS (35 endpoints, the scan inputs to lane 0 first), hold -9.0 ps at FF on one endpoint (`u_lane2/probe_hash[74]` to `u_crossbar.bundle_out[131]_reg`). Slice 18 is built against the setup cause; its route, ECO, finish and sign-off run are not yet done.
- Slice slew and port register skew (run 6): 6 pins over 320 ps at SS, the worst two inputs of hold buffers on nets that the second ECO pass routed again (585.9 and 503.2 ps); 2 of 3,153 port registers 60.0 ps off the mean at SS (`u_loader.ready_q_reg`, limit 50 ps).
- Slice routing and LVS (run 6): 2 M3 spacings to `VSS` (one the west strip's recurring one at the power pads) and 3 M3 shorts of one net with `VDD` and a gated clock in the strip east of the lanes, one LVS short; the ECO's second pass left them, and its clean session ended at 24 router violations against its first route's 6.
- Flat clock tree (`make clock-tree` on slice 17): 643.3 ps of insertion and 118.9 ps of skew at SS (limits 600 and 100 ps), at the column's `u_reorder` and lane 1; TT and FF pass. Slice 18's routed clock is not yet measured.
- Flat timing (`make flat-sta`, lane 8 and slice 17): setup -109.0 ps at SS (88 endpoints; 56 top to lane, the scan inputs to lane 0 first, 32 lane to top down to -21.9 ps), hold +22.0 ps at SS and -16.1 ps at FF (67 endpoints, lane to top into `u_crossbar`). The lane's timing model is timed from a sharp input edge, which reads such paths up to 25 ps early at the slews that the slice delivers (runs/slice_flat_timing.rst).
- Compliance: clock trunk wire below the trunk layers, lane 78 runs and 188.6 um (lane 8), slice 209 runs and 475.8 um (slice 17; slice 16: 316 runs, 1,554.4 um). The remaining runs are drops that the detailed router joins below the trunk layers beyond the 0.5 um of pin access (runs/clock_layers.rst).
- Views and release notes are still those of release 1.0 (lane 7 and slice 16c, the RTL before the fix).
- Surviving mutants: the mutation check passes on both levels. Every survivor was read against the RTL (runs/mutants.rst): slice 10, 19, 106 and lane 31, 103, 105, 109 cannot change an output, slice 105 and lane 19 change only latencies that the specification leaves free, and lane 21 is now caught by the bench.
- The cell counts stay far above the plan at the lowest allowed `DECODE_ROWS` (doc/plan.rst, Sizing).

## Targets and measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lane cells, synthesis | 52,000 x 1.5 | 57,665 (10,140 registers); lane 7: 57,547, 59,864 as placed and routed | lane sign-off run 6; lane 7: runs 3 and 5 |
| Top own cells, synthesis | 34,000 x 1.5 | 30,599 (8,825 flops) | `make synth-slice` |
| Cells as placed, slice in all | about 121,000 | 286,377 cells with 16 SRAMs: 4 x 59,517 lane cells and 48,309 top cells (routed, `make targets`) | slice 17 on lane 8 |
| Lane setup and hold, every mode and corner | 0 ps | setup +8.5 ps (SS), hold +5.05 ps (FF) | lane sign-off run 6 (lane 8) |
| Slice setup and hold | 0 ps | setup -84.5 ps (SS, 35 endpoints, scan inputs to lane 0 first), hold -9.0 ps (FF, 1 endpoint), with the lane's routed views; slice 16c: +3.74 ps and -5.65 ps | slice sign-off run 6 (slice 17); run 5 (slice 16c) |
| Lane rows per cycle | 0.98 R | 3.970 (0.993 R) | bench `workload` |
| 64-bit lane rows per cycle | 0.98 R/2 | 1.986 (0.993 R/2) | bench `lane64` |
| Key rows per cycle, random keys | 0.75 R | 3.899 (0.975 R) | bench `keys` |
| Probe latency without bank conflicts | 7 cycles | asserted in `lmf_slice` on every qualifying group, all runs pass | bench |
| Coverage | 90% of lines and branches | lane 99.37% and 98.98%, slice 99.43% and 98.70% | lane sign-off run 2; `signoff --only bench,coverage` on the slice |
| Partition utilization | 52% | lane 8: 53.1% after routing (`make targets`); lane 7: 53.3% | `make targets` on lane 8; lane sign-off runs 3 and 5 |
| Channels between lanes | 12 um | 10.02 um | `make targets` on slice 17 |
| Insertion delay, skew (flat) | 600 ps, 100 ps | slice at SS up to 643.3 ps, skew 118.9 ps; TT and FF pass (slice 16: 612.2 ps and 106.2 ps at SS, 90.0 ps at TT, 82.2 ps at FF) | `make clock-tree` on slice 17 (build/slice/clock_tree.rpt) |
| Flat timing across the hierarchy | 0 ps | setup -109.0 ps at SS (88 endpoints), hold +22.0 ps at SS and -16.1 ps at FF (67 endpoints, lane to top) | `make flat-sta` on lane 8 and slice 17 |
| Clock slew | 60 ps | lane 40.8 ps at TT; slice 32.1 ps | lane sign-off runs 3 and 5, slice sign-off run 6 |
| Routing and DRC violations | zero | lane 0 and 0; slice 5 routing violations (2 M3 spacings to VSS, 3 M3 shorts of one net in the strip east of the lanes, from the ECO stage's second route) and no deck marker beyond a stock block's classes | lane sign-off run 5, slice sign-off run 6 |
| SLVT share | 28% | 0% of 286,377 cells (the flow maps to LVT and RVT only) | `make targets` on slice 17 |
| Static IR drop | 0.5% lane, 1.5% top | lane 0.31% (2.1 mV) with the workload's power; slice 0.88% (6.13 mV) on VDD at 157.9 mW, an estimate since the SRAMs have typical-only models | lane sign-off run 3 (run 5 passes ir too), slice sign-off run 6 |
| Scan shift through every chain | all chains | lane 8: 6 chains, 10,140 flops, PASS; slice 17: 30 chains, 49,382 flops, PASS | `make scan-shift-lane` on lane 8, `make scan-shift-slice` on slice 17 |
| Compliance report | zero | lane 8: 0 unpadded cells, 0 shapes on reserved tracks, 78 trunk runs (188.6 um) below M5 beyond pin access; slice 17: 0, 0, 209 trunk runs (475.8 um) below M6 | `make compliance-lane` on lane 8, `make compliance-slice` on slice 17 (runs/compliance.rpt still holds lane 7 and slice 16) |

The run table and records are in runs/, and the sign-off figures in runs/signoff.csv.

## Use

The sign-off command `signoff` (installed, version 1.6d) is needed, with Yosys (read_slang built in), OpenROAD, OpenSTA, Verilator, Icarus Verilog and KLayout.

The test command is `make ci`. It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, `signoff run --early` on the slice's synthesized netlist, and the lane flow through detailed placement followed by `signoff run --early` on the placed lane and the floorplan and scan check (flow/check/floorplan_check.py).

`make signoff` builds both levels from the sources to GDS, runs `signoff run --record` on the lane and then on the slice, and runs the project's own scripts: the four-state simulation (`make fourstate`), the scan shift simulation through every chain of the routed netlists (`make scan-shift-lane`, `make scan-shift-slice`), flat timing (`make flat-sta`), flat clock insertion and skew at each corner (`make clock-tree`), the compliance report (`make compliance-lane`, `make compliance-slice`) and the utilization, channel and SLVT figures (`make targets`). It takes several hours.

`make compliance` writes the compliance report of both levels (build/checks/compliance.rpt, committed as runs/compliance.rpt with the run and commit it comes from).

Hand-off views: `make views` writes into build/views the GDS and databases of both levels, the slice's LEF abstract (M7 open on the reserved tracks), its Liberty at SS, TT and FF with the clock insertion of each corner, the slice netlist with the lane's and a port-only model, SPEF of both levels, and plain SDC of `func` and `shift`, all from the final databases. The views of this release were built at commit 3da474f from lane 7 and slice 16c (slice 16's route with the ECO stage of commit 3da474f); slice 16c is not signed off.

Stage targets: `make synth-lane`, `make place-lane`, `make cts-lane`, `make global-route-lane`, `make route-lane`, `make gds-lane`, `make abstract-lane`, and the same for the slice (`-slice`), which needs the lane's views.
