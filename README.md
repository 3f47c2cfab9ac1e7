# niobrara-lmf

niobrara-lmf is one scan slice of a data-analytics accelerator: a late-materialization row dropper with a split-block Bloom-filter probe, built as four hardened lane partitions (`lmf_lane`) and a top (`lmf_slice`) in SystemVerilog for ASAP7 at 1.0 GHz. The key lane hashes every key and probes the filter in the top; the selection vector that comes back is broadcast to all lanes, which skip pages and runs without survivors and send only surviving values and their row positions to the operator array.

No layout picture yet: neither level has been placed.

## Targets and measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lane cells (first synthesis, R = 8) | 26,000 planned | 68,401 (yosys, LVT SS) | `make synth-lane`, uncommitted build of this commit |
| Slice own cells | 17,000 planned | 58,545 (yosys, LVT SS) | `make synth-slice`, uncommitted build of commit 08434c5 |
| Setup at SS (synthesized netlist, ideal clocks, no wires) | 0 ps | lane -711.6 ps, slice -90.7 ps (lane as a budget model) | sta on `build/*/1_synth.v`, uncommitted scripts in build/synth |
| Throughput goals | 0.98 R, 0.98 R/2, 0.75 R | not measured (no bench run passes) | |
| Insertion delay, skew | 600 ps, 100 ps | not measured | |
| Partition utilization, channels | 52%, 12 um | not measured | |
| SLVT share, static IR drop | 28%, 2% | not measured | |

## Status

Nothing is signed off. Open:

- The testbench (`tb/lmf_slice_tb.sv`) builds, but all nine runs fail on the RTL (signoff/pending lists the first fault of each). No throughput figure has been measured.
- The lane's decode front synthesizes to about 26,460 cells alone and misses 1.0 GHz by 1.44 ns after global placement and one repair pass (the ready chain from the run expander into the unpacker, the descriptor select and the run-header decode).
- The lane counts 68,401 cells at R = 8, against 26,000 planned, so the slice would be about 2.5 times its planned size. `DECODE_ROWS` and the lane's structure must be revisited before placement.
- Floorplan, power grid, placement, clock tree, routing and the product rule compliance report are not built. Scripts in flow/ are partial.

Closed: the interface specification (doc/interface.rst), the plan (doc/plan.rst), the review table (doc/design_review.rst), the locked limits, the RTL of every unit of both levels, the reference model and generated test cases.

## Use

The sign-off command `signoff` (installed, version 1.6d) is needed, with Yosys, OpenROAD, OpenSTA and Verilator. The test command is `make ci`, which runs `signoff run --only lock,design,bench` on both levels. `make synth-lane` and `make synth-slice` synthesize each level into build/.
