Slice route
===========

The slice of ``runs/slice_clock_tree.rst`` (slice run 11) was routed on Liberty views of the lane after its clock tree, so its timing figures are estimates.

The first global route, on the slice placed at a density of 0.64, did not clear its overflow in 16 of 50 extra iterations (more than 30 minutes). A trial on the placed design, with three iterations, showed where it lay:

.. code-block:: text

   M2   overflow   623
   M3   overflow 15053
   M5   overflow  3437
   M7   overflow  1380

Most of it was vertical, near the west SRAM column at the middle height (x 160 to 220 um, y 240 to 280 um) and on the lanes' probe-hash and row-position buses, which converge there to reach the crossbar and the bank queues between the SRAM columns. Placing the top at a density of 0.5 left the middle strip almost as full, since the queues are placed around the SRAMs by their connections, and global routing, now allowed to end with its overflow after ten iterations (``-allow_congestion``), left:

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M3       2602309   569674      21.89%       0 /  1 / 6510
   M5       2505906   412053      16.44%       0 /  1 /  372
   M6       2019412   345510      17.11%       1 /  0 /   25
   M7       1599301   124724       7.80%       0 /  1 /    7

Of these, 6,880 gcells have no capacity at all and one wire each: about twenty single nets (``scan_in`` bits and their buffers to the lanes' south-edge pins) are routed across the lanes on M3 instead of around them. The review's case R13 is therefore not closed.

Hold repair on the global routes, at SS and FF, had not ended after 75 minutes and was stopped. The route went on from a global route repaired for slew and capacitance only (``repair_design``), at a worst setup slack of -412.8 ps and hold of -21.6 ps by the global-route estimate, and detailed routing was limited to its first two passes (``ROUTE_END_ITER=1``) so that the whole sign-off run could start in the session.

The two passes of detailed routing took 74 minutes at 8 threads (the first 41 minutes, peak 25.4 GB) and left 2,397 violations, down from 31,861 after the first:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    102      0     57      0     25      0     55      0
   Metal Spacing       34     23      0    281      0     37      0     17      0      8      0     16
   Short                0     47      2     67      1     74      0     44      3    120      4      1
   eolKeepOut           0    477      0    105      0    110      0     73      0      7      0     48

The finish stage removed the 1,418 keep-outs on the reserved M7 tracks, renamed the tie net that still carried the name ``scan_out[24]`` (the scan stitch of this placement predates the fix in ``flow/scan/scan.py``), filled the rows and streamed the GDS with the routed lane's GDS in each lane (142 cells, 22 via cells).

The compliance report (``make compliance-slice``) gives 0 unpadded cells (13,131 padded instances) and no shape on a reserved M7 track, but 3,517 runs and 1,839.5 um of clock trunk wire below M6 away from pin access (2,633 up to 0.5 um, 719 up to 2 um, 165 longer).

The slice's whole sign-off run on this database took 62 minutes and ended in ``SIGNOFF FAIL slice (not signed off): 19 passed; failed: gatesim, crossings, routing, ir, drc, lvs, slack, clocks, electrical, levels``. The route left 1,977 violations by sign-off's count, 1,367 deck markers not found in stock blocks and 64 shorts at LVS. The static drop reached 7.8% at an SRAM of the east column with 154.5 mW of power. Flat over the routed slice (``make clock-tree``), core_clk at SS reaches its registers and SRAMs at 451.9 to 755.7 ps: 638 to 733 ps in the lanes and 452 to 756 ps in the top.

Slice 14
--------

Slice 14 is the slice with the 30 um column strip and the split clock leaves (``runs/slice_global_route.rst``, ``runs/slice_clock_tree.rst``), on the routed views of lane 7, which this build rebuilt unchanged from its sources (lane sign-off figures and ECO swaps identical to lane sign-off run 5). Its detailed route (``flow/slice/route.tcl``, 12 threads) ran to the router's end in 77 minutes, peak 31.2 GB:

.. list-table::
   :header-rows: 1

   * - Detailed route
     - Slice 13
     - Slice 14
   * - Violations after the first pass
     - 15,637
     - 17,861
   * - After the second pass
     - 8,635 at half
     - 2,355
   * - At the end
     - not reached
     - 9 (after 64 iterations)

The nine left are of two kinds:

.. code-block:: text

   Short  obstruction net:lane_rowpos_tdata[146]  (188.0850, 285.4400) - (188.5200, 285.4720) on M6
   Metal Spacing  inst:g_bank[3].u_filter.u_ram.u_macro net:g_bank[2].u_filter.block[0]
                  (251.6980, 183.4560) - (251.7340, 183.5040) on M4

Five are M6 landings of nets on lane 1's east pins (three nets) inside the last 0.44 um of the slice's M6 obstruction over the lane, which reaches the lane's edge. Four are M4 spacing at the pin ``block[0]`` of the lower SRAM of each pair, where the two SRAMs of a pair abut and the wire to the corner pin comes too close to the upper SRAM. Neither is fixed in this build. The first would need the obstruction to stop short of the pins only where the lane has no M6 shape, and the second a gap of a few tracks between the SRAMs of a pair.

Slice sign-off run 2
~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/slice.toml --record`` on slice 14 (48 minutes beside other runs) ended in ``SIGNOFF FAIL slice (not signed off): 21 passed; failed: ir, lvs, levels; open: routing, drc, slack, clocks, electrical``. The three failures were only their pending rows, since nothing failed under them any more:

.. code-block:: text

   FAIL  lvs     7 of 8 items passed   fail pending/*: nothing fails under the pending row slice:lvs: remove the row
   FAIL  ir      2 of 3 items passed   fail pending/*: nothing fails under the pending row slice:ir: remove the row
   FAIL  levels  1 of 2 items passed   fail pending/*: nothing fails under the pending row slice:levels: remove the row

The rows are removed. LVS has no short (run 1: 64), and the static drop is 0.92% on VDD (6.4 mV) and 5.1 mV on VSS with 161.2 mW (run 1: 7.8% on the old grid). What stays open:

.. list-table::
   :header-rows: 1

   * - Check
     - Slice sign-off run 1
     - Slice sign-off run 2
   * - routing
     - 1,977
     - 9 (5 M6 shorts, 4 M4 spacing, above)
   * - drc, beyond a stock block
     - 1,367 (unfinished route)
     - 7,657 in the grid's M8 and V8 (5,916 M8.A.1, 891 V8.S.1-2, 850 V8.W.1), none from routing
   * - setup at SS, func
     - -340 ps
     - -70.2 ps (401 endpoints), outputs -100.4 ps (474 of 1,498)
   * - hold at FF
     - -19.3 ps
     - -44.9 ps (577 endpoints)
   * - port register skew at SS (limit 50 ps)
     - 207 ps
     - 92.0 ps (24 registers of u_registers)
   * - clock slew at TT (limit 60 ps)
     - 147.5 ps
     - passed
   * - slew at SS (limit 320 ps)
     - 603 ps on 74 pins
     - 559.7 ps on 178 pins

The M8 and V8 markers come from the grid's M8 to M9 stacks (the first at x 52.6 um, y 230.4 um), which this grid brought in after run 1 and no run had signed. The output paths run from the surviving-row port selects (``g_port[n].u_surv``) over wires of up to 250 um to the east ports, and the hold misses are lane outputs into the top's registers at FF, where the column's padded tree is relatively later than the H (the tree is balanced at SS). The slew misses sit at output port buffers and queue entry inputs, which the global-route stage leaves after its last incremental route. Flat over the routed slice, ``make clock-tree`` gives 538.1 to 691.5 ps and 153.4 ps of skew at SS (135.5 ps at TT, 124.3 ps at FF), and ``make flat-sta`` setup -113.9 ps at SS and hold -53.0 ps at FF. ``make scan-shift-slice`` passes all 30 chains (49,378 flops) after its count of the top's chained flops was corrected: it left out the 24 top flops that end the lanes' chains, so it reported 8,798 of 8,822 on chains although every chain traced. The corrected count was seen to fail on a copy of the netlist with one top flop taken off its chain. The compliance report (``runs/compliance.rpt``) gives the slice 337 runs and 910.9 um of trunk wire below M6.

Slice 15 route
--------------

The first detailed route of slice 15 (12 threads) went from 18,704 violations after its first pass to 93 after its 22nd iteration in 56 minutes, and then stopped as it began its 23rd, the router's first iteration on guide tiles:

.. code-block:: text

   [INFO DRT-0195] Start 22nd optimization iteration.
   [INFO DRT-0199]   Number of violations = 93.
   [INFO DRT-0195] Start 23rd guides tiles iteration.
   Error: route.tcl, 21 vector<bool>::_M_fill_insert

The kernel logged no out-of-memory kill at that time, and the error is the library's length check on a vector, not a failed allocation. The router's result repeats at a fixed thread count, so ``flow/slice/route.tcl`` now ends at the 22nd iteration and the ECO stage's route, held to 20 iterations, takes up the violations that remain. The route was run again to that point.

Slice 16 route
--------------

Slice 16 (``runs/slice_global_route.rst``, Slice 16) reached detailed routing with no global-route overflow. Its route (``flow/slice/route.tcl``, 12 threads) took 34 minutes (peak 27.3 GB) and passed the iterations on guide tiles that stopped slice 15's:

.. code-block:: text

   iteration   0      1     2    3   4 (guides)  5   6   7   8 ... 22
   violations  14162  1809  1120 55  7           6   6   1   1 ... 1

The one violation left after the 22nd iteration, where the route is held, is an M3 spacing between ``VSS`` and a signal net in the west strip (x 2.1 um, y 374.8 um). The 86 shorts at the lanes' east edges of slice 15 did not recur, and neither did the router's internal error; its cause was not found. The end at 22 iterations stays, since the route had converged by its 7th.

Slice sign-off run 4
~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/slice.toml --record`` on slice 16 (flow of commit 02bcb95) ended in ``SIGNOFF FAIL slice (not signed off): 23 passed; failed: drc, clocks, electrical; open: routing, lvs, slack``. The three failures were only their pending rows, with nothing failing under them any more, and the rows are removed:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed   fail pending/*: nothing fails under the pending row slice:electrical: remove the row
   FAIL  clocks       16 of 17 items passed   fail pending/*: nothing fails under the pending row slice:clocks: remove the row
   FAIL  drc          3 of 4 items passed     fail pending/*: nothing fails under the pending row slice:drc: remove the row

The port registers' skew is 32.4 ps at SS (limit 50 ps; run 3: 128.9 ps), no pin is over the slew limit (run 3: 15), and the deck finds no marker beyond the classes that stock blocks break too, on the 356 of 1,776 windows that it ran. What stays open:

.. code-block:: text

   OPEN  slack    fail setup/func/SS: -0.010734 ns, u_lane0/rowpos_tvalid to u_rowpos.u_odd_gate.u_icg_15/ENA; 21 of 22334 endpoints miss
                  fail hold/func/FF: -0.00566 ns, g_bank[1].u_filter.access_slot[0]_reg/QN to g_bank[0].u_queue.g_column[1].count[1]_reg/SI; 1 of 22331 endpoints miss
   OPEN  lvs      fail shorts: 1 shorts: g_port[3].u_fetch.in_data[19] to g_port[3].u_fetch.in_data[23]
   OPEN  routing  fail rules/Metal_Spacing/M3: 1 (VSS and net24848 at 2.133 374.784 um)
                  fail rules/Short/M4, M5, M6: 2, 2, 3 (g_port[2..3].u_fetch.in_data at x 6.0 to 6.2 um, at lanes 2 and 3)

The outputs meet (run 3: -72.9 ps). The shorts are at the lanes' west pins, where the fetch streams leave each lane for the west edge; they come from the ECO stage's route, which ended at its 4th iteration with 117 violations, while the route before it had only the M3 spacing. The static drop is 0.89% on VDD (6.2 mV) with 159.9 mW, an estimate since the SRAMs have typical-only models. Flat over slice 16 and lane 7: ``make clock-tree`` gives 506.1 to 612.2 ps and 106.2 ps of skew at SS (FAIL, limits 600 and 100 ps), 90.0 ps at TT and 82.2 ps at FF (PASS); ``make flat-sta`` gives setup -28.7 ps at SS (21 endpoints, 20 top to lane), hold +18.0 ps at SS and -5.7 ps at FF (29 endpoints); ``make scan-shift-slice`` passes all 30 chains (49,378 flops); ``make compliance`` gives the slice 316 violations (slice 15: 366) and the lane 194; ``make targets`` meets all its targets.

Slice sign-off run 5
--------------------

On slice 16c (slice 16's route, ECO stage of commit 3da474f; runs/slice_hold.rst), ``signoff run signoff/slice.toml --record``, recorded at commit f1a4cb3: ``SIGNOFF OPEN slice (not signed off): 26 passed; open: routing, lvs, slack``, against run 4's 23 passed with drc, clocks and electrical failing on stale pending rows. Setup meets at every corner and mode (+3.74 ps at SS); one hold endpoint misses at FF by 5.65 ps; routing and LVS keep run 4's 8 violations and one short at the lanes' west pins; drc, clocks, electrical, IR and the functional checks pass. Flat over slice 16c and lane 7: ``make clock-tree`` gives the figures of slice 16 (SS FAIL at 612.2 ps and 106.2 ps); ``make flat-sta`` setup -28.8 ps at SS (23 endpoints, all top to lane) and hold -5.7 ps at FF (29 endpoints); ``make scan-shift-slice`` passes all 30 chains; ``make compliance-slice`` gives 316 runs, as on slice 16; ``make targets`` meets all its targets.

Slice 17
--------

Slice 17 is the slice of the fixed RTL (commit 32846c5) on lane 8's views, with the flow of commit 2f7e437: trees without dummy loads, a resistance-aware global route (runs/slice_global_route.rst) and the H's guides script, which changed no net since the router now kept the H on its layers. Its detailed route (12 threads, 22 iterations) took 42 minutes with a peak of 27.5 GB and ended with one violation, the same M3 spacing between ``VSS`` and a scan-enable net of port 0's skid registers (``net24828``) at the west strip's ``VSS`` via pads, (1.944, 372.617) um, that every route of slices 16 and 17 has left (runs/slice_hold.rst). On the stage's own extraction at TT, before the ECO stage: setup +110.53 ps, hold -40.87 ps on 220 endpoints.
