niobrara-lmf 1.3 release note
=============================

niobrara-lmf 1.3 is the scan slice ``lmf_slice`` with its four lane partitions ``lmf_lane``, in ASAP7 at 1.0 GHz, built at ``DECODE_ROWS`` = 4. Its layouts are lane 11b (RTL of commit 3cc8d9b, flow of commit 7918f93) and slice 24 on lane 11b's views (flow of commit 5b6bfac). That RTL mends the six defects of release 1.2 that runs/rtl_changes.rst lists from commit 52db2e6 on. Among them, repeated RLE runs of one row now decode at 3.93 to 3.97 rows per cycle at R = 4, and a core register access that waits in the ring node's ``START`` across a core reset is answered not ready. The figures below come from the runs named in each row. Power and IR drop are estimates, since the SRAMs have typical-only models.

Status
------

Both levels pass sign-off and the release bars. Three of the project's own targets are missed on these layouts (lane utilization, two slew pins inside lane 1 in flat timing, and clock trunk wire below its layers). They are listed under Open items, and the design is released with them open.

.. list-table::
   :header-rows: 1

   * - Run
     - Outcome
   * - lane sign-off run 10 (lane 11b, ``--record``)
     - ``SIGNOFF PASS lane: 28 passed``, setup +0.75 ps at SS, hold +5.99 ps at FF, 27.8 mW, IR drop 0.35% on VDD
   * - ``signoff run signoff/lane.toml --release`` on lane 11b, at commit 980a385
     - ``SIGNOFF PASS lane: 29 passed``
   * - slice sign-off run 17 (slice 24, ``--release --record``, at commit 5b6bfac)
     - ``SIGNOFF PASS slice: 29 passed``, setup +15.7 ps at SS, hold +4.90 ps at FF, 164.8 mW, IR drop 1.17% on VDD, clock slew 33.0 ps at TT
   * - ``signoff run signoff/slice.toml --release`` on slice 24, at commit 0c152b1
     - ``SIGNOFF PASS slice: 30 passed`` (the record check held the figures to run 17's)
   * - ``make clock-tree`` on slice 24 and lane 11b
     - pass at every corner, ``core_clk`` 494.2 to 587.8 ps at SS with 93.7 ps of skew
   * - ``make flat-sta`` on slice 24 and lane 11b
     - setup and hold met at SS and FF (setup +0.7 ps at SS, hold +2.5 ps at FF), 2 slew pins inside lane 1 at SS
   * - ``make scan-shift-lane``, ``make scan-shift-slice``
     - pass, 6 chains of 10,393 flops in the lane and 30 chains of 50,399 flops in the slice
   * - ``make fourstate`` and ``make register-race`` on the RTL of commit 3cc8d9b
     - ``FOURSTATE PASS``, ``REGISTER RACE PASS``

Release 1.2 (lane 9b and slice 22, commit 1432db2) carries the six defects. Release 1.1 (lane 8 and slice 18, commit eb72a9d) also carries the seven that release 1.2 mended, among them scan hangs on pages of the reserved encodings. Views of 1.2, 1.1 and 1.0 should not be used.

Views
-----

``make views BUILD=<folder>`` writes the views into ``<folder>/views`` (doc/integration.rst, Views). Those of this release were built at commit 5b6bfac from lane 11b and slice 24. None is committed.

.. list-table::
   :header-rows: 1

   * - View
     - Source and state
   * - ``lmf_lane.gds``, ``lmf_lane.odb``, ``lmf_lane_<corner>.spef``
     - lane 11b, signed off
   * - ``lmf_slice.gds`` (lane layout merged in), ``lmf_slice.odb``, ``lmf_slice_<corner>.spef``
     - slice 24, signed off
   * - ``lmf_slice.lef``
     - abstract of slice 24, M7 open on the reserved tracks, read back against the database
   * - ``lmf_slice_SS.lib``, ``lmf_slice_TT.lib``, ``lmf_slice_FF.lib``
     - slice 24, one corner a session
   * - ``lmf_slice_clock_<corner>.txt``
     - at SS the registers sit at 481.5 to 575.2 ps (mean 514.7), the SRAMs at 506.0 to 544.9 ps and the lane pins at 310.6 to 315.3 ps
   * - ``lmf_slice.v``, ``lmf_slice_ports.v``
     - netlist of slice 24 with the lane module, and the port model
   * - ``lmf_slice_func.sdc``, ``lmf_slice_shift.sdc``
     - plain SDC of both modes, read back unchanged

Open items
----------

Each item is also a row of ``signoff/pending``, except the last three.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - Lane utilization
     - 58.0% after routing against 52% within 4 points; ``make targets`` on lane 11b and slice 24
     - the outline is fixed at the freeze, and the RLE changes added about 9,500 cells
   * - Flat timing
     - 2 pins inside lane 1 over the slew limit at SS (``u_lane1/hold12359/A`` on ``rowpos_tready``, 427.5 ps against 320 ps, and ``u_lane1/hold12428/A`` on ``cfg_role[0]``, 400.3 ps); setup and hold meet; ``make flat-sta`` on lane 11b and slice 24
     - lane inputs that the slice drives with slower edges than the lane's own runs assume; sign-off through the lane's timing model meets slew
   * - Compliance
     - clock trunk wire below the trunk layers beyond pin access: lane 89 runs (276.9 um), slice 183 runs (378.5 um); no unpadded cell and no shape on a reserved track at either level; runs/compliance.rpt
     - drops that the detailed router joins below the trunk layers beyond 0.5 um of their pins, and short pieces of the tree nets of ``ring_clk`` and the west strip
   * - Chip share of the static drop
     - the chip's drop down to the M9 pins has no budget in the plan
     - not set
   * - Shift-mode timing model
     - the Liberty views cover ``func`` only; shift timing at the chip needs the netlist, SPEF and ``lmf_slice_shift.sdc``
     - not written
   * - Repeated runs after padded headers
     - a repeated run whose successor's LEB128 header is padded to three to five bytes takes two cycles: the key lane alone on runs of 1, 2 and 4 rows 0.501, 1.003 and 2.009 rows per cycle, a value lane on runs of 4 rows 1.995 (bench ``rates``, case ``rates_headers``, on the RTL of this release)
     - the unpacker chained only a successor whose header was one or two bytes long; mended in the RTL of commit 0c8dce2, which no release holds yet
