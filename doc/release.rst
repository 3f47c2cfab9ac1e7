niobrara-lmf 1.0 release note
=============================

niobrara-lmf 1.0 is the scan slice ``lmf_slice`` with its four lane partitions ``lmf_lane``, in ASAP7 at 1.0 GHz, built at ``DECODE_ROWS`` = 4. The layouts and views of this release are built by the flow of commit 854e370 (slice 14, on lane 7), and the figures below come from the runs named in each row.

Status
------

The lane is signed off. The slice is not: it is routed to the router's end and passes LVS, IR drop, levels and the functional checks at sign-off, but timing, clocks, slew, routing and the deck remain open. Release 1.0 therefore hands off a signed-off lane and an open slice, and the slice's views come from its best routed database (slice 14), not from a signed-off one.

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
   * - ``signoff run signoff/slice.toml --release`` on slice 14
     - run started on slice 14; when this note was written it had failed electrical, slack, clocks and routing (the open items above, which the release bars do not allow) and passed lvs, ir, gatesim, bench and the other finished checks, with the deck still running; the slice cannot pass the release bars while any item is open

Views
-----

``make views`` writes the views into ``build/views`` (doc/integration.rst, Views). Those of this release were built from lane 7 and slice 14 in 7 minutes, beside other runs, and every read-back check in the target passed. None is committed.

.. list-table::
   :header-rows: 1

   * - View
     - Source and state
   * - ``lmf_lane.gds``, ``lmf_lane.odb``, ``lmf_lane_<corner>.spef``
     - lane 7, signed off
   * - ``lmf_slice.gds`` (lane layout merged in), ``lmf_slice.odb``, ``lmf_slice_<corner>.spef``
     - slice 14, not signed off
   * - ``lmf_slice.lef``
     - abstract of slice 14, M7 open on the reserved tracks, read back against the database
   * - ``lmf_slice_SS.lib``, ``lmf_slice_TT.lib``, ``lmf_slice_FF.lib``
     - slice 14, one corner a session
   * - ``lmf_slice_clock_<corner>.txt``
     - at SS the registers sit at 529.2 to 678.6 ps (mean 579.7), the SRAMs at 585.5 to 620.2 ps and the lane pins at 353.4 to 368.7 ps
   * - ``lmf_slice.v``, ``lmf_slice_ports.v``
     - netlist of slice 14 with the lane module, and the port model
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
     - setup -70.2 ps at SS (401 endpoints), outputs -100.4 ps (474 of 1,498), hold -44.9 ps at FF (577 endpoints)
     - the surviving-row streams reach the east ports over wires of up to 250 um, and at FF the column's padded tree runs later against the lanes than at SS, where it is balanced; no hold ECO stage for the slice yet
   * - Slice clocks
     - port register skew 92.0 ps at SS (limit 50 ps), 24 registers of ``u_registers``
     - those registers sit at 646 ps against a mean of 554 ps
   * - Flat clock tree
     - 538.1 to 691.5 ps and 153.4 ps of skew at SS (limits 600 and 100 ps)
     - the same late top registers; the lanes' registers lie at 538 to 607 ps
   * - Flat timing
     - setup -113.9 ps at SS, hold -53.0 ps at FF
     - as for slice timing
   * - Slice electrical
     - slew up to 559.7 ps at SS on 178 pins (limit 320 ps)
     - no slew repair after the last incremental global route
   * - Slice routing
     - 9 router violations
     - M6 landings at lane 1's east pins inside the slice's M6 obstruction, M4 spacing at abutting SRAM pairs
   * - Slice DRC
     - 7,657 markers (M8.A.1, V8.S.1-2, V8.W.1)
     - the grid's M8 to M9 stacks
   * - Compliance
     - trunk wire below the trunk layers: lane 194 runs, slice 337 runs
     - the global router keeps the clock layer range only for clock nets without register pins
