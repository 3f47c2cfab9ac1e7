Design review
=============

The plan was reviewed against the requirements before design work, by working concrete cases through it: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. A second reading of the plan added cases R15 to R19. Each finding below names its failing case, the fix now in the specification, and the bench run or flow run that covers it. Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A page must wait for every window it covers, so a 20,000-row page over windows 4 to 6 deadlocks against the release of window 4. Pages offset from windows halve the rate.
     - serious
     - Window rules 1 to 5 of the plan: a page starts on the window of its first row and waits at each boundary, a window is released when checker and aligner have passed it, and rows before the first possible survivor are dropped unread.
     - ``windows``: a page over windows 4 to 6 and pages offset by one row, with the ``windows_lane_rows_per_cycle`` figure
   * - R2
     - With a dictionary-coded key column, nothing fills the pass table and resolved bits have no path to the value lanes, so windows never complete.
     - serious
     - Groups carry a kind (rows, dictionary, resolved). Dictionary results return on the broadcast and fill the pass table, and resolved groups keep their place in the reorder buffer without a bank read.
     - ``workload``, ``lane64``, ``dictkey``: dictionary-coded key columns, codes of 256 and above
   * - R3
     - 16-bit row offsets carry no window, so offsets of two windows read as one, and a window without survivors leaves no trace.
     - serious
     - ``tlast`` ends each window on every survivor stream and the row-position stream, and a window without survivors gives one beat with ``tkeep`` zero.
     - every run: window ends checked on every survivor stream and the row-position stream; ``windows`` has a window without survivors
   * - R4
     - A filter load accepted whenever no probe is outstanding replaces the filter during a key-lane stall under east back-pressure.
     - serious
     - Four filter states from one register. Loads are accepted only between scans, and a scan starts only on a ready filter.
     - ``filter``: a load offered during a scan under long east back-pressure
   * - R5
     - The last window of a scan never completes when the row count is not a multiple of the window.
     - serious
     - Page-index entries carry a last flag, and the top completes the partial window when the key lane's last group retires.
     - ``keys``, ``windows``, ``dictkey``, ``rle``: scans of 9,619, 100,003, 40,000 and 48,011 rows
   * - R6
     - A transfer cut by a reset of one domain resumes mid-way: a filter load, a page or a ring message.
     - serious
     - A load is valid only with ``tlast`` on its 512th beat, page beats are dropped until a marked first beat, and the ring node ignores flits until ``ring_in_valid`` has been low for a cycle.
     - ``filter`` (short and overlong loads), ``resets`` (a load cut after 300 beats, a page cut mid-way, a ring message cut and a request in the first cycle after the release)
   * - R7
     - A synchronous reset leaves a ready or valid output high until the next edge, and a register behind a closed clock gate keeps its value through reset.
     - serious
     - Every ready and valid output is ANDed after its register with the synchronized reset, and every clock gate opens during reset.
     - ``resets``: no ready or valid during each reset; every run at the power-on reset. The four-state simulation is not built yet.
   * - R8
     - A bank queue shallower than R can never take a group whose probes all go to one bank.
     - serious
     - Queue depth 8, at least R.
     - ``keys``: every probe of a group on one bank (``same_bank_rows_per_cycle``)
   * - R9
     - The 8-way queue write select makes the top about 24,000 cells, more than the planned middle strip can hold.
     - serious
     - Middle strip widened to about 40 um, crossbar input moved to a west strip, both levels counted at the first synthesis.
     - first synthesis counts (``make synth-lane``, ``make synth-slice``); placed utilization of the top column not measured yet
   * - R10
     - A clock spine fed from the south puts lane 0 80 to 120 ps after lane 3.
     - serious
     - Trunk to the middle of the lanes' span, then an H with equal legs to the four lane clock pins.
     - flat insertion and skew over every register and SRAM (``make clock-tree``) on the routed slice: the lane pins were clocked within 8 ps of each other at the tree stage, but flat insertion at SS reaches 755.7 ps and skew 303.8 ps, so the case is not closed
   * - R11
     - Eight groups in flight give 6.2 to 6.4 probed rows per cycle, close to the goal of 6.
     - minor
     - Reorder buffer of 16 groups.
     - ``keys``: ``key_rows_per_cycle`` against the goal of 0.75 R
   * - R12
     - A column of repeated plain keys sends whole groups to one bank and falls to 1 row per cycle.
     - minor
     - Accepted. The rate on repeated keys is recorded.
     - ``keys``: ``repeated_key_rows_per_cycle`` recorded
   * - R13
     - Probe buses of lanes 1 and 2 crossing the west SRAM column only on M6 would take 73% of M6 there.
     - minor
     - Only the selected probe bus crosses, each SRAM column is split by a gap for M2 and M4, and M6 straps are kept off the SRAMs.
     - global route of the slice (slice run 11 in ``runs/index.rst``): 6,952 gcells overflow, most of them on M3 over the lanes and at the crossing of the west SRAM column, so the fix is not yet enough
   * - R14
     - A short core reset pulse can fall between ``ring_clk`` edges, and a ring request in flight can complete after the reset.
     - minor
     - The core reset has a synchronizer in the ring domain too, and a request in flight is answered not ready.
     - ``resets``: a 0.35 ns core reset between ring edges; ``make register-race``: a write waiting in ``START`` across a 3 ns core reset, with the node's synchronized samples of the reset, ``armed`` and ``acknowledge`` held high
   * - R15
     - The next scan can start while value lanes still read the last window of the previous one, because the filter could leave scanning after the last probe.
     - serious
     - Scanning ends only when every value lane has released every window and sent its last ``tlast`` beats. ``STATUS`` shows it, and ``SCAN`` and ``CONFIG`` writes are refused before.
     - ``ring``: ``scan_handover`` starts the next scan at the first STATUS that allows it, after a long east hold
   * - R16
     - Codes of a data page straight after its dictionary page can read pass-table entries whose probe results have not yet returned, and so drop rows whose keys are in the filter.
     - serious
     - The key lane holds code lookups until every dictionary group of the page has returned and been written.
     - ``dictkey``: ``codes_after_dictionary``, a code page offered in the cycle after its dictionary's last beat, with the last dictionary groups on one bank
   * - R17
     - After a core reset, a lane takes the next marked page of the old scan as the first page of the new one.
     - serious
     - Page-index entries and first page beats carry a scan number, and the lane drops those of any other number.
     - ``resets``: ``reset_mid_page``, a core reset halfway through a page with later pages and entries of the old scan still queued
   * - R18
     - A ring answer needs more than the one idle cycle between messages, so it can collide with the next message on a ring without back-pressure.
     - serious
     - One request outstanding on the whole ring: the host sends the next request only after the answer has returned.
     - every run: the bench's ring host asserts that no message starts before the previous answer has returned
   * - R19
     - After a short core reset, the core side can still see the old request through its synchronizer and perform a write that was answered not ready.
     - serious
     - After a core reset the core side takes no request until it has seen the old one withdrawn, and the ring side answers not ready until then.
     - ``resets``: ``short_reset_during_write``, a 2 ns core reset swept over five ring edges after a role write
