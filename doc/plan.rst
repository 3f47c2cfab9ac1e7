niobrara-lmf plan
=================

niobrara-lmf is one scan slice of a data-analytics accelerator with 16 slices per die. It drops rows of a columnar scan before they are materialized. One lane decodes the key column, hashes every key and probes a split-block Bloom filter that the hash-build neighbor has loaded. The probe results form a selection vector of one bit per row, which is broadcast to all four lanes. The other lanes use it to skip pages with no survivors, to drop runs with no survivors, and to send only the surviving values with their row positions to the operator array. The slice is built in ASAP7 at 1.0 GHz from SystemVerilog, through the project's own OpenROAD Tcl stages.

Ports, formats, registers and the behaviour seen at them are specified in the interface manual (``doc/interface.rst``). This document gives the structure, the sizes and the margins behind them.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Signal layers
     - Planned cells
     - Macros
   * - lane (hardened partition)
     - ``lmf_lane``
     - ``u_lane0`` (north) to ``u_lane3`` (south)
     - M1 to M6
     - 26,000
     - 2 x ``fakeram_256x64``
   * - slice (top)
     - ``lmf_slice``
     -
     - M1 to M7, power on M8 and M9
     - 17,000 own
     - 8 x ``fakeram7_64x256``, 4 lanes

The sign-off configurations are ``signoff/lane.toml`` and ``signoff/slice.toml``. The modes are ``func`` and ``shift``, and the clocks are ``core_clk`` and ``ring_clk``. ``DECODE_ROWS`` (R), the rows decoded per lane per cycle, is the only sizing parameter. It is set once in the package ``lmf_build_pkg``, which both levels read, and is built at 4 (see Sizing).

Sizing
------

The architecture planned 26,000 cells a lane and 17,000 for the top's own logic at R = 8, about 121,000 in all. Both levels were counted at their first synthesis (``make synth-lane`` and ``make synth-slice``, Yosys with the LVT slow-corner libraries, before scan and repair), and R was then set to come nearest that total.

.. list-table::
   :header-rows: 1

   * - R
     - Lane cells
     - Lane flops
     - Top own cells
     - Slice total
   * - 8
     - 71,797
     - 11,079
     - 58,545
     - 345,733
   * - 4
     - 59,294
     - 9,334
     - 42,988
     - 280,164

R = 4 is the lowest value allowed and the nearest to 121,000, so the slice is built at 4, and every throughput goal scales with it. The total stays about 2.3 times the plan at R = 4, because much of a lane is sized by the 256-bit stream and the 256-word window rather than by R. Of the lane's 9,334 flops at R = 4, the bit-unpacker holds 1,890, the aligner's group queue 1,393, the page-index checker and the selection-vector store with their window summaries 1,580, and the survivor and row-position stream stages about 1,350. The counts are within the ceilings of the specification's size check (1.5 times the planned cells of each level: 78,000 a lane and 51,000 for the top).

Lane port budgets
-----------------

Every lane port except the static configuration meets a register on the other side of the lane edge, in the top's west or east strip. The period of 1,000 ps is shared out 60% to the top and 40% to the lane, because a top path also crosses the top column and a lane path starts or ends next to the lane's own edge. The lane's budgets, which its own constraints and sign-off configuration hold, follow from that split and from the slice's port budgets.

.. list-table::
   :header-rows: 1

   * - Lane ports
     - Input delay (ps)
     - Output delay (ps)
     - Derivation
   * - every registered input and every output
     - 600
     - 600
     - the top's 60% share of the period
   * - ``fetch_tready``
     - 450
     -
     - the slice's 400 ps west budget and 50 ps through the top's ready gating
   * - ``surv_tready``, ``rowpos_tready``
     - 650
     -
     - the slice's 500 ps east budget and 150 ps through the east output stage
   * - ``core_rst_n``
     - 300
     -
     - the synchronized reset gates the lane's ready and valid outputs after their registers, so it must leave room for the lane's output path and the top's
   * - every port in ``shift`` mode
     - 4,000
     - 4,000
     - 40% of the 10 ns shift period, as at the slice's ports

Each lane port is driven by a ``BUFx4_ASAP7_75t_R`` and loaded with 4 fF in the lane's own timing, as at the slice's ports.

Windows
-------

A scan proceeds in windows of 16,384 rows. While the key lane builds the selection vector of window w, the value lanes materialize window w-1. Each lane has two 256x64 SRAMs, and each holds one window (256 words of 64 bits), so the pair is a ping-pong buffer. The window rules are:

1. The key lane builds window w+1 in the buffer of window w-1 once every value lane has released window w-1. The top enforces this by holding the retirement of window w+1's first group.
2. A value lane releases a window when its page-index checker and its aligner have both passed the window's last row. Rows that the checker has found to hold no survivor count as passed.
3. A value lane starts a page as soon as the window of its first row is complete, and waits at each window boundary inside the page until the next window is complete.
4. The page-index checker answers fetch as soon as a complete window shows a survivor in the page and the lane has room for another fetched page (Interface of niobrara-lmf, Page-index handling), and skip when every window of the page is complete and shows none.
5. With each fetched page, the checker gives the first row at which a survivor can lie. Rows before it are dropped without reading the selection vector, because their window may already hold newer bits.

A value lane can only wait for the window that the key lane is building, and the key lane can only wait for the window behind it, so the pipeline cannot deadlock for any page length. A page can be longer than a window. The scan ends only when every value lane has released the last window and sent its last ``tlast`` beats, so the next scan cannot overwrite a window that is still being read.

Lane units
----------

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules
     - Function
   * - Page input
     - ``lmf_page_in``
     - input register of the page stream, scan-number filter
   * - Bit-unpacker
     - ``lmf_unpack`` and its parts
     - plain 32-bit (R a cycle), plain 64-bit (R/2), RLE/bit-packed codes of 1 to 32 bits
   * - Run expander
     - ``lmf_run_expand``
     - expands repeated runs, drops runs with no survivor in one cycle, splits groups at window boundaries
   * - Page-index checker
     - ``lmf_pidx_check``
     - fetch or skip from the summary bits and the two end words
   * - Selection-vector store
     - ``lmf_sv_store``
     - packs the broadcast bits into 64-bit words and keeps one summary bit per word
   * - Aligner and compactor
     - ``lmf_align``, ``lmf_compact``
     - reads the bit of each decoded row and packs the survivors with their window offsets
   * - Hash and pass table
     - ``lmf_hash``, ``lmf_pass_table``
     - H3 hash to a 9-bit block and eight 5-bit positions, 256-entry pass table for dictionary-coded keys

Top units
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - Probe crossbar and bank queues
     - selects the key lane's probe bus, enters each group into eight bank queues (two entries for each row position of a group) in one cycle or not at all
   * - Filter banks and bit test
     - each bank reads one 256-bit block a cycle and tests one bit in each 32-bit word
   * - Reorder buffer
     - 16 groups, retired in row order one a cycle
   * - Broadcast
     - one register stage to all four lanes
   * - Filter loader
     - 512 beats a load, only between scans
   * - Ring node
     - a node of the register ring on ``ring_clk``, with a request and acknowledge handshake into the core domain

A cycle model of the queue scheme (uniform random keys, R = 8, four cycles from bank read to retirement) gives 6.2 to 6.4 probed rows per cycle with 8 groups in flight and 6.7 with 16, so the reorder buffer holds 16 groups. A queue must hold at least R entries, since a group of R probes to one bank could otherwise never enter.

The filter follows the query of a split-block Bloom filter: hashed bit positions, with a false-positive rate set by the bits per key (Alfaro, Carballo and Núñez, "Analysis and design of FPGA-based hardware accelerators oriented to security applications in IoT", section II). Their counting form is not used, because the hash-build neighbor builds the filters and the slice only reads them.

Probe latency
-------------

The specification allows at most 7 cycles from a key leaving the lane's output register to its selection bit at every lane's input register, without bank conflicts.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
   * - 0
     - lane probe output register
   * - 1
     - crossbar input register, after the 4:1 lane select
   * - 2
     - bank queue entry (an empty queue passes its new entry straight on)
   * - 3
     - SRAM address and enable sampled
   * - 4
     - bit-test result register beside the bank
   * - 5
     - reorder buffer slot
   * - 6
     - broadcast register
   * - 7
     - lane selection input register

An assertion in ``lmf_slice`` checks this count on every group that meets empty queues, an empty reorder buffer and no window hold.

Throughput
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Goal
   * - ``decode_rows``
     - every run
     - the build's R
   * - ``lane_rows_per_cycle``
     - a dictionary-coded key column and three value lanes on plain 32-bit pages
     - at least 0.98 R
   * - ``lane64_rows_per_cycle``
     - value lanes on plain 64-bit pages
     - at least 0.98 R/2
   * - ``key_rows_per_cycle``
     - the key lane on plain 32-bit random keys
     - at least 0.75 R

Floorplan
---------

The die is a rectangle with an aspect ratio of 1.3, taller (north to south) than wide. The four lanes are stacked on the west side, lane 0 at the north, with channels of at most 12 um between them. Each lane touches a strip along the west edge where the slice's port buffers stand, so the scan DMA streams reach their lanes directly. A column on the east side holds the top. All four lanes abut it, so the probe buses and the broadcast stay short for any choice of key lane, and the survivor streams leave through it to the east edge. From west to east the column holds a strip of crossbar input registers, lane select, broadcast drivers and survivor repeaters, the west SRAM column (MY), a middle strip for the bank queues and bit tests, the east SRAM column (R0) and a strip of east port buffers. Only the selected probe bus crosses the west SRAM column. Each SRAM column is split into two pairs by a gap at mid-height, so that M2 and M4 can cross it. The two SRAMs of a pair stand 0.96 um apart, because the router cannot reach a pin at the corner where two abutted SRAMs meet without breaking the M4 spacing to the other SRAM. The survivor and row-position outputs leave the east edge north and south of the east SRAM column, not behind it: a pin there could be driven only from west of the column, over up to 150 um of wire with no room for a buffer. Lanes 0 and 1 send their survivors north of the column, lanes 2 and 3 and the row positions south of it, and the floorplan check fails any output pin that has an SRAM less than 10 um in front of it. Over each lane M6 is closed to the top's wires and M7 is open for nets that cross the lane, except for a 2 um strip along the lane's east edge, where a vertical run over the lane would have to step down into the lane to reach the cells and pins beside the edge.

The lane's size follows from its placed content. At the first placement the lane's cells, with every flop counted as its scan twin, cover 8,262 um2 and its two SRAMs 1,405 um2, so 52% utilization and a 1.2% share of taps give a core of 19,029 um2. The plan's 130 um by 75 um lane gives the aspect ratio, so the core is 181.4 um by 105.3 um, and the die with its 0.54 um margin is 182.5 um by 106.4 um. The height also has to take an SRAM (42 um) and ten rows below it, which it does with room to spare. Placement and repair end at 50% of the core.

The slice's height is the south strip for the clock trunk (10 um), four lanes, three 10 um channels and a north strip of 4 um. The floorplan needs 331.0 um of width: the 6 um west strip, a lane, and a top column of 142.5 um (a 30 um west strip, two SRAM columns of 33.25 um, a 40 um middle strip and a 6 um east strip). The column's west strip carries the buses of all four lanes north and south to the gap between the SRAM pairs, and at 12 um its vertical tracks ran out beside lanes 1 and 2, so it is 30 um wide. The aspect ratio of 1.3 asks for more than that, so it sets the width, rounded up to a multiple of 1.728 um (which the site, M4 and M7 pitches divide), and the height is rounded to whole row pairs. The width left over widens the middle strip of the column. ``flow/slice/floorplan.tcl`` computes these sizes from the lane's abstract.

Inside a lane, the page stream enters at the west edge and survivors leave at the east edge. The two SRAMs stand flush with the lane's north edge near its middle, with their pins facing the aligner. Probe, broadcast and configuration pins are on the east edge.

RTL freeze
----------

The RTL is frozen at commit 26b1634. A later change to it needs a reason from a report, a review or a failing test, and is recorded with that reason in ``runs/``.

The outline was set at the freeze from the lane at 52% utilization and from the top column, and it is fixed. The lane's utilization follows its cells (``make targets``).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Lane die (core at 52% of the frozen RTL's cells and SRAMs)
     - 182.52 um by 106.38 um
   * - Slice height needed (10 + 4 x 106.38 + 3 x 10 + 4)
     - 469.52 um
   * - Slice width needed (6 + 182.52 + 124.5)
     - 313.02 um
   * - Width for an aspect ratio of 1.3 (469.52 / 1.3, rounded up to 1.728 um)
     - 362.88 um
   * - Height (362.88 x 1.3, rounded to 0.54 um)
     - 471.96 um
   * - Slice die, west to east by south to north
     - 362.88 um by 471.96 um, aspect ratio 1.301

The west and east edges are the long ones. The top column is 362.88 - 6 - 182.52 = 174.36 um wide, which leaves the middle strip 89.86 um instead of 40 um with the 12 um west strip of the freeze, and 71.86 um with the present 30 um strip. The outline does not change with the strip.

Clock
-----

``core_clk`` enters at the south-west corner. The top trunk runs east in the strip south of lane 3 and then north to the middle of the lanes' span, in the channel between lanes 1 and 2. From there an H with equal M7 legs drives a buffer in each lane's channel, which drives the clock pin at the middle of the lane's south edge. A spine fed from one end would put lane 0 about 100 ps after lane 3, which the skew limit cannot absorb. A second buffer at the same center point, on the same trunk net, feeds the top column's registers and SRAMs and the west strip, so that the buffer that drives the H's legs drives nothing else and both legs see the same load. The trunks are on M6 and M7 at the top and on M5 and M6 inside a lane. The top's own sinks are balanced to the lanes' registers. ``ring_clk`` feeds the ring node alone.

Clock budget
~~~~~~~~~~~~

``core_clk`` is budgeted flat, over every register of the slice with the lanes' registers included. The top takes the clock from the south-west port to the four lane pins, the lane's own tree adds its insertion delay behind each pin, and the top column's registers, gate copies and SRAMs are balanced to the mean arrival of the lanes' registers. The limits are 600 ps of insertion delay and 100 ps of skew at SS, TT and FF, with every register on a port path within 50 ps of the clock's mean. The lane's own spread (about 50 ps at SS) is fixed by the lane, so the column is held to 40 ps either side of the lanes' mean, which leaves at least 10 ps of the skew limit and keeps the port registers inside their window. The figures below are the budget at SS with the values reached by slice 13 at the tree stage beside it. Those rest on wires estimated from placement and on the lane's Liberty views, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Segment
     - Budget at SS (ps)
     - Reached at SS (ps)
     - Reached at TT (ps)
     - Reached at FF (ps)
   * - Port to lane clock pin
     - 360 at most, pins within 10
     - 345 to 352
     - 283 to 290
     - 247 to 253
   * - Inside a lane, pin to registers
     - 170 to 225
     - 174 to 224 (mean 205)
     - 128 to 171 (mean 151)
     - 102 to 142 (mean 121)
   * - Lane registers
     - 585 at most
     - 519 to 576 (mean 553)
     - 411 to 461 (mean 438)
     - 349 to 395 (mean 371)
   * - Column registers against the lanes' mean
     - within 40
     - -25 to +38
     - -13 to +39
     - -11 to +39
   * - Flat insertion delay and skew
     - 600, 100
     - 591, 72
     - 477, 65
     - 410, 61

Power
-----

A lane has M1 and M2 rails with M5 and M6 straps, and its supply pins are its M6 straps. The top has its own rails and straps in the column and strips, and an M8 and M9 mesh over the whole die, with vias to the lanes' M6 straps. The M8 straps lie over every other band of M6 straps, so that the stacks between them keep the 1 um spacing that M8 asks of a small pad beside a long strap. M7 carries only via landings for power, off the reserved tracks. The slice's supply pins are its M9 straps. The 2% static drop of each rail is shared out as 0.5% inside a lane and 1.5% in the top, because the two drops add. IR analysis takes 1.2 mW for each 256x64 SRAM and 2.5 mW for each 64x256 SRAM.

Rules of the product
--------------------

A rule script reads the installed kit at build time and writes, for each level, the cells with five or more signal pins (padded by one placement site on each side), the layer range of clock trunks, and the reserved M7 tracks (one in four over the whole outline, as routing blockages that the grid's vias also keep clear of). A compliance script reads the routed databases and reports trunk wire below its layers outside pin access, unpadded listed cells and shapes on reserved tracks.

Trunk metal may leave the trunk layers only for pin access. A clock pin of a standard cell is on M1 and a port pin on its own layer, so a trunk reaches it through a drop of vias and short landing wires on the layers between. Such a drop is allowed where it connects to a pin of its own net (the driving buffer, clock gate or port, or a load) down to that pin's layer, and where no shape of it reaches more than 0.5 um beyond the pin's outline. The distance covers the via stack from M5 and the short jogs from a trunk track to an access point on the pin. Metal below the trunk layers that joins no pin, or that reaches further than 0.5 um from the pin it joins, is a violation, and each connected group of it is counted once with its wire length. The compliance script applies exactly this test (``PIN_ACCESS_UM`` in ``flow/check/compliance.py``).

Test
----

Full scan with synchronous resets throughout, except the reset synchronizers. Plain flops are mapped to a flop with a scan twin and swapped by an OpenDB script, since the flow's scan replacement fails on this kit. Chains are stitched by location, one clock domain per chain, at most 2,000 flops each: six in each lane (about 10,000 flops) and six in the top (five on ``core_clk``, one on ``ring_clk``). The slice's scan ports stand on its south edge east of the lanes, and each chain that the RTL runs through a lane begins on the top flop nearest its ``scan_in`` port and ends on the top flop nearest its ``scan_out`` port, so that in ``func`` mode each port's 500 ps budget ends or starts at a register beside the port and the wire to the lane has a whole cycle. Clock gates are ``ICGx1_ASAP7_75t_R`` with their test enable on ``scan_en``. In ``func`` mode ``scan_en`` and ``test_mode`` are 0, and in ``shift`` mode both are 1 and both clocks run at 100 MHz.
