Slice global route over the lanes
================================

Slice 12 (placed on the views of lane 6) ended its global route with 7,332 overflowing gcells, 6,225 of them on M3, almost all vertical and over the lanes. The congestion report gave every such gcell a vertical capacity of zero:

.. code-block:: text

   violation type: Vertical congestion
           comment: capacity:0 usage:1 overflow:1

Over a lane the slice can route only on M7, so zero capacity means the router saw M7 closed there too, although the lane's abstract has no M7 shape (its obstructions cover M1 to M6, pins are on M4, M5 and M6).

Capacity probe
--------------

The router's capacity was read on slice 12's placement (``build/zS/slice/3_place.odb``) with all signal nets removed and 576 two-pin probe nets added across lane 1 (24 columns 0.54 um apart, 24 nets each, buffers in the channels below and above the lane), global routing with the stage's layer adjustments and no extra iterations (10 s a run). The probe nets overflow everywhere over the lane, so the congestion report lists the capacity of every vertical gcell edge there.

.. list-table::
   :header-rows: 1

   * - Variant
     - M7 resource (whole slice)
     - Vertical capacity over lane 1
   * - as placed
     - 1,614,991
     - 0 on every edge
   * - reserved M7 keep-outs removed
     - 2,258,254
     - 0 on every edge
   * - keep-outs and the M7 power pads removed
     - 2,259,145
     - 0 on every edge
   * - lane abstract without its M6 obstruction
     - 2,945,569
     - 5 or 6 per edge
   * - M6 obstruction shrunk by 0.5 um at each side
     - 2,287,198
     - 0 on every edge
   * - M6 obstruction only on the lane's lower 40 um
     - 3,415,230
     - 0 over the lower 40 um, 6 to 8 above
   * - M6 obstruction only as a 0.3 um band at 50 um
     - 2,938,756
     - 0 in the band's gcell row, 3 to 6 elsewhere
   * - lane abstract without M6, slice obstruction on M6 over each lane
     - 2,945,569
     - 3 to 6 per edge (M6 resource 1,962,429, as placed 1,968,189)

The global router closes the layer above a hardened block's obstruction too, wherever that obstruction lies. Neither the thin reserved-track keep-outs nor the power stacks were the cause, and the obstruction's bloating over the whole lane only made it cover every crossing.

Fix
---

The lane's abstract is written without its M6 obstruction (``flow/lane/abstract.tcl``), and the slice's floorplan draws a routing obstruction on M6 over each lane (``flow/slice/floorplan.py``), which the router treats as an ordinary blockage of M6 alone. The grid still leaves M6 over the lanes to their own straps (0 of 333 core M6 straps over a lane). The slice's scan ports moved to the part of the south edge east of the lanes, so that every chain reaches its lane's south-edge pins through the channels and the top column, and no scan net needs to cross a lane.

Slice 13
--------

Slice 13 is the slice on the routed views of lane 7 with this fix. Its first global route, before repair, compares with slice 12's:

.. list-table::
   :header-rows: 1

   * - Layer
     - Slice 12 overflow
     - Slice 13 overflow
   * - M2
     - 140
     - 0
   * - M3
     - 6,225
     - 0
   * - M4
     - 176
     - 2
   * - M5
     - 224
     - 0
   * - M6
     - 295
     - 230
   * - M7
     - 272
     - 3
   * - Total
     - 7,332
     - 235
   * - Runtime of the first route
     - 37 min 50 s
     - 10 min 21 s

What is left is horizontal, on M6, in the gcells along the east edge of lanes 1 and 2 (x 180 to 190 um, y 160 to 300 um), on the row-position, survivor and probe buses that leave the lanes' east pins.

After ``repair_design`` (long nets split at 200 um, since the lanes' pins carry no slew limit and a scan net of 500 um to lane 1 had 1,064 ps of slew) and setup repair on the global routes, with the tree of ``runs/slice_clock_tree.rst``, slice 13's global route reads:

.. code-block:: text

   worst slack max -18.44
   tns max -37.00
   worst slack min -60.57
   _46177_/C                             320.00  539.97 -219.97 (VIOLATED)
   clock_lane_driver_3/A                 320.00  333.63  -13.63 (VIOLATED)

Setup fell from +24.3 ps at the tree stage to -258.6 ps on the first global routes of the first tree, at the gate copies of ``u_rowpos`` fed from lane 0's ``rowpos_tvalid``, and repair took it back to -18.4 ps. Whether that path detours or is simply 500 um long was not separated. Hold is in ``runs/slice_hold.rst``. No congestion picture was made: OpenROAD's heat map is empty in a session that has not run the global router itself, and a second run of it was left for a later pass. Slice 13 was placed before the clock and reset pins were moved inside the outline (they stood 0.25 um below it, ``flow/slice/floorplan.py``).

Detailed route of slice 13
--------------------------

The detailed route of slice 13 (``flow/slice/route.tcl``, 8 threads) took 72.5 minutes for its first pass (peak 24.5 GB) and left 15,637 violations, about half of slice 11's 31,861 after its first pass:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    179      0    313      0     75      0     76      0
   Metal Spacing       96    242      0    743      0    242      0     56      0    112      0      7
   Short                0    842     36    412     16    428     37    594     22    474      7     58
   eolKeepOut           0   3069      0    458      0    598      0    192      0     66      0     48

Its second pass stood at 8,635 violations halfway after 46 minutes when the session's time ran out, so slice 13 has no routed database, GDS or sign-off run. The slice's next build starts from the tree with the H repeaters.

Slice 14: detours over the lanes' east edges
--------------------------------------------

Slice 13's remaining overflow was read again on slice 14's first global route, placed on the lane's views after its clock tree (``build/early``, same floorplan). It ended with 277 overflowing gcells (M6 272, M7 5). Every entry of the congestion report is horizontal, in a gcell with no capacity, up to 9 um inside the east edges of lanes 1 and 2:

.. code-block:: text

   violation type: Horizontal congestion
           srcs: net:_10682_
           comment: capacity:0 usage:1 overflow:1
           bbox = (186.9600, 212.0400) - (187.5300, 212.6100) on Layer -

The nets are mostly two-pin nets between cells of the column's west strip (x 190 to 195 um) that lie 25 to 60 um apart north to south. Their guides leave the strip westward, run north or south on M7 over the lane, and come back east, and each jog out of the lane crosses gcells where M1 to M6 are closed. The gcell usage read from the congestion map shows why: in the 12 um strip beside lanes 1 and 2 the vertical layers were nearly full (M5 87 to 92%, M7 75 to 92%), against 44 to 61% of M7 over the lanes, while M4 and M6 had room (24 to 80%). The strip carries the buses of all four lanes north and south to the gap between the SRAM pairs.

.. list-table::
   :header-rows: 1

   * - First global route, lane views after the lane's tree unless named
     - Overflow (M6, M7)
     - Listed gcells
   * - Floorplan of slice 13, 12 um strip
     - 277 (272, 5)
     - 170
   * - Slice M6 obstruction 1.14 um short of the lanes' east edges
     - 199 (180, 19)
     - 63, moved 1 um further in
   * - Soft placement blockages over every lane channel
     - 270 (267, 2)
     - 44
   * - Floorplan of slice 13, routed lane's views (``build/alt``)
     - 155 (137, 18)
     -
   * - 30 um strip, routed lane's views (slice 14)
     - 101 (79, 22)
     - 5

The obstruction and the channel blockages did not remove the detours, and the channel blockages also took the buffers off the scan nets to the lanes' south pins (setup -138.5 ps at placement), so neither was kept. The column's west strip is now 30 um wide (``flow/slice/floorplan.py``, doc/plan.rst, Floorplan). The middle strip keeps 71.86 um, and the outline is unchanged. Slice 14's five listed gcells are four within 1.6 um of lane 2's east edge (three nets, two of them ``lane_rowpos_tdata`` bits) and one near the slice's east edge (x 355 um), where two nets share one track. The global route still reports a total overflow of 101 on M6 and M7, and ten congestion iterations did not take it to zero.

The congestion map is now written by the global-route stage itself, which make runs with OpenROAD's GUI off screen, because the heat map is filled only in such a session. ``flow/congestion_picture.py`` draws it (``runs/pictures/slice_congestion.png``: gcell usage of all layers, blue below half, red at full use, magenta beyond, macros outlined in white).

Slice 16: the lanes' east edges and the output pins
---------------------------------------------------

Slice 15's first global route still overflowed on 112 gcell edges (M6 107, M7 5), and its congestion report listed 24 gcells, all horizontal at capacity 0 with one wire, at x 185.3 to 188.1 um, that is inside the last 3 um of lanes 1 and 2 (east edge at 188.52 um):

.. code-block:: text

   violation type: Horizontal congestion
           srcs: net:lane_rowpos_tdata\[277\]
           comment: capacity:0 usage:1 overflow:1
           bbox = (187.5300, 167.0100) - (188.1000, 167.5800) on Layer -

The nets listed connect the lanes' east pins or cells beside the edge to cells 50 to 70 um further north or south (``lane_rowpos_tdata`` bits to the row-position select, ``sel_offset`` to two lanes from one buffer, repair buffers in the channels). M7 is open over the lanes, so their guides ran north and south on M7 over the lane's last gcell column and stepped east on M6, which the slice closes over every lane. The detailed router followed the guides and dropped its vias inside the lane: of the 93 violations left after the route, 86 were shorts at x 186 to 188.7 um against the lane's M5 and M6 obstructions, its power straps and its pins. The floorplan now puts an M7 keep-out on the last 2 um of each lane (``flow/slice/floorplan.py``), so that these vertical runs stay in the column's strip, where vias may drop; the finish stage removes it with the reserved-track keep-outs.

The same build moves the survivor and row-position outputs. In slice sign-off run 3 the placer had put all 1,311 east outputs at y 201 to 282 um, behind the east SRAM column (y 135.7 to 339.8 um), and the worst output path drove 148 um of wire from a buffer west of the west SRAM column:

.. code-block:: text

   slice sign-off run 3, func, SS
        13.4317    0.1797    0.0988    0.8172 ^ _36550_/Y (OAI22x1_ASAP7_75t_L)
         2.4609    0.0172    0.0523    0.8695 ^ place10989/Y (BUFx6f_ASAP7_75t_L)
         4.0827    0.0123    0.0274    0.8969 ^ wire34298/Y (BUFx24_ASAP7_75t_L)
        72.2567    0.0186    0.0303    0.9271 ^ wire34492/Y (BUFx24_ASAP7_75t_L)
                   0.6899    0.2297    1.1569 ^ op2_surv_tdata[96] (out)
                                      -0.0729   slack (VIOLATED)

``op0_surv_*`` and ``op1_surv_*`` now leave north of the column (y above 343.8 um) and ``op2_surv_*``, ``op3_surv_*`` and ``op_rowpos_*`` south of it (y below 131.7 um), each lane's port on the side of its lane. The floorplan check fails an output pin that has an SRAM less than 10 um in front of it; on slice 15's placement it failed 17 output buses, on slice 16's it passes. The same check now follows a slice chain through the lanes (with the lane's chain lengths from its scan report); before, it reported each of the 24 chains that enter a lane as broken (CI runs only its lane level).

.. list-table::
   :header-rows: 1

   * - Slice 16 against slice 15 (make gds-slice, 4 threads)
     - Slice 15
     - Slice 16
   * - Setup after placement (ps)
     - -46.3
     - -38.0
   * - Hold buffers of the tree stage
     - 9,021
     - 6,271
   * - First global route, overflow
     - 112 (M6 107, M7 5)
     - 0 (after 5 of 10 congestion iterations)
   * - Setup and hold at the global-route estimate, after repair (ps)
     - -119.6, -36.3 (FF)
     - -14.9, -13.4 (FF)

The global-route stage now deletes an old congestion report before routing, since the router writes one only when overflow remains: slice 16's first run left slice 15's report in place. The congestion map of slice 16 is ``runs/pictures/slice_congestion.png``; the densest gcells are in the column's west strip level with the channel between lanes 1 and 2, and the output buses fan out to the north-east and south-east corners.

Resistance-aware global route (slice 17)
----------------------------------------

Slice 17 is the slice of the fixed RTL (commit 32846c5) on lane 8's views, with trees built without dummy loads. Its global-route stage ended at -213.5 ps at SS on ``scan_in[0]`` to ``u_lane0``, after -55.2 ps before repair and -24.0 ps at the end of the setup repair. The path runs from the port at (193.5, 0) um west along the south edge on M4 and then 350 um north up the west strip on M3 to lane 0's pin at (21.2, 359.4) um:

.. code-block:: text

   input1780/Y (BUFx24_ASAP7_75t_L)      33.6 ps   net1780   M4 325 um
   wire32626/Y (BUFx16f_ASAP7_75t_L)    101.6 ps   net32626  M3 376 um, M2 62 um
   wire32625/Y (BUFx16f_ASAP7_75t_L)    201.5 ps   net32625  M3 322 um, M4 35 um, M5 19 um
   u_lane0/scan_in[0]                    84.7 ps   255.7 ps of slew at the pin

The setup repair had removed 11 buffers, and the wire repair that follows it put 16 back on 13 long nets, in worse places. A further setup repair after it reached only -167.5 ps, and one that keeps buffers (``-skip_buffer_removal``) -66.1 ps, since the wire stays on M3 either way. With the router weighing resistance (``global_route -resistance_aware``) and buffers kept, the same stage gives:

.. list-table::
   :header-rows: 1

   * - Slice 17 global route, SS
     - Setup before repair (ps)
     - Setup after repair (ps)
     - Hold (ps)
     - Overflow
     - Wire length (um)
   * - Flow of commit 739a16b
     - -55.2
     - -213.5
     - -16.3
     - 0
     - 1,119,405
   * - Setup repaired again after the wire repair
     - -55.2
     - -167.5
     - -16.3
     - 0
     -
   * - Also keeping buffers
     - -55.2
     - -66.1
     - -16.3
     - 0
     -
   * - Also resistance-aware (in the flow)
     - -16.1
     - +0.05
     - -14.0
     - 0
     - 1,103,999

The two trials before the last were run as copies of the stage outside the flow. Hold is left to the ECO stage as before.
