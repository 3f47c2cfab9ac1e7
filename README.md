# niobrara-lmf

niobrara-lmf is one scan slice of a data-analytics accelerator: a late-materialization row dropper with a split-block Bloom-filter probe, built as four hardened lane partitions (`lmf_lane`) and a top (`lmf_slice`) in SystemVerilog for ASAP7 at 1.0 GHz. The key lane hashes every key and probes the filter in the top. The selection vector that comes back is broadcast to all lanes, which skip pages and runs without survivors and send only surviving values and their row positions to the operator array. The slice is built at `DECODE_ROWS` = 4.

![Routed lane: the two SRAMs at the north edge, page stream in from the west, survivors out to the east](runs/pictures/lane_routed.png)

The picture shows the routed lane of this commit (`make pictures`). The placed slice is in runs/pictures/slice_placed.png.

## Status

Nothing is signed off. The RTL is frozen at commit 26b1634 (doc/plan.rst, RTL freeze), and the figures below come from the flow scripts of this commit on that RTL unless a row says otherwise.

Closed: the interface specification (doc/interface.rst), the plan with its sizing, lane budgets, floorplan and outline (doc/plan.rst), the review table R1 to R19 (doc/design_review.rst), the RTL of both levels, the reference model, the testbench (ten runs, passing at both levels), coverage and mutants at both levels (in CI), the constraints of both modes, the lane taken through clock tree, routing, GDS and a whole `signoff run`, the slice through clock tree, routing (with violations) and GDS, and the project's own scripts (scan shift simulation, flat clock insertion and skew, flat timing, compliance, utilization, channels and SLVT share), each in make, with their results below.

Open (each also in signoff/pending):

- The lane's whole sign-off run fails on two checks. Clock slew at TT is 105.6 ps against 60 ps at 353 of 10,103 register clock pins, behind the split clock-gate copies (ICGx3, up to 24 registers each). The netlist-against-RTL check proves all 701 outputs equal but not the next states of 1,400 registers, and 29 RTL registers have no partner in the netlist. Every other check passes, timing at both corners in both modes among them.
- The slice was routed once at the end of the session (runs/slice_route.rst). Its global route overflows in 6,914 gcells, mostly single nets (lane scan pins) over the lanes on M3, and detailed routing was stopped after its second pass with 2,397 violations. Its whole sign-off run (`signoff run signoff/slice.toml --record`, 62 minutes) ended in SIGNOFF FAIL with 19 checks passed (rtl, equiv, bench, coverage, mutants, structure, grid, power, sdc, constrained, exceptions and the throughput goals among them) and failed gatesim (an RTL assertion of the lane's SRAM wrapper fires from a random start), crossings (the ring handshake and resets were not yet listed; with the entries now in signoff/slice.toml, `--only crossings` passes 8 of 8), routing (1,977 router violations), drc (1,367), lvs (64 shorts from the unfinished route), ir (7.8% at an SRAM of the east column, limit 1.5%), slack, clocks (port skew up to 207 ps, slew 147.5 ps at TT), electrical (slew up to 603 ps at SS on 74 pins) and levels (the lane is not PASS). Setup misses by up to -340 ps on the enables of the copies of `u_loader.u_beat_gate` (from the `bf_load` ports) and by -171 ps on func-mode scan outputs, whose 500 ps budget the path through a lane cannot meet without a register at the port, and hold by -9.9 ps at SS and -19.3 ps at FF.
- Flat over the routed slice at SS (`make clock-tree`), core_clk's insertion delay is 451.9 to 755.7 ps and its skew 303.8 ps, against 600 and 100 ps. The lanes' registers arrive at 638 to 733 ps, the top's at 452 to 756 ps, so both the trunk (lane pins at about 400 ps) and the column's tree need work.
- The compliance report fails at both levels on clock trunk wire below the trunk layers, which the detailed router lays off the layers of the global route: lane 5,781 runs and 2,294.6 um, slice 3,517 runs and 1,839.5 um, most of them under 2 um.
- The cell counts stay far above the plan at the lowest allowed `DECODE_ROWS` (doc/plan.rst, Sizing).

## Targets and measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lane cells, synthesis | 52,000 x 1.5 | 57,421 (10,103 registers), 60,785 as placed and routed | lane sign-off run 2 |
| Top own cells, synthesis | 34,000 x 1.5 | 30,599 (8,825 flops) | `make synth-slice` |
| Cells as placed, slice in all | about 121,000 | 4 x 60,785 lane cells + 52,212 top cells after the clock tree and global route = 295,352 (taps left out), with 16 SRAMs | lane sign-off run 2, slice run 11 |
| Lane setup and hold, every mode and corner | 0 ps | setup +5.0 ps (func, SS), hold +4.7 ps (FF) | lane sign-off run 2 |
| Slice setup and hold | 0 ps | setup -340 ps (func, SS; -4.4 ns in shift from core_rst_n), hold -9.9 ps (SS) and -19.3 ps (FF), with the lane's routed views | slice sign-off run 1 |
| Lane rows per cycle | 0.98 R | 3.970 (0.993 R) | bench `workload` |
| 64-bit lane rows per cycle | 0.98 R/2 | 1.986 (0.993 R/2) | bench `lane64` |
| Key rows per cycle, random keys | 0.75 R | 3.899 (0.975 R) | bench `keys` |
| Probe latency without bank conflicts | 7 cycles | asserted in `lmf_slice` on every qualifying group, all runs pass | bench |
| Coverage | 90% of lines and branches | lane 99.37% and 98.98%, slice 99.43% and 98.70% | lane sign-off run 2; `signoff --only bench,coverage` on the slice |
| Partition utilization | 52% | lane 53.4% after routing | lane sign-off run 2, `make targets` |
| Channels between lanes | 12 um | 10.02 um | `make targets` on the routed slice |
| Insertion delay, skew (flat) | 600 ps, 100 ps | slice at SS 451.9 to 755.7 ps, skew 303.8 ps; TT 353.0 to 588.7 ps, 235.6 ps; FF 295.4 to 492.1 ps, 196.7 ps (lane alone at SS 260 to 324 ps, 64 ps) | `make clock-tree`, `make clock-tree-lane` on the routed databases |
| Flat timing across the hierarchy | 0 ps | not measured: the script stops on 620 drivers without parasitics in the routed netlists and SPEFs, not yet diagnosed | `make flat-sta` |
| Clock slew | 60 ps | lane 105.6 ps at TT | lane sign-off run 2 |
| Routing and DRC violations | zero | lane 0 and 0; slice 1,977 and 1,367 after two routing passes | lane sign-off run 2, slice sign-off run 1 |
| SLVT share | 28% | 0% of 295,352 cells (the flow maps to LVT and RVT only) | `make targets` |
| Static IR drop | 0.5% lane, 1.5% top | lane 0.25% (1.75 mV) with the workload's power; top 7.8% (54.3 mV) at an SRAM of the east column, 154.5 mW | lane sign-off run 2, slice sign-off run 1 |
| Scan shift through every chain | all chains | lane: 6 chains (5 of 1,684 flops, 1 of 1,683) PASS; slice: 30 chains, 49,237 flops, PASS | `make scan-shift-lane`, `make scan-shift-slice` on the routed netlists |
| Compliance report | zero | lane: 0 unpadded cells, 0 shapes on reserved tracks, 5,781 trunk runs below M5; slice: 0, 0, 3,517 trunk runs below M6 | `make compliance-lane`, `make compliance-slice` |

The run table and records are in runs/, and the sign-off figures in runs/signoff.csv.

## Use

The sign-off command `signoff` (installed, version 1.6d) is needed, with Yosys (read_slang built in), OpenROAD, OpenSTA, Verilator, Icarus Verilog and KLayout.

The test command is `make ci`. It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, `signoff run --early` on the slice's synthesized netlist, and the lane flow through detailed placement followed by `signoff run --early` on the placed lane and the floorplan and scan check (flow/check/floorplan_check.py).

`make signoff` builds both levels from the sources to GDS, runs `signoff run --record` on the lane and then on the slice, and runs the project's own scripts: the four-state simulation (`make fourstate`), the scan shift simulation through every chain of the routed netlists (`make scan-shift-lane`, `make scan-shift-slice`), flat timing (`make flat-sta`), flat clock insertion and skew at each corner (`make clock-tree`), the compliance report (`make compliance-lane`, `make compliance-slice`) and the utilization, channel and SLVT figures (`make targets`). It takes several hours.

Stage targets: `make synth-lane`, `make place-lane`, `make cts-lane`, `make global-route-lane`, `make route-lane`, `make gds-lane`, `make abstract-lane`, and the same for the slice (`-slice`), which needs the lane's views.
