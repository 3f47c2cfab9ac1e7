Runs
====

Setup and hold are at SS (0.63 V, 100 C) with 5% derates and 30 ps of setup uncertainty, scan flops in. Before the clock tree the clocks are ideal and the wires are estimated from placement. Utilization is that of the level's core, macros included. A figure of the slice rests on the lane's Liberty view of the placed but unrouted lane, so it is an estimate. The SRAMs have typical-only models.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells, utilization
   * - synthesis at R = 8
     - both
     - 5e21cad
     - synthesis
     -
     -
     -
     -
     -
     - lane 71,797; top 58,545
   * - synthesis at R = 4
     - both
     - bdd4d78
     - synthesis
     -
     -
     -
     -
     -
     - lane 59,294; top 42,988
   * - lane 2
     - lane
     - working tree before bdd4d78
     - detailed placement
     - -50.3
     - -1.90
     - -3.3
     -
     -
     - 54,294; 50%
   * - lane 4
     - lane
     - working tree before 6202a5a
     - global route (after clock tree)
     - -140.8
     - -3.31
     - -6.4
     - not kept
     - not run
     - 56,402; 54%
   * - lane 5
     - lane
     - 46e233f
     - detailed placement
     - +5.0
     - 0
     - -4.7 (before hold repair)
     -
     -
     - 50%
   * - slice 3
     - slice
     - working tree before 6202a5a
     - detailed placement
     - -142.7
     - -0.567
     - +19.4
     -
     -
     - 50,161; 57%
   * - slice 9
     - slice
     - working tree before 46e233f
     - detailed placement, trial global route
     - +1.2
     - 0
     - +18.9
     - 0 (after 19 extra iterations)
     - not run
     - 52,410; 57%
   * - slice 10
     - slice
     - 26b1634
     - detailed placement
     - +1.1
     - 0
     - +19.2
     -
     -
     - 38,191 cells; 57%
   * - lane 6
     - lane
     - 26b1634
     - clock tree (split gates), repair at SS and FF
     - -0.1
     - -0.0001
     - +4.95
     -
     -
     - 53%
   * - lane 6
     - lane
     - 26b1634
     - global route with repair
     - -0.5
     - -0.0005
     - +9.7
     - 0
     -
     - 60,785; 53%
   * - lane 6
     - lane
     - 26b1634
     - detailed route, fill, sign-off extraction
     - +5.0
     - 0
     - +4.7 (FF)
     - 
     - 0 router, 0 deck
     - 60,785; 53.4%
   * - slice 11
     - slice
     - 26b1634
     - detailed placement at 0.5 density
     - -85.7
     - -0.104
     - +19.0
     -
     -
     - 57%
   * - slice 11
     - slice
     - 26b1634
     - clock tree, repair at SS and FF (views of the lane after its clock tree)
     - -335.2
     - -5.64
     - +8.0
     -
     -
     - 57%
   * - slice 11
     - slice
     - 26b1634
     - global route, slew and capacitance repair only
     - -412.8
     - -11.4
     - -21.6
     - 6,914 gcells (M3 6,510)
     -
     - 52,212; 57%
   * - slice 11
     - slice
     - 26b1634
     - detailed route (two passes), fill, sign-off extraction (views of the routed lane)
     - -340.1
     - 
     - -19.3 (FF)
     - 
     - 1,977 router, 1,367 deck
     - 52,212; 57.4%
   * - lane 7
     - lane
     - 26b1634, loader change of f820e5f
     - clock tree (gate copies of at most 16 registers and 20 um, LVT), repair at SS and FF
     - +1.3
     - 0
     - -12.5
     -
     -
     - 10,168 um2; 53%
   * - lane 7
     - lane
     - 26b1634, loader change of f820e5f
     - global route with repair
     - +2.4
     - 0
     - +10.0
     - 0
     -
     -
   * - lane 7
     - lane
     - 26b1634, loader change of f820e5f
     - detailed route, fill, sign-off extraction (sign-off run 3)
     - +15.0
     - 0
     - -0.5 (FF)
     -
     - 0 router, 0 deck
     - 59,864; 53.3%
   * - slice 12
     - slice
     - f820e5f, views of lane 6
     - detailed placement at 0.5 density
     - +0.7
     -
     - +19.1
     -
     -
     - 96,588 um2; 57%
   * - slice 12
     - slice
     - f820e5f, views of lane 6
     - clock tree, repair at SS and FF
     - -113.7
     - -4.35
     - +6.5
     -
     -
     - 97,541 um2; 57%
   * - slice 12
     - slice
     - f820e5f, views of lane 6
     - global route, repair_design and setup repair (hold repair stopped)
     - -226.8
     - -94.6
     - -116.3
     - 7,332 (M3 6,225)
     -
     -
   * - lane 7, hold ECO
     - lane
     - 5d73586
     - three LVT cells made RVT on the route, fill, sign-off extraction (sign-off run 5, SIGNOFF PASS)
     - +15.0
     - 0
     - +6.5 (FF)
     -
     - 0 router, 0 deck
     - 59,864; 53.3%
   * - slice 13
     - slice
     - 5d73586, views of lane 7
     - detailed placement at 0.5 density, scan ports east of the lanes
     - -37.2
     - -0.07
     - -9.3
     -
     -
     - 96,633 um2; 57%
   * - slice 13
     - slice
     - 5d73586, views of lane 7
     - clock tree to the hierarchy's budget, repair at SS and FF
     - -129.5
     - -0.52
     - +5.1
     -
     -
     - 97,554 um2; 57%
   * - slice 13
     - slice
     - 5d73586, views of lane 7
     - global route with repair_design and setup repair (hold repair left out)
     - -18.4
     - -0.04
     - -60.6 (FF)
     - 218 (M6 216) at the first route
     -
     - 97,629 um2; 57%
   * - slice 13
     - slice
     - 5d73586, views of lane 7
     - detailed route, first pass (second pass not finished)
     -
     -
     -
     -
     - 15,637 router
     -
   * - slice 14
     - slice
     - 854e370, views of lane 7 (rebuilt unchanged)
     - placement, column west strip 30 um
     - -75.1
     - -0.11
     - +7.3
     -
     -
     - 96,612 um2; 57%
   * - slice 14
     - slice
     - 854e370, views of lane 7 (rebuilt unchanged)
     - clock tree with split leaves, repair at SS and FF (6,321 hold buffers)
     - -179.3
     - -0.58
     - +5.0
     -
     -
     - 97,522 um2; 57%
   * - slice 14
     - slice
     - 854e370, views of lane 7 (rebuilt unchanged)
     - global route with repair_design and setup repair
     - -107.6
     - -0.83
     - -38.6 (FF)
     - 101 (M6 79, M7 22) at the first route, 5 gcells listed
     -
     - 97,594 um2; 57%
   * - slice 14
     - slice
     - 854e370, views of lane 7 (rebuilt unchanged)
     - detailed route to the router's end (77 minutes, 12 threads)
     -
     -
     -
     -
     - 9 router
     -
   * - slice 14
     - slice
     - 854e370, views of lane 7 (rebuilt unchanged)
     - fill, sign-off extraction, slice sign-off run 2
     - -100.4 (outputs), -70.2 (registers)
     -
     - -44.9 (FF)
     -
     - 9 router, 7,657 deck (grid M8 and V8)
     - 46,749 top cells; 57%
   * - slice 15
     - slice
     - a095b13, views of lane 7
     - placement; M8 straps over alternating M6 bands, SRAM pairs 0.96 um apart
     - -46.3
     - -0.08
     - +13.0
     -
     -
     - 96,676 um2; 57%
   * - slice 15
     - slice
     - a095b13, views of lane 7
     - clock tree, late leaves re-fed (16) before padding (9,021 hold buffers)
     - -108.4
     - -0.36
     - +3.9
     -
     -
     - 97,781 um2; 57%
   * - slice 15
     - slice
     - a095b13, views of lane 7
     - global route, slew repair after setup repair
     - -119.6
     - -2.56
     - -36.3 (FF)
     - 112 (M6 107, M7 5) at the first route, 24 gcells listed
     -
     - 97,860 um2; 57%
   * - slice 15
     - slice
     - d3db5e2, views of lane 7
     - route to 22 iterations, ECO stage (785 cells), slice sign-off run 3
     - -48.2 (outputs -72.9)
     - -
     - -1.0 (FF, 1 endpoint)
     -
     - 93 router and 17 shorts, 19 deck
     - 97,919 um2; 57%
   * - slice 16
     - slice
     - 02bcb95, views of lane 7
     - placement; outputs north and south of the east SRAM column, M7 keep-out along the lanes' east edges
     - -38.0
     - -0.08
     - +10.8
     -
     -
     - 96,589 um2; 57%
   * - slice 16
     - slice
     - 02bcb95, views of lane 7
     - clock tree, west feed off the delay line, late leaves fed beside gate copies (11), 6,271 hold buffers
     - -119.5
     - -0.45
     - +7.3
     -
     -
     - 97,450 um2; 57%
   * - slice 16
     - slice
     - 02bcb95, views of lane 7
     - global route with repair
     - -14.9
     - -0.03
     - -13.4 (FF)
     - 0 at the first route
     -
     - 97,490 um2; 57%
   * - slice 16
     - slice
     - 02bcb95, views of lane 7
     - route to 22 iterations (1 violation), ECO stage (1,413 cells), slice sign-off run 4
     - -10.7 (outputs meet)
     -
     - -5.7 (FF, 1 endpoint)
     -
     - 8 at sign-off (7 shorts at the lanes' west pins), no deck marker beyond a stock block's
     -
   * - slice 16b
     - slice
     - 9b7b559 (ECO stage), route of slice 16
     - ECO with a 15 ps setup margin and a clean session (failed on DRT-0206, first pass of 142 violations kept); sign-off run stopped for memory, not recorded
     - +3.93 (own extraction)
     -
     - -5.66 (FF, 1 endpoint)
     -
     - 142 router violations; 1 LVS short at sign-off
     -
   * - transition budget
     - slice
     - working tree of 3ca4290 with the lane's models timed at 50 ps of input transition
     - global route with repair; stopped (the route was killed for memory)
     - -119.5
     - -0.25
     - -46.7
     - 0
     -
     - 97,456 um2; 57%
   * - slice 16c
     - slice
     - 3da474f (ECO stage), route of slice 16
     - ECO with its clean session ended at the 2nd iteration (23 router violations); slice sign-off run 5
     - +3.74
     -
     - -5.65 (FF, 1 endpoint)
     -
     - 8 at sign-off (7 shorts at the lanes' west pins), no deck marker beyond a stock block's
     -
   * - lane 8
     - lane
     - 32846c5 (scan-hang fix), flow of 739a16b
     - placement
     - +10.1
     - 0
     - -4.4
     -
     -
     - 9,549 um2; 50%
   * - lane 8
     - lane
     - 32846c5, flow of 739a16b
     - clock tree without dummy loads, repair at SS and FF
     - +6.8
     - 0
     - +5.3
     -
     -
     - 10,139 um2; 53%
   * - lane 8
     - lane
     - 32846c5, flow of 739a16b
     - global route with repair
     - +0.7
     - 0
     - +9.6
     - 0
     -
     - 10,152 um2; 53%
   * - lane 8
     - lane
     - 32846c5, flow of bada03d
     - route (0 violations), ECO (one driver made LVT for slew, no hold swap), lane sign-off run 6, SIGNOFF PASS
     - +8.5
     - 0
     - +5.05 (FF)
     -
     - 0 router, 0 deck
     - 8,673 um2 of cells; 53%
   * - slice 17
     - slice
     - 32846c5, flow of 739a16b, views of lane 8
     - placement
     - -81.9
     - -0.16
     - +10.4
     -
     -
     - 96,585 um2; 57%
   * - slice 17
     - slice
     - 32846c5, flow of 739a16b, views of lane 8
     - clock tree without dummy loads, 6,388 hold buffers
     - -151.7
     - -0.56
     - +3.5
     -
     -
     - 97,420 um2; 57%
   * - slice 17
     - slice
     - 32846c5, flow of 739a16b
     - global route with repair (stopped before the route: scan inputs to lane 0 on M3)
     - -213.5
     - -0.31
     - -16.3
     - 0
     -
     - 97,459 um2; 57%
   * - slice 17
     - slice
     - 32846c5, flow of 2f7e437
     - global route, resistance-aware, repair keeping buffers
     - +0.05
     - 0
     - -14.0
     - 0
     -
     - 97,460 um2; 57%
   * - slice 17
     - slice
     - 32846c5, flow of 2f7e437
     - detailed route, 22 iterations (15,370 after the first), 42 minutes
     - +110.5 (TT, own extraction)
     -
     - -40.9 (TT, 220 endpoints)
     -
     - 1 router violation (M3 spacing at the west strip's VSS pads)
     -
   * - slice 17
     - slice
     - 32846c5, ECO stage of 2f7e437
     - ECO stage, first pass: 2,170 cells, first route kept (279 router violations; clean session 296)
     - -104.3 (own extraction)
     - -0.12
     - +2.46 (FF)
     -
     - 279 router violations (240 at lane 2's east edge)
     -
   * - slice 17
     - slice
     - 32846c5, ECO stage of 1703f47
     - ECO stage, second pass: 28 cells, 604 nets routed again, first route kept (6 router violations; clean session 24); finish and GDS
     - -84.45 (own extraction)
     - -0.92
     - -9.02 (FF, 1 endpoint)
     -
     - 6 router violations (3 M3 shorts of ``_10096_`` in the strip east of the lanes)
     - 97,621 um2; 57%
   * - slice 18a
     - slice
     - 32846c5, clock tree of b57af1b, on slice 17's placement
     - clock tree (the centre drives only the H's legs), 5,845 hold buffers
     - -171.3
     - -0.70
     - +8.0
     -
     -
     - 97,348 um2; 57%
   * - slice 18a
     - slice
     - 32846c5, flow of b57af1b
     - global route with repair; lanes' clock pins 357.3 to 366.1 ps at SS (slice 17: 373.3 to 411.2)
     - -17.5
     - -0.04
     - -12.8
     - 0
     -
     - 97,389 um2; 57%
   * - slice 18
     - slice
     - 32846c5, flow of 95e51ed (lane chains begun beside their scan_in ports)
     - clock tree, 5,943 hold buffers
     - +4.39
     - 0
     - +7.97
     -
     -
     - 97,358 um2; 57%
   * - slice 18
     - slice
     - 32846c5, flow of 95e51ed
     - global route with repair; lanes' clock pins 369.5 to 378.4 ps at SS
     - +3.69
     - 0
     - -11.93
     - 0
     -
     - 97,397 um2; 57%
   * - slice 18
     - slice
     - 32846c5, flow of 6d7a811
     - detailed route, 8 iterations (15,544 after the first), 45 minutes
     - +137.94 (TT, own extraction)
     -
     - -12.76 (TT, 18 endpoints)
     -
     - 0 router violations
     -
   * - slice 18
     - slice
     - 32846c5, ECO stage of 6d7a811 (first pass)
     - ECO stage, first pass: 932 cells, first route 2,882, 191, 132, 2, 0 router violations; clean session stopped by hand since it could not beat 0
     - +15.91 (own extraction)
     - 0
     - +2.23 (FF)
     -
     - 0 router violations
     -
   * - slice 18
     - slice
     - 32846c5, ECO stage of b2902a4 (second pass)
     - ECO stage, second pass: 278 cells, 0 nets routed again for edges, first route 1,003 to 4 router violations; clean session stopped on the missing first-pass clean report, first route kept; finish and GDS
     - +15.50 (own extraction)
     - 0
     - +1.74 (FF)
     -
     - 4 router violations (M1 and M2 spacings of clock nets with a non-default rule to the rails)
     - 97,486 um2; 57%
   * - slice 18
     - slice
     - 32846c5, ECO stage of b2902a4, sign-off configuration of 467211d
     - slice sign-off run 8: SIGNOFF OPEN, 28 passed, open: electrical (2 slew pins)
     - +15.5
     - 0
     - +1.74 (FF)
     -
     - 0 (sign-off's routing and deck)
     - 97,486 um2; 57%
   * - slice 18
     - slice
     - 32846c5, ECO stage of c3acc2b (third pass)
     - ECO stage, third pass: 2 nets over the slew limit routed again without keep-outs, 0 cells; router 49, 20, 13, 4 violations, ring_clk routed again, 4; finish and GDS
     - +15.52 (own extraction)
     - 0
     - +2.10 (FF)
     -
     - 4 router violations (the same as the second pass)
     - 97,486 um2; 57%
   * - slice 18
     - slice
     - 32846c5, ECO stage of c3acc2b, sign-off configuration of 32c194c less the pending row of electrical
     - slice sign-off run 10: SIGNOFF PASS, 29 passed (run 9 before it: the same checks, failed only on the stale pending row of electrical)
     - +15.5
     - 0
     - +2.1 (FF)
     -
     - 0 (sign-off's routing and deck)
     - 97,486 um2; 57%
   * - slice 18
     - slice
     - 32846c5, ECO stage of c3acc2b, pending list of eb72a9d
     - ``signoff run --release``: SIGNOFF PASS, 30 passed
     - +15.5
     - 0
     - +2.1 (FF)
     -
     - 0 (sign-off's routing and deck)
     - 97,486 um2; 57%
   * - slice 19 (attempt)
     - slice
     - 32846c5, flow of c3acc2b with a double-width, double-spacing rule on the H's twelve nets (not committed)
     - detailed route, 17 iterations, 0 violations; not taken through the ECO stage; flat clock at SS 496.5 to 598.2 ps, skew 101.7 ps (slice 18 at the same stage: 538.5 to 637.0 ps, 98.5 ps)
     - +0.79 (global route with repair)
     - 0
     - -1.88 (global route with repair)
     - 0
     - 0 router violations
     -
   * - slice 20
     - slice
     - 32846c5, flow of 8b7bfd1 with the tree of slice 20 (the H's rule, the column's line sized to the flat window, the pads' step from a second pad), on slice 18's placement
     - detailed route, 0 violations; flat clock at SS 490.6 to 564.1 ps, skew 73.5 ps (before the ECO stage, own extraction)
     - +0.03 (global route with repair)
     - 0
     - +5.15 (global route with repair)
     - 0
     - 0 router violations
     - 97,411 um2; 57%
   * - slice 20
     - slice
     - 32846c5, ECO stage of 8b7bfd1 (first and second passes)
     - first pass: 480 cells, SS setup -13.19 ps and FF hold -4.16 ps routed (clean session 10 violations against the first route's 1, first route kept); second pass: 266 cells, SS setup +12.20 ps and FF hold +5.01 ps estimated, ring_clk routed again in its clean session
     -
     -
     -
     -
     -
     -
   * - slice 20
     - slice
     - 32846c5, ECO stage of 8b7bfd1 (third pass) and finish
     - third pass: 0 nets over the slew limit; finish and GDS
     - +10.02 (own extraction)
     - 0
     - +4.31 (FF)
     -
     - 1 router violation (M2 spacing of a tree root's non-default rule to VDD)
     - 97,466 um2; 57%
   * - slice 20
     - slice
     - 32846c5, flow of 8b7bfd1 with the tree of e25533a, sign-off configuration of e25533a
     - slice sign-off run 11: SIGNOFF FAIL, 28 passed, failed: drc (M6.W.3 and M7.W.3, 34 markers on the H's double-width wires); flat clock at SS 490.5 to 566.7 ps, skew 76.2 ps
     - +10.0
     - 0
     - +4.3 (FF)
     -
     - 34 deck markers in 356 of 1,776 windows (double width on M6 and M7)
     - 97,466 um2; 57%
   * - slice 21
     - slice
     - 32846c5, flow of 5765b57 (the H's rule at single width, double spacing), on slice 18's placement
     - detailed route, 0 violations; flat clock at SS 498.6 to 572.9 ps, skew 74.3 ps (before the ECO stage, own extraction); then the ECO stage's three passes (SS setup +3.80 ps, FF hold +5.00 ps, own extraction), make clock-tree at SS 498.8 to 572.6 ps with 73.8 ps of skew, and slice sign-off run 12, SIGNOFF PASS (29 passed); the build folder and run 12's report were lost with the machine before they were recorded, so runs/signoff.csv has no row of run 12
     - +3.36 (global route with repair)
     - 0
     - -13.71 (global route with repair)
     - 0
     - 0 router violations
     - 97,408 um2; 57%
   * - slice 21b
     - slice
     - 32846c5, flow of 5d9c5cb with the pads of a415ebc, on slice 21's placement (rebuilt)
     - clock tree and global route only: 142 first pads fed from above their leaf; clock nets that drive a buffer and a clock pin 1 (7.4 um of guide below M6) against 43 (961.6 um) on slice 21; top sinks at SS 523.4 to 571.2 ps at the tree (slice 21: 521.9 to 570.6); detailed route stopped in its second iteration to free the memory for lane 9
     - +0.05 (global route with repair; slice 21 +3.36)
     - 0
     - -2.84 (slice 21 -13.71)
     - 0
     -
     - 97,450 um2 at the tree; 57%
   * - lane 9
     - lane
     - 440543d (the changes after sign-off in rtl_changes.rst), flow of 4c7a868 (the frozen outline)
     - placement
     - +3.1
     - 0
     - -5.6
     -
     -
     - 63,618 cells at synthesis (lane 8: 57,665); 10,207 um2; 53% (54.2% of cells and SRAMs at the floorplan)
   * - lane 9
     - lane
     - 440543d, flow of 4c7a868
     - clock tree, repair at SS and FF
     - -0.85
     - -0.004
     - +2.6
     -
     -
     - 10,792 um2; 56%
   * - lane 9
     - lane
     - 440543d, flow of 4c7a868
     - global route with repair; the worst paths run from ``u_sv_store.complete_count`` through a magnitude compare to the enables of ``u_align.u_head_gate``'s copies
     - -8.46
     - -0.068
     - +6.8
     - 0
     -
     - 10,842 um2; 57%
   * - lane 9
     - lane
     - 440543d, flow of 4c7a868
     - route (0 violations), ECO (3 drivers made LVT for slew, no hold swap), abstract
     - +4.24
     - 0
     - +7.13 (FF)
     -
     - 0 router
     - 10,842 um2; 57%
   * - lane 9
     - lane
     - 440543d, flow of 4c7a868, sign-off configuration of 7a8e33d
     - lane sign-off run 7: SIGNOFF FAIL, 27 passed, failed: electrical (slew at SS in both modes, 8 scan-enable pins of ``u_sv_store``'s summary gate copies, worst 331.7 ps against 320, on a net of 55 loads from an LVT BUFx6f; the global route had read 311 ps); 27.1 mW
     - +3.07
     - 0
     - +7.13 (FF)
     -
     - 0 (deck passed)
     - 9,363 um2 of cells; 57% (``make targets``: 56.7%)
   * - slice 22a
     - slice
     - 440543d, flow of becc9ca, on lane 9's views
     - placement, clock tree (46 first pads fed from above their leaf, 580 pads), global route with repair (first route 30 gcells of overflow at the H's centre net, none after repair; 1 clock net with a buffer load and clock pins, 6.3 um of guide below M6); stopped before detailed routing when lane 9 failed sign-off; the crossing check with the row-position entry narrowed to bits 15:14 of each offset (commit 1614eee), run on this global route through a copy of the configuration outside the repository that names 5_1_grt.odb, passes 8 of 8 items, so no live bit of ``rowpos_tdata`` crosses
     - +0.01 (place -14.74, tree +2.03)
     - 0
     - -7.51 (tree +7.71)
     - 0
     -
     - 30,801 own cells at synthesis; 97,432 um2; 57%
   * - lane 9b
     - lane
     - 440543d, flow of 13ae961 (global-route repair with a 10% slew margin), on lane 9's clock tree
     - global route with repair; the worst paths are lane 9's (``u_sv_store.complete_count`` to the enables of ``u_align``'s clock-gate copies)
     - -13.14
     - -0.283
     - +5.80
     - 0
     -
     - 10,845 um2; 57%
   * - lane 9b
     - lane
     - 440543d, flow of 13ae961, sign-off configuration of the commit that records it
     - route (0 violations), ECO (1 driver made LVT for slew, 0 pins over the slew limit at SS, TT and FF), abstract; lane sign-off run 8: ``SIGNOFF PASS lane: 28 passed`` (a first try was stopped when it reported the pending row of lane 9's slew, which nothing failed under); 27.1 mW; ``make clock-tree-lane`` passes at every corner (SS 202.6 to 272.7 ps, skew 70.1 ps), ``make scan-shift-lane`` passes (6 chains, 10,383 flops), ``make compliance-lane`` counts 106 trunk runs below M5 (320.1 um); ``signoff run --release``: ``SIGNOFF PASS lane: 29 passed``
     - +1.53
     - 0
     - +7.16 (FF)
     -
     - 0 router, 0 deck
     - 65,668 cells; 57% (``make targets``: 56.8%)
   * - slice 22
     - slice
     - 440543d, flow of 1432db2, on lane 9b's views
     - placement (+0.55 ps), clock tree (59 first pads fed from above their leaf, 599 pads; +4.08 ps, hold +8.11 ps), global route with repair (+1.49 ps, hold -6.34 ps, no overflow), detailed route (0 violations), ECO pass 1 (one early clock leaf swapped to RVT, 372 cells, 2 router violations, its clean session left 14 and was dropped), pass 2 (261 cells, 1 router violation, a non-default-rule spacing of ``clock_column_out`` to VDD on M2; its clean session was stopped at its first iteration and the first route stands, as the Makefile does when that session fails), pass 3 (no net over the slew limit), finish; slice sign-off run 13: ``SIGNOFF PASS slice: 29 passed``, 162.7 mW, IR drop 0.91% on VDD (an estimate, typical-only SRAM models); ``make clock-tree`` passes at every corner (SS 493.6 to 579.1 ps, skew 85.6 ps), ``make flat-sta`` meets setup and hold at SS and FF with 3 slew pins inside lanes at SS; ``signoff run --release``: ``SIGNOFF PASS slice: 30 passed``
     - +10.54
     - 0
     - +4.90 (FF)
     - 0
     - 1 router, 0 sign-off, deck passed
     - 97,550 um2; 57%; 310,051 cells in all
   * - lane 10 (trials)
     - lane
     - 624eb4e to 9b38a7d (short runs taken together), flow of 768f1d0 (scan chains regrouped by leaf at the tree)
     - placement and clock tree, each stopped for the next RTL change (runs/lane_runs_together.rst)
     - -394.6 (placement of 624eb4e) to -52.5 (tree of 9b38a7d)
     - -6.49 (tree of 9b38a7d)
     -
     -
     -
     - 66,491 to 66,679 cells at synthesis
   * - lane 10b
     - lane
     - 0fe1257
     - placement (-14.47 after repair), clock tree (898 chain links between leaves, 1,917 hold buffers), global route stopped during its repair for lane 10c
     - -47.34 (tree)
     - -0.719
     - +8.60
     -
     -
     - 10,997 um2; 58%
   * - lane 10c
     - lane
     - 820d1de
     - placement, clock tree (888 links between leaves, 554 hold buffers; -12.18 ps, TNS -0.020 ns), global route with repair (126 hold buffers)
     - -28.05
     - -0.118
     - +9.87
     - 0
     -
     - 10,985 um2; 57%
   * - lane 10c
     - lane
     - 820d1de, flow of 7918f93 (setup swaps to SLVT in the route ECO)
     - route (0 violations), ECO (-24.27 ps on the extraction, 9 cells made SLVT, 1 driver made LVT for slew, 2 cells made RVT for hold), finish, abstract; lane sign-off run 9: ``SIGNOFF PASS lane: 27 passed``; 27.4 mW; ``make scan-shift-lane`` PASS; ``make compliance-lane`` 78 trunk runs (246.3 um); ``make clock-tree-lane`` passes at every corner (SS 196.7 to 251.5 ps, skew 54.8 ps); ``signoff run --release`` at commit 28aa881: ``SIGNOFF PASS lane: 28 passed``
     - +1.77
     - 0
     - +5.68 (FF)
     -
     - 0 router, 0 deck
     - 66,657 cells at synthesis; 10,985 um2; 57%

   * - lane 11
     - lane
     - 76592e6
     - placement (met, TNS 0), clock tree (-18.17 ps, TNS -0.348 ns), global route with repair (-38.88 ps on the unpacker's decision to chain), stopped in detailed route for commit 3cc8d9b (runs/lane_single_runs.rst)
     - -38.88
     - -3.350
     - +10.03
     - 0
     -
     - 67,468 cells at synthesis; 11,119 um2; 58%
   * - lane 11b
     - lane
     - 3cc8d9b, flow of 7918f93
     - placement (+2.71 ps), clock tree (-31.46 ps, TNS -1.059 ns), global route with repair (-60.30 ps on the aligner's ready to the run expander's output gates, TNS -4.129 ns), detailed route (0 violations, 37 minutes), ECO (-26.78 ps on the extraction, 45 cells made SLVT, 2 drivers made LVT for slew, 1 cell made RVT for hold; +0.74 ps), finish, abstract (LEF identical to lane 10c's); lane sign-off run 10: ``SIGNOFF PASS lane: 28 passed``, 27.8 mW, IR drop 0.35% on VDD and 0.33% on VSS; ``make scan-shift-lane`` PASS (6 chains, 10,393 flops); ``make compliance-lane`` 89 trunk runs (276.9 um); ``make clock-tree-lane`` passes at every corner (SS 198.0 to 248.3 ps, skew 50.3 ps); utilization 58.0% (``flow/check/targets.py`` with slice 23b); ``signoff run --release`` at commit 980a385: ``SIGNOFF PASS lane: 29 passed``
     - +0.75
     - 0
     - +5.99 (FF)
     -
     - 0 router, 0 deck
     - 67,195 cells at synthesis; 11,077 um2; 58.0%
   * - slice 23
     - slice
     - 820d1de, flow of 5686fa7 (scan chains regrouped by leaf at the tree), on lane 10c's views
     - placement (+3.49 ps), clock tree (regroup: links between leaves 7,453 to 1,092; 3,403 hold buffers; -2.98 ps, hold +7.34 ps), global route with repair (+1.06 ps, hold -6.95 ps, no overflow), detailed route (0 violations), ECO pass 1 (262 cells, 2 router violations; its clean session left 11 and was dropped), pass 2 (129 hold buffers, 2 router violations; its clean session was stopped after its first iteration at 12, and the first route stands), pass 3 (no net over the slew limit), finish; slice sign-off run 14: ``SIGNOFF PASS slice: 28 passed``, 163.3 mW, IR drop 0.92% on VDD (an estimate); ``make clock-tree`` passes (SS 479.9 to 571.2 ps, skew 91.3 ps), ``make scan-shift-slice`` passes (30 chains, 50,406 flops), ``make compliance-slice`` 206 trunk runs (518.7 um); ``make flat-sta`` misses setup at SS by 37.4 ps on 36 top-to-lane endpoints (met at FF, hold met at both)
     - +0.60
     - 0
     - +5.05 (FF)
     - 0
     - 2 router, 0 sign-off, deck passed
     - 30,772 own cells at synthesis; 57%; 308,055 cells in all
   * - slice 23b
     - slice
     - 820d1de, flow of 28aa881 (fourth ECO pass with 55 ps more setup margin at the lanes' inputs), on slice 23's third ECO pass
     - ECO pass 4 (5 buffers of the roles broadcast made LVT, 1 gate sized up; 2 router violations, as before), finish; slice sign-off run 15: ``SIGNOFF PASS slice: 28 passed``, 163.3 mW, IR drop 0.92% on VDD and 0.71% on VSS (estimates); ``make flat-sta`` meets setup and hold at SS and FF (setup +1.8 ps at SS, hold +2.1 ps at FF) with 1 slew pin inside lane 1 at SS (390.6 ps); ``make clock-tree`` passes (SS 479.9 to 571.4 ps, skew 91.5 ps); ``make scan-shift-slice`` passes (30 chains, 50,406 flops); ``make compliance-slice`` 206 trunk runs (519.3 um); a first sign-off run beside ``make flat-sta`` and the lane's release run was killed for memory (exit 137); ``signoff run --release`` at commit c2e376c: ``SIGNOFF PASS slice: 29 passed``
     - +15.99
     - 0
     - +5.05 (FF)
     - 0
     - 2 router, 0 sign-off, deck passed
     - 308,055 cells in all; lane 57.5% (``make targets``)
   * - slice 24
     - slice
     - 3cc8d9b, flow of 28aa881 to the third ECO pass and of 5b6bfac after it, on lane 11b's views
     - placement (+0.61 ps), clock tree (regroup: links between leaves 7,445 to 1,120; 3,390 hold buffers; -8.04 ps, TNS -9.6 ps), global route with repair (+0.14 ps, hold -17.24 ps, no overflow), detailed route (0 violations), ECO pass 1 (before it -37.53 ps at SS and hold -34.83 ps at FF; 565 cells; its clean session left 12 violations and the first route stands, 0 violations; then +12.06 ps at SS, hold -19.20 ps at FF), pass 2 (162 hold buffers; its clean session also left 1 violation, and the first route stands with 1), pass 3 (no net over the slew limit; +12.17 ps at SS, hold +4.89 ps at FF, own extraction), pass 4 (stopped on RSZ-0074 in its repair at 28aa881; with Vt swaps, sizing and pin swaps only, 10 cells resized, 2 hold buffers, +15.76 ps at SS), pass 5 (lane chain 0's head off ``u_registers.u_request_sync.stage1_reg``, 5 nets routed again), pass 6 (12 clock gates made SLVT and 9 RVT at both ends of the top's clock arrivals, and the gate launching ``probe_ready`` SLVT; written first from an extracting session, which dropped the router's patches and failed slice sign-off run 16 in routing, drc and lvs), finish; slice sign-off run 17: ``SIGNOFF PASS slice: 29 passed``, setup +15.7 ps at SS, hold +4.90 ps at FF, 164.8 mW, IR drop 1.17% on VDD, clock slew 33.0 ps at TT; ``make clock-tree`` passes at every corner (SS 494.2 to 587.8 ps, skew 93.7 ps; before pass 6 112.1 ps); ``make flat-sta`` meets setup and hold (setup +0.7 ps at SS, hold +2.5 ps at FF), 2 slew pins inside lane 1; ``make scan-shift-slice`` PASS (30 chains, 50,399 flops); ``make compliance-slice`` 183 trunk runs (378.5 um)
     - +15.69
     - 0
     - +4.90 (FF)
     - 0
     - 1 router, 0 sign-off, deck passed
     - 30,766 own cells at synthesis; 311,894 cells in all; lane 58.0% (``make targets``)
   * - lane 12
     - lane
     - 0c8dce2, flow of 0c8dce2 (that of lane 11b)
     - placement (+0.47 ps), clock tree (-2.82 ps, TNS -3.1 ps), global route with repair (-9.03 ps, TNS -0.108 ns, hold +10.01 ps), detailed route (0 violations, 98 minutes, 8 threads), ECO (-1.57 ps on the extraction, 2 cells made SLVT; +8.29 ps at SS, hold +7.05 ps at FF), finish, abstract; first lane sign-off run: ``SIGNOFF FAIL lane: 27 passed; failed: slack`` (setup -0.25 ps at SS on ``surv_tready`` to ``u_compact.u_surv_out.u_head_gate``, which the flow read +8.8 ps); ECO again with a setup margin of 10 ps (20 cells made SLVT, +10.04 ps in the flow), finish; lane sign-off: ``SIGNOFF PASS lane: 28 passed``, setup +4.88 ps at SS, hold +7.05 ps at FF, 28.0 mW, IR drop 0.22%, gatesim 24 of 24; ``make scan-shift-lane`` PASS (6 chains, 10,393 flops); ``make compliance-lane`` 67 trunk runs (260.7 um); ``make clock-tree-lane`` passes at every corner (SS 202.5 to 254.7 ps, skew 52.3 ps); utilization 58.3% (``flow/check/targets.py --lane``) (runs/lane_padded_headers.rst)
     - +4.88
     - 0
     - +7.05 (FF)
     -
     - 0 router
     - 67,584 cells at synthesis; 11,135 um2; 58.3%

Records: `First synthesis and the choice of DECODE_ROWS <synthesis_decode_rows.rst>`_, `Lane 10c and slice 23: short runs taken together, scan regroup and flat setup <lane_runs_together.rst>`_, `Lane 11 and 11b: runs of one row <lane_single_runs.rst>`_, `Slice 24 on lane 11b: the last ECO passes <slice_final_passes.rst>`_, `Lane 12: chained runs after padded headers <lane_padded_headers.rst>`_, `Lane placement <lane_placement.rst>`_, `Slice placement <slice_placement.rst>`_, `Lane clock tree <lane_clock_tree.rst>`_, `Lane route <lane_route.rst>`_, `Lane sign-off <signoff_lane.rst>`_, `Slice clock tree <slice_clock_tree.rst>`_, `Slice route <slice_route.rst>`_, `Lane netlist against the RTL <lane_rtl_match.rst>`_, `Changes after the RTL freeze <rtl_changes.rst>`_, `Second pass <second_pass.rst>`_, `Lane hold ECO <lane_eco.rst>`_, `Slice global route over the lanes <slice_global_route.rst>`_, `Clock trunk layers <clock_layers.rst>`_, `Slice hold repair <slice_hold.rst>`_, `Slice power grid at M8 and M9 <slice_grid.rst>`_.
