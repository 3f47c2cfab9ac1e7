Surviving mutants
=================

The sign-off mutation check passes on both levels, but it reports the mutants that no bench test catches. Each was read against the RTL and the bench. Runs: ``signoff run signoff/slice.toml --only bench,coverage,mutants`` and the same for the lane, default draw.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Fault
     - State
   * - slice 101 (control)
     - ``rtl/lmf_unpack.sv:658``: ``view_valid & view_ready`` stuck at 1 (``u_lane3``)
     - caught by ``test=edges`` after the bench gained a scan of one-beat pages of 32-bit codes, each cut inside its first bit-packed group (``tb/cases``, written by ``tb/make_cases.py`` from the reference model). The gate is shared by the whole ``cut_*`` update, so a first view captured before its descriptor is sized with the previous page's code width and a truly cut group is taken as a run of zeros. Before the change the bench passed with the mutant on.
   * - outside the draw (slice ports)
     - ``rtl/lmf_sv_store.sv:147``: ``word_pending <= 1'b1`` removed, in the branch where a group of selection bits merges into a word without completing it
     - caught by ``test=edges`` after the bench gained scan 3 of the ``edges`` case (written by ``model/make_cases.py`` from the reference model). A window that ends on a dictionary group writes its partial last word only when the word is marked pending, and the only other mark is a group that carries past a word end. In scan 3 the key column is plain keys in pages that start on multiples of 4, so no group carries into a word, window 1 ends 20 rows into word 64 with survivors at rows 0, 3, 9 and 19 of that word, and the column's last page is a dictionary page. With the fault, word 64 of SRAM 1 is not written and lane 1's last survivor beat holds 1 value instead of 5 (``signoff run signoff/slice.toml --only design,bench`` on a copy of the repository with the fault, outside it: ``fail run/test=edges``, the other eleven runs pass). Before the change, ``test=edges`` passed with the fault in a Verilator build of the bench.
   * - slice 10 (all)
     - ``rtl/lmf_pass_table.sv:52``: bit 2 of ``block + 5'd1`` stuck at 0
     - survives. The line acts only when a pass-table write spills into the next block of 8 entries. Dictionary groups start at row 0 of their page and step by 4 or 2 entries, and dictionary pages never drop leading rows, so at ``DECODE_ROWS`` = 4 no write spills. Coverage lists lines 52 and 53 as never reached. An instrumented copy of the RTL (outside the repository) counted 0 spilling writes in all ten tests.
   * - slice 19 (all)
     - ``rtl/lmf_probe_out.sv:132``: ``head_count[1]`` stuck at 1 in ``i < head_count``
     - survives. The mutant changes probe bits above a code group's count for groups of count 1 (6 of lane 1's 16,427 code groups in ``workload``), but ``lmf_sv_store`` masks them with the real count before any use, so no output can differ.
   * - slice 105 (control)
     - ``rtl/lmf_compact.sv:190``: ``~surv_busy & ~rowpos_busy & ~surv_tvalid & ~rowpos_tvalid & ~(in_group | in_close)`` inverted in ``idle`` (``u_lane0``)
     - survives. The lane's ``idle`` reaches the top only through ``stat_done``, which the scan end holds once it has been seen, and the scan end also waits for every lane's stream valids and the top's output stages. With the mutant, lane 0 reports done while its last window's beat is still in its output register, so a scan ends 2 cycles early when lane 0 is the last value lane to drain. It cannot end late, because a value lane closes its last window only after the key lane's last group has retired, and the beat of that close is always in flight after every window is released. The scan still ends after the last ``tlast`` beat, as the interface specification requires, and no latency is specified for the end of a scan, so only a cycle-exact check of that latency could catch the mutant. In an instrumented copy of the RTL (outside the repository) the mutant's scan end came 2 cycles early at 2 of the 21 scan ends of the ten tests (``windows`` and ``rle``) and in the same cycle in the rest.
   * - slice 106 (control)
     - ``rtl/lmf_unpack.sv:603``: ``(state == IDLE) & desc_valid`` stuck at 1 as the load condition of ``cfg_width_m1`` (``u_lane1``)
     - survives, equivalent by reading. The code width then follows the head of the descriptor queue in every cycle. In ``RUN`` the head is the page's own descriptor, because the unpacker leaves ``IDLE`` only with a descriptor waiting and pops it only in ``POP``, the queue reloads its head only on a pop or on a push into an empty queue, and the ``SCAN`` command that empties the queue is refused during a scan. Outside ``RUN`` the width is read only for the length of a first view, which is set again from the new page before the view is taken. In an instrumented copy of the RTL the mutated register differed from the real one in 22,878 cycles of the ten tests, none of them in ``RUN``.
   * - lane 103 (control)
     - ``rtl/lmf_unpack.sv:658``: ``view_valid & view_ready & (state == RUN) & truncated & ~cut_seen`` stuck at 1 as the load condition of ``cut_partial`` (``u_decode.u_unpack``)
     - survives, equivalent by reading. ``cut_partial`` then takes ``partial`` in every cycle, but it is read only through ``cut_seen & cut_partial``. ``cut_seen`` rises the cycle after the condition holds and falls at the next view capture or at the page end. In between, the view registers, ``width_times`` and the state that ``partial`` depends on cannot change, so every later value equals the one latched. In an instrumented copy of the RTL the mutated register differed from the real one in 33,054 cycles of the ten tests, never with ``cut_seen`` high (59 such cycles over the four lanes).
   * - lane 21 (all)
     - ``rtl/lmf_sv_store.sv:202``: ``write_addr[s] == i`` inverted for SRAM 0 and word 254 (``u_sv_store``)
     - caught by ``test=filter`` after the bench gained a scan in which lane 0 is a value lane with a page from row 16250 to the end of window 0, whose only survivors are in word 254 (``tb/cases``, written by ``tb/make_cases.py`` from the reference model). With the mutant, summary bit 254 of SRAM 0 takes the OR of every other word written to that SRAM and holds when word 254 is written. Word 255 is written last and has no survivor, so the bit is 0 when the page is checked, neither end word shows a survivor, and the page is skipped instead of fetched (``lane 0 answer 9: expected fetch a0000009, seen skip a0000009``). Before the change the bench passed with the mutant on. In an instrumented copy of the RTL, lane 0 read the bit as an inner word of a test 10 times in the ten tests, never with a different answer, and in the new scan it flips the page's answer.
   * - lane 19 (all)
     - ``rtl/lmf_run_expand.sv:257``: ``pend_carry`` stuck at 0 (``u_decode.u_run_expand``)
     - survives. The register holds the carry out of the low half of a drop group's length, which is added to the high half a cycle later, so the mutant makes a drop group that grows past a multiple of 65,536 rows short by 65,536. The length is read only by the release, which takes the end of the last group out of the aligner as the passed row while a fetched page is still being decoded. A drop group is sent once it ends on a window boundary (see below), and a range-test drop never crosses one, so a drop group of 65,536 rows or more starts with rows before a page's first possible survivor row. A value group in the page's first survivor window, which is already complete, follows it within a few cycles and sets the passed row again. So the mutant can only delay a window release by those cycles, and no latency is specified for a release. In an instrumented copy of the RTL the ten tests gave no carry in 5,048 drops over the four lanes. In a scenario outside the bench (a plain page whose first 81,920 rows lie before its start row) the carry occurred once, and the mutant gave the same result and the same scan length (63,192 cycles) as the RTL.
   * - lane 31 (all)
     - ``rtl/lmf_run_expand.sv:335``: ``resp_any`` loaded with 1 instead of ``range_any`` on a range-test answer (``u_decode.u_run_expand``)
     - survives, equivalent by reading. ``resp_any`` is read only where ``part_ok`` is set, together with ``resp_seen`` and a zero ``pre``. An answer without survivors loads ``pre`` with the rows of the tested part, and the drop that clears ``pre`` clears ``resp_seen`` in the same cycle, so ``resp_any`` is never read after such an answer. The tested part is never empty, because every token has at least one row (``row_count`` is at least 1, and the unpacker sends no token for a run of zero rows). In an instrumented copy of the RTL, none of the 264 answers without survivors in the ten tests was read with ``pre`` at zero.
   * - lane 105 (control)
     - ``rtl/lmf_run_expand.sv:324``: ``test_state == TEST_RANGE`` stuck at 1 as the load condition of ``range_lo`` (``u_decode.u_run_expand``)
     - survives, equivalent by reading. ``range_lo`` then takes ``row`` in every cycle. The SRAM reader uses ``range_lo`` only while ``range_valid`` is high, which is from the cycle after ``TEST_RANGE`` to the handshake. From the test's setup to its answer ``row`` cannot change, because drops, value steps and token loads all wait for the test, so ``range_lo`` equals ``row`` whenever it is read. In an instrumented copy of the RTL the mutated register differed from the real one in 254,809 cycles of the ten tests in lane 0, never with ``range_valid`` high, and the same holds in the other three lanes (976,309 differing cycles in all).
   * - lane 109 (control)
     - ``rtl/lmf_pidx_check.sv:176``: the ``DECIDE`` case match stuck at 1 as the load condition of ``last_window`` (``u_pidx_check``)
     - survives, equivalent by reading. ``last_window`` then follows ``page_end`` in every cycle instead of loading once in ``DECIDE``. It is read only in ``TEST`` (through ``part_hi``) and ``WAIT_RESPONSE``, which are reached only through ``DECIDE``, and ``page_end`` is loaded only in ``IDLE``, the cycle before ``DECIDE``. From ``DECIDE`` to the page's answer both forms of the register therefore hold the value of the same ``page_end``. In an instrumented copy of the RTL they differed in 22,121 cycles of the ten tests in lane 0 (130,299 over the four lanes), none of them in ``TEST`` or ``WAIT_RESPONSE``.

While lane 19 was read, a scan hang was found that the ten tests of the sign-off bench did not cover. A value lane kept the dropped parts of a repeated run in one pending drop group until its next value group, and its passed row stayed meanwhile at the end of the last group it sent. When the run had no survivor up to two windows past that group, the range test in the second window waited for that window to complete, and the top held the window until the lane released the window of its last group, which it could not do while the drop group was pending. With lane 0 as a value lane holding one repeated RLE run from row 16,484 to 49,201 of a four-window scan and no survivor in it (``run_hang``), the RTL stopped at the bench's limit of 80,000 cycles with 110 survivor beats due. A probe in a copy of the bench showed lane 0's pending drop group from row 16,486 to the end of window 2, its range test of window 3 waiting, and window 1 never released. With the run ending at row 32,817 instead (``run_short``), the scan passed in 21,072 cycles.

The run expander now sends a pending drop group as soon as its rows end on a window boundary (runs/rtl_changes.rst, commit 32846c5). ``run_hang`` passes in 21,070 cycles and ``run_short`` in 21,061. Both cases and a third, whose run ends on the last row of window 2 (``run_edge``), are in ``tb/cases`` and run in ``test=rle`` of the sign-off bench at both levels, and ``make bench-misses`` is gone. On the changed RTL both levels give the mutation counts and coverage below again, with the same survivors.

Mutation counts from the runs that read lane 19, 21, 31, 105 and 109, with the bench extended to catch lane 21: slice ``all`` 28 of 30 caught and 2 proved equivalent, ``control`` 18 of 20 caught and 1 proved equivalent, lane ``all`` 28 of 30 caught and 3 proved equivalent, ``control`` 17 of 20 caught. Coverage is unchanged (slice 99.43% of lines and 98.70% of branches, lane 99.37% and 98.98%). Every bench run passes on both levels, and RTL simulation of the bench takes 14.9 s at the slice and 18.4 s at the lane.

Draw on the RTL of commit becc9ca
---------------------------------

The changes after sign-off (runs/rtl_changes.rst) move the draw. The CI run of commit becc9ca (``make ci`` from a clean clone with an empty HOME, 19 minutes) gives slice ``all`` 28 of 30 caught and 2 proved equivalent, ``control`` 17 of 20 caught and 1 proved equivalent, and lane ``all`` 28 of 30 caught and 1 proved equivalent, ``control`` 17 of 20 caught. Coverage: slice 99.47% of lines and 98.67% of branches, lane 99.43% and 98.91%. The survivors:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Fault
     - State
   * - slice 11 (all)
     - ``rtl/lmf_pass_table.sv:52``: bit 2 of ``block + 5'd1`` stuck at 0
     - survives, the same fault as slice 10 above: no pass-table write spills into the next block at ``DECODE_ROWS`` = 4.
   * - slice 19 (all)
     - ``rtl/lmf_probe_out.sv:132``: ``head_count[1]`` stuck at 1 in ``i < head_count``
     - survives, as slice 19 above: the store masks the bits above a group's count.
   * - slice 97 (control)
     - ``rtl/lmf_unpack.sv:913``: the load of view byte 34 from ``rot0`` stuck on (``u_lane3``)
     - survives, not decided by the prover. By reading, the byte then takes the ring byte at the same header offset in cycles where it would hold, and that byte is either equal to the held one or lies past the part of the view that a token or a chained header reads. A copy of the RTL with the fault in every lane (outside the repository) passed ``rle``, ``rates``, ``dictkey``, ``workload``, ``edges`` and ``windows``.
   * - slice 108 (control)
     - ``rtl/lmf_compact.sv:190``: the compactor's ``idle`` inverted
     - survives, as slice 105 above: it changes only the latency of the scan end, which the specification leaves free.
   * - slice 109 (control)
     - ``rtl/lmf_unpack.sv:685``: ``(state == IDLE) & desc_valid`` stuck at 1 as the load condition of ``cfg_width_m1``
     - survives, equivalent by reading, as slice 106 above.
   * - lane 6 (all)
     - ``rtl/lmf_sv_read.sv:161``: ``quick_lo_pick[7]`` stuck at 1 in the selection of the quick test's low end group
     - survives. The fault ORs the summary group 7 into the low end group, so the quick test can only see a survivor that is not there. Such a run is expanded or sent to the range test, which give the same rows, so only a rate can change, and the bench's runs do not place a run's low end in a group whose group 7 holds a survivor while its own does not.
   * - lane 20 (all)
     - ``rtl/lmf_run_expand.sv:321``: ``pend_carry`` stuck at 0
     - survives, as lane 19 above: the carry out of the low half of a pending drop's length is not reached within a window.
   * - lane 106 (control)
     - ``rtl/lmf_unpack.sv:741``: the load condition of ``cut_partial`` stuck at 1
     - survives, equivalent by reading, as lane 103 above.
   * - lane 108 (control)
     - ``rtl/lmf_run_expand.sv:199``: ``tok_count == 32'd64`` stuck at 0 in ``tok_small``
     - survives. A run of exactly 64 rows that the quick test does not decide is then sent to the range test instead of being expanded, which gives the same rows a few cycles later.
   * - lane 109 (control)
     - ``rtl/lmf_run_expand.sv:394``: ``test_state == TEST_RANGE`` stuck at 1 as the load condition of ``range_lo``
     - survives, equivalent by reading, as lane 105 above.

Slice 3, 92 and lane 18 of the draws on the RTL of commit 440543d, in the new quick test, are caught since the ``run_words`` scans of ``test=rle`` and the bar ``value_runs_in_survivor_words_rows_per_cycle`` of ``test=rates`` (commit 59e0575).

Draw on the RTL of commit fa93a37
---------------------------------

The unpacker's runs taken together and the value lanes' fill from the next token (runs/rtl_changes.rst, commits 624eb4e to fa93a37) move the draw again. The CI run of commit fa93a37 (``make ci`` from a clean clone with an empty HOME) gives lane ``all`` 26 of 30 caught and 1 proved equivalent, ``control`` 19 of 20 caught, and slice ``all`` 27 of 30 caught and 2 proved equivalent, ``control`` 17 of 20 caught. Coverage: lane 99.473% of lines and 98.981% of branches, slice 99.503% and 98.744%. The RTL of commit 9b38a7d differs only in ``rtl/lmf_unpack.sv``, and the new survivors were read and tried on it, each in a copy of the RTL outside the repository with the fault switched on at the mutant's place. The cells behind the notes come from an elaboration of fa93a37 with the sign-off's own Yosys script. The survivors:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Fault
     - State
   * - lane 0 (all)
     - ``rtl/lmf_run_expand.sv:537``: ``spare_pre_zero`` loaded with 1 instead of ``tok_pre == 32'd0`` (``u_decode.u_run_expand``)
     - survives, equivalent by reading. The flag is read only in ``join_ok``, by which a value lane fills the group that ends the token in hand with the first rows of the spare. The join needs that token in value steps with ``pre`` at zero, and not the last token of its page. A token reaches value steps only after its rows before the page's first possible survivor row have been dropped, and a token that lies wholly before that row is dropped whole, so the token in hand ends after the start row. The spare is then the next token of the same page, and the unpacker gives a token rows before the start row only while the start row lies ahead of it, so ``spare_pre`` is 0. Behind a token in value steps, a spare with such rows can only be the first token of the next page, and the token in hand is then the last of its own. In an instrumented copy of the RTL, value lanes joined a spare 17,993 times in the twelve tests, spares with rows before the start row were loaded 5,124 times (``windows``, ``edges`` and ``reserved``), 132 cycles had one behind a token in value steps, and in none of them did the other terms of the join hold. With the fault in every lane all twelve tests pass.
   * - lane 6 (all)
     - ``rtl/lmf_sv_read.sv:161``: ``quick_lo_pick[7]`` stuck at 1 in the selection of the quick test's low end group
     - survives, as lane 6 of the draw on becc9ca above.
   * - lane 21 (all)
     - ``rtl/lmf_unpack.sv:573``: bit 3 of ``view[5]`` stuck at 0 in the second run's code of the arm for one-byte codes (``u_decode.u_unpack``)
     - survives, equivalent by reading. The cell is the read of ``view[5]`` at columns 33 to 40 of line 573, in the arm for code widths of 1 to 8 bits, where that byte gives bits 23:16 of ``second_code``, so the fault clears bit 19. The bit-packed path masks each code of a token of runs taken together to the page's width (``tok_width_m1``, loaded from the same descriptor as ``follow_width``), so no bit above bit 7 of that code reaches a slot. In the instrumented copy the bit was set in 9,774 of the 19,867 tokens of one-byte codes taken together, and with the fault in every lane all twelve tests pass. The same bit in the arm for three-byte codes, where it is bit 3 of the code, is caught by ``test=rle``, by scan 3 of ``run_words`` (``lane 3 survivor beat 13``) and by the new scan 4.
   * - lane 22 (all)
     - ``rtl/lmf_run_expand.sv:324``: ``pend_carry`` stuck at 0
     - survives, as lane 19 above.
   * - lane 109 (control)
     - ``rtl/lmf_unpack.sv:916``: the load condition of ``cut_partial`` stuck at 1
     - survives, equivalent by reading, as lane 103 above.
   * - slice 11 (all)
     - ``rtl/lmf_pass_table.sv:52``: bit 2 of ``block + 5'd1`` stuck at 0
     - survives, as slice 10 above.
   * - slice 19 (all)
     - ``rtl/lmf_probe_out.sv:132``: ``head_count[1]`` stuck at 1 in ``i < head_count``
     - survives, as slice 19 above.
   * - slice 27 (all)
     - ``rtl/lmf_bitpack.sv:82``: ``in_bytes[34]`` stuck at 0 in ``in_bytes[63:32] & mask`` for slot 1 of ``multi_codes`` (``u_lane1``)
     - caught by ``test=rates`` and ``test=rle`` after the bench gained scan 4 of ``rates_runs`` and scan 4 of ``run_words`` (``tb/cases``, written by ``tb/make_cases.py`` from the reference model). The loop over the eight slots gives each slot its own selection, and the cell is slot 1's, so the fault clears bit 2 of the code of a token's row 1 when its front run has one row. The value scans of ``rates_runs`` have runs of 2 and 3 rows, so slot 1 always held the front run's code there, and the one value scan on runs of one row (scan 1 of ``rates``) has a single survivor a page, on the page's first row. In the new scan of ``rates_runs``, lane 1 decodes runs of one row behind plain keys with every row a survivor, and ``test=rates`` fails with the fault (``lane 1 survivor beat 1: expected ... 00000006 ..., seen ... 00000002 ...``). ``test=rle`` fails in the new scan of ``run_words`` (``lane 1 survivor beat 70``). Before the change the bench passed with the fault on.
   * - slice 92 (control)
     - ``rtl/lmf_unpack.sv:927``: bit 17 of the next value of ``left`` stuck at 0 (``u_lane0``)
     - survives, not reached. The fault clears bit 17 of the rows left in the page in every cycle, so a page of 131,072 rows or more ends early. No page of the bench is that long, and the instrumented copy loaded none in the twelve tests. Such a page takes the key lane at least 32,768 probe groups, one a cycle at ``R`` = 4. A trial scan outside the bench, with lane 0 the key lane on one RLE page of 133,120 rows in runs of 2,048 and lane 1 a value lane on plain pages, took 33,908 cycles. It failed with the fault in lane 0 (``lane 1 answer 0: expected skip a1000000, seen fetch a1000000``), and without it every check of the scan passed. The scan would add about 34 us to the 750 us that the twelve runs simulate, while the bench already takes longer than its 40 s allowance, so it is left out.
   * - slice 99 (control)
     - ``rtl/lmf_unpack.sv:1096``: the load of view byte 34 from ``rot0`` stuck on (``u_lane3``)
     - survives, as slice 97 above. Since runs taken together let a chain slide the view by up to 15 bytes, the fault was tried again, and a copy of the RTL of 9b38a7d with it in every lane, or in lane 3 alone, passes all twelve tests.
   * - slice 110 (control)
     - ``rtl/lmf_compact.sv:190``: the compactor's ``idle`` inverted (``u_lane0``)
     - survives, as slice 105 above.

The new scans are scan 4 of ``rates_runs`` in ``test=rates``, lane 1 on three pages of 4,000 rows in repeated runs of one row, and scan 4 of ``run_words`` in ``test=rle``, lanes 1 to 3 on 6,000 rows of repeated runs of one to seven rows at code widths of 9 to 32 bits, both behind plain keys with every row a survivor. Lane 1 takes the runs of one row at 2.476 rows per cycle (``value_runs_of_1_rows_per_cycle``, printed without a bar). With the new scans the twelve runs simulate 750 us instead of 735 us (``rle`` 165 instead of 160, ``rates`` 141 instead of 131). ``signoff run signoff/slice.toml --only bench`` passes on the RTL of 9b38a7d with the new scans, and its twelve runs take 42 s in all, still over the 40 s that the sign-off allows.

The CI run of commit ee272dd (``make ci`` from a clean clone with an empty HOME, 26 minutes on a loaded machine), with the new scans and the RTL of lane 10c, gives slice ``all`` 28 of 30 caught and 2 proved equivalent, ``control`` 17 of 20 caught and 1 proved equivalent, and lane ``all`` 26 of 30 caught and 1 proved equivalent, ``control`` 18 of 20 caught. Coverage: slice 99.504% of lines and 98.75% of branches, lane 99.475% and 98.988%. Slice 27 is caught. The survivors are those above, with the lane's control survivors now 107 (the load condition of ``cut_partial``, as lane 109 above) and 109 (``tok_count == 32'd64`` stuck at 0 in ``tok_small``, as lane 108 of the draw on becc9ca).

Draw on the RTL of commit 76592e6
---------------------------------

The mends of commit 76592e6 (runs/rtl_changes.rst) move the draw. The rehearsal of ``make ci`` on commit 361cfd4 (a clean clone with an empty HOME) failed the lane's mutation check, ``all`` 25 of 30 caught and 1 proved equivalent (83.3% against 85%), while the lane's ``control`` class and both classes of the slice passed. The survivors:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Fault
     - State
   * - lane 0 (all)
     - ``rtl/lmf_run_expand.sv:537``: ``spare_pre_zero`` loaded with 1 instead of ``tok_pre == 32'd0``
     - survives, equivalent by reading, as lane 0 of the draw on fa93a37.
   * - lane 6 (all)
     - ``rtl/lmf_sv_read.sv:161``: ``quick_lo_pick[7]`` stuck at 1 for bit 14 of the quick test's low end group
     - caught by ``test=rates`` after the bench gained case ``rates_words`` (``tb/cases``, written by ``tb/make_cases.py`` from the reference model): lane 1 on repeated runs of one 64-row word each, against one survivor in word 126. The fault ORs summary bit 126 into bit 14 of every low end group, so the runs on words 14, 30 and so on up to 110 seem to hold a survivor and are expanded instead of dropped. In a copy of the RTL with the fault on, ``value_word_runs_per_cycle`` fell from 0.780 to 0.452 against its bar of 0.7. Before the case, the bench passed with the mutant on.
   * - lane 21 (all)
     - ``rtl/lmf_unpack.sv:608``: bit 3 of ``view[5]`` stuck at 0 in ``second_code`` of the arm for codes of 1 to 8 bits
     - survives, equivalent by reading, as lane 21 of the draw on fa93a37: that byte gives bits 23:16 of the code, which the bit-packed path masks to the page's width.
   * - lane 22 (all)
     - ``rtl/lmf_unpack.sv:671``: ``view_avail[2]`` inverted in ``view_avail >= 6'd8`` (``fourth_room`` for codes of 1 to 8 bits)
     - survives, equivalent by reading. A 6-bit value is at least 8 exactly when one of its bits 5 to 3 is set, so bit 2 never changes the comparison.
   * - lane 23 (all)
     - ``rtl/lmf_run_expand.sv:324``: ``pend_carry`` stuck at 0
     - survives, as lane 19 above.
   * - lane 107 (control)
     - ``rtl/lmf_unpack.sv:973``: the load condition of ``cut_partial`` stuck at 1
     - survives, equivalent by reading, as lane 103 above.
   * - lane 109 (control)
     - ``rtl/lmf_run_expand.sv:199``: ``tok_count == 32'd64`` stuck at 0 in ``tok_small``
     - survives, as lane 109 of the draw on ee272dd.
   * - slice 11 (all)
     - ``rtl/lmf_pass_table.sv:52``: bit 2 of ``block + 5'd1`` stuck at 0
     - survives, as slice 10 above.
   * - slice 19 (all)
     - ``rtl/lmf_probe_out.sv:132``: ``head_count[1]`` stuck at 1 in ``i < head_count``
     - survives, as slice 19 above.
   * - slice 92 (control)
     - ``rtl/lmf_unpack.sv:984``: bit 17 of the next value of ``left`` stuck at 0
     - survives, not reached, as slice 92 of the draw on fa93a37.
   * - slice 109 (control)
     - ``rtl/lmf_compact.sv:190``: the compactor's ``idle`` inverted
     - survives, as slice 105 above.
   * - slice 110 (control)
     - ``rtl/lmf_unpack.sv:916``: ``(state == IDLE) & desc_valid`` stuck at 1 as the load condition of ``cfg_width_m1``
     - survives, equivalent by reading, as slice 106 above.

Commit 3cc8d9b changes the unpacker again and moves the draw once more. The rehearsal of ``make ci`` on commit 6b2c5f1 passes: lane ``all`` 27 of 30 caught and 2 proved equivalent, ``control`` 18 of 20 caught; slice ``all`` 28 of 30 caught and 2 proved equivalent, ``control`` 17 of 20 caught and 1 proved equivalent. Coverage: lane 99.488% of lines and 99.005% of branches, slice 99.516% and 98.77%. The survivors are lane 0, 21 (now ``rtl/lmf_unpack.sv:612``), 23, 107 (now line 989) and 109, and slice 11, 19, 92 (now line 1000), 109 and 110, each as read in the table above. Lane 6 is caught, and lane 22 is among those proved equivalent.

Commits 16dab04 and 0c8dce2 change the unpacker and move the draw again. The rehearsal of ``make ci`` on commit 0c8dce2 (a clean clone with an empty HOME, 28 minutes) passes: lane ``all`` 26 of 30 caught, ``control`` 18 of 20 caught; slice ``all`` 28 of 30 caught, ``control`` 17 of 20 caught. Coverage: lane 99.494% of lines and 99.015% of branches, slice 99.520% and 98.779%. The survivors are lane 0, 21 (now ``rtl/lmf_unpack.sv:643``), 22 (now line 718, read as equivalent in the draw on ee272dd), 23, 107 (now line 1020) and 109, and slice 11, 19, 92 (now line 1031), 109 and 110 (now line 963), each as read in the tables above. No mutant was drawn in the changed lines.
