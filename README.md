# niobrara-lmf

niobrara-lmf is one scan slice of a data-analytics accelerator: a late-materialization row dropper with a split-block Bloom-filter probe, built as four hardened lane partitions (`lmf_lane`) and a top (`lmf_slice`) in SystemVerilog for ASAP7 at 1.0 GHz. The key lane hashes every key and probes the filter in the top. The selection vector that comes back is broadcast to all lanes, which skip pages and runs without survivors and send only surviving values and their row positions to the operator array. The slice is built at `DECODE_ROWS` = 4.

![Routed slice 18: four lanes on the west, the top column with its two SRAM columns on the east](runs/pictures/slice_routed.png)

The picture shows the routed slice 18 of slice sign-off run 10, with the lanes as blocks (`flow/layout_picture.tcl`, commands of `make pictures` run on slice 18's final database). The routed lane in runs/pictures/lane_routed.png is lane 8, and the congestion map in runs/pictures/slice_congestion.png is that of slice 16's first global route.

## Status

Both levels pass their sign-off runs at the current RTL (frozen at commit 26b1634, with the changes in runs/rtl_changes.rst). Lane 8 (flow of commit bada03d) passed lane sign-off run 6, `SIGNOFF PASS lane: 28 passed` (recorded at commit 753806d), and `signoff run signoff/lane.toml --release` on it, `SIGNOFF PASS lane: 29 passed`. Slice 18 on lane 8's views (flow of commit c3acc2b) passed slice sign-off run 10, `SIGNOFF PASS slice: 29 passed` (setup +15.5 ps at SS, hold +2.1 ps at FF, 157.2 mW, IR drop 0.87%, an estimate on typical-only SRAM models), recorded in runs/signoff.csv at commit eb72a9d, and `signoff run signoff/slice.toml --release` on the same build gave `SIGNOFF PASS slice: 30 passed`. Both runs were made from a worktree of commit 32c194c with the flow of commit c3acc2b and the pending list of commit eb72a9d, on a build folder of its own with lane 8's build and sign-off output linked in (runs/slice_hold.rst). The design is not yet done: three of the project's own scripts still miss their targets on these databases (below and in signoff/pending). Since commit e25533a the slice's clock tree stage differs from the one that built slice 18, so `make signoff` from this checkout builds a slice that has not itself been signed off (slice 20 of that tree failed only the deck, runs/slice_clock_tree.rst).

Slice 18 treats the misses of slice 17 at their causes (runs/slice_clock_tree.rst, runs/slice_hold.rst):

- Each lane chain begins on a top flop beside its `scan_in` port (flow/scan/chain_heads.py), as it already ended beside its `scan_out` port. The scan inputs had run about 450 um to lane 0, and slice 17 missed them by 84.5 ps at SS.
- `clock_center` drives the H's two legs alone, a second buffer feeds the column and the west strip, and the H's nets get the plan's guides where the global router detours. The port registers' skew passes sign-off, and the flat skew at SS went from 118.9 ps to 98.8 ps.
- The ECO stage's first pass keeps M5 to M7 out of the lanes' edges during its global route, its second pass routes again only nets beside a violation and repairs lane-to-top hold with a margin for the lane model's optimism, and its third pass routes again, without the keep-outs, the nets over the slew limit (2 nets that the keep-outs had sent round lane 2's corners, 469.3 and 422.0 ps in slice sign-off run 8, none after it).

Closed: the interface specification (doc/interface.rst), the plan with its sizing, lane budgets, floorplan, outline and clock budget (doc/plan.rst), the review table R1 to R19 (doc/design_review.rst), the RTL of both levels, the reference model, the testbench (passing at both levels), coverage and mutants at both levels (in CI), the constraints of both modes, SIGNOFF PASS of the lane (with the release bars) and of the slice, the slice's global route without overflow, the flat clock tree at TT and FF and its skew at SS, scan shift through every chain of both levels, the utilization, channel and SLVT figures, the hand-off views (`make views`) with the integration notes (doc/integration.rst), and the project's own scripts (scan shift simulation, four-state simulation, flat clock insertion and skew, flat timing, compliance with its self-test, floorplan check, utilization, channels and SLVT share), each in make, with their results below. Stages rebuild when their sources' content changes (flow/stamps.mk).

Open (each also in signoff/pending with its figure and cause):

- Flat clock tree (`make clock-tree` on slice 18): 637.6 ps of insertion at SS (limit 600 ps) with 98.8 ps of skew; TT and FF pass. The tree of the present flow (commit e25533a and the fix after it: double spacing on the H's nets, the column's delay line sized to the flat window, the pads' step measured on a second pad) passes at every corner on slice 20's final database, 490.5 to 566.7 ps with 76.2 ps of skew at SS (runs/slice_clock_tree.rst). Slice 20 itself failed slice sign-off run 11 on the deck only (M6.W.3 and M7.W.3: the H's rule had double width, an even multiple of the minimum width, and now keeps the layers' width), so the signed-off database is still slice 18. Slice 21, the same flow with the corrected rule, routes with 0 violations and reads 498.6 to 572.9 ps with 74.3 ps of skew at SS before its ECO stage; it has not yet been through the ECO stage and sign-off.
- Flat timing (`make flat-sta`, lane 8 and slice 18): setup -43.6 ps at SS (48 endpoints, top to lane), hold -7.0 ps at FF (333 endpoints, west ports into the lanes), and one slew pin inside lane 1 on an input that the slice drives from an AND3x1; sign-off through the lane's timing model meets all three. The model is timed from a sharp input edge and reads such paths early at the slews that the slice delivers (runs/slice_flat_timing.rst).
- Compliance: clock trunk wire below the trunk layers, lane 78 runs and 188.6 um (lane 8), slice 130 runs and 346.2 um (slice 18). The remaining runs are drops that the detailed router joins below the trunk layers beyond the 0.5 um of pin access (runs/clock_layers.rst).
- Release: the release bars pass on both levels, and doc/release.rst describes release 1.1 (lane 8 and slice 18). The design is released with the three misses above listed as open. The README's commands have not yet been run from a clean checkout as a new user would (`make signoff` and `make views` take several hours); the figures here come from the build folders named above.
- Surviving mutants: the mutation check passes on both levels. Every survivor was read against the RTL (runs/mutants.rst): slice 10, 19, 106 and lane 31, 103, 105, 109 cannot change an output, slice 105 and lane 19 change only latencies that the specification leaves free, and lane 21 is now caught by the bench.
- The cell counts stay far above the plan at the lowest allowed `DECODE_ROWS` (doc/plan.rst, Sizing).

## Targets and measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lane cells, synthesis | 52,000 x 1.5 | 57,665 (10,140 registers); lane 7: 57,547, 59,864 as placed and routed | lane sign-off run 6; lane 7: runs 3 and 5 |
| Top own cells, synthesis | 34,000 x 1.5 | 30,599 (8,825 flops) | `make synth-slice` |
| Cells as placed, slice in all | about 121,000 | 284,666 cells with 16 SRAMs: 4 x 59,517 lane cells and 46,598 top cells (routed, `make targets`) | slice 18 on lane 8 |
| Lane setup and hold, every mode and corner | 0 ps | setup +8.5 ps (SS), hold +5.05 ps (FF) | lane sign-off run 6 (lane 8) |
| Slice setup and hold | 0 ps | met in every mode and corner: setup +15.5 ps at SS, hold +2.1 ps at FF, with the lane's routed views; slice 17: -84.5 ps and -9.0 ps | slice sign-off run 10 (slice 18); run 6 (slice 17) |
| Lane rows per cycle | 0.98 R | 3.970 (0.993 R) | bench `workload` |
| 64-bit lane rows per cycle | 0.98 R/2 | 1.986 (0.993 R/2) | bench `lane64` |
| Key rows per cycle, random keys | 0.75 R | 3.899 (0.975 R) | bench `keys` |
| Probe latency without bank conflicts | 7 cycles | asserted in `lmf_slice` on every qualifying group, all runs pass | bench |
| Coverage | 90% of lines and branches | lane 99.37% and 98.98%, slice 99.43% and 98.70% | lane sign-off run 2; `signoff --only bench,coverage` on the slice |
| Partition utilization | 52% | lane 8: 53.1% after routing (`make targets`); lane 7: 53.3% | `make targets` on lane 8; lane sign-off runs 3 and 5 |
| Channels between lanes | 12 um | 10.02 um | `make targets` on slice 18 |
| Insertion delay, skew (flat) | 600 ps, 100 ps | slice 18 at SS 538.7 to 637.6 ps, skew 98.8 ps; TT 430.2 to 519.1 ps, 88.9 ps; FF 366.2 to 449.7 ps, 83.4 ps (slice 17: 643.3 ps and 118.9 ps at SS) | `make clock-tree` on slice 18 after its third ECO pass |
| Flat timing across the hierarchy | 0 ps | setup -43.6 ps at SS (48 endpoints, top to lane), hold +20.4 ps at SS and -7.0 ps at FF (333 endpoints, west ports into the lanes), 1 slew pin inside lane 1 at SS (512.2 ps) | `make flat-sta` on lane 8 and slice 18 after its third ECO pass |
| Clock slew | 60 ps | lane 40.8 ps at TT; slice 34.0 ps at TT | lane sign-off runs 3 and 5, slice sign-off run 10 |
| Routing and DRC violations | zero | lane 0 and 0; slice 0 routing violations (sign-off's count; the router's 4 are non-default-rule spacings that sign-off holds to the LEF's spacing) | lane sign-off run 5, slice sign-off run 10 (deck passed) |
| SLVT share | 28% | 0% of 284,666 cells (the flow maps to LVT and RVT only) | `make targets` on slice 18 |
| Static IR drop | 0.5% lane, 1.5% top | lane 0.31% (2.1 mV) with the workload's power; slice 0.87% (6.12 mV) on VDD at 157.2 mW, an estimate since the SRAMs have typical-only models | lane sign-off run 3 (run 5 passes ir too), slice sign-off run 10 |
| Scan shift through every chain | all chains | lane 8: 6 chains, 10,140 flops, PASS; slice 18: 30 chains, 49,382 flops, PASS (each lane chain with a top flop at both ends) | `make scan-shift-lane` on lane 8, `make scan-shift-slice` on slice 18 after its third ECO pass |
| Compliance report | zero | lane 8: 0 unpadded cells, 0 shapes on reserved tracks, 78 trunk runs (188.6 um) below M5 beyond pin access; slice 18: 0, 0, 130 trunk runs (346.2 um) below M6 | `make compliance-lane` on lane 8, `make compliance-slice` on slice 18 after its third ECO pass (runs/compliance.rpt) |

The run table and records are in runs/, and the sign-off figures in runs/signoff.csv.

## Use

The sign-off command `signoff` (installed, version 1.6d) is needed, with Yosys (read_slang built in), OpenROAD, OpenSTA, Verilator, Icarus Verilog and KLayout.

The test command is `make ci`. It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, `signoff run --early` on the slice's synthesized netlist, and the lane flow through detailed placement followed by `signoff run --early` on the placed lane and the floorplan and scan check (flow/check/floorplan_check.py).

`make signoff` builds both levels from the sources to GDS, runs `signoff run --record` on the lane and then on the slice, and runs the project's own scripts: the four-state simulation (`make fourstate`), the scan shift simulation through every chain of the routed netlists (`make scan-shift-lane`, `make scan-shift-slice`), flat timing (`make flat-sta`), flat clock insertion and skew at each corner (`make clock-tree`), the compliance report (`make compliance-lane`, `make compliance-slice`) and the utilization, channel and SLVT figures (`make targets`). It takes several hours.

`make compliance` writes the compliance report of both levels (build/checks/compliance.rpt, committed as runs/compliance.rpt with the run and commit it comes from).

Hand-off views: `make views` writes into build/views the GDS and databases of both levels, the slice's LEF abstract (M7 open on the reserved tracks), its Liberty at SS, TT and FF with the clock insertion of each corner, the slice netlist with the lane's and a port-only model, SPEF of both levels, and plain SDC of `func` and `shift`, all from the final databases. The views of release 1.1 were built at commit eb72a9d from lane 8 and slice 18, both signed off (lane sign-off run 6, slice sign-off run 10); doc/release.rst lists them.

Stage targets: `make synth-lane`, `make place-lane`, `make cts-lane`, `make global-route-lane`, `make route-lane`, `make gds-lane`, `make abstract-lane`, and the same for the slice (`-slice`), which needs the lane's views.
