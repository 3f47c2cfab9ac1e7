niobrara-lmf 1.1 release note
=============================

niobrara-lmf 1.1 is the scan slice ``lmf_slice`` with its four lane partitions ``lmf_lane``, in ASAP7 at 1.0 GHz, built at ``DECODE_ROWS`` = 4. Its layouts are lane 8 (flow of commit bada03d) and slice 18 on lane 8's views (flow of commit c3acc2b), both from the RTL with the scan-hang fix (runs/rtl_changes.rst). That RTL has the seven defects that the changes from commit 5fc6629 on mend (reserved-encoding hangs, ``DECODE_ROWS`` at the lanes, slow repeated RLE runs, status after a short core reset, the ring request after a core reset at a ``ring_clk`` edge), so this release should not take pages of encodings 5 to 7. The figures below come from the runs named in each row.

Status
------

Both levels are signed off, and both pass the release bars. Three of the project's own targets are missed on these layouts (flat clock insertion at SS, flat timing into the lanes, and clock trunk wire below its layers). They are listed under Open items, and the design is released with them open.

.. list-table::
   :header-rows: 1

   * - Run
     - Outcome
   * - lane sign-off run 6 (lane 8, ``--record``, recorded at commit 753806d)
     - ``SIGNOFF PASS lane: 28 passed``, setup +8.5 ps at SS, hold +5.05 ps at FF
   * - ``signoff run signoff/lane.toml --release`` on lane 8
     - ``SIGNOFF PASS lane: 29 passed``
   * - slice sign-off run 10 (slice 18, ``--record``, recorded at commit eb72a9d)
     - ``SIGNOFF PASS slice: 29 passed``, setup +15.5 ps at SS, hold +2.1 ps at FF, 157.2 mW, IR drop 0.87% on VDD (an estimate, typical-only SRAM models), clock slew 34.0 ps at TT
   * - ``signoff run signoff/slice.toml --release`` on slice 18
     - ``SIGNOFF PASS slice: 30 passed`` (the record check held the figures to run 10's)

Release 1.0 (lane 7 and slice 16c, commit 3da474f) handed off a signed-off lane and an open slice (hold -5.65 ps at FF, 8 routing violations, 1 LVS short). Its RTL has the scan hang that 1.1 fixes: a value lane whose repeated RLE run has no survivor for more than a window past its last sent group stops the scan. Views of 1.0 should not be used.

Views
-----

``make views BUILD=<folder>`` writes the views into ``<folder>/views`` (doc/integration.rst, Views). Those of this release were built at commit eb72a9d from lane 8 and slice 18 (``make views BUILD=<slice 18's build folder>``). None is committed.

.. list-table::
   :header-rows: 1

   * - View
     - Source and state
   * - ``lmf_lane.gds``, ``lmf_lane.odb``, ``lmf_lane_<corner>.spef``
     - lane 8, signed off
   * - ``lmf_slice.gds`` (lane layout merged in), ``lmf_slice.odb``, ``lmf_slice_<corner>.spef``
     - slice 18, signed off
   * - ``lmf_slice.lef``
     - abstract of slice 18, M7 open on the reserved tracks, read back against the database
   * - ``lmf_slice_SS.lib``, ``lmf_slice_TT.lib``, ``lmf_slice_FF.lib``
     - slice 18, one corner a session
   * - ``lmf_slice_clock_<corner>.txt``
     - at SS the registers sit at 527.2 to 624.9 ps (mean 570.2), the SRAMs at 538.1 to 564.4 ps and the lane pins at 358.0 to 382.2 ps
   * - ``lmf_slice.v``, ``lmf_slice_ports.v``
     - netlist of slice 18 with the lane module, and the port model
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
   * - Flat clock tree
     - ``core_clk`` insertion 538.7 to 637.6 ps and 98.8 ps of skew at SS (limits 600 and 100 ps); TT and FF pass; ``make clock-tree`` on slice 18
     - lane 1's feed in the middle channel carries 22.4 fF against 9.4 to 9.9 fF for the other feeds (coupling to signal wires), and the trunk reaches ``clock_center`` with 168 ps of slew, so every sink starts late
   * - Flat timing
     - setup -43.6 ps at SS (48 endpoints, top to lane), hold -7.0 ps at FF (333 endpoints, west ports into the lanes), one slew pin inside lane 1 at SS (512.2 ps); ``make flat-sta`` on lane 8 and slice 18
     - the lane's timing model is timed from a sharp input edge and reads these paths early at the slews that the slice delivers; sign-off through the model meets them
   * - Compliance
     - clock trunk wire below the trunk layers beyond pin access: lane 78 runs (188.6 um), slice 130 runs (346.2 um); no unpadded cell and no shape on a reserved track at either level; runs/compliance.rpt
     - drops that the detailed router joins below the trunk layers beyond 0.5 um of their pins, and ring_clk's and the west strip's tree nets
   * - Chip share of the static drop
     - the chip's drop down to the M9 pins has no budget in the plan
     - not set
   * - Shift-mode timing model
     - the Liberty views cover ``func`` only; shift timing at the chip needs the netlist, SPEF and ``lmf_slice_shift.sdc``
     - not written
