Lane 11 and 11b: runs of one row
================================

The unpacker now takes up to four short repeated runs into a token and chains its tokens on views taken from its rotator (runs/rtl_changes.rst, commits 76592e6 and 3cc8d9b). Both changes sit on the lane's critical paths, the unpacker's view registers, and each version was judged at placement and global route before it was routed. The flow is that of lane 10c, in build folder /var/cache/lmf/b11.

First version
-------------

The first version took the successor's header from the rotator's output, shifted past the token. Placement missed setup on the view's run count:

::

    u_decode.u_unpack.view_step[4]_reg/D (SDFHx1_ASAP7_75t_L)  937.28  946.79   -9.51 (VIOLATED)
    tns max -53.34

The path ran from the rotator's position register through the seven rotator stages and the five shifter stages to the decision to chain, which selected the view's multiplexers. Reading the header from the view instead, through a shifter of its own, took placement to -0.63 ps on a run-expander path. That version is lane 11 (commit 76592e6).

Lane 11
-------

Lane 11 met at placement (TNS 0) but missed setup by 18.2 ps after the tree (TNS -0.35 ns) and by 38.9 ps at global route (TNS -3.35 ns, against -28.1 ps and -0.118 ns on lane 10c). The worst paths started at ``follow_width`` and ended on the view's bytes:

::

    Startpoint: u_decode.u_unpack.follow_width[0]_reg
    Endpoint: u_decode.u_unpack.view[129]_reg
      1053.4 v _071193_/Y (AND5x2_ASAP7_75t_L)
      1090.2 v place7315/Y (BUFx12f_ASAP7_75t_L)     fanout 16
      1164.4 v _078506_/Y (OA211x2_ASAP7_75t_L)
                             -38.9   slack (VIOLATED)

The AND5 is the decision to chain, which came after the decision to take runs together and the header shifter, and it then selected the multiplexers of the view's 22 chained bytes through a buffer tree. The run was stopped in its detailed route. Commit 3cc8d9b loads the view's bytes and fields on every resolved run, so that only the valid bit waits for the decision, and reads the successor's header from the view at the four places where it can start. The bench's figures are unchanged by it, and the lane's synthesis fell from 67,468 to 67,195 cells.

Lane 11b
--------

Lane 11b (commit 3cc8d9b) met at placement. After the tree and at global route the worst paths moved to the aligner's ready, which gates the run expander's output registers: from ``u_align.head_row[14]`` through the window compare to the enables of the 28 copies of the output's clock gate, which are clocked 79 ps before the launching register. Global route read -60.3 ps (152 endpoints after repair, TNS -4.08 ns). The detailed route gained 33 ps, and the route ECO closed the rest with SLVT cells:

::

    before  SS  setup  -26.78 ps  hold   18.71 ps  0 hold endpoints under 5.0 ps
    eco: 2 drivers made LVT for slew
    eco: setup round 1, 61 paths short, 44 cells made SLVT
    eco: setup round 2, 1 paths short, 1 cells made SLVT
    after   SS  setup    0.74 ps  hold   18.71 ps  0 hold endpoints under 5.0 ps
    before  FF  setup  159.22 ps  hold    3.25 ps  1 hold endpoints under 5.0 ps
    after   FF  setup  159.22 ps  hold    5.99 ps  0 hold endpoints under 5.0 ps

.. list-table::
   :header-rows: 1

   * - Stage
     - Lane 10c
     - Lane 11
     - Lane 11b
   * - Synthesis, cells (area)
     - 66,657 (8,497 um2)
     - 67,468 (8,564 um2)
     - 67,195 (8,545 um2)
   * - Placement, WNS, area
     - -8.14 ps, 10,544 um2
     - met (TNS 0), 10,658 um2
     - +2.71 ps, 10,627 um2
   * - Clock tree, WNS, TNS
     - -12.18 ps, -0.020 ns
     - -18.17 ps, -0.348 ns
     - -31.46 ps, -1.059 ns
   * - Global route, WNS, TNS, area
     - -28.05 ps, -0.118 ns, 10,985 um2
     - -38.88 ps, -3.350 ns, 11,119 um2
     - -60.30 ps, -4.129 ns, 11,077 um2
   * - Detailed route
     - 0 violations
     - stopped
     - 0 violations (37 minutes, 8 threads)
   * - Route ECO, SLVT cells made
     - 9
     -
     - 45
   * - Final, setup at SS, hold at FF
     - +1.77 ps, +5.68 ps (lane sign-off run 9)
     -
     - +0.75 ps, +5.99 ps (lane sign-off run 10)

Lane 11b's final area is 11,077 um2, 58% of the core as the flow reports it (lane 10c: 10,985 um2, 57%). Its LEF abstract is identical to lane 10c's, and its clock insertion is 199.1, 170.3 and 218.5 ps at TT, FF and SS (lane 10c: 200.5, 168.2, 223.0).

Lane sign-off run 10 on lane 11b gives ``SIGNOFF PASS lane: 28 passed``: setup +0.745 ps at SS, hold +5.99 ps at FF, 27.8 mW, IR drop 0.35% (2.43 mV) on VDD and 0.33% on VSS, clock slew 38.4 ps, 67,193 cells at synthesis as sign-off counts them. The project's own lane scripts on lane 11b: ``make scan-shift-lane`` passes (6 chains, 10,393 flops), ``make clock-tree-lane`` passes at SS (198.0 to 248.3 ps, skew 50.3 ps), TT (145.3 to 187.0 ps, 41.8 ps) and FF (116.0 to 154.1 ps, 38.1 ps), and ``make compliance-lane`` reports 89 trunk runs below M5 (276.9 um; lane 10c 78 runs), no unpadded cell and no shape on a reserved track. ``flow/check/targets.py`` on lane 11b with slice 23b reads a lane utilization of 58.0% (lane 10c 57.5%) and 45 SLVT cells a lane. The setup margin at SS is 1 ps smaller than lane 10c's, and the slice's flat timing will be read on slice 24.
