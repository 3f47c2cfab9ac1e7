Lane 12: chained runs after padded headers
==========================================

Lane 12 is the lane of the RTL of commit 0c8dce2, whose unpacker chains a repeated run to its successor whatever the length of the successor's LEB128 header (runs/rtl_changes.rst, commits 16dab04 and 0c8dce2). It was built by ``make abstract-lane THREADS=4 ROUTE_THREADS=8`` with the flow of commit 0c8dce2, which is the flow of lane 11b, in the build folder /var/cache/lmf/b12, and its ECO stage and those after it ran again with the flow of commit 0681e1b (below).

A first build on the RTL of 16dab04 alone was stopped in its global route's repair. There the zero test of the successor's whole count sat behind the shifter: placement read +0.28 ps on ``u_unpack.view_run_zero_reg`` at 56.1% utilization (10,716 um2), over the floorplan check's 56.0%, which the rehearsal of ``make ci`` on commit cea11d2 failed; the tree stage read -35.89 ps and the global route -86.29 ps before repair on the same endpoint. Commit 0c8dce2 takes that test and the token length off the late header bytes, and the build was started again from synthesis.

The RTL of 3cc8d9b, placed with the same flow and 4 threads from a worktree of commit 7f93ecd, gives the baseline at placement.

.. list-table::
   :header-rows: 1

   * - Stage
     - Lane 11b (RTL 3cc8d9b)
     - Lane 12 (RTL 0c8dce2)
   * - Synthesis, cells (area)
     - 67,195 (8,545.5 um2)
     - 67,584 (8,555.6 um2)
   * - Placement, WNS, area, utilization (floorplan check)
     - +2.71 ps, 10,627 um2, 55.6%
     - +0.47 ps, 10,658 um2, 55.8%
   * - Clock tree, WNS, TNS, area
     - -31.46 ps, -1.059 ns
     - -2.82 ps, -0.003 ns, 11,097 um2
   * - Global route, WNS, TNS, area
     - -60.30 ps, -4.129 ns, 11,077 um2
     - -9.03 ps, -0.108 ns, 11,135 um2 (before repair -47.78 ps, hold -22.56 ps)
   * - Detailed route
     - 0 violations (37 minutes, 8 threads)
     - 0 violations (98 minutes, 8 threads, peak 22.5 GB)
   * - Route ECO, setup at SS before and after, SLVT cells made
     - -26.78 to +0.74 ps, 45
     - -1.57 to +8.29 ps, 2
   * - Final (flow report), setup at SS, hold at FF
     - +0.75 ps, +5.99 ps (lane sign-off run 10)
     - +8.29 ps, +7.05 ps
   * - Utilization after routing (``flow/check/targets.py --lane``)
     - 58.0%
     - 58.3%, 68,002 cells, 2 SLVT

The worst paths at placement are again the view's bytes from ``follow_width`` through the decision to take runs together and the shifter; after the tree the worst endpoint is in the compactor (``u_compact.staged_values[56]_reg`` at global route).

Utilization rises from 58.0% to 58.3%, against the aim of leaving it no worse. Synthesis gives 10 um2 of it (the successor's third to fifth header bytes and the upper bits of the view's count and step, which were constant 0 before). The rest, 48 um2, is repair: 31 um2 more at placement and 58 um2 more at global route than lane 11b, on a netlist whose paths are the same but for the unpacker's chain. No build was made to recover it.

The project's own lane scripts on lane 12: ``make scan-shift-lane`` passes (6 chains, 10,393 flops); ``make compliance-lane`` reports 67 trunk runs below M5 (260.7 um; lane 11b 89 runs, 276.9 um), no unpadded cell among 18,661 padded instances and no shape on a reserved track, so the report still fails on the trunk runs.

The first lane sign-off run on lane 12 (``make signoff-lane``, that is ``signoff run signoff/lane.toml --record``, figures in runs/signoff.csv) gives ``SIGNOFF FAIL lane: 27 passed; failed: slack``. Setup misses by 0.25 ps at SS in ``func`` on 2 of 21,560 endpoints, from ``surv_tready`` through ``input412``, ``_113575_`` (OA21x2, LVT), ``_113577_`` (OR3x1, LVT), ``wire11188`` and ``load_slew11186`` to the enables of ``u_compact.u_surv_out.u_head_gate.u_icg`` and ``u_icg_1``. The flow's final report reads the same path +8.8 ps: its input delay of 650 ps starts from a clock network delay of 219.4 ps, where sign-off starts it from a register clock pin at 228.4 ps. Hold is +7.05 ps at FF, power 28.0 mW (an estimate), and structure, macros, corners, lvs, rtl, power, IR drop, routing, drc, gate-level simulation (24 of 24) and mutants pass. The ECO stage (``flow/lane/eco.tcl``) now gives an SLVT cell to every path under 10 ps of setup slack at SS instead of under 0 ps.

With that margin the ECO stage made 20 cells SLVT (the flow's report: +10.04 ps at SS, hold +7.05 ps at FF), and the stages after it ran again (``make signoff-lane``). Lane sign-off then gives ``SIGNOFF PASS lane: 28 passed``: setup +4.88 ps at SS, hold +7.05 ps at FF, 28.0 mW and IR drop 0.22% (1.57 mV), estimates since the SRAMs have typical-only models, gate-level simulation 24 of 24; its figures are in runs/signoff.csv. The scan shift, compliance and clock-tree figures above were read on the database before this ECO, which changed only the threshold voltage of 20 cells.
