# niobrara-lmf

niobrara-lmf is one scan slice of a data-analytics accelerator: a late-materialization row dropper with a split-block Bloom-filter probe, built as four hardened lane partitions (`lmf_lane`) and a top (`lmf_slice`) in SystemVerilog for ASAP7 at 1.0 GHz. The key lane hashes every key and probes the filter in the top. The selection vector that comes back is broadcast to all lanes, which skip pages and runs without survivors and send only surviving values and their row positions to the operator array. The slice is built at `DECODE_ROWS` = 4, set once in `rtl/lmf_build_pkg.sv`.

![Routed slice 22: four lanes on the west, the top column with its two SRAM columns on the east](runs/pictures/slice_routed.png)

The picture shows the routed slice 22 of slice sign-off run 13, with the lanes as blocks (`flow/layout_picture.tcl`, commands of `make pictures` run on slice 22's final database). The routed lane in runs/pictures/lane_routed.png is lane 9b, and the congestion map in runs/pictures/slice_congestion.png is that of slice 16's first global route.

## Status

The present RTL is signed off at the lane level only. Lane 10c, on the present RTL (lane RTL of commit 820d1de, flow of 7918f93), passes lane sign-off run 9, `SIGNOFF PASS lane: 27 passed` (setup +1.77 ps at SS, hold +5.68 ps at FF, 27.4 mW, IR drop 0.21% on VDD and 0.25% on VSS); slice 23 on lane 10c's views is not built yet. Lane 9b and slice 22 (release 1.2) pass sign-off on the RTL of commit 440543d: lane sign-off run 8, `SIGNOFF PASS lane: 28 passed` (setup +1.53 ps at SS, hold +7.16 ps at FF, 27.1 mW), and slice sign-off run 13 on lane 9b's views, `SIGNOFF PASS slice: 29 passed` (setup +10.5 ps at SS, hold +4.9 ps at FF, 162.7 mW, IR drop 0.91% on VDD), both in runs/signoff.csv; power and IR drop are estimates, since the SRAMs have typical-only models. The figures in the table below are of those two databases unless a row names lane 10c or the present RTL.

Since then the RTL was changed to mend four defects found by simulation from the ports and by reading (runs/rtl_changes.rst): repeated RLE runs shorter than R took a cycle each in the key lane and in value lanes (the unpacker now takes up to three short runs into one token, and value lanes fill groups across tokens), a value lane's run of more than 64 rows with survivors only in its end words waited for the range test (the quick test's one-word cache swapped between the run's end words), a write whose acknowledge reached the ring node at the first `ring_clk` edge after a core reset fell was answered done, and the register file could arm on a stale request sample after a core reset. The bench has a case for each of the first three (runs `rates` and `resets`), and `make register-race` forces the fourth in Icarus; each failed on the earlier RTL and passes now. The clock-tree stages of both levels now regroup the scan chains by clock leaf before hold repair (runs/lane_runs_together.rst).

A new layout of both levels on the present RTL is under way. Lane 10c needed RTL restructuring for timing (runs/lane_runs_together.rst) and a new setup step in the lane's route ECO, which makes the LVT cell of the largest stage delay on each path short of setup SLVT (9 cells on lane 10c, -24.3 to +1.8 ps at SS, with placement and routing kept). On lane 10c `make scan-shift-lane` passes and `make compliance-lane` reads 78 trunk runs (246.3 um) below M5. Slice 23 is not built, and the flat checks, the slice's own scripts, views and release wait for it. The four-state simulation and `make register-race` pass on the present RTL.

Slice 22 reached the flat skew limit only after a change to the ECO stage. On its route the flat tree read 102.0 ps of skew at SS, because the tree stage's clock wire estimate had read one column register group's east run slow; the ECO stage's first pass now swaps to RVT the leaf buffer of any top group that arrives more than 15 ps before the lanes' earliest registers, and on slice 22 it swapped one (runs/slice_clock_tree.rst, Slice 22). The second ECO pass's clean route session was stopped at its first iteration, and its first route (1 router violation, a non-default-rule spacing that sign-off holds to the LEF's spacing and passes) stands, as the Makefile does when that session fails; a `make signoff` from a clean checkout runs that session in full, and its result has not been compared.

Release 1.2 (doc/release.rst, doc/integration.rst) holds the views of lane 9b and slice 22, built with `make views` at commit 1432db2; `signoff run --release` passed on both against the RTL of commit 29158af (lane 29 passed, slice 30 passed). Those views carry the four defects above.

Closed: the interface specification (doc/interface.rst) with the rules of every change and the throughput at both values of `DECODE_ROWS`, the plan (doc/plan.rst), the review table (doc/design_review.rst), the RTL of both levels, the reference model, the testbench (passing at both levels on the present RTL), coverage and mutants at both levels (in CI), the constraints of both modes, sign-off of lane 9b and slice 22 on the RTL of 440543d, the views and release 1.2, and the project's own scripts in make. Stages rebuild when their sources' content changes (flow/stamps.mk).

Open (each miss of a present result also in signoff/pending with its figure and cause):

- The slice on the present RTL: slice 23 on lane 10c's views is not built, and its sign-off, the flat checks, the views and the release follow it.
- Lane utilization: lane 10c at 57% after routing (10,985 um2 in a core of 19,105.6 um2, from its final report), lane 9b 56.8% (`make targets`), against 52% within 4 points. The lane keeps the outline fixed at the freeze; the RLE changes of two rounds added about 9,000 cells at synthesis (57,665 to 66,679).
- Flat timing (`make flat-sta`, lane 9b and slice 22): setup and hold meet at both corners, but 3 pins inside lanes are over the slew limit at SS (the worst `u_lane1/input385/A`, 397.0 ps against 320 ps), on lane inputs that the slice drives with slower edges than the lane's own runs assume; sign-off through the lane's timing model meets slew.
- Compliance: clock trunk wire below the trunk layers beyond pin access, lane 106 runs and 320.1 um (lane 9b), slice 233 runs and 575.8 um (slice 22), among them an 88.8 um run of `ring_clk` on M1 to M3 between two wire-repair buffers; no unpadded cell and no shape on a reserved track at either level (runs/compliance.rpt, runs/clock_layers.rst).
- At `DECODE_ROWS` = 8 the lane rate and the key-lane rate miss their goals (doc/interface.rst, Decoded rows), and the lane is not hardened at 8.
- Found by reading and not mended or tested: the ring node's `START` decides from three bits of one synchronizer whose sources can resolve at different edges, so an access waiting there across a short core reset could be served after it if several samples resolve badly within tens of picoseconds.
- Weaker rates, with their causes: runs of a single row give about 2.5 rows per cycle (the view's room ends a chain of three-run tokens after five tokens); a value lane's run without survivors whose two end words hold its neighbours' survivors still swaps the one-word cache and usually takes the range test (4.47 rows per cycle in a trial at R = 4, so R is still met); a run that ends on a window's last row is not quick-tested, which costs one range test per window end.
- The README's commands have not been run from a clean checkout as a new user would (`make signoff` and `make views` take about eight hours); the figures here come from the build folders named in runs/index.rst.
- Surviving mutants: the mutation check passes on both levels; the lane draw stands at its floor (26 of 30 caught), and the survivors are read in runs/mutants.rst.
- The cell counts stay far above the plan at the lowest allowed `DECODE_ROWS` (doc/plan.rst, Sizing).

## Targets and measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lane cells, synthesis | 52,000 x 1.5 | 63,616 | lane sign-off run 8 (lane 9b) |
| Top own cells, synthesis | 34,000 x 1.5 | 30,789 | slice sign-off run 13 (slice 22) |
| Cells as placed, slice in all | about 121,000 | 310,051 cells with 16 SRAMs: 4 x 65,668 lane cells and 47,379 top cells (routed) | `make targets` on lane 9b and slice 22 |
| Lane setup and hold, every mode and corner | 0 ps | lane 10c (present RTL): setup +1.77 ps (SS), hold +5.68 ps (FF); lane 9b: +1.53 ps, +7.16 ps | lane sign-off run 9 (lane 10c), run 8 (lane 9b) |
| Slice setup and hold, every mode and corner | 0 ps | setup +10.5 ps (SS), hold +4.9 ps (FF), with lane 9b's routed views | slice sign-off run 13 (slice 22) |
| Lane rows per cycle | 0.98 R | 3.972 (0.993 R); 3.973 behind a key column coded as Parquet writers code it | bench `workload`, `rates` (slice sign-off run 13) |
| 64-bit lane rows per cycle | 0.98 R/2 | 1.986 (0.993 R/2) | bench `lane64` |
| Key rows per cycle, random keys | 0.75 R | 3.899 (0.975 R) | bench `keys` |
| Repeated RLE runs shorter than R | 0.9 R | key lane on runs of 2 and 3 rows 3.859 and 3.932; value lane 3.964 and 3.971; value runs of 100 to 200 rows with one survivor 3.919 to 3.926 (present RTL) | bench `rates` at commit ee272dd |
| Probe latency without bank conflicts | 7 cycles | asserted in `lmf_slice` on every qualifying group, all runs pass | bench |
| Coverage | 90% of lines and branches | lane 99.475% and 98.988%, slice 99.504% and 98.75% (present RTL) | `make ci` from a clean clone of commit ee272dd |
| Partition utilization | 52% | 56.8% after routing, missed (52% within 4 points, at the frozen outline) | `make targets` on lane 9b |
| Channels between lanes | 12 um | 10.02 um | `make targets` on slice 22 |
| Insertion delay, skew (flat) | 600 ps, 100 ps | SS 493.6 to 579.1 ps, skew 85.6 ps; TT 393.6 to 469.4 ps, 75.8 ps; FF 332.9 to 408.4 ps, 75.5 ps | `make clock-tree` on slice 22 and lane 9b |
| Flat timing across the hierarchy | 0 ps | setup +5.0 ps at SS, +186.3 ps at FF; hold +20.5 ps at SS, +1.7 ps at FF; 3 slew pins inside lanes at SS (worst 397.0 ps) | `make flat-sta` on lane 9b and slice 22 |
| Clock slew | 60 ps | lane 43.8 ps at TT; slice 31.7 ps at TT | lane sign-off run 8, slice sign-off run 13 |
| Slew of every net | Liberty limit (320 ps) | met at both levels | lane sign-off run 8, slice sign-off run 13 |
| Routing and DRC violations | zero | lane 0 and 0; slice 0 routing violations in sign-off (the router's 1 is a non-default-rule spacing that sign-off holds to the LEF's spacing), deck passed | lane sign-off run 8, slice sign-off run 13 |
| SLVT share | 28% | 0% of 310,051 cells on slice 22 (the flow maps to LVT and RVT); lane 10c has 9 SLVT cells, from its route ECO's setup swaps | `make targets` on slice 22; lane 10c's ECO report |
| Static IR drop | 0.5% lane, 1.5% top | lane 0.33% (2.33 mV) on VDD with the workload's power; slice 0.91% (6.38 mV) on VDD at 162.7 mW, an estimate since the SRAMs have typical-only models | lane sign-off run 8, slice sign-off run 13 |
| Scan shift through every chain | all chains | lane 10c: 6 chains, 10,395 flops, PASS; lane 9b: 6 chains, 10,383 flops, PASS; slice 22: 30 chains, 50,356 flops, PASS (each lane chain with a top flop at both ends) | `make scan-shift-lane` on lane 10c and lane 9b, `make scan-shift-slice` on slice 22 |
| Compliance report | zero | lane 10c: 0 unpadded cells, 0 shapes on reserved tracks, 78 trunk runs (246.3 um) below M5; lane 9b: 0 unpadded cells, 0 shapes on reserved tracks, 106 trunk runs (320.1 um) below M5; slice 22: 0, 0, 233 trunk runs (575.8 um) below M6 | `make compliance-lane` on lane 10c; `make compliance` on lane 9b and slice 22 (runs/compliance.rpt) |

The run table and records are in runs/, and the sign-off figures in runs/signoff.csv.

## Use

The sign-off command `signoff` (installed, version 1.6d) is needed, with Yosys (read_slang built in), OpenROAD, OpenSTA, Verilator, Icarus Verilog and KLayout.

The test command is `make ci`. It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, `signoff run --early` on the slice's synthesized netlist, the lane flow through detailed placement followed by `signoff run --early` on the placed lane and the floorplan and scan check (flow/check/floorplan_check.py), and `make bench-rows8`, the slice testbench's throughput runs with the slice built at `DECODE_ROWS` = 8.

`make signoff` builds both levels from the sources to GDS, runs `signoff run --record` on the lane and then on the slice, and runs the project's own scripts: the four-state simulation (`make fourstate`), the register-file race forced in Icarus (`make register-race`), the scan shift simulation through every chain of the routed netlists (`make scan-shift-lane`, `make scan-shift-slice`), flat timing (`make flat-sta`), flat clock insertion and skew at each corner (`make clock-tree`), the compliance report (`make compliance-lane`, `make compliance-slice`) and the utilization, channel and SLVT figures (`make targets`). It takes several hours.

`make compliance` writes the compliance report of both levels (build/checks/compliance.rpt, committed as runs/compliance.rpt with the run and commit it comes from).

Hand-off views: `make views` writes into build/views the GDS and databases of both levels, the slice's LEF abstract (M7 open on the reserved tracks), its Liberty at SS, TT and FF with the clock insertion of each corner, the slice netlist with the lane's and a port-only model, SPEF of both levels, and plain SDC of `func` and `shift`, all from the final databases. The views of release 1.2 were built at commit 1432db2 from lane 9b and slice 22; doc/release.rst lists them.

Stage targets: `make synth-lane`, `make place-lane`, `make cts-lane`, `make global-route-lane`, `make route-lane`, `make gds-lane`, `make abstract-lane`, and the same for the slice (`-slice`), which needs the lane's views.
