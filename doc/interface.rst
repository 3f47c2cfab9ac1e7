Interface of niobrara-lmf
=========================

This manual gives what is seen at the ports and registers of the slice (``lmf_slice``) and of the lane partition (``lmf_lane``). It is complete enough to verify from. ``R`` is ``DECODE_ROWS`` of the package ``lmf_build_pkg``, which the slice and the lanes both read, the rows decoded per lane per cycle (4 to 8). The slice is built and verified at ``R`` = 4. A window is 16,384 consecutive rows of a scan, and window ``w`` holds rows ``16384*w`` to ``16384*w + 16383``. Every bus is little-endian: byte ``i`` of a 256-bit beat is ``tdata[8*i+7:8*i]``.

Slice ports
-----------

All ports except the clocks, resets, ring and test ports are on ``core_clk``. Every ready and valid output is low while its domain's reset is asserted.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Use
   * - ``core_clk``
     - in
     - 1
     - south-west corner
     - core clock, 1.0 GHz
   * - ``ring_clk``
     - in
     - 1
     - south
     - register ring clock, 100 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - south-west corner
     - core domain reset, low active, asynchronous assertion
   * - ``ring_rst_n``
     - in
     - 1
     - south
     - ring domain reset, low active, asynchronous assertion
   * - ``dma{n}_page_tdata``
     - in
     - 256
     - west
     - page stream of lane ``n`` (AXI4-Stream)
   * - ``dma{n}_page_tvalid``, ``dma{n}_page_tready``
     - in, out
     - 1, 1
     - west
     - handshake
   * - ``dma{n}_page_tlast``
     - in
     - 1
     - west
     - last beat of a page
   * - ``dma{n}_page_tuser``
     - in
     - 5
     - west
     - bit 0 marks the first beat of a page, bits 4:1 carry its scan number
   * - ``dma{n}_pidx_tdata``
     - in
     - 128
     - west
     - page-index entry (table below)
   * - ``dma{n}_pidx_tvalid``, ``dma{n}_pidx_tready``
     - in, out
     - 1, 1
     - west
     - handshake
   * - ``dma{n}_fetch_tdata``
     - out
     - 33
     - west
     - bits 31:0 page id, bit 32 is 1 for fetch and 0 for skip
   * - ``dma{n}_fetch_tvalid``, ``dma{n}_fetch_tready``
     - out, in
     - 1, 1
     - west
     - handshake
   * - ``bf_load_tdata``
     - in
     - 256
     - north
     - one filter block per beat, in block order
   * - ``bf_load_tvalid``, ``bf_load_tready``, ``bf_load_tlast``
     - in, out, in
     - 1, 1, 1
     - north
     - handshake and the load's last beat
   * - ``op{n}_surv_tdata``
     - out
     - 256
     - east
     - survivors of lane ``n``
   * - ``op{n}_surv_tkeep``
     - out
     - 32
     - east
     - byte enables, set in whole slots from slot 0 upwards
   * - ``op{n}_surv_tlast``, ``op{n}_surv_tvalid``, ``op{n}_surv_tready``
     - out, out, in
     - 1, 1, 1
     - east
     - window end and handshake
   * - ``op_rowpos_tdata``
     - out
     - 128
     - east
     - eight 16-bit row offsets within the window
   * - ``op_rowpos_tkeep``
     - out
     - 16
     - east
     - byte enables, two for each offset
   * - ``op_rowpos_tlast``, ``op_rowpos_tvalid``, ``op_rowpos_tready``
     - out, out, in
     - 1, 1, 1
     - east
     - window end and handshake
   * - ``ring_in_data``, ``ring_in_valid``
     - in
     - 16, 1
     - south
     - ring flits from the previous node, on ``ring_clk``
   * - ``ring_out_data``, ``ring_out_valid``
     - out
     - 16, 1
     - south
     - ring flits to the next node, on ``ring_clk``
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - south
     - scan shift enable and test mode, both 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 30, 30
     - south
     - scan chains, bits 6n to 6n+5 through lane n, bits 24 to 28 on the top's ``core_clk`` flops, bit 29 on its ``ring_clk`` flops

Page-index entry
----------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - ``first_row``
     - row number of the page's first row in the scan (ignored for dictionary pages)
   * - 63:32
     - ``row_count``
     - rows in the page, or entries in a dictionary page, at least 1
   * - 95:64
     - ``page_id``
     - returned with the answer
   * - 98:96
     - ``encoding``
     - 0 plain 32-bit, 1 plain 64-bit, 2 dictionary of 32-bit values, 3 dictionary of 64-bit values, 4 RLE/bit-packed dictionary codes, 5 to 7 reserved
   * - 103:99
     - ``bit_width_m1``
     - code width minus one (0 to 31), for encoding 4 only
   * - 104
     - ``last``
     - the last entry of the scan for this lane
   * - 108:105
     - ``scan_id``
     - scan number, which must equal the configured ``SCAN_ID``
   * - 127:109
     - reserved
     - written 0, ignored

The pages of one lane's column are in increasing row order and together cover rows 0 to the scan's last row without gap or overlap. Dictionary pages may come anywhere in the sequence, and take no rows.

Page-index handling
-------------------

A lane accepts entries only while the filter is scanning and its role is key or value. An entry whose ``scan_id`` differs from ``SCAN_ID`` is dropped with no answer and counted in ``STATUS.stale``. Every accepted entry gets exactly one answer on the fetch stream, in entry order. Answers still held by ``fetch_tready`` when a scan ends are sent before any answer of the next scan, whatever the lane's new role.

.. list-table::
   :header-rows: 1

   * - Role
     - Encoding
     - Answer
   * - key
     - any of 0 to 4
     - fetch, at once
   * - value
     - 0, 1, 4
     - fetch as soon as a complete window shows a survivor in the page's rows, skip once every window of the page is complete and shows none
   * - value
     - 2, 3
     - skip, at once
   * - any
     - 5 to 7
     - skip, and ``STATUS.error`` is set. In a key lane the page's rows pass (selection bit 1).

A fetch answer waits while four fetched pages of the lane are not yet fully decoded. The DMA sends the fetched pages on the page stream in the order of the fetch answers. A page starts at a beat boundary with ``tuser[0]`` set and ends with ``tlast``. A lane drops page beats until one arrives with ``tuser[0]`` set and ``tuser[4:1]`` equal to ``SCAN_ID``, and drops every page whose first beat carries another scan number. After a core reset the lane therefore accepts nothing from an earlier scan.

Page encodings
--------------

A plain 32-bit page holds its values as 4-byte little-endian words from the first byte of its first beat, eight to a beat. A plain 64-bit page holds 8-byte words, four to a beat. The bytes after a plain page's last value, up to ``tlast``, are ignored. Dictionary pages hold their entries in the same two forms.

An RLE page holds dictionary codes of ``bit_width_m1 + 1`` bits in the RLE/bit-packed hybrid form:

- Each run starts with a header, an unsigned LEB128 value of one to five bytes that can begin at any byte of a beat.
- A header with bit 0 clear is a repeated run of ``header >> 1`` rows. The code follows in ``ceil(width / 8)`` bytes, little-endian.
- A header with bit 0 set is a bit-packed run of ``header >> 1`` groups of eight codes. Each group takes ``width`` bytes, and codes are packed from the least significant bit of the first byte upwards.
- Decoding stops when ``row_count`` codes have been taken. Codes beyond that in the last group are ignored, and so are the bytes up to ``tlast``.

A run of zero rows or zero groups is legal and takes no rows. A page whose ``tlast`` comes before ``row_count`` values sets ``STATUS.error``. Such a short page keeps every code whose bits have all arrived, and its remaining rows are taken as the value 0.

Decoded rows
------------

A lane decodes ``R`` rows per cycle from plain 32-bit pages and from RLE pages, and ``R/2`` from plain 64-bit pages. A repeated run takes one cycle for each ``R`` of its rows, whatever the length of its header. Repeated runs of fewer than eight rows with one-byte headers are taken up to four in a cycle while they hold at most eight rows together, and a group that ends inside a page is filled from the next token, so runs of every length keep the lane near ``R`` rows per cycle at ``R`` = 4.

A repeated run in a value lane whose rows all lack a survivor is dropped in one cycle when it lies in one complete window, ends before the window's last row, and the window's summary bits, with the end word that the lane read last, show no survivor. Otherwise a run of 64 rows or fewer is expanded, and a longer one is tested against the selection vector in the SRAM, which takes about 12 cycles. Rows of a fetched page that lie before the page's first possible survivor row (see the page-index checker) are dropped without reading the selection vector.

The plan's throughput figures, from the slice testbench with every west stream valid and every east stream ready (the sign-off bench at ``R`` = 4, ``make bench-rows8`` at ``R`` = 8):

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - ``R`` = 4
     - ``R`` = 8
   * - ``lane_rows_per_cycle``
     - 0.98 ``R``
     - 3.972
     - 6.25 to 7.63 (0.78 to 0.95 ``R``)
   * - ``lane64_rows_per_cycle``
     - 0.98 ``R/2``
     - 1.986
     - 3.941
   * - ``key_rows_per_cycle``
     - 0.75 ``R``
     - 3.899
     - 5.44 to 6.79

``R`` = 4 meets every goal. ``R`` = 8 misses the goals of ``lane_rows_per_cycle`` (0.78 to 0.95 ``R``, by the key column's coding) and ``key_rows_per_cycle`` (5.4 to 6.8, lower with value lanes running), and repeated runs shorter than 12 rows give 3.9 to 8.0 rows per cycle there (test ``rates``). The lane is not hardened at 8.

Key lane and filter probe
-------------------------

The key lane hashes every key with an H3 hash to 49 bits. Bits 8:0 are the block index, and bits ``9+5*j+4`` to ``9+5*j`` (``j`` = 0 to 7) give the bit position within 32-bit word ``j`` of the block. Row ``i`` of a matrix is the 49-bit value taken from a 64-bit xorshift generator, started from the seed below and stepped ``i+1`` times (``s ^= s << 13``, ``s ^= s >> 7``, ``s ^= s << 17``, modulo 2^64), then cut to its 49 low bits. The hash is the XOR of the rows whose key bit is set.

.. list-table::
   :header-rows: 1

   * - Matrix
     - Seed
     - Input
   * - A
     - ``0x9E3779B97F4A7C15``
     - bits 31:0 of every key
   * - B
     - ``0xD1B54A32D192ED03``
     - bits 63:32 of a 64-bit key

A key passes when, in its block, bit ``32*j + position_j`` is set for every ``j``. Block ``k`` is beat ``k`` of a filter load and is held in bank ``k[2:0]`` at word ``k[8:3]``.

Plain keys are hashed row by row and probed. For a dictionary-coded key column, each dictionary page's first 256 entries are hashed and probed as dictionary groups, whose results are written to a 256-entry pass table in the key lane. Entries from 256 upwards are not probed. The codes of a following RLE page are then looked up ``R`` at a time. A code below 256 takes its pass-table bit, and a code of 256 or more passes. Codes must be below the dictionary's entry count. After a dictionary page, the key lane holds every code lookup until each dictionary group of that page has returned and been written to the pass table.

Probe groups leave the key lane in row order. A group holds 1 to ``R`` rows of one page and one window, so groups end at page and window boundaries.

.. list-table::
   :header-rows: 1

   * - Kind
     - Code
     - Content
     - Result
   * - rows
     - 0
     - ``count`` hashes
     - a bank read for each, retired as selection bits
   * - dictionary
     - 1
     - ``count`` hashes of dictionary entries, ``offset`` is the first entry's index
     - a bank read for each, retired on the broadcast with ``kind`` 1
   * - resolved
     - 2
     - ``count`` selection bits from the pass table
     - no bank read, retired in row order as selection bits

Each bank queue holds two entries for each row position of a group (8 at R = 4), and an entry is written only by the probe of its row position. A group enters the eight bank queues only when the row position of each of its probes has a free entry in that bank's queue. Each bank reads one entry per cycle, the oldest group first and, within a group, the lowest row position first, so probes of one group to one bank are read in row order. Groups retire in the order they left the lane, one per cycle, once all of their results are back. A group is admitted only while the 16-group reorder buffer has a free slot.

Probe latency is counted from a group leaving the key lane's output register to its selection bits at every lane's input register. It is 7 cycles when no two probes of the group share a bank, every bank queue that the group uses is empty, the reorder buffer is empty and the window rule below does not hold the group.

Broadcast
---------

Each retired group is sent once to all four lanes with its kind, count, window offset and bits. The top also marks the completion of each window on the broadcast. A window is complete when its last row has retired, or when the key lane's group marked last has retired.

The top holds the retirement of the first group of window ``w+1`` until every value lane has released window ``w-1``. A lane holds two windows, in its two SRAMs (window ``w`` in SRAM ``w mod 2``), so this keeps the bits of window ``w-1`` until every value lane has passed them.

Value lanes
-----------

The page-index checker looks at each page's windows in turn. For each complete window that the page reaches, it tests the page's rows in that window with the window's summary bits (one bit for each 64-row word) and the two end words, read from the SRAM. On the first window that shows a survivor it answers fetch, and gives the page's first possible survivor row, the first row of the page in that window. When every window shows none it answers skip.

A value lane releases window ``w`` when the checker and the aligner have both passed its last row. Rows of skipped pages, and rows before a page's first possible survivor row, count as passed. The last window of a scan is released when the lane's last entry has been passed.

The aligner takes the decoded rows of each fetched page, with their row numbers, and reads the selection bit of each row from the SRAM of its window. A page that reaches into a window that is not yet complete waits there. The compactor packs the survivors into beats in row order.

.. list-table::
   :header-rows: 1

   * - Column
     - Survivor slot
     - Slots a beat
   * - plain 32-bit
     - the value
     - 8 of 32 bits
   * - plain 64-bit
     - the value
     - 4 of 64 bits
   * - RLE codes
     - the code, zero-extended to 32 bits
     - 8 of 32 bits

The pages of one value column in a scan must give slots of one width, so plain 64-bit pages are not mixed with plain 32-bit or RLE pages.

The lane configured as row-position source also sends each survivor's row offset within its window (16 bits, zero-extended from 14) on the row-position stream, eight to a beat. A row-position source that is not a value lane sends nothing. Every survivor stream of a value lane, and the row-position stream, ends each window of the scan with ``tlast``, also a window without survivors, which gives one beat with ``tkeep`` all zero and ``tlast`` set. The n-th survivor of every value lane and the n-th row offset are the same row, because all streams are packed from slot 0 and cut only at window ends.

A value lane does not read the selection bits of a dictionary-coded column's dictionary. It answers skip to its dictionary pages and sends codes.

Key and idle lanes
------------------

A key lane fetches every page of encoding 0 to 4, sends probes and sends nothing on its survivor stream. An idle lane accepts no entries and no page beats and sends nothing beyond the fetch answers held from the previous scan.

Filter states
-------------

.. list-table::
   :header-rows: 1

   * - State
     - Code
     - Leaves on
   * - empty
     - 0
     - first accepted load beat, to loading
   * - loading
     - 1
     - ``tlast`` on the 512th beat, to ready; ``tlast`` on any other beat, to empty with ``STATUS.load_error`` set
   * - ready
     - 2
     - first accepted load beat, to loading; a ``SCAN`` command, to scanning
   * - scanning
     - 3
     - end of scan, to ready
   * - (any)
     -
     - core reset, to empty

``bf_load_tready`` is high in the empty, ready and loading states, so a load offered during a scan waits until the scan ends. A 513th beat without ``tlast`` keeps the state loading and is discarded, and its ``tlast`` then ends the load with ``load_error``. A load that starts in the ready state makes the filter unready until it ends.

A scan ends when the key lane's last group has retired and every value lane has sent its last window's ``tlast`` beat on all its streams and released every window. Only then does the state return to ready, so the next scan cannot overwrite a window still in use.

Register ring
-------------

The ring carries 16-bit flits, one per ``ring_clk`` cycle with ``ring_in_valid`` high. A message is three consecutive flits, and messages are separated by at least one idle cycle. The node copies every flit from its input to its output one cycle later, except a request addressed to it.

.. list-table::
   :header-rows: 1

   * - Flit
     - Bits
     - Request
     - Answer
   * - 0
     - 15:14
     - 0 read, 1 write
     - 2 answer
   * - 0
     - 13:8
     - hop count
     - status: 0 done, 1 not ready, 2 refused, 3 bad address
   * - 0
     - 7:0
     - register address
     - register address
   * - 1
     - 15:0
     - write data bits 31:16
     - read data bits 31:16, 0 for a write
   * - 2
     - 15:0
     - write data bits 15:0
     - read data bits 15:0, 0 for a write

A node takes a request whose hop count is 0 and forwards other requests with the hop count one less. Answers are forwarded unchanged. The node that took a request sends its answer on its output when it is ready. The host keeps one request outstanding on the whole ring, and sends the next request only after the answer to the previous one has come back, so an answer never meets another message. A request to a register of the core domain crosses to ``core_clk`` by a request and acknowledge handshake through two-flop synchronizers.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Access
     - Content
   * - 0x00
     - ``ID``
     - read
     - ``0x4C4D0001``
   * - 0x01
     - ``CONFIG``
     - read, write
     - bits 7:0 role of lane ``n`` in bits ``2n+1:2n`` (0 idle, 1 value, 2 key, 3 taken as idle), bits 9:8 row-position source lane, bits 15:12 ``SCAN_ID``
   * - 0x02
     - ``COMMAND``
     - write
     - bit 0 starts a scan. It reads 0, and outside a scan a write with bit 0 clear does nothing and is answered done.
   * - 0x03
     - ``STATUS``
     - read, write 1 to clear bits 4 to 6
     - bits 1:0 filter state, bit 2 scan busy (1 exactly in the scanning state), bit 4 ``load_error``, bit 5 ``error`` (a lane's decode or entry error), bit 6 ``stale``
   * - 0x10 + n
     - ``FETCHED{n}``
     - read
     - pages of lane ``n`` answered fetch in the current or last scan
   * - 0x14 + n
     - ``SKIPPED{n}``
     - read
     - pages of lane ``n`` answered skip
   * - 0x18 + n
     - ``BEATS{n}``
     - read
     - survivor beats sent by lane ``n``, the empty ``tlast`` beats included
   * - 0x20
     - ``PROBES``
     - read
     - probe groups retired
   * - 0x21
     - ``LOADS``
     - read
     - filter loads ended in ready since the last scan start or core reset

A write to ``CONFIG`` or ``COMMAND`` while the filter is scanning is answered refused and changes nothing. A ``SCAN`` command is accepted only in the ready state with exactly one key lane, and otherwise answered refused. A scan start clears every counter, ``LOADS`` included. A write to a read-only register is ignored and answered done. An address outside the table is answered bad address. Bits not listed read 0 and are ignored on writes.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n``
     - Every core register returns to its reset value: filter empty, configuration cleared (every lane idle), counters and status cleared. Every core ready and valid output is low from the assertion until the first ``core_clk`` edge after the release. The ring keeps running. A core register access that is in flight, or that arrives while the core domain is in reset, is answered not ready. An access is in flight until the core side's answer reaches the ring node, two ``ring_clk`` cycles before the answer's first flit unless forwarded flits delay it. ``ID`` is held in the ring domain and is answered during a core reset, and so is an address outside the table. After the release the ring side answers not ready until the core side has seen the old request withdrawn.
   * - ``ring_rst_n``
     - ``ring_out_valid`` is low and ring input is ignored. The core domain keeps running, and an access in flight completes or not in the core domain, with no answer. After the release the node ignores flits until it has seen ``ring_in_valid`` low for one cycle.

Both resets are asserted asynchronously and released synchronously to each clock domain they affect, so a pulse shorter than a clock period has its full effect. The release is the second rising edge of the domain's clock after the reset pin rises. The first transfer can be offered in the first cycle after the release.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - filter load offered during a scan
     - not accepted (``tready`` low) until the scan ends, then loaded
   * - ``SCAN`` command during a load, or while empty
     - refused
   * - ``SCAN`` command and the first beat of a load at one edge
     - the scan starts on the old filter, and the beat is taken and held until the scan ends, when the load goes on
   * - two probes of one group to one bank
     - both queued, read in row order, results retired together
   * - a group whose probes do not fit the bank queues
     - waits whole, later groups wait behind it
   * - selection-vector write and a read of one lane SRAM
     - cannot meet, because the write targets the window being built and reads target complete windows
   * - checker, run expander and aligner reads of one lane SRAM
     - served one per cycle, aligner first, then run expander, then checker. The order changes no result.
   * - ring access to a core register against a core reset
     - answered not ready, with no effect on core registers after the reset
   * - ``CONFIG`` write during a scan
     - refused

Lane partition ports
--------------------

``lmf_lane`` has the page, page-index, fetch and survivor ports of the slice without the ``dma{n}_`` and ``op{n}_`` prefixes, and the ports below. Every input and output is registered inside the lane. ``cfg_*`` are registered once on entry, so a lane starts one cycle after ``cfg_start``. ``core_rst_n`` of the lane is a copy of the top's synchronized core reset, one cycle later, from a register beside the lane. The lane takes it through one local register, so its state is cleared, and its ready and valid outputs are low, from the second cycle of a reset until the first cycle after its release. The slice's ports are gated by the top's synchronized reset at once.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Use
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1, 1
     - clock and synchronized reset
   * - ``rowpos_tdata``, ``rowpos_tkeep``, ``rowpos_tlast``, ``rowpos_tvalid``, ``rowpos_tready``
     - out, out, out, out, in
     - 128, 16, 1, 1, 1
     - row positions, sent only by the row-position source
   * - ``probe_valid``, ``probe_ready``
     - out, in
     - 1, 1
     - probe group handshake
   * - ``probe_kind``, ``probe_count``, ``probe_offset``, ``probe_last``
     - out
     - 2, 4, 14, 1
     - group kind, rows (1 to R), window offset of the first row (or dictionary index), last group of the scan
   * - ``probe_hash``
     - out
     - 49*R
     - hash of row ``i`` in bits ``49*i+48:49*i``
   * - ``probe_bits``
     - out
     - R
     - selection bits of a resolved group
   * - ``sel_valid``, ``sel_kind``, ``sel_count``, ``sel_offset``, ``sel_bits``
     - in
     - 1, 1, 4, 14, R
     - a retired group on the broadcast
   * - ``sel_done``, ``sel_last``
     - in
     - 1, 1
     - the current window is complete, and it is the scan's last
   * - ``cfg_role``, ``cfg_rowpos``, ``cfg_scan_id``, ``cfg_start``
     - in
     - 2, 1, 4, 1
     - role, row-position source, scan number, one-cycle scan start
   * - ``stat_release``, ``stat_done``, ``stat_error``
     - out
     - 1, 1, 1
     - a window released (one cycle), scan finished in this lane, error seen
   * - ``stat_fetch``, ``stat_skip``, ``stat_beat``, ``stat_stale``
     - out
     - 1, 1, 1, 1
     - one cycle for each answer, survivor beat and dropped entry
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 6, 6
     - scan
