# niobrara-lmf

niobrara-lmf is one scan slice of a data-analytics accelerator: a late-materialization row dropper with a split-block Bloom-filter probe, built as four hardened lane partitions (`lmf_lane`) and a top (`lmf_slice`) in SystemVerilog for ASAP7 at 1.0 GHz. The key lane hashes every key and probes the filter in the top. The selection vector that comes back is broadcast to all lanes, which skip pages and runs without survivors and send only surviving values and their row positions to the operator array. The slice is built at `DECODE_ROWS` = 4, set once in `rtl/lmf_build_pkg.sv`.

![Routed slice 24: four lanes on the west, the top column with its two SRAM columns on the east](runs/pictures/slice_routed.png)

The picture shows the routed slice 24 with the lanes as blocks (`flow/layout_picture.tcl`, commands of `make pictures` run on slice 24's final database). The routed lane in runs/pictures/lane_routed.png is lane 11b, and the congestion map in runs/pictures/slice_congestion.png is that of slice 16's first global route.

## Status

The present RTL is that of commit 0c8dce2, whose unpacker chains a repeated run to its successor whatever the length of the successor's LEB128 header (runs/rtl_changes.rst). Lane 12 is its lane layout, built with the flow of commit 0681e1b (lane 11b's, with the ECO's setup margin) in the build folder /var/cache/lmf/b12 (runs/lane_padded_headers.rst): lane sign-off (`make signoff-lane`, that is `signoff run signoff/lane.toml --record`, figures in runs/signoff.csv) gives `SIGNOFF PASS lane: 28 passed` (setup +4.88 ps at SS, hold +7.05 ps at FF, 28.0 mW, IR drop 0.22% (1.57 mV), an estimate). Its first sign-off run had missed setup by 0.25 ps on `surv_tready` to the clock gates of `u_compact.u_surv_out.u_head_gate`, which the flow's ECO read +8.8 ps since its input budget is referred to a clock pin 9.0 ps earlier than sign-off's; the lane's ECO stage now makes SLVT a cell on every path under 10 ps of setup slack (flow/lane/eco.tcl, 20 cells on lane 12). `signoff run --release` has not been run on lane 12. The slice has no layout of the present RTL yet: a slice on lane 12's views, its sign-off, flat timing and new hand-off views are still to be made.

Lane 11b and slice 24 are the last signed-off layouts of both levels, of the RTL of commit 3cc8d9b, in which a repeated run whose successor's header is padded to three to five bytes takes two cycles (bench `rates`, case `rates_headers`, fails on that RTL: the key lane on runs of 1, 2 and 4 rows 0.501, 1.003 and 2.009 rows per cycle against 0.9, 1.8 and 3.6): the lane with the flow of commit 7918f93, and the slice on lane 11b's routed views with the flow of commit 5b6bfac. Lane 11b passes lane sign-off run 10, `SIGNOFF PASS lane: 28 passed` (setup +0.75 ps at SS, hold +5.99 ps at FF, 27.8 mW, IR drop 0.35% on VDD and 0.33% on VSS), and `signoff run --release` at commit 980a385 (`SIGNOFF PASS lane: 29 passed`). Slice 24 passes slice sign-off run 17, `SIGNOFF PASS slice: 29 passed` (setup +15.7 ps at SS, hold +4.90 ps at FF, 164.8 mW, IR drop 1.17% on VDD and 1.11% on VSS), and `signoff run --release` at commit 0c152b1 (`SIGNOFF PASS slice: 30 passed`). runs/signoff.csv now holds lane 12's sign-off run and slice sign-off run 17; lane sign-off run 10 is in its history (commit 7f93ecd). Power and IR drop are estimates, since the SRAMs have typical-only models. The figures below are of lane 11b and slice 24 in the build folder /var/cache/lmf/b11 (runs/index.rst), unless a row names lane 12 or another run.

At `DECODE_ROWS` = 4, repeated RLE runs of one row decode at 3.93 to 3.97 rows per cycle in the key lane and in value lanes (bench `rates`), and a repeated run takes one cycle for each `R` of its rows whatever its header's length, at both values of `DECODE_ROWS` (case `rates_headers`, in `rates` and in `make bench-rows8` as `test=headers`). A core register access that waits in the ring node's `START` across a core reset is answered not ready. Zero-delay simulation from the ports cannot show that race, so `make register-race` forces the ring node's synchronizer outputs in Icarus. The changes after the RTL freeze are in runs/rtl_changes.rst.

The slice's ECO stage runs six passes on the routed database. The first three repair setup and hold, what the route left, and nets over the slew limit. The fourth repairs setup at the lanes' inputs with 55 ps of extra margin, since flat timing reads those paths worse than the lane's timing model does. The fifth takes a lane chain's head off a synchronizer's first stage, and the sixth swaps the threshold voltage of the clock gates at both ends of the top's clock arrivals, which brings flat skew at SS from 112.1 ps to 93.7 ps (runs/slice_final_passes.rst). The clock-tree stages of both levels regroup the scan chains by clock leaf before hold repair, and the lane's route ECO makes the LVT cell of the largest stage delay on each path short of setup SLVT (45 cells on lane 11b).

Release 1.3 (doc/release.rst, doc/integration.rst) holds the views of lane 11b and slice 24, built by `make views` at commit 5b6bfac; it carries the unpacker's two cycles for a run after a padded header. No release holds the present RTL. Release 1.2 (lane 9b and slice 22) lacks six mends since and should not be used.

Closed: the interface specification (doc/interface.rst) with the rules of every change and the throughput at both values of `DECODE_ROWS`, the plan (doc/plan.rst), the review table (doc/design_review.rst), the RTL of both levels, the reference model, the testbench (passing at both levels in RTL simulation), coverage and mutants at both levels (in CI), the constraints of both modes, sign-off of lane 11b and slice 24 on the RTL of 3cc8d9b, lane sign-off of the present RTL's lane (lane 12), flat timing's setup and hold, flat insertion and skew, scan shift through every chain, and the project's own scripts in make. Stages rebuild when their sources' content changes (flow/stamps.mk).

Open (each miss of a present result also in signoff/pending with its figure and cause):

- The slice of the present RTL: no slice has been laid out on lane 12's views, so the present RTL has no slice sign-off, flat timing, flat clock tree, slice scan shift, slice compliance report, hand-off views or release. A full slice build takes about five hours on this machine; the last signed-off slice, slice 24, is on lane 11b and carries the unpacker's two cycles for a run after a padded header.
- Lane utilization: 58.3% after routing on lane 12 (`flow/check/targets.py --lane` on lane 12), against 52% within 4 points, worse than lane 11b's 58.0%: 10 um2 of it from the unpacker's mend at synthesis and 48 um2 from the flow's repair at placement and global route (runs/lane_padded_headers.rst). The lane keeps the outline fixed at the freeze. The RLE changes of three rounds added about 9,500 cells at synthesis (57,665 to 67,195), of which the mend of single-row runs 536 cells and 0.5 points, against the aim of adding none.
- Flat slew (`make flat-sta`, lane 11b and slice 24; not yet read on lane 12): setup and hold meet at both corners, but 2 pins inside lane 1 are over the slew limit at SS, on its inputs `rowpos_tready` (`u_lane1/hold12359/A`, 427.5 ps against 320 ps) and `cfg_role[0]` (`u_lane1/hold12428/A`, 400.3 ps). The slice drives those lane inputs with slower edges than the lane's own runs assume, and the lane's timing model carries no slew limit at its inputs, so sign-off meets slew at both levels. `make flat-sta` prints slew and capacitance violations but fails only on setup and hold.
- Compliance: clock trunk wire below the trunk layers beyond pin access, lane 67 runs and 260.7 um (lane 12; lane 11b 89 runs and 276.9 um), slice 183 runs and 378.5 um (slice 24); no unpadded cell and no shape on a reserved track at either level (runs/compliance.rpt, runs/clock_layers.rst).
- At `DECODE_ROWS` = 8 the lane rate and the key-lane rate miss their goals (doc/interface.rst, Decoded rows), and the lane is not hardened at 8.
- Weaker rates, with their causes: a value lane's run without survivors whose two end words hold its neighbours' survivors still swaps the one-word cache and usually takes the range test (4.47 rows per cycle in a trial at R = 4, so R is still met); a run that ends on a window's last row is not quick-tested, which costs one range test per window end.
- The bench's runs take 66 s at the lane and 67 s at the slice in RTL simulation (the rehearsal of `make ci` on commit 0c8dce2, with the new case `rates_headers`, 16.7 s alone), over the 40 s above which sign-off notes that gate-level simulation and mutants are slow; the slice's mutation check took 26 minutes of that rehearsal.
- The README's commands have not been run from a clean checkout as a new user would (`make signoff` takes about eight hours); the figures here come from the build folders named in runs/index.rst.
- The stitch's test for a synchronizer's first stage (`flow/scan/scan.py`) does not match a bus register, whose brackets the database escapes (`u_ring.u_core_sync.stage1\[0\]_reg`), and the chain heads of `flow/scan/chain_heads.py` leave first stages in. The fifth ECO pass moves a first stage off a lane chain's head (one on slice 24) and stops if any chain still begins on one at a lane or ends on one.
- The sign-off runs of lane 11b and slice 24 predate scan 3 of the bench's `edges` case (a key column that ends with a dictionary page after a partial word, runs/mutants.rst) and the case `rates_headers`; the RTL runs of `make ci` include both (the rehearsal of `make ci` on commit 0c8dce2 passed), and lane 12's sign-off runs ran them at gate level on its routed netlist (gatesim, 24 of 24 passed); slice 24's netlist has not been run with them.
- Surviving mutants: the mutation check passes on both levels (lane `all` 26 of 30 caught, slice 28 of 30, in the rehearsal on 0c8dce2), and the survivors are read in runs/mutants.rst.
- The cell counts stay far above the plan at the lowest allowed `DECODE_ROWS` (doc/plan.rst, Sizing).

## Targets and measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lane cells, synthesis | 52,000 x 1.5 | 67,193 | lane sign-off run 10 (lane 11b) |
| Top own cells, synthesis | 34,000 x 1.5 | 30,766 | slice sign-off run 17 (slice 24) |
| Cells as placed, slice in all | about 121,000 | 311,894 cells with 16 SRAMs: 4 x 67,192 lane cells and 43,126 top cells (routed) | `make targets` on lane 11b and slice 24 |
| Lane setup and hold, every mode and corner | 0 ps | lane 12: setup +4.88 ps (SS), hold +7.05 ps (FF); lane 11b: setup +0.75 ps (SS), hold +5.99 ps (FF) | lane 12's sign-off run (runs/signoff.csv); lane sign-off run 10 (lane 11b) |
| Slice setup and hold, every mode and corner | 0 ps | setup +15.7 ps (SS), hold +4.90 ps (FF), with lane 11b's routed views | slice sign-off run 17 (slice 24) |
| Lane rows per cycle | 0.98 R | 3.972 (0.993 R); 3.973 behind a key column coded as Parquet writers code it | bench `workload`, `rates` (lane sign-off run 10) |
| 64-bit lane rows per cycle | 0.98 R/2 | 1.986 (0.993 R/2) | bench `lane64` |
| Key rows per cycle, random keys | 0.75 R | 3.899 (0.975 R) | bench `keys` |
| Repeated RLE runs shorter than R | 0.9 R | the key lane alone on runs of 1, 2 and 3 rows 3.972, 4.012 and 4.027 (runs of 1 row with 32-bit codes 3.959); a value lane on runs of 1, 2 and 3 rows 3.934, 3.968 and 3.971; value runs of 100 to 200 rows with one survivor 3.919 to 3.926 (lane sign-off run 10); runs whose headers are padded to three to five bytes, one cycle for each R of a run's rows: the key lane alone on runs of 1, 2, 4 and 8 rows 1.001, 2.002, 4.002 and 4.036, a value lane on runs of 4 and 8 rows 3.974 and 3.983 (the rehearsal of `make ci` on 0c8dce2) | bench `rates` |
| Probe latency without bank conflicts | 7 cycles | asserted in `lmf_slice` on every qualifying group, all runs pass | bench |
| Coverage | 90% of lines and branches | lane 99.494% and 99.015%, slice 99.520% and 98.779% | `make ci` from a clean clone of commit 0c8dce2 |
| Partition utilization | 52% | lane 12: 58.3% after routing, missed (52% within 4 points, at the frozen outline); lane 11b 58.0%, lane 10c 57.5% | `flow/check/targets.py --lane` on lane 12; `make targets` on lane 11b and slice 24 |
| Channels between lanes | 12 um | 10.02 um | `make targets` on slice 24 |
| Insertion delay, skew (flat) | 600 ps, 100 ps | SS 494.2 to 587.8 ps, skew 93.7 ps; TT 393.9 to 482.2 ps, 88.3 ps; FF 334.8 to 421.6 ps, 86.7 ps | `make clock-tree` on slice 24 and lane 11b |
| Flat timing across the hierarchy | 0 ps | setup +0.7 ps at SS (inside lane 1), +207.6 ps at FF; hold +14.6 ps at SS, +2.5 ps at FF; 2 slew pins inside lane 1 at SS (427.5 ps and 400.3 ps) | `make flat-sta` on lane 11b and slice 24 |
| Clock slew | 60 ps | lane 38.4 ps; slice 33.0 ps at TT | lane sign-off run 10, slice sign-off run 17 |
| Slew of every net | Liberty limit (320 ps) | met at both levels | lane sign-off run 10, slice sign-off run 17 |
| Routing and DRC violations | zero | lane 0 and 0; slice 0 routing violations in sign-off (the router's 1 is a spacing of `clock_column_out`, a net with a non-default rule, which sign-off holds to the LEF's spacing), deck passed | lane sign-off run 10, slice sign-off run 17 |
| SLVT share | 28% | 0.1% of 311,894 cells (45 SLVT cells in each lane, from its route ECO's setup swaps, and 13 clock gates in the top, from the slice's sixth ECO pass) | `make targets` on lane 11b and slice 24 |
| Static IR drop | 0.5% lane, 1.5% top | lane 0.35% (2.43 mV) on VDD and 0.33% on VSS with the workload's power; slice 1.17% (8.16 mV) on VDD and 1.11% on VSS at 164.8 mW, an estimate since the SRAMs have typical-only models | lane sign-off run 10, slice sign-off run 17 |
| Scan shift through every chain | all chains | lane 12 and lane 11b: 6 chains, 10,393 flops, PASS; slice 24: 30 chains, 50,399 flops, PASS (each lane chain with a top flop at both ends) | `make scan-shift-lane` on lane 12 and lane 11b, `make scan-shift-slice` on slice 24 |
| Compliance report | zero | lane 12: 0 unpadded cells, 0 shapes on reserved tracks, 67 trunk runs (260.7 um) below M5 (lane 11b 89 runs, 276.9 um); slice 24: 0, 0, 183 trunk runs (378.5 um) below M6 | `make compliance-lane` on lane 12 (runs/lane_padded_headers.rst); `make compliance` on lane 11b and slice 24 (runs/compliance.rpt) |

The run table and records are in runs/, and the sign-off figures in runs/signoff.csv.

## Use

The sign-off command `signoff` (installed, version 1.6d) is needed, with Yosys (read_slang built in), OpenROAD, OpenSTA, Verilator, Icarus Verilog and KLayout.

The test command is `make ci`. It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, `signoff run --early` on the slice's synthesized netlist, the lane flow through detailed placement followed by `signoff run --early` on the placed lane and the floorplan and scan check (flow/check/floorplan_check.py), and `make bench-rows8`, the slice testbench's throughput runs with the slice built at `DECODE_ROWS` = 8.

`make signoff` builds both levels from the sources to GDS, runs `signoff run --record` on the lane and then on the slice, and runs the project's own scripts: the four-state simulation (`make fourstate`), the register-file race forced in Icarus (`make register-race`), the scan shift simulation through every chain of the routed netlists (`make scan-shift-lane`, `make scan-shift-slice`), flat timing (`make flat-sta`), flat clock insertion and skew at each corner (`make clock-tree`), the compliance report (`make compliance-lane`, `make compliance-slice`) and the utilization, channel and SLVT figures (`make targets`). It takes several hours.

`make compliance` writes the compliance report of both levels (build/checks/compliance.rpt, committed as runs/compliance.rpt with the run and commit it comes from).

Hand-off views: `make views` writes into build/views the GDS and databases of both levels, the slice's LEF abstract (M7 open on the reserved tracks), its Liberty at SS, TT and FF with the clock insertion of each corner, the slice netlist with the lane's and a port-only model, SPEF of both levels, and plain SDC of `func` and `shift`, all from the final databases. The views of release 1.3 were built at commit 5b6bfac from lane 11b and slice 24 (doc/release.rst).

Stage targets: `make synth-lane`, `make place-lane`, `make cts-lane`, `make global-route-lane`, `make route-lane`, `make gds-lane`, `make abstract-lane`, and the same for the slice (`-slice`), which needs the lane's views.
