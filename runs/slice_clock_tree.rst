Slice clock tree
================

The slice's tree (``flow/slice/cts.tcl``) is built on the slice placement of ``build/s13`` and on the Liberty views of the routed lane in ``build/me4/lane``. Every figure here is for the tree stage (``4_cts.odb``, after setup and hold repair), with wires estimated from placement and the clock wires on M6 and M7 (``set_wire_rc -clock -layers {M6 M7}``). Arrivals are the late rising ``core_clk`` at the clock pins, measured in one session per corner.

``core_clk`` enters at the south-west corner. A hand-built trunk runs to the center in the channel east of the lanes, and an H from there drives one buffer in each lane's channel below the lane's clock pin. Beside the center, the column's gate copies and its free registers have a root each, under which the tree builder makes the column's tree. The west strip has a third root, fed along the middle channel. The column is balanced against the mean arrival of the lanes' registers, that is the lane pins plus the lane's own insertion delay (199.9 ps at SS in ``clock_insertion.txt``).

The lane's registers sit behind its pin by the following amounts, measured on the routed lane with its SPEF:

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean (ps)
     - Earliest (ps)
     - Latest (ps)
   * - SS
     - 204.7
     - 173.7
     - 224.0
   * - TT
     - 151.2
     - 128.0
     - 170.9
   * - FF
     - 121.2
     - 102.0
     - 141.9

Note that ``clock_insertion.txt`` is about 5 ps below the SS row, and the flow still balances against it.

Cause
-----

On this placement the previous script put the lane pins at 348 to 349 ps and most of the column inside the lanes' window (5% to 95% from 529 to 567 ps at SS), but a few groups of sinks set the flat skew at 235 ps:

- The six registers in the lanes' channels (``g_lane_reset[0..3]``, ``u_core_reset``) hung on the west root, whose register leaves averaged 270 um of wire. ``g_lane_reset[3]`` was clocked at 711 ps and ``u_core_reset`` at 639 ps with 228 ps of slew.
- The west strip's macro tree had two leaves for its 24 gate copies, which gave 159 ps of slew at their clock pins. Its free registers were clocked from 476 ps (``g_port[1..2].u_fetch``).
- The column's free-register tree spread from 495 to 572 ps, and its mean was set by one delay line for all of it.
- The wire repair after the tree put an extra buffer in front of the north-west corner's leaves, so ``u_loader.beat_data`` was clocked at 602 to 612 ps.

Fix
---

- The west strip gets a tree of its own, split in halves along y twice with equal wires, with separate leaves for gate copies and for registers. An extra level put the strip's registers at 580 to 595 ps, so two levels are used.
- Each register in the lanes' channels gets a leaf buffer of its own on the nearest lane driver's net, or on the net of the nearest column leaf where that is closer.
- The tree builder buffers its own long wires (``-distance_between_buffers 80``), so that whole levels are buffered, and the later wire repair no longer adds a level in a single branch.
- After the existing delay lines, every group of registers (and each SRAM) is taken by the cell that drives its clock pins. Where a group's mean is more than 15 ps before the lanes' mean, x4 pads go in front of that cell: one pad measures the step (15 to 30 ps), then the rest follow.

From the stage's log:

.. code-block:: text

   balance: lane pins 350.6 + lane 199.9, column registers 516.3, column late by -34.1 ps
   balance: lane pins 349.5 + lane 199.9, column registers 545.3, column late by -4.1 ps
   clock delay line: 5 buffers
   pads: 207 groups earlier than 549.4 ps by more than 15 ps, 249 buffers
   [INFO RSZ-0032] Inserted 6788 hold buffers.

and from the SS measurement of ``4_cts.odb``:

.. code-block:: text

   lane registers (pin + 173.6..224.0) 518.8 to 575.5, mean 553.0
   flat estimate: insertion 518.8 to 590.5 ps, skew 71.7 ps
   port registers: mean 558.2, widest off the mean 32.3 ps

Result
------

Before is the previous script and after is the present one, both run in full on the same placement and lane views (``build/hD/b0/slice/4_cts.odb`` and ``build/hD/slice/4_cts.odb``). Column figures are the top's registers on ``core_clk``, in ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Lane pins, SS
     - 347.7 to 349.2
     - 345.2 to 351.5
   * - Column min / 5% / mean / 95% / max, SS
     - 476.0 / 529.1 / 551.7 / 567.1 / 711.0
     - 528.0 / 544.8 / 557.0 / 572.7 / 590.5
   * - Column min / 5% / mean / 95% / max, TT
     - 379.0 / 419.4 / 439.3 / 454.1 / 582.7
     - 424.8 / 432.8 / 443.3 / 459.8 / 476.6
   * - Column min / 5% / mean / 95% / max, FF
     - 322.7 / 356.7 / 374.6 / 389.7 / 506.6
     - 360.6 / 367.1 / 377.0 / 393.8 / 410.1
   * - SRAM clock pins, SS
     - 524.2 to 564.7
     - 541.8 to 568.7
   * - Flat insertion delay, SS
     - 711.0
     - 590.5
   * - Flat skew, SS / TT / FF
     - 235.0 / 203.6 / 183.8
     - 71.7 / 65.3 / 61.2
   * - Port registers off their mean, SS / TT / FF
     - 87.0 / 86.8 / 86.0
     - 32.3 / 31.7 / 31.3
   * - Worst clock slew at TT
     - 225.7 (``u_core_reset.stage1_reg``)
     - 41.6 (a west strip gate copy)
   * - Hold buffers
     - 6,841
     - 6,788
   * - Setup WNS / TNS
     - -121.2 / -1,036.2
     - -129.5 / -520.0
   * - Hold WNS
     - +2.8
     - +5.1

Against the mean of every register instead of the port registers' own mean, the port registers are at most 36.7, 37.8 and 37.9 ps off. The worst setup path in both runs starts at ``core_rst_n``.

Open
----

- Hold repair still needs 6,788 buffers. Before repair, 3,461 endpoints were within 10 ps of a hold miss at SS and FF, 2,870 of them scan-in pins of the column's registers and most of the rest port paths (``bf_load_tdata``, the DMA inputs of the lanes). They come from the scan chains and the port delays, not from clock skew, and the tree cannot remove them.
- The lane figures at TT and FF come from the routed lane, not from ``clock_insertion.txt`` (SS only). Sign-off's timing check was not run, and the figures have not been checked after routing.
- Hoisting the wire repair's buffers one level up was tried and stopped on a net without a driver. It was not pursued, because with the tree builder's own wire buffering the late branches have no such buffer.
- Feeding the channel registers from the column's leaf nets put them at 586 to 629 ps (wires of up to 100 um on the feed). They are now fed from the lane drivers.

On the global routes
--------------------

The tree above was estimated from placement. Timed at FF on its own global routes (``build/hF``: ``global_route`` with the stage's layers and adjustments, constraints read again after the estimate, no repair), the H is not balanced, and the lanes' inputs from the west ports miss hold:

.. list-table::
   :header-rows: 1

   * - FF, global routes
     - Tree above
     - With a repeater at each lane channel's mouth
   * - Lane clock pins 0, 1, 2, 3 (ps)
     - 392.3, 379.9, 312.2, 299.4
     - 348.8, 372.4, 284.4, 283.2
   * - Worst hold before repair (ps)
     - -73.3
     - -58.5
   * - Worst setup before repair (ps)
     - +90.9
     - +124.7
   * - Tree stage: setup WNS, hold WNS, hold buffers
     - -129.5, +5.1, 6,788
     - -149.0, +0.2, 5,593

Each H leg was one net of about 310 um from an x16 buffer to two lane drivers, whose slew on the global routes reached 333.6 ps at SS at lane 0's driver. ``flow/slice/cts.tcl`` now puts a repeater at the mouth of each lane's channel, which cut lane 0's arrival by 44 ps, and is kept for that. The north lanes still arrive 65 to 90 ps after the south ones on the global routes, although the estimate from placement puts all four within 7 ps. On slice 13's global routes the north leg (``clock_h_north_out``) has 180.7 um of M6 guides against the south leg's 110.0 um for the same geometry (both have about 180 um of M7), and its path runs beside the east edges of lanes 1 and 2, where the remaining M6 overflow of the global route lies (``runs/slice_global_route.rst``). The detour there is the likely cause, not yet proven, and the H has to be balanced on routed wires (for example by routing the H first and timing it before the column is balanced). Slice 13 was routed with the tree above, before the repeaters.

Pads on shared buffers (slice 14)
---------------------------------

The first tree of slice 14, built on the lane's views after its clock tree (``build/early``), put 2,964 of the column's 8,822 registers beyond 600 ps at SS, the latest at 751 ps against a target of 588 ps. Its clock path showed pads stacked at two levels:

.. code-block:: text

   clkbuf_0_clock_column_registers_out/Y   1370.0
   clock_pad_308/Y ... clock_pad_692/Y     1532.7   (6 pads)
   clkbuf_2_1_0_clock_column_registers_out/Y  1563.5   (fanout 16)
   clock_pad_328/Y                         1634.5
   clkbuf_leaf_10_clock_column_registers_out/Y 1658.0
   g_port[1].u_surv.ready_q_reg/CLK        1659.2

The tree builder had hung some registers directly on a buffer of the second level, beside the leaf buffers below it. The pad rule groups registers by the cell that drives their clock pins, so that buffer became a group of its own, and its six pads delayed every leaf behind it, whose own pads then came on top. ``flow/slice/cts.tcl`` now splits such buffers first: the registers of a buffer that also drives clock buffers or gates move to a new leaf (``clock_split_<n>``, an x6 buffer at their centroid), so that each pad delays only its own group.

.. list-table::
   :header-rows: 1

   * - Lane views after the lane's tree, SS, placement estimate
     - Before
     - Split leaves
   * - Latest column register (ps)
     - 751.1
     - 622.9
   * - Column registers beyond 600 ps
     - 2,964
     - 2,674
   * - Split leaves, pads
     - 0, 786
     - 55, 725
   * - Hold buffers of the tree stage
     - 8,924
     - 8,023

Those views carry a lane insertion of 228.9 ps (target 588 ps), 29 ps more than the routed lane's 199.9 ps, which is why most registers still sit above 600 ps there. On the routed lane's views (slice 14 itself) the target is 557.7 ps, with 57 split leaves, 449 pads and 6,321 hold buffers.

Late leaves and the centre's repair buffers (slice 15)
------------------------------------------------------

In slice sign-off run 2 the port registers' skew failed on 24 registers of ``u_registers`` at 646 ps against a mean of 554 ps. Their clock passed a buffer that the wire repair (``repair_clock_nets``) had put into the column's register tree after the tree was balanced:

.. code-block:: text

   FF, slice sign-off run 2                      Time (ps)
   clkbuf_2_0_0_clock_column_registers_out/Y       331.5
   load_slew28504/Y                                410.4   (the repair's buffer)
   clkbuf_leaf_50_clock_column_registers_out/Y     470.8
   clock_split_4/Y                                 487.0
   u_registers.answer_data[3]_reg/CLK              489.1

The pads only delay, so such a group stayed late. ``flow/slice/cts.tcl`` now feeds the leaf of every group that is more than 15 ps after the target from the input net of the nearest leaf that is on time (within 60 um, the lanes' channel leaves excluded), and the pads then delay it like the rest. On slice 15 this moved 16 leaves, whose groups had been 613 to 630 ps at the placement estimate for a target of 597.9 ps.

The first trial of slice 15 showed a second fault of the same origin. The column is delayed against the lanes by a line of buffers in front of each of the centre's loads other than the H. The repair had put its own buffers on the centre's net, ahead of the H, so the line went in front of the lanes too, the measured step came out at 0.9 ps, and 150 buffers were added on each root (lanes at 4.8 ns). The line now goes in front of the column's roots by name (``clock_column``, ``clock_column_registers``, ``clock_west_feed_0``).

Taking the repair's buffers off the centre's net was tried and dropped. Its far loads, the tree builder's copy of the column root beside ``u_loader`` at the north edge and the column roots that the tree builder moved 80 um east, then slowed the north leg by 43 ps. With the buffers in place the north leg still passes one more of them than the south leg:

.. code-block:: text

   SS, placement estimate, slice 15     lane 0 (north)   lane 3 (south)
   clock_center/Y                            205.4            205.4
   max_length25189/Y                         244.7            244.7
   max_length25188/Y                         276.6              -
   clock_h_north/Y, clock_h_south/Y          336.2            296.6
   lane clock pin                            416.6            378.5

The lanes' pins therefore arrive at 377 to 419 ps at the placement estimate (slice 14: 355 to 363 ps), and the target rose from 557.7 to 597.9 ps. The next tree should feed both legs of the H from the same net after the repair. Slice 15 was routed with this tree.

The west strip's feed and the northern output stages (slice 16)
----------------------------------------------------------------

Slice sign-off run 3 failed the port registers' skew on ``g_port[2].u_fetch`` at 703.5 ps against a mean of 574.6 ps (401 of 3,155 port registers over at SS). Traced back from its clock pin in the routed database, its clock passed the five buffers of the column's delay line before the 200 um feed to the west strip:

.. code-block:: text

   g_port[2].u_fetch.u_main_gate.u_icg   <- clock_strip_0_1_gates <- clock_strip_0_1 <- clock_strip_0
   <- clock_west <- clock_west_feed_1 <- clock_west_feed_0
   <- clock_delay_16 <- clock_delay_15 <- clock_delay_14 <- clock_delay_13 <- clock_delay_4
   <- max_length25188 <- max_length25189 <- clock_center

The line was sized for the column, whose mean it measured with the strip's registers included, but the strip's feed is longer and was late already. The line now goes only in front of the column's two roots and is measured by the column's own registers; the strip is left to the pads, which delay only what is early. The second fault of slice 15, the wire repair's buffer ahead of the north leg of the H, did not recur: after the repair both legs hang one buffer below the centre. The stage now checks that and feeds the later leg beside the earlier one if they differ.

With the output pins moved north and south of the east SRAM column, the output stages of ports 0 and 1 stand north of the SRAM columns. The wire repair put two x24 buffers (``wire26039``, ``wire26038``) into the register tree's branch there after balancing, and 52 free registers of ``g_port[0].u_surv`` and ``g_port[1].u_surv`` came out at 640 to 680 ps for a target of 559.8 ps. The late-leaf step found no on-time leaf buffer within 60 um, since the on-time groups near them were behind gate copies, so it now also takes a gate copy's input net as the feed. It then moved 11 leaves, and the latest register at the tree estimate is at 578.7 ps.

.. list-table::
   :header-rows: 1

   * - SS, placement estimate
     - Slice 15
     - Slice 16
   * - Lanes' clock pins (ps)
     - 377 to 419
     - 355 to 364
   * - Target (lanes' pins + lane insertion 199.9 ps)
     - 597.9
     - 559.8
   * - Delay line, late leaves moved, pads
     - 5 buffers in front of 3 roots, 16, not kept
     - 4 buffers in front of 2 roots, 11, 326
   * - Hold buffers of the tree stage
     - 9,021
     - 6,271

On the routed slice 16 the four lanes' clock pins spread over 52 ps at SS, against 9 ps at the tree stage's estimate, and the flat check fails at SS by 12.2 ps of insertion and 6.2 ps of skew, both at lane 1 (``make clock-tree``). Timed with the slice's own extraction (``6_final.spef``), the H's stages read:

.. code-block:: text

   SS, slice 16 routed        arrival (ps)   slew (ps)
   clock_h_north/Y                278.9         42.1
   clock_h_south/Y                260.3         30.8
   clock_lane_feed_3/Y (lane 0)   319.5         18.4     clock_lane_driver_3/Y  356.7   u_lane0/core_clk  358.8
   clock_lane_feed_2/Y (lane 1)   337.6         22.6     clock_lane_driver_2/Y  382.3   u_lane1/core_clk  385.6
   clock_lane_feed_1/Y (lane 2)   299.5         17.1     clock_lane_driver_1/Y  336.7   u_lane2/core_clk  340.9
   clock_lane_feed_0/Y (lane 3)   296.0         16.2     clock_lane_driver_0/Y  331.3   u_lane3/core_clk  333.9

The north leg is 18.6 ps after the south one, and lane 1's feed 18.1 ps after lane 0's on the same leg. Part of the second is geometry: the north leg's buffer stands at the middle of lanes 0 and 1's clock pins (y 301.0 um), while the feeds stand in the channels (y 237.8 and 354.2 um), 63.2 and 53.2 um away. The rest comes from the routed wires, which were not read further in this build.

The H's wires on slice 16
-------------------------

The routed wires of the H (``build/slice/5_3_eco.odb`` of slice 16, read by layer with OpenDB) and the guides that the global router left for them (``5_1_grt.odb``) show where the north leg loses its time:

.. code-block:: text

   net                      sinks (um)                                routed wire (um)
   clock_h_south_out        feeds at y 121.5 and 4.9, from y 68.3      117.5: M7 116.4
   clock_h_north_out        feeds at y 354.2 and 238.1, from y 301.3   149.9: M7 75.1, M6 19.5, M5 39.0, M4 13.5
   clock_lane_driver_1_out  lane 2's pin and pads at x 98.0 and 6.1     97.1: M2 91.9
   clock_lane_driver_2_out  lane 1's pin, a pad and a channel leaf      99.5: M2 92.3
   clock_lane_driver_0/3    lane pin and one pad beside it               5.3 to 5.4

The south leg runs straight on M7. The north leg's guide leaves the spine at x 193.5 um, runs 17 um east on M6, down M7 to y 278, then down 38 um of M5 with jogs on M3 and M4, and back west on M4 to lane 1's feed. M7 in the strip east of the lanes is full where the north leg runs: between y 200 and 280 um the router's usage averages 61 to 89% over 10 um columns at x 190 to 215 um and reaches 100% on many gcells beside the spine, against about 37% (the grid's own straps) over the SRAM column and the lanes (``5_1_congestion_M7.csv``). The router has no room left for the leg on its layer there and lowers it. The lane drivers of lanes 1 and 2 drive a pad or a channel leaf at the lanes' west end, and those nets were given the signal range and run 92 um on M2 (the global router keeps the clock range only for nets without a register's clock pin, ``runs/clock_layers.rst``, and a lane's clock pin appears to count as one; this was not traced in the router).

``flow/slice/clock_guides.py`` gives every net of the H whose guides leave M6 and M7 for more than 10 um (pin stacks aside) the plan's route instead: from its driver first along the strip or the channel that it stands in, across on the other trunk layer to each sink, with a via stack at each pin, and a lane's clock pin reached from the channel on its own layer (M5). On slice 16's global routes it changes ``clock_h_north_out`` (57.6 um of guide below M6), ``clock_lane_driver_1_out`` (98.0 um), ``clock_lane_driver_2_out`` (100.3 um) and ``clock_west_feed_0_out`` (62.1 um). The script is not yet in the flow. Its one detailed route, in the rebuild with the lane's transition budget (``runs/slice_flat_timing.rst``), was killed for memory in its first iteration while slice sign-off ran beside it, so its effect on the routed clock is not measured.

The centre's net and the H's detours (slice 18)
-----------------------------------------------

``make clock-tree`` on slice 17 after its first ECO pass (``5_3_eco.odb`` with its own extraction, ``5_4_eco.spef``; the clock nets are not touched by the second pass) fails at SS only:

.. code-block:: text

   core_clk    49312    529.4    646.0    116.6    464.2  FAIL    g_port[3].u_fetch.skid_data[32]_reg/CLK, u_reorder.slot_delay[3]_reg/CLK
   level     core_clk
   top        529-646
   u_lane0    570-620
   u_lane1    596-646
   u_lane2    541-590
   u_lane3    533-583
   result TT PASS
   result FF PASS

Traced back from the lanes' clock pins and the latest column register in the same session, at SS:

.. code-block:: text

   pin                       slice 17 routed   global routes   tree estimate   (arrival, ps)
   clock_center/Y                 212.2            221.0           214.2
   clock_h_north/A                261.9            264.4           233.7        slew 159.9 routed
   clock_h_south/A                240.6            246.0           233.9        slew 111.7 routed
   u_lane0/core_clk               394.8            404.3           354.2
   u_lane1/core_clk               420.7            411.2           356.0
   u_lane2/core_clk               361.6            380.2           360.7
   u_lane3/core_clk               358.2            373.3           356.2

   u_reorder.slot_delay[3]_reg/CLK: clock_center 212.2, clock_delay_0/A 250.0 (slew 132.3),
   column root 377.2, clkbuf_2_2_0 457.3, five pads 509.6 to 616.5, leaf 642.1, register 646.0

Two causes, both in the top's H:

- ``clock_center`` drove both legs, the column's delay line and the west strip's feed: 413 um of routed wire (303.0 um on M7, 109.7 um on M6). Its net's slew at SS reached 132 to 160 ps at the loads, so every sink behind it lost 25 to 50 ps against the tree's estimate, and the north leg, on the longer branch of that net, 21 ps more than the south leg.
- The global router took the north leg 58 um beyond the plan's route (``clock_h_north_out``: 107.8 um of M7, 49.7 um of M6 and 8.6 um of M5 routed, against 116.4 um of M7 for the south leg). ``flow/slice/clock_guides.py`` replaced guides only where they left the trunk layers, so this net kept its detour.

Fix: ``clock_center`` now drives the two legs alone, and a second x24 buffer beside it (``clock_side``) on the same trunk net drives the column's roots and the west strip's feed. ``clock_guides.py`` also gives the plan's route to a net of the H whose guides run more than 10 um beyond it. Both were judged on the same placement and lane views as slice 17 (``3_place.odb`` of slice 17, lane 8), in a build of their own (slice 18), at the tree stage and at the global route with the stage's own repairs:

.. list-table::
   :header-rows: 1

   * - SS
     - Slice 17
     - Slice 18
   * - Lanes' clock pins, tree estimate (ps)
     - 354.2 to 360.7
     - 350.7 to 357.3
   * - Lanes' clock pins, global routes after ``clock_guides.py`` (ps)
     - 373.3 to 411.2
     - 357.3 to 366.1
   * - ``clock_h_north/A`` and ``clock_h_south/A``, global routes (ps)
     - 264.4, 246.0
     - 237.2, 237.3
   * - H nets given the plan's guides
     - 0
     - 4 (``clock_center_out``, both legs, ``clock_west_feed_0_out``)
   * - Column delay line, pads
     - 4 buffers, 421 pads for 304 groups
     - 6 buffers, 116 pads for 61 groups
   * - Launch latency of the widest setup skew in the stage report (ps)
     - 617.5 (``u_reorder.count[4]``)
     - 589.7 (``u_broadcast.sel_count[3]``)
   * - Hold buffers of the tree stage
     - 6,388
     - 5,845
   * - Tree stage: setup WNS, hold WNS (ps)
     - -151.7, +3.5
     - -171.3, +8.0
   * - Global route after repair: setup WNS, hold WNS (ps)
     - +0.05, -14.0
     - -17.5 (``scan_in[1]`` to lane 0), -12.8 (``g_port[3].u_fetch``)

The global route has no overflow in either build. The slice 18 setup miss is the path that slice 17's ECO stage repaired from -104.3 to +0.51 ps (runs/slice_hold.rst), and its hold misses are inside one port's skid buffer, both within the ECO stage's reach. The routed clock of slice 18 is not yet measured.

Slice 18, the same tree with the lane chains begun beside their ports (flow of commit 95e51ed, rebuilt from the scan stitch on slice 17's global placement): the tree stage put its column delay line at 6 buffers and 116 pads as in slice 18a and added 5,943 hold buffers; setup at the tree stage is +4.39 ps at SS (slice 18a -171.3 ps, whose worst paths were the scan inputs to the lanes), and the global route with repair ends at +3.69 ps of setup and -11.93 ps of hold at SS (``g_port[3].u_fetch`` skid registers), with no overflow. On its global routes after ``clock_guides.py`` (4 nets of the H given the plan's guides) the lanes' clock pins arrive at 369.5 to 378.4 ps at SS, and both legs' buffers at 249.4 ps. The routed clock is not yet measured.

Slice 18 routed, after the ECO stage's first pass (``5_3_eco.odb`` with its own extraction), ``make clock-tree`` with the slice's netlist and SPEF named:

.. code-block:: text

   SS  core_clk  49312  538.7  637.2  skew 98.4  FAIL (insertion)   latest u_crossbar.bundle_out[215]_reg/CLK
       top 539-637, u_lane0 542-592, u_lane1 567-616, u_lane2 550-600, u_lane3 543-592
   TT  core_clk  49312  430.2  518.5  skew 88.4  PASS

The skew at SS now meets (98.4 ps against 118.9 ps on slice 17), and the insertion misses by 37.2 ps (643.3 ps on slice 17). The H is balanced up to the lanes' channels: ``clock_h_north/A`` and ``clock_h_south/A`` at 250.2 and 250.5 ps, the four feeds' inputs at 302.1 to 305.0 ps. Lane 1 still comes 18.7 to 24.1 ps after the others (pins 370.7, 394.8, 376.1 and 371.5 ps for lanes 0 to 3), all of it on ``clock_lane_feed_2_out``, its feed's 97 um of M6 along the middle channel: 54.2 ps from the feed's input to the driver's against 38.7 to 39.3 ps for the other three, with 73.4 ps of slew at the driver against 30 to 34 ps. Its extracted capacitance is 22.4 fF against 9.4 to 9.9 fF for the other feeds of the same length, 18.8 fF of it coupling to the signal wires that share the middle channel (6.1 fF to a single net). The other feeds' channels carry far fewer wires. A non-default rule with double spacing on the H's nets would remove most of that coupling; it is not yet in the flow. The remaining insertion is spread over the whole tree: ``clock_center``'s input arrives at 158.8 ps with 168.2 ps of slew at the end of the 180 um trunk run, which now drives two x24 buffers, so that every sink, the lanes' included, starts late, and the column is balanced to the lanes' mean.

Attempt: a non-default rule on the H's nets (slice 19, routed only)
-------------------------------------------------------------------

The routed H of slice 18 loses its time on the wires of the top's own clock nets: ``clock_center_out`` carries 48.9 fF, 32.9 fF of it coupling to signal wires, and lane 2's feed 22.4 fF against 9.3 fF for lane 0's. The tree stage was run again on slice 18's placement with one change, a non-default rule of double width and double spacing on M6 and M7 for the twelve nets that the script builds by hand (``create_ndr -name clock_trunk -width {M1:M7 *1 M6:M7 *2} -spacing {M1:M7 *1 M6:M7 *2}``, then ``setNonDefaultRule`` on ``clock_trunk_*``, ``clock_center``, ``clock_side``, both legs, the four lane feeds and the two west feeds). The global route with repair ended at +0.79 ps of setup and -1.88 ps of hold at SS with no overflow, and the detailed route at 0 violations after 17 iterations. Both routes were measured before the ECO stage, with the same lane 8 and their own extraction (``make clock-tree`` with ``SLICE_NETLIST`` and ``SLICE_SPEF`` set to the route's netlist and SPEF):

.. list-table::
   :header-rows: 1

   * - Routed, before the ECO stage
     - Slice 18
     - With the rule
   * - ``core_clk`` at SS, min to max (skew) in ps
     - 538.5 to 637.0 (98.5)
     - 496.5 to 598.2 (101.7)
   * - at TT
     - 430.0 to 518.4 (88.4)
     - 400.8 to 483.7 (83.0)
   * - at FF
     - 366.1 to 448.9 (82.8)
     - 342.3 to 417.3 (75.0)
   * - Lanes at SS (ps)
     - 542 to 616, lane 1 the latest
     - 504 to 566, lane 1 level with the others
   * - ``clock_center_out``: C, of it coupling, R
     - 48.9 fF, 32.9 fF, 3.23 kohm
     - 34.2 fF, 10.8 fF, 3.33 kohm
   * - lane 2's feed: C, of it coupling
     - 22.4 fF, 18.8 fF
     - 13.0 fF, 7.4 fF

The rule takes every sink about 40 ps earlier at SS and brings the insertion under 600 ps, and lane 1 is no longer late. The skew at SS moves from 98.5 to 101.7 ps, because the column's spread (496 to 598 ps, the west strip's fetch registers earliest and the crossbar's latest) is now the whole skew: the column was balanced to the lanes' mean at the tree stage, on estimated wires that do not see the rule. The extracted resistance did not fall, although the rule in the database holds 64 nm on M6 and M7 against the layers' 32 nm. The routed DEF writes the net's M6 and M7 segments under the rule with 32 nm end extensions, half the rule's width, so the router drew the wide wire, and the flow's extraction appears to take the layers' default width; sign-off's own extraction was not run on this build. The figures above therefore carry the spacing's gain only. The build was not taken through the ECO stage and sign-off in this session, so the rule is not in the flow, and the signed-off slice 18 stays without it. The next step is the rule with the column balanced to the lanes' routed arrival (or the west strip delayed to the column), judged on the routed clock.

The column's line sized to the flat window (slice 20)
-----------------------------------------------------

On routed slice 19 the latest 307 column registers (584 to 598 ps at SS) sit behind the gate copies of the crossbar's input registers, the reorder buffer's slots and the broadcast, in the strip east of the lanes (x 192 to 198 um). Traced back from ``u_crossbar.u_input_gate.u_icg_5`` with the route's own extraction:

.. code-block:: text

   SS, slice 19 routed                      arrival (ps)   slew (ps)
   clkbuf_4_2__f_clock_column_out/A (x 253.9)     437.5        38.1
   clkbuf_leaf_6_clock_column_out/A (x 197.2)     508.1       108.9   net of 131 um on M6 and M7, 8 pins
   u_crossbar.u_input_gate.u_icg_5/CLK            555.9        31.7
   u_crossbar.u_input_gate.u_icg_5/GCLK           596.0        40.8
   g_bank[4].u_filter.u_access_gate.u_icg_5/CLK   496.0        22.0   (a copy on another branch)

The same branch reads 556.7 ps at the gate's clock pin on the tree stage's estimate, so the tail was already there when the column was balanced. Two choices of the stage then put it beyond 595 ps. The delay line in front of the column's roots was rounded to the nearer count, which left the column's mean 11.5 ps after the lanes' (``balance: ... column late by 11.5 ps``), one buffer of 28.2 ps more than the count that leaves it 14.7 ps early. And the pads only delay, so nothing pulls a late branch in.

Two changes to ``flow/slice/cts.tcl``, judged on slice 19's placement and lane 8's views:

- The line is sized to the flat window. For the two counts on either side of the lanes' mean, the stage computes the window of the lanes' registers (their pins plus the lane's earliest and latest insertion from ``clock_insertion.txt``) and of the column's registers (shifted by the line, their earliest raised to the pads' floor), and keeps the narrower one. On this placement that is one buffer fewer on each root (``flat window 518.9 to 621.3 ps`` against ``518.9 to 649.6 ps``).
- The pads' step is measured on a second pad. With the column's mean early, the pads have 482 groups to lift instead of 61, and on the first trial the groups whose first pad measured at the 5 ps floor took five more and ended at 631 to 635 ps (``clkbuf_leaf_15`` to ``_21`` of the free-register tree). The first pad also sharpens the slew at the group's driver, so it adds little, while each further pad adds its own delay. A group that is still early after the first pad now takes a second, whose step sets the count for the rest.

The double-width and double-spacing rule on the H's twelve nets (slice 19) is kept.

A first attempt at the same tail, feeding late gate copies from the nearest on-time leaf's input net like late leaf buffers, moved 306 copies, 160 of them onto one net of the free-register tree's second level (``clknet_2_0_0_clock_column_registers_out``), because the column's mean was late and half its gated groups counted as late. It was stopped at the tree stage.

.. list-table::
   :header-rows: 1

   * - SS
     - Slice 19
     - Slice 20
   * - Column delay line, pads
     - 6 buffers, 116 pads
     - 4 buffers, 579 pads
   * - Column registers at the tree estimate, min / mean / max (ps)
     - 518.1 / 562.3 / 596.7
     - 526.3 / 546.2 / 570.6
   * - West strip, SRAMs at the tree estimate (ps)
     - 522.0 to 565.4, 528.3 to 560.8
     - 521.9 to 557.5, 538.1 to 554.6
   * - Hold buffers of the tree stage
     - 5,943
     - 5,423
   * - Tree stage: setup WNS, hold WNS (ps)
     - +4.39, +7.97
     - +0.89, +7.91
   * - Global route after repair: setup WNS, hold WNS (ps), overflow
     - +0.79, -1.88, 0
     - +0.03, +5.15, 0
   * - Detailed route: violations
     - 0
     - 0

``make clock-tree`` on each route before the ECO stage, with lane 8 and the route's own extraction (``SLICE_NETLIST`` and ``SLICE_SPEF`` set to the route's netlist and SPEF):

.. list-table::
   :header-rows: 1

   * - Routed, before the ECO stage, min to max (skew) in ps
     - Slice 18
     - Slice 19
     - Slice 20
   * - ``core_clk`` at SS
     - 538.5 to 637.0 (98.5)
     - 496.5 to 598.2 (101.7)
     - 490.6 to 564.1 (73.5)
   * - at TT
     - 430.0 to 518.4 (88.4)
     - 400.8 to 483.7 (83.0)
     - 388.7 to 456.9 (68.2)
   * - at FF
     - 366.1 to 448.9 (82.8)
     - 342.3 to 417.3 (75.0)
     - 328.1 to 394.6 (66.4)
   * - Lanes at SS
     - 542 to 616
     - 504 to 566
     - 491 to 554
   * - Top at SS
     - 539 to 637
     - 496 to 598
     - 492 to 564

Slice 20 went on through the ECO stage's three passes (746 cells added, no net over the slew limit for the third) and its finish. ``make clock-tree`` on its final database (``6_final.v`` and ``6_final.spef``) passes at every corner:

.. code-block:: text

   SS  core_clk  49312  490.5  566.7  skew 76.2  PASS   top 492-567, u_lane0 491-541, u_lane1 504-554, u_lane2 500-550, u_lane3 491-540
   TT  core_clk  49312  388.7  459.6  skew 70.9  PASS
   FF  core_clk  49312  328.1  397.3  skew 69.1  PASS

The earliest sinks are now lane 3's own registers and the west strip's fetch registers, and the latest the crossbar's ``bundle_out`` registers, 566.7 ps at SS against 637.6 ps on slice 18.

Slice sign-off run 11 on slice 20 (``signoff run --record`` from a worktree of commit 8b7bfd1 with the tree of commit e25533a, on a build folder of its own with lane 8 linked in) passed every check but one, ``SIGNOFF FAIL slice (not signed off): 28 passed; failed: drc``, with setup +10.0 ps at SS, hold +4.3 ps at FF and 158.1 mW:

.. code-block:: text

   FAIL  drc          3 of 5 items passed, 1753 s
         fail rule/M6.W.3: 28 of 'M6 vertical width may not be an even integer multiple of its minimum width'
           at (194.16, 242.26) in lmf_slice, (194.25, 242.26) in lmf_slice, (194.22, 238.35) in lmf_slice and 25 more
         fail rule/M7.W.3: 6 of 'M7 horizontal width may not be an even integer multiple of its minimum width'
           at (263.57, 183.41) in lmf_slice, (263.57, 183.15) in lmf_slice, (195.98, 183.28) in lmf_slice and 3 more
         note: the deck ran on 356 of the die's 1776 windows; --seed draws others

The markers lie on the H's nets (the channel east of the lanes at x 194 um, and ``clock_side`` and the column's roots near y 183 um). The rule's double width, 64 nm on M6 and M7, is an even multiple of the layers' 32 nm minimum width, which the deck forbids. The rule in ``flow/slice/cts.tcl`` now keeps the layers' width and doubles the spacing only. The flow's extraction had read these nets at the default width throughout (slice 19 above), so the clock figures of slices 19 and 20 already rest on the spacing alone. The figures of this run are in this record and not in runs/signoff.csv, which keeps slice sign-off run 10 of the signed-off slice 18.

The project's other scripts on slice 20's final database: ``make scan-shift-slice`` passes (30 chains, 49,382 flops), ``make targets`` meets every target (channels 10.02 um, lane utilization 53.1%, SLVT 0%), and ``make flat-sta`` reads setup -26.7 ps at SS (50 endpoints, all top to lane, the worst ``u_registers.roles[7]_reg`` to a clock gate enable in lane 3's probe output), hold +20.0 ps at SS and -3.9 ps at FF (96 endpoints, the worst ``dma1_pidx_tdata[32]`` to lane 1's ``u_pidx_check``), and the one slew pin inside lane 1 (501.3 ps). ``make compliance-slice`` counts 247 trunk runs below M6 (694.1 um) against slice 18's 130: the pads in front of gate copies are buffers, so 126 leaf nets of the gate copies' tree that now drive a pad count as trunks, and the router takes their drops to the gates below M6.

Slice 21 is the present flow (commit 5765b57, the rule at the layers' width) on the same placement. Its tree stage is the same as slice 20's on estimated wires (4 buffers in the column's line, 579 pads), its global route ends at +3.36 ps of setup and -13.71 ps of hold at SS with no overflow, and its detailed route at 0 violations. ``make clock-tree`` on the route before the ECO stage reads 498.6 to 572.9 ps with 74.3 ps of skew at SS (pass). Its ECO stage, sign-off and the project's scripts on its final database had not finished when this record was written.

Slice 22
--------

Slice 22 is the present RTL (commit 440543d) on lane 9b's views, with the tree of commit a415ebc (59 first pads fed from above their leaf, 599 pads, toward a target of 554.2 ps at SS). ``make clock-tree-slice-SS`` on its route before the ECO stage (netlist written from ``5_2_route.odb``, the ECO stage's extraction ``5_3_eco.spef``) failed by 2.0 ps:

.. code-block:: text

   core_clk    50284    477.2    579.2    102.0    417.4  FAIL    g_port[3].u_surv.g_select[0].select_q[1]_reg/CLK, u_lane1/u_sv_read.g_ram[0].u_ram.u_macro/clk
   failure: core_clk skew 102.0 ps over 100 ps

One group of the top stood apart. Of the top's 979 register groups (registers by the cell that drives their clock pins, routed extraction at SS), the 12 registers behind ``clkbuf_leaf_45_clock_column_registers_out`` arrived at 477.2 to 477.9 ps and the next group at 498.8 ps. At the tree stage's pad decision this group read within 15 ps of the target and took no pad. It read 523 ps at the end of the tree stage and 477 ps once routed, so the tree stage's clock wire estimate (``set_wire_rc -clock`` on M6 and M7) reads the column's long east runs up to 46 ps slow against the extraction (about 23 ps on slice 21).

The ECO stage's first pass now holds each top group to the lanes' earliest registers, the lane pin's arrival plus the lane's own earliest insertion (174.8 ps on lane 9b, so 496.8 ps on slice 22). A group that arrives more than 15 ps before that has its leaf buffer swapped to RVT, which keeps the footprint and the wires. A scratch session on the route measured the swap on this group: 477.2 ps with ``BUFx16f_ASAP7_75t_L``, 493.5 ps with ``BUFx16f_ASAP7_75t_R`` (488.1 ps with ``BUFx12f_ASAP7_75t_R``). The first pass swapped this one leaf only, and the later passes found none:

.. code-block:: text

   eco: clock group of clkbuf_leaf_45_clock_column_registers_out at 477.2 ps against the lanes' 496.8 ps, BUFx16f_ASAP7_75t_L to BUFx16f_ASAP7_75t_R
   eco: 1 early clock leaves swapped to RVT

``make clock-tree`` on slice 22's final database (``6_final.v``, ``6_final.spef``, lane 9b's netlist and SPEF) passes at every corner:

.. code-block:: text

   SS  core_clk  50284  493.6  579.1  skew 85.6  PASS   top 494-574, u_lane0 499-569, u_lane1 509-579, u_lane2 502-572, u_lane3 501-570
   TT  core_clk  50284  393.6  469.4  skew 75.8  PASS
   FF  core_clk  50284  332.9  408.4  skew 75.5  PASS
   SS  ring_clk     94  177.9  181.7  skew  3.8  PASS

The earliest sink at SS is still the swapped group (493.6 ps), and the latest lane 1's SRAM clock pin (579.1 ps). Lane 1 again arrives about 10 ps after the other lanes.

Slice 22's ECO stage then ran its three passes. The first pass added 372 cells and its route left 2 router violations; its clean session left 14 and was dropped, as the flow does when that session leaves more than the first route. The second added 261 cells and left 1 router violation (a spacing of ``clock_column_out`` to VDD on M2, on a net with a non-default rule). Its clean session was stopped at its first iteration to save its hour, and the first route stands, as the Makefile does when that session fails. The third found no net over the slew limit. The ECO stage's own report after the second pass reads setup +10.54 ps at SS and hold +4.90 ps at FF. Slice sign-off run 13 (``signoff run signoff/slice.toml --record``) passes, ``SIGNOFF PASS slice: 29 passed``, with setup +10.5 ps at SS, hold +4.9 ps at FF, 162.7 mW, IR drop 0.91% on VDD (an estimate, typical-only SRAM models) and 0 routing violations (the router's 1 is held to the LEF's spacing).
