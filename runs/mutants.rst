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
   * - lane 19, 21, 31 (all); lane 105, 109 (control)
     - not read
     - survive, not yet examined.

Mutation counts from the runs that read slice 105 and 106 and lane 103, with the bench unchanged since slice 101 was caught: slice ``all`` 28 of 30 caught and 2 proved equivalent, ``control`` 18 of 20 caught and 1 proved equivalent, lane ``all`` 27 of 30 caught and 3 proved equivalent, ``control`` 17 of 20 caught. Coverage is unchanged (slice 99.43% of lines and 98.70% of branches, lane 99.37% and 98.98%).
