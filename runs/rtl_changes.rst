Changes after the RTL freeze
============================

The RTL was frozen at commit 26b1634. Each later change and its reason:

.. list-table::
   :header-rows: 1

   * - Commit
     - File
     - Change
     - Reason
   * - f820e5f
     - ``rtl/lmf_filter_loader.sv``
     - The beat registers' clock gate is enabled by the registered ready (``ready_q``) instead of the accepted beat (``load_tvalid & ready_q``). The registers now load in every ready cycle, and a beat is still written from them in the cycle after it is accepted.
     - Slice sign-off run 1, slack: setup -340 ps at SS from ``bf_load_tvalid`` (450 ps of input budget) to the enables of the copies of ``u_loader.u_beat_gate``, which are clocked ahead of the registers.
   * - f820e5f
     - ``tb/lmf_slice_tb.sv`` (testbench)
     - The design's assertions are held off with ``$assertoff`` from time 0 until the reset has been low for three ring cycles, and judge everything from the reset's release on.
     - Slice sign-off run 1, gatesim: from a random start (seed 3) the assertion in ``lmf_sv_ram`` fired in lane 0 before the first reset had reached the lane's reset register. ``signoff run signoff/slice.toml --only gatesim`` on the same routed slice then passed all 20 runs.
   * - 32846c5
     - ``rtl/lmf_run_expand.sv``
     - A pending drop group is sent as soon as its rows end on a window boundary (one new register, ``pend_edge``). Before, every drop of a token merged into one pending group, which was sent only at the page end or ahead of the next value group. Values, row positions and their order are unchanged, and so is every group the aligner and the release see, except that a run without survivors now reaches them as one drop group per window.
     - Scan hang (runs/mutants.rst): while the group was pending, the lane's passed row stayed at the end of its last sent group, so the lane could not release the window before a run with no survivor for more than a window, and the top held the run's second window. Case ``run_hang`` stopped at the bench's limit of 80,000 cycles with 110 survivor beats due (``make bench-misses``). With the change it passes in 21,070 cycles, and ``run_short`` takes 21,061 cycles (21,072 before).
   * - 32846c5
     - ``tb/lmf_slice_tb.sv``, ``tb/make_cases.py`` (testbench)
     - ``test=rle`` runs three more scans from ``tb/cases``: ``run_short``, ``run_edge`` (the run ends on the last row of window 2) and ``run_hang``. The cases moved from ``tb/misses``, and ``make bench-misses`` was removed with them.
     - The hang is tested by the sign-off bench at both levels.
   * - 5fc6629
     - ``rtl/lmf_release.sv``, ``rtl/lmf_pidx_check.sv``, ``rtl/lmf_unpack.sv``, ``rtl/lmf_lane.sv``
     - A lane closes a window only once its own count of complete windows has passed it (``close_limit`` is the smaller of the old limit, now registered as ``close_target``, and ``complete_count``). A key lane's entry of encoding 5 to 7 is queued as a descriptor, still answered skip, and the unpacker turns it into one run over the page's rows with a code that always passes (state ``PASS``), carrying the entry's last flag.
     - Scan hangs on reserved encodings. A value lane answered such an entry skip, moved its frontier to the page end and released windows that the key lane was still building, so the top's 2-bit unreleased count wrapped and held the next window for good. A key lane sent no group for the page's rows, so the window (or, for a last entry, the scan) never completed, and value lanes read selection bits that no group wrote. Bench ``reserved`` (below) failed in all five scans before the change.
   * - d328721
     - ``rtl/lmf_build_pkg.sv`` (new), ``rtl/lmf_slice.sv``, ``rtl/lmf_lane.sv``
     - ``DECODE_ROWS`` is set once in the package ``lmf_build_pkg``, which the top and the lanes read. The slice's parameter is removed.
     - A slice built at ``DECODE_ROWS`` = 8 kept its lanes at their default of 4 while the crossbar, queues, reorder buffer and broadcast took 8 (probe buses of 392 and 196 bits joined). Passing the parameter down fails the lane's design check, since the lane is hardened at its own default. ``make bench-rows8`` failed before the change (``PROBES 8192 for 32768 random plain keys``, key lane at 3.988 rows per cycle).
   * - d3f6661
     - ``rtl/lmf_slice.sv``
     - The seven status outputs of each lane enter the top through an AND with that lane's reset copy ``lane_reset_n[n]``.
     - A core reset pulse with no ``core_clk`` edge inside it released the top two edges before the lanes, and a lane's status pulse from before the reset reached counters that had left reset (``BEATS{n}`` read 1). Bench ``resets`` failed before the change (9 of 12 pulses).
   * - 3fb1a4b
     - ``rtl/lmf_ring_node.sv``
     - ``request`` is the only register that samples the core reset directly. ``WAIT`` answers not ready once ``request`` has fallen without an acknowledge, and ``START`` takes the reset through a third bit of the node's two-stage synchronizer.
     - A core reset asserted at a ``ring_clk`` edge could resolve differently in ``request`` and ``state`` (state to ``SEND0``, request left at 1), after which every access to a core register was answered not ready until a ring reset. The bench cannot force this race from the ports; a scratch simulation that held ``request`` for that edge showed 0 of 5 later reads answered done before the change and 5 of 5 after it.
   * - f6da51b
     - ``rtl/lmf_unpack.sv``, ``rtl/lmf_decode.sv``, ``rtl/lmf_sv_read.sv``, ``rtl/lmf_run_expand.sv``, ``rtl/lmf_lane.sv``
     - A value lane tests each repeated run in the cycle it leaves the unpacker, from the summary bits and a one-word cache of end words, and drops or expands it at once. The unpacker decodes the next repeated-run header from its view, so a run token leaves every cycle, and the run expander fills a group across runs.
     - A value lane spent about 12 cycles on every repeated run (a range test through the SRAM for each, with no overlap), and a key lane two cycles on every run with a probe group ending at each. Bench ``rates`` before and after, at R = 4: value runs of eight rows 0.615 and 3.967 rows per cycle, value runs without survivors 0.083 and 0.928 runs per cycle, key runs of 2, 3, 9 and 12 rows 0.997, 1.496, 3.000, 4.000 and 1.864, 2.796, 4.000, 4.000, the plan's workload behind a key column coded as Parquet writers code it 3.888 and 3.972. The lane's synthesis grew from 57,667 to 63,618 cells.
   * - 5d854d6, 2f0ea2e, 4c7a868, a97fe66
     - ``tb/lmf_slice_tb.sv``, ``tb/make_cases.py``, ``model/lmf_model.py``, ``designs/*.json``, ``flow/checks.mk`` (testbench)
     - Runs ``reserved`` and ``rates`` and two cases at the end of ``resets`` (short core reset pulses, core resets at the edges of a ring access). The model passes the rows of a key lane's skipped page. ``make bench-rows8`` builds the bench at ``DECODE_ROWS`` = 8, and ``make bench-short-runs`` holds key-lane runs shorter than R to R codes a cycle.
     - Each case failed on the RTL before the changes above, except the core resets at ring edges, which pass on both (the race needs two registers to resolve one edge differently, which a zero-delay simulation cannot show). ``bench-short-runs`` still fails (key runs of 2 and 3 rows at 1.864 and 2.796 rows per cycle against 3.6), and is listed in ``signoff/pending``.
   * - 29158af
     - ``rtl/lmf_unpack.sv``
     - The state chosen for a new page (``PASS`` for a reserved entry, else ``RUN``) is cast to ``state_t``. The logic is unchanged.
     - ``make fourstate`` failed to compile from commit 5fc6629 on, since Icarus rejects the conditional of two ``state_t`` constants assigned to ``state`` without a cast. With the cast it passes. Lane 9b and slice 22 were built before the cast, and ``signoff run --only rtl,equiv`` passes on both routed netlists against the cast RTL.
   * - 52db2e6
     - ``rtl/lmf_ring_node.sv``, ``tb/lmf_slice_tb.sv``
     - ``WAIT`` keeps ``request`` up at the edge that takes the acknowledge and goes to a new state ``TAKEN``, which lowers ``request`` and answers not ready when ``request`` fell at that edge. The answer follows the one register that samples the core reset, and no other register samples it. A core register access is answered one ``ring_clk`` cycle later. Bench ``resets`` runs case ``reset_before_acknowledge``.
     - A ``CONFIG`` write whose acknowledge reached the node at the first ``ring_clk`` edge after a core reset fell was answered done, since ``WAIT`` took the acknowledge on ``request`` as it was before that edge. The case (``ring_clk`` at 100 MHz, ``core_rst_n`` low for 5.9 ns from 30.2 to 39.8 ns after the ring edge that took the last flit, eight falls) failed before the change at every fall (answered done) and passes after it. ``ring`` and ``workload`` pass on both, ``scan_handover_ns`` 359.1 before and 389.0 after.
   * - 9efbd8d
     - ``rtl/lmf_register_file.sv``, ``tests/register_race/register_race_tb.sv``, ``flow/checks.mk``
     - ``armed`` is set only once a two-bit register ``released``, cleared by the core reset, has filled after the release, so the synchronized request that sets it comes from a sample taken out of reset. ``make register-race`` runs the race in Icarus.
     - ``u_request_sync`` samples through a reset, so a request that rose within the setup window of the first ``core_clk`` edge after a core reset asserted could resolve to 0 there, set ``armed`` after the release and be served once while the ring answered it not ready. No zero-delay simulation from the ports shows it. ``make register-race`` forces that first stage to 0 at that edge, and failed before the change (one access served, ``CONFIG`` read ``0000B002`` after the write was answered not ready) and passes after it.
   * - 624eb4e, 76ce3c9
     - ``rtl/lmf_unpack.sv``, ``rtl/lmf_bitpack.sv``, ``rtl/lmf_decode.sv``, ``rtl/lmf_run_expand.sv``
     - A front repeated run of one to seven rows takes the one or two repeated runs of one to seven rows after it into its token when the three hold at most eight rows and at least 16 rows of the page remain. The following runs are read at fixed offsets of the view, and the token carries their codes and split points (``tok_multi``), from which the bit-packed path gives one code per row. The view slides past the whole step in one four-stage shifter. The run expander fills a group that ends inside a page from the next token in value lanes too, for a token without rows before its start row, and for a repeated run only when the quick test has cleared it for expansion.
     - Repeated runs shorter than ``R`` took a cycle each: one repeated-run token a cycle from the unpacker, and a value lane ended its group at each token. Bench ``rates`` at R = 4 before and after: key runs of 2 and 3 rows 1.864, 2.796 and 3.859, 3.932; the key lane alone on runs of 2 and 3 rows 1.888, 2.839 and 4.005, 4.027; a value lane on runs of 2 and 3 rows 1.869, 2.796 and 3.964, 3.971. Commit 624eb4e missed setup by 337 ps at SS on placement, which 76ce3c9 restructured. The lane's synthesis grows by about 3,000 cells.
   * - d446969, eb5a01c
     - ``tb/lmf_slice_tb.sv``, ``tb/make_cases.py``, ``flow/checks.mk`` (testbench)
     - ``test=rates`` holds key-lane runs of every length to 0.9 R, and runs a second case, ``rates_runs``: the key lane alone on runs of 2 and 3 rows, a value lane on runs of 2 and 3 rows behind random plain keys, and a value lane on runs of 100, 128 and 200 rows with one survivor each. ``make bench-short-runs`` is removed, since the sign-off bench now holds the same bars.
     - Every new bar failed on the RTL before the changes above except the runs of 128 rows (3.919), which start on word boundaries.
   * - 96caffd
     - ``rtl/lmf_sv_read.sv``
     - The quick test of a value lane's repeated run asks for an end word only while it has found no survivor in the run (``quick_any`` takes the place of ``quick_inner`` in the read request). No register is added.
     - A run of more than 64 rows whose two end words are both set in the summary read them in turn into the one-word cache, and the high word replaced the low word after the low word had shown the survivor, so the cache swapped between the two while the run waited and a run taken while it held the high word waited for the range test, 6 to 10 cycles a run. In a scratch case of one survivor on the second row of every run of ``L`` rows (R = 4, 32,768 rows, lane 0 plain keys, lane 1 runs), the value lane went from 3.262 to 3.928 rows per cycle at ``L`` = 100, 3.931 to 3.931 at 128 and 3.329 to 3.929 at 200, the key lane's pace. Bench ``rle``, ``rates``, ``windows``, ``workload`` and ``edges`` pass with it.
   * - 76592e6
     - ``rtl/lmf_unpack.sv``, ``rtl/lmf_bitpack.sv``, ``rtl/lmf_decode.sv``
     - A front repeated run of one to seven rows takes up to three repeated runs after it into its token, the fourth only while the third and fourth hold at most four rows, and the token carries a third split point (``tok_split_third``) and a fourth code. A repeated run whose successor is a repeated run with a header of one or two bytes chains to a view taken from the rotator at the successor (42 bytes wide, shifted past the token in five stages), whenever 42 bytes are loaded past the front run or the page's last beat is loaded. The successor's header is shifted out of the view itself, and a successor with a longer header is captured. The view's count of used bytes is removed. In the bit-packed path, row ``i`` of a token of runs takes one of its first ``i + 1`` codes.
     - Runs of a single row gave about 2.5 rows per cycle. A token held at most three runs, and a chain of tokens ended once the 37 bytes of the captured view were used, with a capture cycle after each chain. Bench ``rates`` at R = 4 before and after: the key lane alone on runs of one row 2.492 and 3.972 rows per cycle with 4-bit codes, 1.996 and 3.959 with 32-bit codes; a value lane on runs of one row 2.476 and 3.934 with 4-bit codes, 1.984 and 3.934 with 32-bit codes; value runs of one row without survivors 2.387 and 3.710. A first version took the successor's header from the rotator and missed setup by 9.5 ps on placement (``view_step``, TNS -53 ps); with the header from the view the lane's placement reads -0.6 ps, on a run-expander path. The lane's synthesis grows from 66,659 to 67,468 cells (8,497 to 8,564 um2); without the narrower code selection it was 68,364.
   * - 76592e6
     - ``rtl/lmf_ring_node.sv``, ``tests/register_race/register_race_tb.sv``
     - A register ``interrupted`` samples the raw core reset at every ``ring_clk`` edge in ``IDLE`` and keeps any low sample through ``START``, which answers not ready when it is set. It and ``request`` are the only registers that sample the reset directly.
     - ``START`` decided from three bits of one synchronizer (the core reset, ``armed`` and ``acknowledge``), whose sources can resolve at different edges, so an access that waited in ``START`` across a short core reset could see the reset ended and the core side armed, and be served after it. No zero-delay simulation from the ports shows it. ``make register-race`` holds the synchronizer's three outputs high while a ``CONFIG`` write waits in ``START`` across a core reset of 3 ns. Before the change the write was answered done, one access was served after the reset and ``CONFIG`` read ``0000B002``; after it the write is answered not ready and nothing is served.
   * - 3cc8d9b
     - ``rtl/lmf_unpack.sv``
     - The view's bytes and fields load on every resolved repeated run, from the shifter and from the successor's header, so that only the view's valid bit and ``pos_known`` wait for the decision to chain. The successor's header is read from the view at four fixed places, one for each count of runs taken, instead of through a second five-stage shifter. Every bench figure is unchanged.
     - Lane 11 on the RTL of 76592e6 missed setup by 38.9 ps at global route (TNS -3.35 ns, against -28.1 ps and -0.118 ns on lane 10c), on paths from ``follow_width`` through the decision to take runs together and the decision to chain, whose select then drove the multiplexers of the view's 22 bytes through a buffer tree. The lane's synthesis is 67,195 cells (8,545 um2) against 67,468 (8,564 um2) before the change and 66,659 (8,497 um2) on lane 10c.
   * - 76592e6
     - ``tb/lmf_slice_tb.sv``, ``tb/make_cases.py`` (testbench)
     - ``test=rates`` holds a value lane on runs of one row to its bar, and runs a third case, ``rates_single``: the key lane alone on six RLE pages of 5,000 rows in runs of one row with 4-bit codes, the key lane alone on runs of one row with 32-bit codes, and a value lane on runs of one row with 32-bit codes behind plain keys.
     - Each of the four bars failed on the RTL before the change (2.476, 2.492, 1.996 and 1.984 against 3.6) and passes after it.
   * - 16dab04, 0c8dce2
     - ``rtl/lmf_unpack.sv``
     - A repeated run chains to a successor repeated run whatever the length of the successor's header. The decision to chain reads only bit 0 of the successor's first header byte; its first two bytes still come from the view at four fixed places, and its third to fifth bytes from the shifter that builds the chained view from the ring, which reaches past the view's 22 bytes. One function decodes a LEB128 header for the capture and for the chain. A chain registers the zero test of count bits 12:0 only, and the test of bits 33:13 is made on the registered count; the successor's token length selects among sums prepared before its late header bytes. No register is added.
     - Only a successor whose header was one or two bytes long was chained, and any other was captured a cycle later, so runs whose headers are padded to three to five bytes, which the interface allows, took two cycles each: the key lane alone on runs of 1, 2 and 4 rows 0.501, 1.003 and 2.009 rows per cycle, a value lane on runs of 4 rows 1.995 (bench ``rates``, case ``rates_headers``, R = 4). With the change: 1.001, 2.002, 4.002 and 3.974. The interface's sentence that a header of three bytes or more costs a cycle is removed. Commit 16dab04 alone tested the whole count behind the shifter and placed the lane at 56.1% utilization (+0.28 ps); with 0c8dce2 the lane's synthesis is 67,584 cells (8,555.6 um2) and its placement 55.8% (+0.47 ps), against 67,195 cells (8,545.5 um2) and 55.6% (+2.71 ps) on the RTL of 3cc8d9b, the same flow and 4 threads.
   * - cea11d2
     - ``tb/lmf_slice_tb.sv``, ``tb/make_cases.py``, ``flow/checks.mk`` (testbench)
     - ``test=rates`` runs a fifth case, ``rates_headers``, also run alone as ``test=headers`` by ``make bench-rows8``: the key lane alone on runs of 1, 2, 4 and 8 rows whose headers are three, four and five bytes in turn, held to one cycle for each R of a run's rows (0.9 of it); a value lane on such runs of 4 and 8 rows with 32-bit codes; and a value lane on groups of four 2-row runs taken in one token, each followed by a run whose padded header reaches past the chained view.
     - On the RTL before 16dab04 four bars fail at R = 4 (key runs of 1, 2 and 4 rows, value runs of 4 rows) and seven at R = 8 (also key runs of 8 rows 4.033 against 7.2, value runs of 8 rows 3.978 against 6.4, grouped runs 3.962 against 5.4); after it every bar passes at both (Verilator builds with the recipe of ``make bench-rows8``). The other eleven sign-off bench runs give the same figures on both RTLs at R = 4, but for the cycle count of ``rle``'s last scan, which runs under random stalls (3,275 and 3,281).

Lane 7 and slice 16c were built from the RTL before commit 32846c5, so their sign-off runs do not cover it. On the changed RTL, ``signoff run signoff/lane.toml --only lock,design,bench,coverage,mutants`` and the same for the slice give:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Coverage (lines, branches)
     - Mutants, all
     - Mutants, control
   * - lane
     - ``SIGNOFF PARTIAL lane (not signed off): 5 passed``
     - 99.37% (1,258 of 1,266), 98.98% (485 of 490)
     - 28 of 30 caught, 3 proved equivalent
     - 17 of 20 caught
   * - slice
     - ``SIGNOFF PARTIAL slice (not signed off): 5 passed``
     - 99.43% (1,743 of 1,753), 98.70% (683 of 692)
     - 28 of 30 caught, 2 proved equivalent
     - 18 of 20 caught, 1 proved equivalent

Every check that was run passes. The survivors are those read in runs/mutants.rst, and no mutant was drawn in the changed lines. The bench's ten runs take 16.5 s at the lane and 17.2 s at the slice, and ``make fourstate`` passes (``FOURSTATE PASS``).

Lane 8 and slice 18, the signed-off databases, were built from the RTL before commit 5fc6629, so their sign-off runs do not cover the changes from 5fc6629 on. On the changed RTL, ``make ci`` from a clean clone of commit becc9ca with an empty HOME passed in 19 minutes: both levels pass design, bench, coverage and mutants (slice 99.47% of lines and 98.67% of branches, lane 99.43% and 98.91%, mutants in runs/mutants.rst), the lane's early check and floorplan check pass on its placement, and ``make bench-rows8`` passes. The twelve bench runs took 29.1 s together on a quiet machine. Lane 9 is the first layout of the changed RTL (runs/index.rst).
