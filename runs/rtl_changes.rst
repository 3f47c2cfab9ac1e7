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
