# niobrara-lmf

niobrara-lmf is one scan slice of a data-analytics accelerator: a late-materialization row dropper with a split-block Bloom-filter probe, built as four hardened lane partitions (`lmf_lane`) and a top (`lmf_slice`) in SystemVerilog for ASAP7 at 1.0 GHz. The key lane hashes every key and probes the filter in the top. The selection vector that comes back is broadcast to all lanes, which skip pages and runs without survivors and send only surviving values and their row positions to the operator array. The slice is built at `DECODE_ROWS` = 4, set once in `rtl/lmf_build_pkg.sv`.

![Routed slice 18: four lanes on the west, the top column with its two SRAM columns on the east](runs/pictures/slice_routed.png)

The picture shows the routed slice 18 of slice sign-off run 10, with the lanes as blocks (`flow/layout_picture.tcl`, commands of `make pictures` run on slice 18's final database). The routed lane in runs/pictures/lane_routed.png is lane 8, and the congestion map in runs/pictures/slice_congestion.png is that of slice 16's first global route.

## Status

The design is not signed off at its present RTL: the lane passes, the slice is not yet built. The RTL was changed after sign-off to mend seven defects that simulation from the ports found (runs/rtl_changes.rst): scan hangs on page-index entries of the reserved encodings in a value lane and in the key lane, `DECODE_ROWS` not reaching the lanes (now set once in a package that both levels read), repeated RLE runs at about 12 cycles a run in a value lane and two in the key lane, lane status pulses counted after a core reset shorter than a clock period, and a ring request that a core reset at a `ring_clk` edge could leave raised for good. The bench has a case for each (runs `reserved` and `rates`, cases added to `resets` and `rle`, and `make bench-rows8` at `DECODE_ROWS` = 8). Each failed on the earlier RTL, except the ring race, which no zero-delay simulation from the ports can show; a simulation that forced the race is described with the change. On this RTL both levels pass `signoff run --only design,bench,coverage,mutants` (figures below).

The present RTL is laid out as lane 9b (RTL of commit 440543d, the lane at the outline fixed at the freeze, flow of commit 13ae961), which passes lane sign-off run 8, `SIGNOFF PASS lane: 28 passed` (setup +1.53 ps at SS, hold +7.16 ps at FF, 27.1 mW, recorded in runs/signoff.csv). Lane 9, the same without the slew margin that the lane's global-route repair now keeps, failed lane sign-off run 7 only on electrical (8 scan-enable pins at up to 331.7 ps against 320 ps at SS). The slice of the present RTL went through placement, clock tree and global route on lane 9's views (slice 22a: +0.01 ps setup and -7.51 ps hold at SS before the ECO stage, no overflow after repair), and slice 22 on lane 9b's views (+1.49 ps setup and -6.34 ps hold at SS at global route) was in detailed routing when this README was written. No slice of the present RTL has been routed or signed off.

The signed-off databases are those of the earlier RTL (commit 32846c5), and they carry the seven defects: lane 8 (lane sign-off run 6, `SIGNOFF PASS lane: 28 passed`, and `--release`, 29 passed) and slice 18 on lane 8's views (slice sign-off run 10, `SIGNOFF PASS slice: 29 passed`, setup +15.5 ps at SS, hold +2.1 ps at FF, 157.2 mW, IR drop 0.87%, an estimate on typical-only SRAM models, and `--release`, 30 passed). Release 1.1 (doc/release.rst, doc/integration.rst) holds them. Slice 21, the same RTL with the present slice clock tree, passed slice sign-off run 12 (`SIGNOFF PASS slice: 29 passed`) and `make clock-tree` at every corner (SS 498.8 to 572.6 ps, skew 73.8 ps), but its build folder was lost with the machine before the run was recorded, so runs/signoff.csv holds run 10 as the slice's last record (runs/index.rst).

Closed: the interface specification (doc/interface.rst) with the rules of the seven changes and the throughput at both values of `DECODE_ROWS`, the plan (doc/plan.rst), the review table (doc/design_review.rst), the RTL of both levels, the reference model, the testbench (passing at both levels), coverage and mutants at both levels (in CI), the constraints of both modes, the project's own scripts (scan shift simulation, four-state simulation, flat clock insertion and skew, flat timing, compliance with its self-test, floorplan check, utilization, channels and SLVT share), each in make. Stages rebuild when their sources' content changes (flow/stamps.mk).

Open (each miss also in signoff/pending with its figure and cause):

- Sign-off of the slice on the present RTL (the lane passes, lane 9b), and then `make views` and a release from them.
- Key-lane repeated runs shorter than R: the unpacker gives one repeated-run token a cycle, so runs of 2 and 3 rows give 1.864 and 2.796 rows per cycle at R = 4 against R (`make bench-short-runs`). Runs of R rows or more, and the plan's workload behind a key column coded as Parquet writers code it (3.973), meet R.
- Lane utilization: 56.8% on lane 9b against 52% within 4 points (`make targets`). The lane keeps the outline fixed at the freeze, and the RLE changes added about 6,000 cells (57,665 to 63,618 at synthesis).
- Flat clock tree (`make clock-tree`), on slice 18: 637.6 ps of insertion at SS (limit 600 ps) with 98.8 ps of skew; TT and FF pass. The present tree passed on slices 20 and 21 (runs/slice_clock_tree.rst). Since commit a415ebc a first pad on a leaf net that also drives gates or registers is fed from above the leaf, so no leaf net drives a buffer; on slice 21's placement this left 1 clock net with a buffer load and clock pins at global route, against 43.
- Flat timing (`make flat-sta`, lane 8 and slice 18): setup -43.6 ps at SS (48 endpoints, top to lane), hold -7.0 ps at FF (333 endpoints, west ports into the lanes), and one slew pin inside lane 1; sign-off through the lane's timing model meets all three, because the model is timed from a sharp input edge (runs/slice_flat_timing.rst).
- Compliance: clock trunk wire below the trunk layers, lane 78 runs and 188.6 um (lane 8), slice 130 runs and 346.2 um (slice 18) (runs/clock_layers.rst).
- At `DECODE_ROWS` = 8 the lane rate misses its goal (7.632 rows per cycle, 0.954 R, doc/interface.rst, Decoded rows), and the lane is not hardened at 8.
- A race found by reading `lmf_register_file`: if the ring raises `request` within the setup window of the first `core_clk` edge after a core reset is asserted, `armed` can be set from a stale synchronized request of 0, and one access would then be served after the reset. It needs three edges within tens of picoseconds and is not mended or tested.
- The README's commands have not been run from a clean checkout as a new user would (`make signoff` and `make views` take about eight hours); the figures here come from the build folders named in runs/index.rst.
- Surviving mutants: the mutation check passes on both levels; the survivors are read in runs/mutants.rst.
- The cell counts stay far above the plan at the lowest allowed `DECODE_ROWS` (doc/plan.rst, Sizing).

## Targets and measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lane cells, synthesis | 52,000 x 1.5 | 63,616 on the present RTL; 57,665 on the earlier RTL (lane 8) | lane sign-off run 8 (lane 9b); run 6 (lane 8) |
| Top own cells, synthesis | 34,000 x 1.5 | 30,801 on the present RTL; 30,599 on the earlier RTL | `make synth-slice` (slice 22a; slice 18) |
| Cells as placed, slice in all | about 121,000 | 284,666 cells with 16 SRAMs: 4 x 59,517 lane cells and 46,598 top cells (routed, `make targets`); lane 9b has 65,668 cells as routed | slice 18 on lane 8 (earlier RTL); lane 9b |
| Lane setup and hold, every mode and corner | 0 ps | lane 9b: setup +1.53 ps (SS), hold +7.16 ps (FF); lane 8: +8.5 ps and +5.05 ps | lane sign-off run 8 (lane 9b); run 6 (lane 8) |
| Slice setup and hold | 0 ps | earlier RTL: met in every mode and corner, setup +15.5 ps at SS, hold +2.1 ps at FF, with the lane's routed views; present RTL: not yet routed (slice 22a at global route +0.01 ps, hold -7.51 ps before the ECO stage) | slice sign-off run 10 (slice 18); runs/index.rst (slice 22a) |
| Lane rows per cycle | 0.98 R | 3.972 (0.993 R); 3.973 behind a key column coded as Parquet writers code it | bench `workload`, `rates` |
| 64-bit lane rows per cycle | 0.98 R/2 | 1.986 (0.993 R/2) | bench `lane64` |
| Key rows per cycle, random keys | 0.75 R | 3.899 (0.975 R) | bench `keys` |
| Probe latency without bank conflicts | 7 cycles | asserted in `lmf_slice` on every qualifying group, all runs pass | bench |
| Coverage | 90% of lines and branches | lane 99.43% and 98.91%, slice 99.47% and 98.67% | `make ci` at commit becc9ca |
| Partition utilization | 52% | lane 9b: 56.8% after routing, missed (52% within 4 points, at the frozen outline); lane 8: 53.1% | `make targets` on lane 9b and lane 8 |
| Channels between lanes | 12 um | 10.02 um | `make targets` on slice 18 |
| Insertion delay, skew (flat) | 600 ps, 100 ps | slice 18 at SS 538.7 to 637.6 ps, skew 98.8 ps; TT 430.2 to 519.1 ps, 88.9 ps; FF 366.2 to 449.7 ps, 83.4 ps (slice 17: 643.3 ps and 118.9 ps at SS) | `make clock-tree` on slice 18 after its third ECO pass |
| Flat timing across the hierarchy | 0 ps | setup -43.6 ps at SS (48 endpoints, top to lane), hold +20.4 ps at SS and -7.0 ps at FF (333 endpoints, west ports into the lanes), 1 slew pin inside lane 1 at SS (512.2 ps) | `make flat-sta` on lane 8 and slice 18 after its third ECO pass |
| Clock slew | 60 ps | lane 40.8 ps at TT; slice 34.0 ps at TT | lane sign-off runs 3 and 5, slice sign-off run 10 |
| Slew of every net | Liberty limit (320 ps) | lane 9b met (lane 9: 8 scan-enable pins at up to 331.7 ps at SS); lane 8 and slice 18 met | lane sign-off run 8 (run 7); runs 6 and 10 |
| Routing and DRC violations | zero | lane 0 and 0; slice 0 routing violations (sign-off's count; the router's 4 are non-default-rule spacings that sign-off holds to the LEF's spacing) | lane sign-off run 5, slice sign-off run 10 (deck passed) |
| SLVT share | 28% | 0% of 284,666 cells (the flow maps to LVT and RVT only) | `make targets` on slice 18 |
| Static IR drop | 0.5% lane, 1.5% top | lane 0.31% (2.1 mV) with the workload's power; slice 0.87% (6.12 mV) on VDD at 157.2 mW, an estimate since the SRAMs have typical-only models | lane sign-off run 3 (run 5 passes ir too), slice sign-off run 10 |
| Scan shift through every chain | all chains | lane 8: 6 chains, 10,140 flops, PASS; slice 18: 30 chains, 49,382 flops, PASS (each lane chain with a top flop at both ends) | `make scan-shift-lane` on lane 8, `make scan-shift-slice` on slice 18 after its third ECO pass |
| Compliance report | zero | lane 8: 0 unpadded cells, 0 shapes on reserved tracks, 78 trunk runs (188.6 um) below M5 beyond pin access; slice 18: 0, 0, 130 trunk runs (346.2 um) below M6 | `make compliance-lane` on lane 8, `make compliance-slice` on slice 18 after its third ECO pass (runs/compliance.rpt) |

The run table and records are in runs/, and the sign-off figures in runs/signoff.csv.

## Use

The sign-off command `signoff` (installed, version 1.6d) is needed, with Yosys (read_slang built in), OpenROAD, OpenSTA, Verilator, Icarus Verilog and KLayout.

The test command is `make ci`. It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, `signoff run --early` on the slice's synthesized netlist, the lane flow through detailed placement followed by `signoff run --early` on the placed lane and the floorplan and scan check (flow/check/floorplan_check.py), and `make bench-rows8`, the slice testbench's throughput runs with the slice built at `DECODE_ROWS` = 8.

`make signoff` builds both levels from the sources to GDS, runs `signoff run --record` on the lane and then on the slice, and runs the project's own scripts: the four-state simulation (`make fourstate`), the key lane on repeated runs shorter than R held to R (`make bench-short-runs`, a listed miss), the scan shift simulation through every chain of the routed netlists (`make scan-shift-lane`, `make scan-shift-slice`), flat timing (`make flat-sta`), flat clock insertion and skew at each corner (`make clock-tree`), the compliance report (`make compliance-lane`, `make compliance-slice`) and the utilization, channel and SLVT figures (`make targets`). It takes several hours.

`make compliance` writes the compliance report of both levels (build/checks/compliance.rpt, committed as runs/compliance.rpt with the run and commit it comes from).

Hand-off views: `make views` writes into build/views the GDS and databases of both levels, the slice's LEF abstract (M7 open on the reserved tracks), its Liberty at SS, TT and FF with the clock insertion of each corner, the slice netlist with the lane's and a port-only model, SPEF of both levels, and plain SDC of `func` and `shift`, all from the final databases. The views of release 1.1 were built at commit eb72a9d from lane 8 and slice 18, both signed off (lane sign-off run 6, slice sign-off run 10); doc/release.rst lists them.

Stage targets: `make synth-lane`, `make place-lane`, `make cts-lane`, `make global-route-lane`, `make route-lane`, `make gds-lane`, `make abstract-lane`, and the same for the slice (`-slice`), which needs the lane's views.
