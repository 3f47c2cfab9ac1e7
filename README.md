# niobrara-lmf

niobrara-lmf is one scan slice of a data-analytics accelerator: a late-materialization row dropper with a split-block Bloom-filter probe, built as four hardened lane partitions (`lmf_lane`) and a top (`lmf_slice`) in SystemVerilog for ASAP7 at 1.0 GHz. The key lane hashes every key and probes the filter in the top. The selection vector that comes back is broadcast to all lanes, which skip pages and runs without survivors and send only surviving values and their row positions to the operator array. The slice is built at `DECODE_ROWS` = 4, set once in `rtl/lmf_build_pkg.sv`.

![Routed slice 23b: four lanes on the west, the top column with its two SRAM columns on the east](runs/pictures/slice_routed.png)

The picture shows the routed slice 23b with the lanes as blocks (`flow/layout_picture.tcl`, commands of `make pictures` run on slice 23b's final database). The routed lane in runs/pictures/lane_routed.png is lane 10c, and the congestion map in runs/pictures/slice_congestion.png is that of slice 16's first global route.

## Status

Lane 11b, the lane of the present RTL (commit 3cc8d9b, flow of 7918f93), passes lane sign-off run 10, `SIGNOFF PASS lane: 28 passed` (setup +0.75 ps at SS, hold +5.99 ps at FF, 27.8 mW, IR drop 0.35% on VDD and 0.33% on VSS). The slice on lane 11b's views (slice 24) is being laid out and is not signed off. The last signed-off slice is slice 23b (flow of 28aa881), built from the RTL of commit 820d1de on lane 10c's views, which passes slice sign-off run 15, `SIGNOFF PASS slice: 28 passed` (setup +16.0 ps at SS, hold +5.05 ps at FF, 163.3 mW, IR drop 0.92% on VDD and 0.71% on VSS). Both sign-off runs are in runs/signoff.csv. Power and IR drop are estimates, since the SRAMs have typical-only models. In the table below, lane figures are of lane 11b and slice and flat figures of slice 23b with lane 10c, in the build folders that runs/index.rst names, unless the row names another run.

The present RTL (commits 76592e6 and 3cc8d9b) mends two defects of slice 23b's RTL (runs/rtl_changes.rst). Repeated RLE runs of a single row gave about 2.5 rows per cycle in the key lane and in value lanes, and now give 3.93 to 3.97 at R = 4: the unpacker takes up to four short runs into one token and chains its tokens on views taken from its rotator. An access waiting in the ring node's `START` across a short core reset could be served after it, since `START` decided from three synchronized bits that can resolve at different edges, and it is now answered not ready from a register that samples the reset itself. Bench run `rates` has cases for the first, and `make register-race` forces the second in Icarus. Each failed on the earlier RTL and passes now. The lane's synthesis grows by 536 cells to 67,195 (area 8,497 to 8,545 um2), and lane 11b's utilization is 58.0% against lane 10c's 57.5% (runs/lane_single_runs.rst).

The clock-tree stages of both levels regroup the scan chains by clock leaf before hold repair, which halved the slice's hold buffers at its tree (6,802 on slice 22, 3,403 on slice 23). The lane's route ECO makes the LVT cell of the largest stage delay on each path short of setup SLVT (9 cells on lane 10c). The slice's ECO stage has a fourth pass, which repairs setup at the lanes' inputs with 55 ps of extra margin, because flat timing read a top-to-lane path 48 ps worse than the lane's timing model did: slice 23, which lacked that pass, passed slice sign-off run 14 but missed setup by 37.4 ps flat at SS (runs/lane_runs_together.rst, Slice 23 on lane 10c).

Release 1.2 (doc/release.rst, doc/integration.rst) holds the views of lane 9b and slice 22, whose RTL lacks six mends since (runs/rtl_changes.rst). Lane 10c and slice 23b pass `signoff run --release` at commit c2e376c (lane 10c `SIGNOFF PASS lane: 28 passed`, slice 23b `SIGNOFF PASS slice: 29 passed`) but are not released, and release 1.3 is to come from the layouts of the present RTL. Lane 11b passes `signoff run --release` at commit 980a385 (`SIGNOFF PASS lane: 29 passed`).

Closed: the interface specification (doc/interface.rst) with the rules of every change and the throughput at both values of `DECODE_ROWS`, the plan (doc/plan.rst), the review table (doc/design_review.rst), the RTL of both levels, the reference model, the testbench (passing at both levels on the present RTL in RTL simulation), coverage and mutants at both levels (in CI), the constraints of both modes, sign-off of lane 11b on the present RTL and of slice 23b on the RTL of commit 820d1de, and the project's own scripts in make. Stages rebuild when their sources' content changes (flow/stamps.mk).

Open (each miss of a present result also in signoff/pending with its figure and cause):

- Layout and sign-off of the slice on the present RTL: slice 24 on lane 11b's views is routed and through three of its four ECO passes, whose fourth stopped on an error of the repair (RSZ-0074, runs/index.rst), so it is not finished and not signed off, so the slice, flat and compliance figures are of slice 23b, which lacks the ring node's mend and was built on lane 10c's views.
- Release 1.3 (`make views` and a release note) waits for those layouts; the released views (1.2) lack six mends.
- Lane utilization: 58.0% after routing on lane 11b (`flow/check/targets.py` on lane 11b with slice 23b), against 52% within 4 points. The lane keeps the outline fixed at the freeze; the RLE changes of three rounds added about 9,500 cells at synthesis (57,665 to 67,195), of which the mend of single-row runs 536 cells and 0.5 points, against the aim of adding none.
- Flat timing (`make flat-sta`, lane 10c and slice 23b): setup and hold meet at both corners (setup +1.8 ps at SS, hold +2.1 ps at FF), but 1 pin inside lane 1 is over the slew limit at SS (`u_lane1/hold11461/A` on `rowpos_tready`, 390.6 ps against 320 ps), a lane input that the slice drives with a slower edge than the lane's own runs assume; sign-off through the lane's timing model meets slew (slice 22 had 3 such pins).
- Compliance: clock trunk wire below the trunk layers beyond pin access, lane 89 runs and 276.9 um (lane 11b; lane 10c 78 runs), slice 206 runs and 519.3 um (slice 23b), the longest an 82.4 um run of the column gates' tree net `clknet_1_1_0_clock_column_out` on M1 to M5, whose cause was not traced; no unpadded cell and no shape on a reserved track at either level (runs/compliance.rpt, runs/clock_layers.rst).
- At `DECODE_ROWS` = 8 the lane rate and the key-lane rate miss their goals (doc/interface.rst, Decoded rows), and the lane is not hardened at 8.
- Weaker rates, with their causes: a value lane's run without survivors whose two end words hold its neighbours' survivors still swaps the one-word cache and usually takes the range test (4.47 rows per cycle in a trial at R = 4, so R is still met); a run that ends on a window's last row is not quick-tested, which costs one range test per window end.
- The bench's runs take 64 s at the lane and 75 s at the slice in RTL simulation (the rehearsal of `make ci` on commit 6b2c5f1), over the 40 s above which sign-off notes that gate-level simulation and mutants are slow; the slice's mutation check took 17 minutes of that rehearsal.
- The README's commands have not been run from a clean checkout as a new user would (`make signoff` takes about eight hours); the figures here come from the build folders named in runs/index.rst.
- Surviving mutants: the mutation check passes on both levels (lane `all` 27 of 30 caught, slice 28 of 30, in the rehearsal on 6b2c5f1), and the survivors are read in runs/mutants.rst.
- The cell counts stay far above the plan at the lowest allowed `DECODE_ROWS` (doc/plan.rst, Sizing).

## Targets and measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lane cells, synthesis | 52,000 x 1.5 | 67,193 | lane sign-off run 10 (lane 11b) |
| Top own cells, synthesis | 34,000 x 1.5 | 30,772 | slice sign-off run 15 (slice 23b) |
| Cells as placed, slice in all | about 121,000 | 308,055 cells with 16 SRAMs: 4 x 66,249 lane cells and 43,059 top cells (routed) | `make targets` on lane 10c and slice 23b |
| Lane setup and hold, every mode and corner | 0 ps | setup +0.75 ps (SS), hold +5.99 ps (FF) | lane sign-off run 10 (lane 11b) |
| Slice setup and hold, every mode and corner | 0 ps | setup +16.0 ps (SS), hold +5.05 ps (FF), with lane 10c's routed views | slice sign-off run 15 (slice 23b) |
| Lane rows per cycle | 0.98 R | 3.972 (0.993 R); 3.973 behind a key column coded as Parquet writers code it | bench `workload`, `rates` (lane sign-off run 10) |
| 64-bit lane rows per cycle | 0.98 R/2 | 1.986 (0.993 R/2) | bench `lane64` |
| Key rows per cycle, random keys | 0.75 R | 3.899 (0.975 R) | bench `keys` |
| Repeated RLE runs shorter than R | 0.9 R | the key lane alone on runs of 1, 2 and 3 rows 3.972, 4.012 and 4.027 (runs of 1 row with 32-bit codes 3.959); a value lane on runs of 1, 2 and 3 rows 3.934, 3.968 and 3.971; value runs of 100 to 200 rows with one survivor 3.919 to 3.926 | bench `rates` (lane sign-off run 10) |
| Probe latency without bank conflicts | 7 cycles | asserted in `lmf_slice` on every qualifying group, all runs pass | bench |
| Coverage | 90% of lines and branches | lane 99.488% and 99.005%, slice 99.516% and 98.77% | `make ci` from a clean clone of commit 6b2c5f1 |
| Partition utilization | 52% | 58.0% after routing, missed (52% within 4 points, at the frozen outline); lane 10c 57.5% | `flow/check/targets.py` on lane 11b |
| Channels between lanes | 12 um | 10.02 um | `make targets` on slice 23b |
| Insertion delay, skew (flat) | 600 ps, 100 ps | SS 479.9 to 571.4 ps, skew 91.5 ps; TT 384.9 to 465.6 ps, 80.7 ps; FF 329.7 to 405.0 ps, 75.3 ps | `make clock-tree` on slice 23b and lane 10c |
| Flat timing across the hierarchy | 0 ps | setup +1.8 ps at SS, +209.9 ps at FF; hold +17.3 ps at SS, +2.1 ps at FF; 1 slew pin inside a lane at SS (390.6 ps) | `make flat-sta` on lane 10c and slice 23b |
| Clock slew | 60 ps | lane 38.4 ps; slice 31.1 ps at TT | lane sign-off run 10, slice sign-off run 15 |
| Slew of every net | Liberty limit (320 ps) | met at both levels | lane sign-off run 10, slice sign-off run 15 |
| Routing and DRC violations | zero | lane 0 and 0; slice 0 routing violations in sign-off (the router's 2 are one spacing of a net with a non-default rule, which sign-off holds to the LEF's spacing), deck passed | lane sign-off run 10, slice sign-off run 15 |
| SLVT share | 28% | 0.1% of 311,827 cells with four copies of lane 11b in slice 23b (45 SLVT cells in each lane, from its route ECO's setup swaps; lane 10c had 9) | `flow/check/targets.py` on lane 11b and slice 23b |
| Static IR drop | 0.5% lane, 1.5% top | lane 0.35% (2.43 mV) on VDD and 0.33% on VSS with the workload's power; slice 0.92% (6.45 mV) on VDD at 163.3 mW, an estimate since the SRAMs have typical-only models | lane sign-off run 10, slice sign-off run 15 |
| Scan shift through every chain | all chains | lane 11b: 6 chains, 10,393 flops, PASS; slice 23b: 30 chains, 50,406 flops, PASS (each lane chain with a top flop at both ends) | `make scan-shift-lane` on lane 11b, `make scan-shift-slice` on slice 23b |
| Compliance report | zero | lane 11b: 0 unpadded cells, 0 shapes on reserved tracks, 89 trunk runs (276.9 um) below M5; slice 23b: 0, 0, 206 trunk runs (519.3 um) below M6 | `make compliance-lane` on lane 11b, `make compliance` on lane 10c and slice 23b (runs/compliance.rpt) |

The run table and records are in runs/, and the sign-off figures in runs/signoff.csv.

## Use

The sign-off command `signoff` (installed, version 1.6d) is needed, with Yosys (read_slang built in), OpenROAD, OpenSTA, Verilator, Icarus Verilog and KLayout.

The test command is `make ci`. It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, `signoff run --early` on the slice's synthesized netlist, the lane flow through detailed placement followed by `signoff run --early` on the placed lane and the floorplan and scan check (flow/check/floorplan_check.py), and `make bench-rows8`, the slice testbench's throughput runs with the slice built at `DECODE_ROWS` = 8.

`make signoff` builds both levels from the sources to GDS, runs `signoff run --record` on the lane and then on the slice, and runs the project's own scripts: the four-state simulation (`make fourstate`), the register-file race forced in Icarus (`make register-race`), the scan shift simulation through every chain of the routed netlists (`make scan-shift-lane`, `make scan-shift-slice`), flat timing (`make flat-sta`), flat clock insertion and skew at each corner (`make clock-tree`), the compliance report (`make compliance-lane`, `make compliance-slice`) and the utilization, channel and SLVT figures (`make targets`). It takes several hours.

`make compliance` writes the compliance report of both levels (build/checks/compliance.rpt, committed as runs/compliance.rpt with the run and commit it comes from).

Hand-off views: `make views` writes into build/views the GDS and databases of both levels, the slice's LEF abstract (M7 open on the reserved tracks), its Liberty at SS, TT and FF with the clock insertion of each corner, the slice netlist with the lane's and a port-only model, SPEF of both levels, and plain SDC of `func` and `shift`, all from the final databases. The views of release 1.2 were built at commit 1432db2 from lane 9b and slice 22 (doc/release.rst); views of the present layouts (lane 11b and slice 24) are not built yet.

Stage targets: `make synth-lane`, `make place-lane`, `make cts-lane`, `make global-route-lane`, `make route-lane`, `make gds-lane`, `make abstract-lane`, and the same for the slice (`-slice`), which needs the lane's views.
