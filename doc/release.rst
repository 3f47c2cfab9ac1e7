niobrara-lmf 1.0 release note
=============================

niobrara-lmf 1.0 is the scan slice ``lmf_slice`` with its four lane partitions ``lmf_lane``, in ASAP7 at 1.0 GHz, built at ``DECODE_ROWS`` = 4. The layouts and views of this release are slice 16's route (flow of commit 02bcb95, on lane 7) with the ECO stage of commit 3da474f (slice 16c), and the figures below come from the runs named in each row.

Status
------

The lane is signed off. The slice is not: slice sign-off run 5 passes 26 checks, setup among them, but hold (-5.65 ps on one endpoint at FF), routing (8 violations) and LVS (1 short) remain open, all small and from the ECO stage. Release 1.0 therefore hands off a signed-off lane and an open slice, and the slice's views come from its best routed database (slice 16c), not from a signed-off one.

.. list-table::
   :header-rows: 1

   * - Run
     - Outcome
   * - lane sign-off run 5 (commit 5d73586), rebuilt unchanged by commit 854e370
     - ``SIGNOFF PASS lane: 28 passed``, setup +15.0 ps at SS, hold +6.5 ps at FF, 26.4 mW
   * - ``signoff run signoff/lane.toml --release`` on that build
     - ``SIGNOFF PASS lane: 29 passed``
   * - slice sign-off run 2 (slice 14, ``--record``, recorded at commit 136dc1e)
     - ``SIGNOFF FAIL slice (not signed off): 21 passed; failed: ir, lvs, levels; open: routing, drc, slack, clocks, electrical``; ir, lvs and levels failed only on pending rows that nothing failed under, and the rows are removed
   * - slice sign-off run 3 (slice 15, flow of commit d3db5e2, ``--record``)
     - ``SIGNOFF FAIL slice (not signed off): 23 passed; failed: lvs; open: routing, drc, slack, clocks, electrical``; setup -48.2 ps at SS, outputs -72.9 ps, hold -1.0 ps at FF on one endpoint, slew 369.2 ps on 15 pins, port register skew 128.9 ps, 93 router violations and 17 shorts at the lanes' east pins (5 of them fail LVS), 19 deck markers; the views of ``make views`` now come from slice 15
   * - slice sign-off run 4 (slice 16, flow of commit 02bcb95, ``--record``, recorded at commit 7d14440)
     - ``SIGNOFF FAIL slice (not signed off): 23 passed; failed: drc, clocks, electrical; open: routing, lvs, slack``; drc, clocks and electrical failed only on pending rows that nothing failed under, and the rows are removed; setup -10.7 ps at SS (21 endpoints), outputs met, hold -5.7 ps at FF on one endpoint, port register skew 32.4 ps, 8 routing violations (7 shorts at the lanes' west pins from the ECO route), 1 LVS short, IR 0.89% at 159.9 mW (an estimate, typical-only SRAM models); the views of ``make views`` come from slice 16
   * - slice sign-off run 5 (slice 16c: slice 16's route with the ECO stage of commit 3da474f, ``--record``, recorded at commit f1a4cb3)
     - ``SIGNOFF OPEN slice (not signed off): 26 passed; open: routing, lvs, slack``; setup +3.74 ps at SS, hold -5.65 ps at FF on one endpoint, the same 8 routing violations and 1 LVS short as run 4, drc, clocks, electrical and IR pass; the views of ``make views`` come from slice 16c
   * - ``signoff run signoff/slice.toml --release`` on slice 16 (after the pending rows of run 4 were updated)
     - run on slice 16 with -j 6; when this note was written it had failed slack (setup -10.7 ps, hold -5.7 ps), lvs (1 short) and routing (8 violations), the open items that the release bars do not allow, and passed the 25 other finished checks (electrical, clocks and mutants among them), with the deck still running; its final line was not recorded; the slice cannot pass the release bars while any item is open; it was not run again on slice 16c
   * - ``signoff run signoff/slice.toml --release`` on slice 14
     - run started on slice 14; when this note was written it had failed electrical, slack, clocks and routing (the open items above, which the release bars do not allow) and passed lvs, ir, gatesim, bench and the other finished checks, with the deck still running; the slice cannot pass the release bars while any item is open

After the release
-----------------

The scan-hang fix (runs/rtl_changes.rst) came after 1.0, so both levels were built again from the fixed RTL. Lane 8 passed lane sign-off run 6 (``SIGNOFF PASS lane: 28 passed``, setup +8.5 ps at SS, hold +5.05 ps at FF, recorded at commit 753806d) and ``signoff run signoff/lane.toml --release`` on it (``SIGNOFF PASS lane: 29 passed``). Slice 17, on lane 8's views, gave slice sign-off run 6: ``SIGNOFF FAIL slice (not signed off): 24 passed; failed: clocks, electrical; open: routing, lvs, slack`` (setup -84.5 ps at SS on the scan inputs to lane 0, hold -9.0 ps at FF on one endpoint, 6 slew pins, 2 port registers 60.0 ps off their mean, 5 routing violations, 1 LVS short; runs/slice_hold.rst). ``make views`` was run on lane 8 and slice 17, and then on lane 8 and slice 18 (at commit cf6de52's views scripts, with ``BUILD`` set to slice 18's build folder); the table below still describes release 1.0. Slice 18, whose flow begins each lane chain beside its scan port and rebuilds the clock centre (runs/slice_clock_tree.rst), gave slice sign-off run 8: ``SIGNOFF OPEN slice (not signed off): 28 passed; open: electrical``, 2 pins over the slew limit (runs/slice_hold.rst). ``signoff run --release`` was not run on it, since an open item fails the release bars. No release after 1.0 is made until the slice is signed off.

Views
-----

``make views`` writes the views into ``build/views`` (doc/integration.rst, Views). Those of this release were built from lane 7 and slice 16c at commit 3da474f. None is committed.

.. list-table::
   :header-rows: 1

   * - View
     - Source and state
   * - ``lmf_lane.gds``, ``lmf_lane.odb``, ``lmf_lane_<corner>.spef``
     - lane 7, signed off
   * - ``lmf_slice.gds`` (lane layout merged in), ``lmf_slice.odb``, ``lmf_slice_<corner>.spef``
     - slice 16c, not signed off
   * - ``lmf_slice.lef``
     - abstract of slice 16c, M7 open on the reserved tracks, read back against the database
   * - ``lmf_slice_SS.lib``, ``lmf_slice_TT.lib``, ``lmf_slice_FF.lib``
     - slice 16c, one corner a session
   * - ``lmf_slice_clock_<corner>.txt``
     - at SS the registers sit at 499.4 to 578.3 ps (mean 525.5), the SRAMs at 506.7 to 540.9 ps and the lane pins at 321.2 to 372.9 ps
   * - ``lmf_slice.v``, ``lmf_slice_ports.v``
     - netlist of slice 16c with the lane module, and the port model
   * - ``lmf_slice_func.sdc``, ``lmf_slice_shift.sdc``
     - plain SDC of both modes, read back unchanged

Open items
----------

Each item is also a row of ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - Slice timing
     - hold -5.65 ps at FF (1 endpoint); setup meets; slice sign-off run 5
     - one bank queue scan input captured behind a wire-repair buffer of the column's tree, which the ECO's route made later than its estimate
   * - Slice routing and LVS
     - 1 M3 spacing and 7 shorts (1 of them an LVS short) at lanes 2 and 3's west pins
     - the ECO's hold buffers on the fetch streams stand in the 6 um west strip beside the lanes' pins; its route ends with 23 router violations after a clean session; the route before it had 1
   * - Flat clock tree
     - 506.1 to 612.2 ps and 106.2 ps of skew at SS (limits 600 and 100 ps); TT and FF pass
     - lane 1's registers are the latest sinks; the global router took the H's north leg off M7 onto M5 and M4
   * - Flat timing
     - setup -28.8 ps at SS (23 endpoints), hold -5.7 ps at FF (29 endpoints); lane 7 and slice 16c
     - top to lane into lane 0's clock gates: the lane's timing model is timed from a sharp input edge and reads these paths up to 25 ps early
   * - Compliance
     - trunk wire below the trunk layers: lane 194 runs, slice 316 runs
     - the global router keeps the clock layer range only for clock nets without register pins
   * - Scan hang
     - a value lane whose repeated RLE run has no survivor for more than a window past its last sent group stops the scan
     - design fault in the RTL of these layouts; the RTL is fixed after the release (runs/rtl_changes.rst, bench cases ``run_hang``, ``run_short`` and ``run_edge``), and no layout of the fixed RTL is signed off yet
