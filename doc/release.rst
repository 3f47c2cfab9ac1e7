niobrara-lmf 1.2 release note
=============================

Release 1.2 carries six defects that the present RTL mends (runs/rtl_changes.rst). Lane 11b, the lane of the present RTL, is signed off, and the slice on its views is not yet laid out to the end, so no later release exists (README).

niobrara-lmf 1.2 is the scan slice ``lmf_slice`` with its four lane partitions ``lmf_lane``, in ASAP7 at 1.0 GHz, built at ``DECODE_ROWS`` = 4. Its layouts are lane 9b (RTL of commit 440543d, flow of commit 13ae961) and slice 22 on lane 9b's views (flow of commit 1432db2). That RTL mends the seven defects of release 1.1 (runs/rtl_changes.rst), so pages of encodings 5 to 7 are answered skip without stopping the scan. The RTL of commit 29158af differs from it only by a cast in ``lmf_unpack`` that leaves the logic unchanged, and ``signoff run --only rtl,equiv`` passes on both routed netlists against it. The figures below come from the runs named in each row. Power and IR drop are estimates, since the SRAMs have typical-only models.

Status
------

Both levels pass sign-off and the release bars. Four of the project's own targets are missed on these layouts (lane utilization, the key lane on repeated runs shorter than R, three slew pins inside lanes in flat timing, and clock trunk wire below its layers). They are listed under Open items, and the design is released with them open.

.. list-table::
   :header-rows: 1

   * - Run
     - Outcome
   * - lane sign-off run 8 (lane 9b, ``--record``, recorded at commit b45f9e4)
     - ``SIGNOFF PASS lane: 28 passed``, setup +1.53 ps at SS, hold +7.16 ps at FF, 27.1 mW
   * - ``signoff run signoff/lane.toml --release`` on lane 9b
     - ``SIGNOFF PASS lane: 29 passed``, run on the RTL of commit 29158af
   * - slice sign-off run 13 (slice 22, ``--record``, recorded at commit 79a15cf)
     - ``SIGNOFF PASS slice: 29 passed``, setup +10.5 ps at SS, hold +4.9 ps at FF, 162.7 mW, IR drop 0.91% on VDD, clock slew 31.7 ps at TT
   * - ``signoff run signoff/slice.toml --release`` on slice 22
     - ``SIGNOFF PASS slice: 30 passed`` (the record check held the figures to run 13's), run on the RTL of commit 29158af
   * - ``make clock-tree`` on slice 22 and lane 9b
     - pass at every corner, ``core_clk`` 493.6 to 579.1 ps at SS with 85.6 ps of skew
   * - ``make flat-sta`` on slice 22 and lane 9b
     - setup and hold met at SS and FF (setup +5.0 ps at SS, hold +1.7 ps at FF), 3 slew pins inside lanes at SS
   * - ``make scan-shift-lane``, ``make scan-shift-slice``
     - pass, 6 chains of 10,383 flops in the lane and 30 chains of 50,356 flops in the slice
   * - ``make fourstate`` on the RTL of commit 29158af
     - ``FOURSTATE PASS``

Release 1.1 (lane 8 and slice 18, commit eb72a9d) carries the seven defects, among them scan hangs on pages of the reserved encodings and repeated RLE runs at about 12 cycles a run in a value lane. Views of 1.1 and of 1.0 should not be used.

Views
-----

``make views BUILD=<folder>`` writes the views into ``<folder>/views`` (doc/integration.rst, Views). Those of this release were built at commit 1432db2 from lane 9b and slice 22. None is committed.

.. list-table::
   :header-rows: 1

   * - View
     - Source and state
   * - ``lmf_lane.gds``, ``lmf_lane.odb``, ``lmf_lane_<corner>.spef``
     - lane 9b, signed off
   * - ``lmf_slice.gds`` (lane layout merged in), ``lmf_slice.odb``, ``lmf_slice_<corner>.spef``
     - slice 22, signed off
   * - ``lmf_slice.lef``
     - abstract of slice 22, M7 open on the reserved tracks, read back against the database
   * - ``lmf_slice_SS.lib``, ``lmf_slice_TT.lib``, ``lmf_slice_FF.lib``
     - slice 22, one corner a session
   * - ``lmf_slice_clock_<corner>.txt``
     - at SS the registers sit at 480.9 to 561.7 ps (mean 517.8), the SRAMs at 497.8 to 529.3 ps and the lane pins at 309.3 to 318.9 ps
   * - ``lmf_slice.v``, ``lmf_slice_ports.v``
     - netlist of slice 22 with the lane module, and the port model
   * - ``lmf_slice_func.sdc``, ``lmf_slice_shift.sdc``
     - plain SDC of both modes, read back unchanged

Open items
----------

Each item is also a row of ``signoff/pending``, except the last two.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - Lane utilization
     - 56.8% after routing against 52% within 4 points; ``make targets`` on lane 9b
     - the outline is fixed at the freeze, and the RLE changes added about 6,000 cells
   * - Key lane on repeated runs shorter than R
     - runs of 2 and 3 rows at 1.864 and 2.796 rows per cycle against 4; bench ``rates`` on the RTL of commit 440543d
     - the unpacker gives one repeated-run token a cycle
   * - Flat timing
     - 3 pins inside lanes over the slew limit at SS (worst ``u_lane1/input385/A``, 397.0 ps against 320 ps); setup and hold meet; ``make flat-sta`` on lane 9b and slice 22
     - lane inputs that the slice drives with slower edges than the lane's own runs assume; sign-off through the lane's timing model meets slew
   * - Compliance
     - clock trunk wire below the trunk layers beyond pin access: lane 106 runs (320.1 um), slice 233 runs (575.8 um); no unpadded cell and no shape on a reserved track at either level; runs/compliance.rpt
     - drops that the detailed router joins below the trunk layers beyond 0.5 um of their pins, the tree nets of ``ring_clk`` and the west strip, and one 88.8 um run of ``ring_clk`` on M1 to M3
   * - Chip share of the static drop
     - the chip's drop down to the M9 pins has no budget in the plan
     - not set
   * - Shift-mode timing model
     - the Liberty views cover ``func`` only; shift timing at the chip needs the netlist, SPEF and ``lmf_slice_shift.sdc``
     - not written
