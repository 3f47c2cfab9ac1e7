# niobrara-lmf

niobrara-lmf is one scan slice of a data-analytics accelerator: a late-materialization row dropper with a split-block Bloom-filter probe, built as four hardened lane partitions (`lmf_lane`) and a top (`lmf_slice`) in SystemVerilog for ASAP7 at 1.0 GHz. The key lane hashes every key and probes the filter in the top. The selection vector that comes back is broadcast to all lanes, which skip pages and runs without survivors and send only surviving values and their row positions to the operator array. The slice is built at `DECODE_ROWS` = 4, set once in `rtl/lmf_build_pkg.sv`.

![Routed slice 22: four lanes on the west, the top column with its two SRAM columns on the east](runs/pictures/slice_routed.png)

The picture shows the routed slice 22 of slice sign-off run 13, with the lanes as blocks (`flow/layout_picture.tcl`, commands of `make pictures` run on slice 22's final database). The routed lane in runs/pictures/lane_routed.png is lane 9b, and the congestion map in runs/pictures/slice_congestion.png is that of slice 16's first global route.

## Status

Both levels pass sign-off at the present RTL, but the design is not signed off as a whole, since three of the project's own scripts still miss (compliance, lane utilization and the key lane on repeated runs shorter than R) and the results come from stage-by-stage builds, not from one `make signoff` run. The layouts were built from the RTL of commit 440543d with the flow of commit 1432db2; the present RTL differs from it only by a cast in `lmf_unpack` (commit 29158af, runs/rtl_changes.rst), and `signoff run --only rtl,equiv` passes on both routed netlists against the present RTL. Lane 9b passes lane sign-off run 8, `SIGNOFF PASS lane: 28 passed` (setup +1.53 ps at SS, hold +7.16 ps at FF, 27.1 mW), and slice 22 on lane 9b's views passes slice sign-off run 13, `SIGNOFF PASS slice: 29 passed` (setup +10.5 ps at SS, hold +4.9 ps at FF, 162.7 mW, IR drop 0.91% on VDD). Power and IR drop are estimates, since the SRAMs have typical-only models. Both runs are recorded in runs/signoff.csv. Of the project's own scripts, the four-state simulation (on the present RTL), and on these databases the scan shift through every chain, the flat clock tree at every corner and flat setup and hold at both corners pass; the compliance report, the lane utilization and the key lane on repeated runs shorter than R miss, and flat timing reads 3 slew pins inside lanes at SS (open items below).

The RTL was changed after the first sign-off to mend seven defects that simulation from the ports found (runs/rtl_changes.rst): scan hangs on page-index entries of the reserved encodings in a value lane and in the key lane, `DECODE_ROWS` not reaching the lanes (now set once in a package that both levels read), repeated RLE runs at about 12 cycles a run in a value lane and two in the key lane, lane status pulses counted after a core reset shorter than a clock period, and a ring request that a core reset at a `ring_clk` edge could leave raised for good. The bench has a case for each (runs `reserved` and `rates`, cases added to `resets` and `rle`, and `make bench-rows8` at `DECODE_ROWS` = 8). Each failed on the earlier RTL, except the ring race, which no zero-delay simulation from the ports can show; a simulation that forced the race is described with the change.

Slice 22 reached the flat skew limit only after a change to the ECO stage. On its route the flat tree read 102.0 ps of skew at SS, because the tree stage's clock wire estimate had read one column register group's east run slow; the ECO stage's first pass now swaps to RVT the leaf buffer of any top group that arrives more than 15 ps before the lanes' earliest registers, and on slice 22 it swapped one (runs/slice_clock_tree.rst, Slice 22). The second ECO pass's clean route session was stopped at its first iteration, and its first route (1 router violation, a non-default-rule spacing that sign-off holds to the LEF's spacing and passes) stands, as the Makefile does when that session fails; a `make signoff` from a clean checkout runs that session in full, and its result has not been compared.

Release 1.2 (doc/release.rst, doc/integration.rst) holds the views of lane 9b and slice 22, built with `make views` at commit 1432db2; `signoff run --release` passes on both against the present RTL (lane 29 passed, slice 30 passed). The earlier signed-off databases, lane 8 and slice 18 of release 1.1, are of the RTL before the seven changes and carry its defects.

Closed: the interface specification (doc/interface.rst) with the rules of the seven changes and the throughput at both values of `DECODE_ROWS`, the plan (doc/plan.rst), the review table (doc/design_review.rst), the RTL of both levels, the reference model, the testbench (passing at both levels), coverage and mutants at both levels (in CI), the constraints of both modes, sign-off of both levels on the present RTL, the views and release 1.2, the flat clock tree, flat setup and hold, the scan shift simulation, the four-state simulation, the floorplan check, channels and SLVT share, each in make. Stages rebuild when their sources' content changes (flow/stamps.mk).

Open (each miss also in signoff/pending with its figure and cause):

- Key-lane repeated runs shorter than R: the unpacker gives one repeated-run token a cycle, so runs of 2 and 3 rows give 1.864 and 2.796 rows per cycle at R = 4 against R (`make bench-short-runs`). Runs of R rows or more, and the plan's workload behind a key column coded as Parquet writers code it (3.973), meet R.
- Lane utilization: 56.8% on lane 9b against 52% within 4 points (`make targets`). The lane keeps the outline fixed at the freeze, and the RLE changes added about 6,000 cells (57,665 to 63,618 at synthesis).
- Flat timing (`make flat-sta`, lane 9b and slice 22): setup and hold meet at both corners, but 3 pins inside lanes are over the slew limit at SS (the worst `u_lane1/input385/A`, 397.0 ps against 320 ps), on lane inputs that the slice drives with slower edges than the lane's own runs assume; sign-off through the lane's timing model meets slew.
- Compliance: clock trunk wire below the trunk layers beyond pin access, lane 106 runs and 320.1 um (lane 9b), slice 233 runs and 575.8 um (slice 22), among them an 88.8 um run of `ring_clk` on M1 to M3 between two wire-repair buffers; no unpadded cell and no shape on a reserved track at either level (runs/compliance.rpt, runs/clock_layers.rst).
- At `DECODE_ROWS` = 8 the lane rate and the key-lane rate miss their goals (doc/interface.rst, Decoded rows), and the lane is not hardened at 8.
- A race found by reading `lmf_register_file`: if the ring raises `request` within the setup window of the first `core_clk` edge after a core reset is asserted, `armed` can be set from a stale synchronized request of 0, and one access would then be served after the reset. It needs three edges within tens of picoseconds and is not mended or tested.
- The README's commands have not been run from a clean checkout as a new user would (`make signoff` and `make views` take about eight hours); the figures here come from the build folders named in runs/index.rst.
- Surviving mutants: the mutation check passes on both levels; the survivors are read in runs/mutants.rst.
- The cell counts stay far above the plan at the lowest allowed `DECODE_ROWS` (doc/plan.rst, Sizing).

## Targets and measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lane cells, synthesis | 52,000 x 1.5 | 63,616 | lane sign-off run 8 (lane 9b) |
| Top own cells, synthesis | 34,000 x 1.5 | 30,789 | slice sign-off run 13 (slice 22) |
| Cells as placed, slice in all | about 121,000 | 310,051 cells with 16 SRAMs: 4 x 65,668 lane cells and 47,379 top cells (routed) | `make targets` on lane 9b and slice 22 |
| Lane setup and hold, every mode and corner | 0 ps | setup +1.53 ps (SS), hold +7.16 ps (FF) | lane sign-off run 8 (lane 9b) |
| Slice setup and hold, every mode and corner | 0 ps | setup +10.5 ps (SS), hold +4.9 ps (FF), with lane 9b's routed views | slice sign-off run 13 (slice 22) |
| Lane rows per cycle | 0.98 R | 3.972 (0.993 R); 3.973 behind a key column coded as Parquet writers code it | bench `workload`, `rates` (slice sign-off run 13) |
| 64-bit lane rows per cycle | 0.98 R/2 | 1.986 (0.993 R/2) | bench `lane64` |
| Key rows per cycle, random keys | 0.75 R | 3.899 (0.975 R) | bench `keys` |
| Probe latency without bank conflicts | 7 cycles | asserted in `lmf_slice` on every qualifying group, all runs pass | bench |
| Coverage | 90% of lines and branches | lane 99.43% and 98.91%, slice 99.47% and 98.67% | `make ci` from a clean clone of commit d576545 (the present RTL), the same at becc9ca |
| Partition utilization | 52% | 56.8% after routing, missed (52% within 4 points, at the frozen outline) | `make targets` on lane 9b |
| Channels between lanes | 12 um | 10.02 um | `make targets` on slice 22 |
| Insertion delay, skew (flat) | 600 ps, 100 ps | SS 493.6 to 579.1 ps, skew 85.6 ps; TT 393.6 to 469.4 ps, 75.8 ps; FF 332.9 to 408.4 ps, 75.5 ps | `make clock-tree` on slice 22 and lane 9b |
| Flat timing across the hierarchy | 0 ps | setup +5.0 ps at SS, +186.3 ps at FF; hold +20.5 ps at SS, +1.7 ps at FF; 3 slew pins inside lanes at SS (worst 397.0 ps) | `make flat-sta` on lane 9b and slice 22 |
| Clock slew | 60 ps | lane 43.8 ps at TT; slice 31.7 ps at TT | lane sign-off run 8, slice sign-off run 13 |
| Slew of every net | Liberty limit (320 ps) | met at both levels | lane sign-off run 8, slice sign-off run 13 |
| Routing and DRC violations | zero | lane 0 and 0; slice 0 routing violations in sign-off (the router's 1 is a non-default-rule spacing that sign-off holds to the LEF's spacing), deck passed | lane sign-off run 8, slice sign-off run 13 |
| SLVT share | 28% | 0% of 310,051 cells (the flow maps to LVT and RVT only) | `make targets` on slice 22 |
| Static IR drop | 0.5% lane, 1.5% top | lane 0.33% (2.33 mV) on VDD with the workload's power; slice 0.91% (6.38 mV) on VDD at 162.7 mW, an estimate since the SRAMs have typical-only models | lane sign-off run 8, slice sign-off run 13 |
| Scan shift through every chain | all chains | lane 9b: 6 chains, 10,383 flops, PASS; slice 22: 30 chains, 50,356 flops, PASS (each lane chain with a top flop at both ends) | `make scan-shift-lane` on lane 9b, `make scan-shift-slice` on slice 22 |
| Compliance report | zero | lane 9b: 0 unpadded cells, 0 shapes on reserved tracks, 106 trunk runs (320.1 um) below M5; slice 22: 0, 0, 233 trunk runs (575.8 um) below M6 | `make compliance` on lane 9b and slice 22 (runs/compliance.rpt) |

The run table and records are in runs/, and the sign-off figures in runs/signoff.csv.

## Use

The sign-off command `signoff` (installed, version 1.6d) is needed, with Yosys (read_slang built in), OpenROAD, OpenSTA, Verilator, Icarus Verilog and KLayout.

The test command is `make ci`. It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, `signoff run --early` on the slice's synthesized netlist, the lane flow through detailed placement followed by `signoff run --early` on the placed lane and the floorplan and scan check (flow/check/floorplan_check.py), and `make bench-rows8`, the slice testbench's throughput runs with the slice built at `DECODE_ROWS` = 8.

`make signoff` builds both levels from the sources to GDS, runs `signoff run --record` on the lane and then on the slice, and runs the project's own scripts: the four-state simulation (`make fourstate`), the key lane on repeated runs shorter than R held to R (`make bench-short-runs`, a listed miss), the scan shift simulation through every chain of the routed netlists (`make scan-shift-lane`, `make scan-shift-slice`), flat timing (`make flat-sta`), flat clock insertion and skew at each corner (`make clock-tree`), the compliance report (`make compliance-lane`, `make compliance-slice`) and the utilization, channel and SLVT figures (`make targets`). It takes several hours.

`make compliance` writes the compliance report of both levels (build/checks/compliance.rpt, committed as runs/compliance.rpt with the run and commit it comes from).

Hand-off views: `make views` writes into build/views the GDS and databases of both levels, the slice's LEF abstract (M7 open on the reserved tracks), its Liberty at SS, TT and FF with the clock insertion of each corner, the slice netlist with the lane's and a port-only model, SPEF of both levels, and plain SDC of `func` and `shift`, all from the final databases. The views of release 1.2 were built at commit 1432db2 from lane 9b and slice 22; doc/release.rst lists them.

Stage targets: `make synth-lane`, `make place-lane`, `make cts-lane`, `make global-route-lane`, `make route-lane`, `make gds-lane`, `make abstract-lane`, and the same for the slice (`-slice`), which needs the lane's views.
