Integration of niobrara-lmf
===========================

The slice (``lmf_slice``) is a hard block of 362.88 um by 471.96 um in ASAP7, placed 16 times on the die. It holds four lane partitions (``lmf_lane``, ``u_lane0`` at the north to ``u_lane3`` at the south) on its west side and the top's column with eight ``fakeram7_64x256`` filter SRAMs on its east side. Signals are routed on M1 to M7, and M8 and M9 carry the power mesh. The core clock is 1.0 GHz and the ring clock 100 MHz.

These notes describe the views of release 1.3. Both levels are signed off: the lane by lane sign-off run 10 (lane 11b) and the slice by slice sign-off run 17 (slice 24, on lane 11b's views), both built from the RTL of commit 3cc8d9b, which mends the six defects of release 1.2 (runs/rtl_changes.rst). The views of release 1.3 (doc/release.rst) come from lane 11b and slice 24. Every figure below names the run that produced it. Three of the project's own targets are missed on these databases (lane utilization, two slew pins inside lane 1 in flat timing, and clock trunk wire below its layers), and are listed under Open items.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Outline, west to east by south to north
     - 362.88 um by 471.96 um, origin at the south-west corner
   * - Lane outline
     - 182.52 um by 106.38 um, placed at x = 6 um
   * - Lane origins (y), slice 24
     - ``u_lane3`` 9.984 um, ``u_lane2`` 126.384 um, ``u_lane1`` 242.784 um, ``u_lane0`` 359.184 um
   * - Routing layers used by the slice
     - M1 to M7 (M7 with reserved tracks)
   * - Power layers
     - M8 (mesh, horizontal), M9 (mesh and supply pins, vertical)

Every edge carries signal pins, so the chip's routing must reach each edge on the pin layers. The outline is the die area of the routed database, and the abstract closes M1 to M6 over all of it.

Four pins at the south-west corner (``core_clk``, ``ring_clk``, ``core_rst_n``, ``ring_rst_n``) are 0.5 um tall M5 shapes from the south edge inward, inside the outline.

Pins
----

Widths and edges are those of the interface (Interface of niobrara-lmf, Slice ports). Budgets are the external delays of the slice's constraints: the share of the period that the chip's side of each path may take. The slice's share is the period less that budget and the clock uncertainty.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Bits
     - Layers
     - Clock
     - Budget, func (ps)
     - Budget, shift (ps)
     - Output load (fF)
   * - west
     - ``dma{n}_page_*``, ``dma{n}_pidx_*``, ``dma{n}_fetch_*``, each level with lane ``n``
     - 1,716
     - M4, M6
     - ``core_clk``
     - 400 in, 400 out
     - 4,000
     - 4
   * - north
     - ``bf_load_*``
     - 259
     - M5
     - ``core_clk``
     - 450 in, 450 out
     - 4,000
     - 4
   * - east
     - ``op0_surv_*``, ``op1_surv_*`` north of the east SRAM column (y above 343.8 um); ``op2_surv_*``, ``op3_surv_*``, ``op_rowpos_*`` south of it (y below 131.7 um)
     - 1,311
     - M4, M6
     - ``core_clk``
     - 500 in, 500 out
     - 4,000
     - 10
   * - south
     - ``ring_in_*``, ``ring_out_*``
     - 34
     - M5
     - ``ring_clk``
     - 4,500 in, 4,500 out
     - 4,500
     - 4
   * - south
     - ``scan_in``, ``scan_out`` (bits 0 to 28), ``scan_en``, ``test_mode``
     - 60
     - M5
     - ``core_clk``
     - 500 in, 500 out
     - 4,000
     - 4
   * - south
     - ``scan_in[29]``, ``scan_out[29]``
     - 2
     - M5
     - ``ring_clk``
     - 500 in, 500 out
     - 4,000
     - 4
   * - south-west corner
     - ``core_clk``, ``ring_clk``, ``core_rst_n``, ``ring_rst_n``
     - 4
     - M5
     -
     - see Clock and Resets
     - see Resets
     -
   * - (mesh)
     - ``VDD``, ``VSS``
     - 2
     - M9
     -
     -
     -
     -

The constraints drive every input with a ``BUFx4_ASAP7_75t_R`` and take 30 ps of setup and 8 ps of hold uncertainty. Each port delay is referenced to a register clock pin near the mean insertion of its clock, which the plain SDC names, so a budget is counted from the slice's mean register clock and not from its clock pin. In ``func`` mode ``scan_en`` and ``test_mode`` are held at 0, so of the test ports only the scan inputs and outputs are timed there.

Clock
-----

``core_clk`` enters on M5 at x = 0.972 um of the south edge, and ``ring_clk`` at x = 2.172 um. The top's trunk runs east in the strip south of ``u_lane3`` and north to the channel between ``u_lane1`` and ``u_lane2``, where an H of equal M7 legs drives a buffer in each lane channel and the clock pin at the middle of each lane's south edge. A branch from the same point feeds the top's column. ``ring_clk`` feeds the ring node alone.

The chip delivers ``core_clk`` to the corner pin of each slice. Since every slice is the same block, equal arrival at the slices' pins keeps their registers aligned, and the chip's skew between slice pins adds to the slice's own skew on any path between slices or between a slice and the blocks at its edges. The delay from the pin to the registers is given below and, for each corner, in the views (``lmf_slice_clock_<corner>.txt`` and the clock tree paths of the Liberty).

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
     - Run
   * - Target, insertion and skew (flat)
     - 600, 100 ps
     -
     -
     - plan
   * - ``core_clk`` insertion, flat, min to max (ps)
     - 494.2 to 587.8
     - 393.9 to 482.2
     - 334.8 to 421.6
     - ``make clock-tree`` on slice 24 (slice sign-off run 17, on lane 11b)
   * - ``core_clk`` skew, flat (ps)
     - 93.7
     - 88.3
     - 86.7
     - as above
   * - Lane's own insertion, register mean (ps)
     - 199.1 (170.3 to 218.5)
     -
     -
     - routed lane 11b, ``clock_insertion.txt`` of its views
   * - Lane's own insertion, registers and SRAMs, min to max (ps)
     - 198.0 to 248.3 (skew 50.3)
     - 145.3 to 187.0 (41.8)
     - 116.0 to 154.1 (38.1)
     - ``make clock-tree-lane`` on lane 11b
   * - Lane pins, top column registers (ps)
     - 310.6 to 315.3, 481.5 to 575.2
     - 255.5 to 259.8, 386.2 to 474.1
     - 223.0 to 226.9, 330.5 to 415.9
     - slice 24, ``lmf_slice_clock_<corner>.txt`` of its views (timed without the port's driving cell)

The slice figures are measured on slice 24, and every corner meets both limits. Threshold-voltage swaps of 21 clock gates at both ends of the top's arrivals bring the skew at SS from 112.1 ps to 93.7 ps (runs/slice_final_passes.rst). The port registers meet sign-off's skew check (slice sign-off run 17).

Power
-----

The supply pins are the M9 straps of the mesh: 1.6 um wide and running the full height (y = 0.54 um to 471.42 um), ``VDD`` from x = 0.624 um and ``VSS`` from x = 5.744 um, each every 10.24 um (36 ``VDD`` and 35 ``VSS`` straps). The M8 straps below them are 1.6 um wide, ``VDD`` from y = 5.479 um and ``VSS`` from y = 10.879 um, each every 10.8 um, and appear in the abstract as obstructions. The chip's grid connects to the M9 straps from above or along them.

Each M9 to M6 crossing has five stacks of single cuts, and M7 carries only their landings, off the reserved tracks. The lanes' supply pins are their M6 straps, which the slice's mesh reaches through those stacks. Every M6 strap, the lanes' and the top's, lies in a band of 1.28 um that repeats every 2.7 um, and each M8 strap covers one such band. A stack under an M8 strap of its own net ends on that strap, and the others have M7 and M8 pads and stand at least 1 um from every M8 strap.

The slice's budget is 2% static drop of each rail from its M9 pins, shared out as 0.5% inside a lane and 1.5% in the top, because the two drops add. The drop of the chip's grid down to the M9 pins is outside that budget.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
     - Run
   * - Lane static drop
     - 0.5%
     - 0.35% (2.43 mV) on VDD
     - lane sign-off run 10 (lane 11b)
   * - Top static drop
     - 1.5%
     - 1.17% (8.16 mV) on VDD, an estimate (typical-only SRAM models)
     - slice sign-off run 17 (slice 24)
   * - Slice power
     -
     - 164.8 mW, an estimate
     - slice sign-off run 17
   * - Lane power, workload at TT
     -
     - 27.8 mW, an estimate
     - lane sign-off run 10

IR analysis takes 1.2 mW for each ``fakeram_256x64`` and 2.5 mW for each ``fakeram7_64x256``, since the SRAMs have typical-only models.

Reserved M7 tracks
------------------

One M7 track in four is left free over the whole outline for the chip's nets, which can cross the slice north to south on them. The rule is written at build time by ``flow/rules/make_rules.py`` into ``rules.json`` of the slice.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Layer, direction
     - M7, vertical
   * - Pitch
     - 0.256 um (every fourth 0.064 um track)
   * - First track centre
     - 0.016 um from the west edge
   * - Track width
     - 0.032 um
   * - Tracks
     - 1,418
   * - Width left open in the abstract for each track
     - 0.096 um (the track and the layer's 0.032 um spacing on both sides)

No shape of the routed slice lies on a reserved track (``make compliance-slice`` on slice 24). The routing keep-outs that hold the router off the tracks are removed in the finish stage, so they do not reach the abstract.

Resets
------

Both resets are low active, asserted asynchronously and released through two-flop synchronizers in every domain that they reach, so a pulse shorter than a clock period has its full effect. The first transfer can be offered in the first cycle after the release, as Interface of niobrara-lmf, Resets, defines it.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Behaviour
   * - ``core_rst_n``
     - ``core_clk``
     - Every core register returns to its reset value (filter empty, every lane idle, counters and status cleared). Every core ready and valid output is low from the assertion until the first ``core_clk`` edge after the release. The ring keeps running, and a core register access in flight or arriving during the reset is answered not ready.
   * - ``ring_rst_n``
     - ``ring_clk``
     - ``ring_out_valid`` is low and ring input is ignored. The core domain keeps running. After the release the node ignores flits until it has seen ``ring_in_valid`` low for one cycle.

In ``func`` the reset paths are bounded to 1,000 ps from the pin to every register, with no hold check. In ``shift`` ``test_mode`` bypasses the synchronizers, and the resets are timed as test inputs with budgets of 4,000 ps (``core_rst_n``) and 4,500 ps (``ring_rst_n``).

Scan
----

Every flop is a scan flop except the reset synchronizers. Chains are stitched by location, one clock domain each.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - Chains
     - Clock
     - Flops each
     - Run
   * - 6n to 6n+5
     - six through lane ``n``
     - ``core_clk``
     - 1,728 to 1,733 in the lane, and one top flop at each end, beside the ``scan_in`` and the ``scan_out`` port (flow/scan/chain_heads.py); chain 0 ends on both stages of the ring request's synchronizer
     - lane 11b stitch and slice 24
   * - 24 to 28
     - five in the top
     - ``core_clk``
     - 1,721 to 1,743
     - slice 24 stitch
   * - 29
     - one in the top
     - ``ring_clk``
     - 91
     - slice 24 stitch

To shift, ``test_mode`` and ``scan_en`` are held at 1, both clocks run at up to 100 MHz, and the longest chain takes 1,743 shift cycles. Every scan input and output has 4,000 ps of the 10 ns period. The ICG clock gates take ``scan_en`` as their test enable, so the gated clocks run during shift. In ``func`` both controls are 0.

Shift through all 30 chains (50,399 flops) was simulated on the routed netlists of slice 24 and lane 11b with ``make scan-shift-slice`` and passed. Capture is not timed as a mode of its own.

Register ring
-------------

The ring node copies every 16-bit flit from ``ring_in_data`` to ``ring_out_data`` one ``ring_clk`` cycle later, except a request addressed to it (hop count 0). A message is three consecutive flits, and messages are separated by at least one idle cycle. The host must keep exactly one request outstanding on the whole ring and send the next only after the answer to the previous one has come back. In this way an answer never meets another message. Requests to core registers cross into ``core_clk`` by a request and acknowledge handshake through two-flop synchronizers (Interface of niobrara-lmf, Register ring).

Views
-----

``make views BUILD=<folder>`` collects and writes the views into ``<folder>/views`` from the final databases of both levels (``lane/6_final.*`` and ``slice/6_final.*``), the lane's views and the slice's rules. It reads those files as they stand and never rebuilds a stage.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``lmf_lane.gds``, ``lmf_slice.gds``
     - layout, the slice with the lane's layout merged in
   * - ``lmf_lane.odb``, ``lmf_slice.odb``
     - OpenDB databases of both levels
   * - ``lmf_slice.lef``
     - abstract: signal pins at the edges, ``VDD`` and ``VSS`` on the M9 straps, M1 to M6 closed, M7 closed between the reserved tracks, the M8 straps as obstructions
   * - ``lmf_slice_SS.lib``, ``lmf_slice_TT.lib``, ``lmf_slice_FF.lib``
     - timing models in ``func`` mode, each written in a session of its own corner, without driving cells at the inputs
   * - ``lmf_slice_clock_<corner>.txt``
     - mean, minimum and maximum clock arrival at the slice's registers, SRAMs and lane pins, for ``core_clk`` and ``ring_clk``
   * - ``lmf_slice.v``
     - netlist of the slice with the ``lmf_lane`` module
   * - ``lmf_slice_ports.v``
     - port model of ``lmf_slice`` for the chip top
   * - ``lmf_lane_<corner>.spef``, ``lmf_slice_<corner>.spef``
     - parasitics of each level by OpenROAD's extraction with the kit's rules
   * - ``lmf_slice_func.sdc``, ``lmf_slice_shift.sdc``
     - constraints of each mode as plain SDC

The kit's extraction rules hold one RC model, so the three SPEF files of a level are one extraction under three names, and the corners differ only in the cells. The timing models leave out the constraints' driving cells, because ``write_timing_model`` would count a driver into every arc and into the clock insertion. The abstract is read back by OpenROAD and checked against the database: every pin, the closed layers, and the open width over every reserved track. The plain SDC is read back in a session without the project's constraint helpers and must write out unchanged. The port model must carry exactly the signal pins of the abstract.

The port delays of the plain SDC are referenced to register clock pins that the constraints choose on the extracted slice at SS.

Open items
----------

The open items (the pending list, with slice sign-off run 17) are:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - Lane utilization
     - 58.0% after routing against 52% within 4 points, at the outline fixed at the freeze
     - ``make targets`` on lane 11b and slice 24
   * - Flat timing
     - setup and hold met at SS and FF; 2 pins inside lane 1 over the slew limit at SS (427.5 ps against 320 ps on ``u_lane1/hold12359/A`` behind ``rowpos_tready``, 400.3 ps behind ``cfg_role[0]``); sign-off through the lane's timing model meets slew
     - ``make flat-sta`` on lane 11b and slice 24
   * - Compliance
     - clock trunk wire below its layers: lane 89 runs, slice 183 runs
     - ``make compliance`` on lane 11b and slice 24 (runs/compliance.rpt)
   * - Chip share of the static drop
     - the chip's drop to the M9 pins has no budget in the plan
     - not set
   * - Shift-mode timing model
     - the Liberty views cover ``func`` only; shift timing at the chip needs the netlist, SPEF and ``lmf_slice_shift.sdc``
     - not written
