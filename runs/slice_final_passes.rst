Slice 24 on lane 11b: the last ECO passes
=========================================

Slice 24 is the slice of the present RTL (commit 3cc8d9b), laid out on the views of lane 11b in the build folder ``/var/cache/lmf/b11``, with the flow of commit 28aa881 up to the third ECO pass and of commit 5b6bfac from the fourth pass on. Its stages up to the third pass are in runs/index.rst. After that pass it met setup by 12.17 ps at SS and hold by 4.89 ps at FF on its own extraction, with one router violation left from the second pass (a spacing of ``clock_column_out`` to ``VSS`` on M2).

The fourth pass stops in its repair
-----------------------------------

The fourth pass (``flow/slice/eco_inputs.tcl``) repairs setup with 55 ps more uncertainty at the lanes' clock pins. With that margin three lane inputs fell short, and the repair stopped at its first move:

.. code-block:: text

   eco: margin  SS  setup   -42.83 ps  hold    14.78 ps      0 hold endpoints below 0
   eco_inputs: short u_lane0/probe_ready -42.83 ps from u_crossbar.bundle_out[18]_reg/QN
   eco_inputs: short u_lane3/probe_ready -29.18 ps from u_crossbar.bundle_out[18]_reg/QN
   eco_inputs: short u_lane1/probe_ready -8.57 ps from u_registers.roles[3]_reg/QN
   [INFO RSZ-0100] Repair move sequence: UnbufferMove VTSwapSpeed SizeUpMove SwapPinsMove BufferMove CloneMove SplitLoadMove
   [WARNING RSZ-0075] makeBufferedNet failed for driver u_crossbar.bundle_out\[18\]_reg/QN
   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_26116_/Y' and net '_10160_' at grid (196365, 187245): found route to 2 pins, expected 4

A routed net's buffer tree is built from the global router's routes, and in an incremental session the router takes those from the guides in the database. Net ``_10160_`` has five pins, its driver ``_26116_`` and ``_38262_`` in one gcell, ``_38264_`` in the gcell west of it, and two loads 37 um to the north. Its guides join the driver's gcell to the northern loads and leave out the gcell of ``_38264_/B1``, in the detailed route of slice 24 and after its first and third passes, as a scratch count over the guides of those databases showed. The detailed router reaches that pin from the guide beside it, so the net is routed and connected, but the tree has two of its four pin gcells.

Two further sessions failed on the same cause. Without rebuffering (``-skip_buffering``) the repair stopped on the same error at its first move. With the global route of the changed nets run after the edits, as the second pass does, and no incremental session, ``repair_timing`` crashed in ``grt::GlobalRouter::getPinGridPositions``, called from ``rsz::Resizer::makeBufferedNetGroute`` through ``rsz::Rebuffer::rebufferPin``: the repair reads a routed net's tree from the global router with or without an incremental session.

The pass now repairs with Vt swaps, sizing and pin swaps only (``-sequence vt_swap,sizeup,swap``, commit 1ee7ea5), which build no tree. On slice 23 the pass had needed no other move (five buffers made LVT and one gate sized up).

.. code-block:: text

   [INFO RSZ-0100] Repair move sequence: VTSwapSpeed SizeUpMove SwapPinsMove
   final |       0 |      10 |        0 |      0 |     2 |    +0.0% |   -7.349 |   -71562.8 |       -7.3 |      1 | u_lane0/probe_ready
   [INFO RSZ-0051] Resized 10 instances: 7 up, 0 up match, 0 down, 3 VT
   [INFO RSZ-0043] Swapped pins on 2 instances.
   eco: repair  FF  setup   213.72 ps  hold     5.00 ps      0 hold endpoints below 0
   eco_inputs: 2 cells added
   eco_inputs: 5 cells changed in place, wires of 2 nets removed

One lane input, ``u_lane0/probe_ready``, stayed short of the extra margin in that session. The router routed the two new buffers' nets and the resized gates' nets again with the clock ports' nets, and left the one spacing violation of the second pass. The pass's own extraction read +15.76 ps at SS and hold +5.05 ps at FF.

A lane chain begins on a synchronizer
-------------------------------------

The first slice sign-off run on the result of the fourth pass failed its crossings check, and was stopped after it:

.. code-block:: text

   FAIL  crossings    7 of 8 items passed, 82 s
           fail synchroniser/u_registers.acknowledge_reg: u_ring.request_reg to u_registers.u_request_sync.stage1_reg: stage 1 of 2 (u_registers.u_request_sync.stage1_reg) must feed one flip-flop of its own clock and nothing else, and feeds u_lane0.scan_in[0], u_registers.u_request_sync.stage2_reg

Each lane chain begins on the top flop nearest its ``scan_in`` port (``flow/scan/chain_heads.py``), and that choice does not leave out the synchronizers' first stages, as the stitch does for a chain's last flop. On slice 24 the nearest flop to ``scan_in[0]`` was ``u_registers.u_request_sync.stage1_reg``, 52.2 um from the port, so its output fed lane 0's ``scan_in[0]`` beside its second stage. Sign-off reads the lane through its timing model, so the lane's scan input counts as a second load.

A pass of its own on the routed slice (``flow/slice/eco_scan.tcl``, ``5_7_eco.odb``) moves such a first stage to the end of its chain, just before its own second stage, which ends that chain, and takes the nearest core_clk flop from inside a top chain as the head. The first stage then feeds only its second stage, at its data input and its scan input. The pass reconnects five nets and routes them again:

.. code-block:: text

   eco_scan: chain 0 head u_registers.u_request_sync.stage1_reg moved before u_registers.u_request_sync.stage2_reg, new head u_registers.scan_id\[0\]_reg 66.5 um from the port
   eco_scan: 5 nets changed

Chain 0 then holds three top flops and chain 24 one flop less (1,721), and the pass writes the chain list again from the netlist. Writing the pass showed that the first-stage test of the stitch (``flow/scan/scan.py``) does not match a bus register, whose brackets the database escapes (``u_ring.u_core_sync.stage1\[0\]_reg``). The pass's own test matches both forms, and stops the stage if a lane chain still begins or ends on a first stage or a top chain ends on one. The router's third iteration left ``ring_clk`` open (``checkConnectivity break, net ring_clk``), so the stage unrouted that net and routed again, which ended with the second pass's one spacing violation of ``clock_column_out`` to ``VSS`` on M2. Its own extraction read +15.69 ps at SS and hold +4.90 ps at FF.

Flat clock skew
---------------

``make clock-tree`` on the same layout passed TT (99.0 ps) and FF (92.4 ps) but not SS:

.. code-block:: text

   clock       sinks   min ps   max ps  skew ps early ps  result  earliest and latest sink
   core_clk    50326    483.7    595.8    112.1    421.2  FAIL    g_port[2].u_fetch.skid_data[10]_reg/CLK, u_reorder.g_slot[2].offset[6]_reg/CLK

The lanes' registers lay at 496 to 551 ps, and the top's registers spread from 483.7 ps to 595.8 ps. On slice 23b they spread from 479.9 to 571.4 ps, with 13 registers beyond 570 ps, against 606 on slice 24. Both ends sit behind clock gates. The two gates of port 2's fetch stage take the clock at 447.2 ps from the west strip's gate feed, and 12 gates of the reorder slots, the crossbar's input and the broadcast's data take it at 546 to 551 ps from the column's leaves and drive up to 15 registers each. The tree builder balances gated branches only coarsely.

A pass of threshold-voltage swaps (``flow/slice/eco_skew.tcl``, ``5_8_eco.odb``) makes SLVT every LVT clock gate with a register beyond 585 ps at SS, and RVT every one with a register before 496 ps, the lanes' earliest. A swap keeps the footprint and pins, so no wire changes. On the fifth pass's database it changed 12 gates to SLVT and 9 to RVT, and moved the top's registers to 494.2 to 587.8 ps at SS, with setup (+15.69 ps) and hold (+14.65 ps) at SS unchanged on its own extraction.

The same pass also launches the probe-ready broadcast earlier. With the fourth pass's margin, its own extraction read ``u_lane0/probe_ready`` 19.52 ps short from ``u_crossbar.bundle_out[18]_reg`` (the fourth pass's repair session had estimated 7.35 ps), and flat timing had missed setup by up to 4.0 ps at SS on 15 endpoints inside lanes, the worst five behind that register in lanes 0 and 3. The pass makes SLVT the clock gate of that register, ``u_crossbar.u_input_gate.u_icg_22``, which brings the margin session to -11.65 ps.

The first form of the pass wrote its database from the session in which it had extracted parasitics to choose the gates. The extractor rewrites every routed wire and drops the router's patches, as the comment at the head of ``flow/slice/eco.tcl`` says, and slice sign-off run 16 on that result failed three checks:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 1151 s
           fail gds/wires: 9 wires, vias or pins of the database are missing from the GDS: on M2 at 338.016 100.395 um, ...
   FAIL  routing      5 of 21 items passed, 2372 s
           fail rules/Corner_Spacing/M3: 2055 in .../routing/violations.txt: ...
   FAIL  drc          2 of 8 items passed, 2488 s
           fail rule/V1.M2.EN.2: 37127 of 'enclosure of V1 by M2 on one side : 5nm' at (210.86, 470.12) in lmf_slice, ...
   SIGNOFF FAIL slice (not signed off): 26 passed; failed: routing, drc, lvs; not applicable: frozen, antenna, rebuilt, faults, record

Every other check of run 16 passed, among them crossings, slack (setup +15.69 ps at SS, hold +4.90 ps at FF), clocks and ir. The pass now chooses the swaps in an extracting session (``ECO_STEP=select``), writes them to ``5_8_eco_swaps.txt``, and makes them with ``swapMaster`` in a session that reads the routed database and extracts nothing (commit 5b6bfac).

Result
------

Slice sign-off run 17 on the final database gives ``SIGNOFF PASS slice: 29 passed`` (setup +15.7 ps at SS, from ``u_reorder.head[0]_reg`` to the enable of ``u_registers.u_probes.u_gate.u_icg``, hold +4.90 ps at FF, 164.8 mW, IR drop 1.17% on VDD and 1.11% on VSS, estimates since the SRAMs have typical-only models), with routing, LVS and the deck clean. The drop is higher than slice 23b's 0.92%, with its worst point at the clock buffer ``clkbuf_2_2__f_clock_column_registers_out``, and was not traced further. The project's scripts on slice 24 and lane 11b, before the fifth and sixth passes and after them:

.. list-table::
   :header-rows: 1

   * - Check
     - After the fourth pass
     - Final
   * - crossings (slice sign-off)
     - fail, lane chain 0 began on ``u_registers.u_request_sync.stage1_reg``
     - pass
   * - ``make clock-tree``, SS
     - 483.7 to 595.8 ps, skew 112.1 ps, fail
     - 494.2 to 587.8 ps, skew 93.7 ps, pass
   * - ``make clock-tree``, TT and FF
     - skew 99.0 ps and 92.4 ps
     - skew 88.3 ps and 86.7 ps
   * - ``make flat-sta``, SS
     - setup -4.0 ps (15 endpoints in lanes 0 and 3, from ``u_crossbar.bundle_out[18]_reg``), hold +14.7 ps, 2 slew pins
     - setup +0.7 ps (inside lane 1, on the lane's own worst path), hold +14.6 ps, 2 slew pins
   * - ``make flat-sta``, FF
     - setup +207.7 ps, hold +2.3 ps
     - setup +207.6 ps, hold +2.5 ps
   * - ``make scan-shift-slice``
     - pass, 30 chains, 50,399 flops
     - pass, 30 chains, 50,399 flops
   * - ``make compliance-slice``
     - 184 trunk runs (380.6 um)
     - 183 trunk runs (378.5 um)

The two slew pins are lane 1's inputs ``rowpos_tready`` (427.5 ps at ``u_lane1/hold12359/A``) and ``cfg_role[0]`` (400.3 ps), which the slice drives with slower edges than the lane's own runs assume. They stay open, as on slice 23b (one pin) and slice 22 (three). The build folder is ``/var/cache/lmf/b11``; the logs of each pass are in its ``pnr`` folder.
