Lane 10c and slice 23: short runs taken together, scan regroup and flat setup
=============================================================================

The RTL changes for repeated runs shorter than R (runs/rtl_changes.rst) put a new decision in the unpacker's view loop: whether the one or two runs after the front run join its token. The loop was already the lane's tightest path, since the next view, its header decode and the chain to the next token all fall in one cycle. Each placement below is of the lane flow at its commit, built in a folder of its own under /var/cache/lmf (``b10`` for the trials, ``b10b`` and ``b10c``).

Timing of the view loop
-----------------------

The first form read the following runs' headers after the slide past the front run, summed their counts, shifted the view again in four more stages, and made the row and rows-left sums wait for the decision. A front run of fewer than eight rows has a one-byte header, so the runs after it start at fixed offsets of the view for a page's code width. The decision now reads them there, and the view slides past the whole step in one four-stage shifter whose amount the decision chooses (76ce3c9). Sums that depend on the decision are formed for each choice and selected at the end (bed74b6, fa93a37), rows left below 16 is a register and the view's clock gate opens on every resolved run with the chain choosing the data (9b38a7d), the fit tests are narrow and the chained view's zero count is tested byte by byte (0fe1257), and the end-word read's tag loads on every arriving run (820d1de). The worst path after the tree of 9b38a7d, from the report at SS:

.. code-block:: text

   u_decode.u_unpack.follow_width[1]_reg/CLK          248.1 ps (clock)
   ... header select, count sums and compares           765.8 ps (decision)
   ... slide stages, next header, zero test of the count
   u_decode.u_unpack.view_run_zero_reg/D             1203.9 ps   (clock 205.3 ps)
   slack -52.5 ps

.. list-table::
   :header-rows: 1

   * - Commit
     - Stage
     - Setup WNS (ps)
     - TNS (ns)
     - Worst endpoint
   * - 624eb4e
     - placement, before repair
     - -394.6
     -
     - ``u_unpack.left[30]``
   * - 76ce3c9
     - placement, before and after the first repair
     - -182.9, -74.9
     -
     - ``u_unpack.view[42]``, ``u_unpack.count[2]``
   * - fa93a37
     - clock tree
     - -56.6
     - -10.5
     - ``u_unpack.u_view_gate`` enable
   * - 9b38a7d
     - clock tree
     - -52.5
     - -6.49
     - ``u_unpack.view_run_zero``
   * - 0fe1257 (lane 10b)
     - clock tree; the global route's repair began at -76.4
     - -47.3
     - -0.72
     - ``u_run_expand.pre_covers``, from ``tok_start_row`` through the quick test
   * - 820d1de (lane 10c)
     - clock tree
     - -12.2
     - -0.020
     -
   * - 820d1de (lane 10c)
     - global route with repair
     - -28.1
     - -0.118
     -

Lane 10b's worst paths after its tree carried 43 to 54 ps of skew between launch and capture inside the lane, and its global route was stopped for lane 10c, whose tree came out with less. Lane 10c's global route misses setup by 28.1 ps at SS, where lane 9b's missed by 13.1 ps and closed after its route (+1.53 ps). The lane flow has no setup repair after routing.

Scan chains by clock leaf
-------------------------

The chains are stitched by location before the tree exists. On lane 9b's clock-tree database 7,878 of its 10,377 chain links joined registers on different leaves, hold repair put 2,433 buffers on 2,238 of them, and none on a link inside one leaf. The clock-tree stage now regroups each chain by leaf after the tree is built (flow/scan/regroup.tcl), keeping its registers, its first and its last:

.. code-block:: text

   regroup: 6 chains, 7779 scan inputs moved, links between leaves 7807 before and 888 after, 1 buffers removed

.. list-table::
   :header-rows: 1

   * - Lane
     - Chain links between leaves
     - Hold buffers at the tree
     - Area after the tree
   * - 9b (before the regroup)
     - 7,878
     - 2,220
     - 10,792 um2, 56%
   * - 10b
     - 898
     - 1,917
     - 10,997 um2, 58%
   * - 10c
     - 888
     - 554
     - 10,963 um2, 57%

Lane 10b's tree had a worst hold of -70.4 ps on a chain link into the output registers, and its buffers went mostly to the links left between leaves; how much of the difference between 10b and 10c is the trees' own was not traced. The slice's tree stage regroups its chains the same way; on slice 22's tree database the regroup leaves 1,111 of 7,525 links between leaves (not yet run in the flow).

Area
----

The lane's synthesis grew from 63,618 cells (8,188 um2) to 66,679 cells with these changes. Placed, lane 10c takes 10,544 um2 (55%) against lane 9b's 10,207 (53%); after the tree 10,963 um2 (57%) against 10,792 (56%); after global routing 10,985 um2 (57%) against 10,845. The regroup takes back part of the growth, but the lane stays above 56% after the global route.

Setup after the route
---------------------

Lane 10c routed with 0 violations. On the ECO stage's extraction it missed setup by 24.3 ps at SS, where the global route's estimate gave 28.1 ps:

.. code-block:: text

   before  SS  setup  -24.27 ps  hold   21.48 ps  0 hold endpoints under 5.0 ps

The lane flow had no setup repair after routing. The ECO stage's setup session now makes the LVT cell of the largest stage delay on each path short of setup SLVT, a round at a time, and the later sessions apply these swaps with the hold swaps (commit a711e3c). SLVT views differ from LVT ones only in the implant layers, so placement and routing stay as they are. On lane 10c:

.. code-block:: text

   eco: setup round 1, 4 paths short, 4 cells made SLVT
   eco: setup round 6, 1 paths short, 1 cells made SLVT
   9 cells made SLVT for setup
   after   SS  setup    1.77 ps  hold   27.30 ps  0 hold endpoints under 5.0 ps
   after   FF  setup  157.15 ps  hold    5.68 ps  0 hold endpoints under 5.0 ps
   after   TT  setup  108.94 ps  hold   15.14 ps  0 hold endpoints under 5.0 ps

The first finish after the swaps stopped in filler placement (``DPL-0050 No fillers found for SLVTN``), since the fillers were those of LVT and RVT only; the finish now places SLVT fillers too.

Lane 10c then finished and passed lane sign-off run 9, ``SIGNOFF PASS lane: 27 passed`` (runs/signoff.csv): setup +1.77 ps at SS (``u_unpack.tok_start_row`` to ``u_run_expand.pre_covers``), hold +5.68 ps at FF, 27.4 mW, IR drop 0.21% on VDD and 0.25% on VSS, estimates since the SRAMs have typical-only models. On its final database ``make scan-shift-lane`` passes (6 chains, 10,395 flops) and ``make compliance-lane`` gives 78 trunk runs and 246.3 um below M5 beyond pin access (lane 9b: 106 runs, 320.1 um), no unpadded cell and no shape on a reserved track. Utilization after routing is 57% (10,985 um2 of cells and macros in a core of 19,105.6 um2), above the 52% target within 4 points. The flat checks over the slice (``make clock-tree``, ``make flat-sta``, ``make targets``) wait for slice 23.

Slice 23 on lane 10c
--------------------

Slice 23 is the slice flow of commit 5686fa7 on the present RTL and lane 10c's views, built in ``/var/cache/lmf/b10c`` after lane 10c. It is the first slice whose tree stage regroups the scan chains by leaf:

.. code-block:: text

   regroup: 54 chains, 7377 scan inputs moved, links between leaves 7453 before and 1092 after, 390 buffers removed
   [INFO RSZ-0032] Inserted 3403 hold buffers.

Slice 22's tree stage inserted 6,802 hold buffers. After the regroup the tree stage's report listed 63 pins over the slew limit, most of them scan inputs whose new predecessor sits on another part of its leaf; the global route's wire repair left none. The detailed route's ECO then ran its three passes:

.. list-table::
   :header-rows: 1

   * - Stage (own extraction after routing)
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Router violations
   * - clock tree
     - -2.98
     - +7.34 (SS)
     -
   * - global route with repair
     - +1.06
     - -6.95 (SS)
     -
   * - detailed route
     - -9.37
     - -11.24 (75 endpoints)
     - 0
   * - ECO pass 1 (262 cells added)
     - +1.05
     - +3.87
     - 2
   * - ECO pass 2 (129 hold buffers)
     - +0.60
     - +5.05
     - 2
   * - ECO pass 3 (no net over the slew limit), finish
     - +0.60
     - +5.05
     - 2

Both passes' clean route sessions ended above their first route. Pass 1's left 11 violations against 2, and the Makefile kept the first route. Pass 2's was stopped after its first iteration, at 12, and its first route stands, as the Makefile does when that session fails. The two router violations are one spacing of ``clknet_0_ring_clk`` to ``VDD`` on M1 and M2, a net with the tree's double-spacing rule.

Slice 23 then passed slice sign-off run 14, ``SIGNOFF PASS slice: 28 passed`` (setup +0.60 ps at SS, from ``u_registers.roles[2]_reg`` to ``u_crossbar.bundle_out[4]_reg``, hold +5.05 ps at FF, 163.3 mW, IR drop 0.92% on VDD and 0.71% on VSS, estimates). On its final databases ``make scan-shift-slice`` passes (30 chains, 50,406 flops), ``make clock-tree`` passes at every corner (SS 479.9 to 571.2 ps, skew 91.3 ps), and ``make compliance-slice`` gives 206 trunk runs and 518.7 um below M6 (slice 22: 233 runs, 575.8 um). Flat timing met the fast corner (setup +210.3 ps, hold +2.3 ps) but missed setup at the slow corner:

.. code-block:: text

   check      WNS ps       TNS ps  violating  worst path
   setup       -37.4       -856.2         36  u_registers.roles[2]_reg to u_lane1/value_mode_reg
   hold         17.1          0.0          0  g_bank[1].u_filter.access_slot[1]_reg to g_bank[1].u_filter.result_slot[1]_reg
   max slew violations 1, max capacitance violations 0

All 36 endpoints lie in lanes 0 and 1 behind their ``cfg_role`` and ``probe_ready`` inputs, on the broadcast of the lane roles from ``u_registers``. Through the lane's timing model the same path met by 10.9 ps at the lane pin. The model's setup at a lane input is a scalar, measured with the lane's own input edges, while the slice drove ``u_lane1/cfg_role[1]`` with 120 ps of slew through a BUFx2 with eight loads. Inside the lane the first hold buffer then took 62 ps where the model assumes about 25, and the derates of the lane's clock and data paths add the rest of the 48 ps. The slice's repair sees only the model, so nothing in the flow held these paths to a margin.

A fourth ECO pass (``flow/slice/eco_inputs.tcl``) now repairs setup with 55 ps more uncertainty at the lanes' clock pins in its repair session only, which holds every check at a lane input to that margin. On slice 23 three lane inputs fell short of it:

.. code-block:: text

   eco: margin  SS  setup   -44.07 ps  hold    17.12 ps      0 hold endpoints below 0
   eco_inputs: short u_lane1/cfg_role[1] -44.07 ps from u_registers.roles[2]_reg/QN
   eco_inputs: short u_lane0/probe_ready -42.37 ps from u_registers.roles[1]_reg/QN
   eco_inputs: short u_lane1/probe_ready -9.57 ps from u_registers.roles[2]_reg/QN
   eco: setup   SS  setup     1.93 ps  hold    17.12 ps      0 hold endpoints below 0
   eco_inputs: 0 cells added
   eco_inputs: 6 cells changed in place, wires of 2 nets removed

The repair made five RVT buffers of the broadcast LVT, which keeps their footprints and wires, and sized its AND gate up (``_28640_``, AND2x2 to AND2x4). The router routed that gate's three nets again, with the clock ports' nets as in the first pass, and ended with the same two violations as before. The pass's own extraction reads:

.. code-block:: text

   eco: eco     SS  setup    15.99 ps  hold    17.32 ps      0 hold endpoints below 0
   eco: eco     FF  setup   212.34 ps  hold     5.05 ps      0 hold endpoints below 0

Slice 23b, the result, passes the flat checks' timing. ``make flat-sta`` meets setup and hold at both corners (setup +1.8 ps at SS, inside lane 2 on the lane's own worst path, and +209.9 ps at FF; hold +17.3 ps at SS and +2.1 ps at FF). One pin stays over the slew limit at SS, ``u_lane1/hold11461/A`` on ``rowpos_tready`` at 390.6 ps against 320 ps, for the same cause as the setup gap: the model's input pins carry no slew limit, so neither the slice's repair nor sign-off sees it (slice 22 had three such pins). ``make clock-tree`` passes at every corner (SS 479.9 to 571.4 ps, skew 91.5 ps), ``make scan-shift-slice`` passes (30 chains, 50,406 flops), and ``make compliance-slice`` gives 206 trunk runs and 519.3 um below M6. The longest of them, 82.4 um on M1 to M5, lies on the column gates' tree net ``clknet_1_1_0_clock_column_out`` and was not traced to a stage. Slice 23b passes slice sign-off run 15, ``SIGNOFF PASS slice: 28 passed`` (setup +16.0 ps at SS, hold +5.05 ps at FF, 163.3 mW, IR drop 0.92% on VDD and 0.71% on VSS, estimates since the SRAMs have typical-only models), with routing, LVS and the deck clean.
