Slice clock tree
================

The slice's tree (``flow/slice/cts.tcl``) is built on the slice placed at commit 26b1634 and on Liberty views of the lane after its own clock tree (``runs/lane_clock_tree.rst``), so every figure here is an estimate. Arrivals are the rising ``core_clk`` at SS with wires estimated from placement.

``core_clk`` enters at the south-west corner. The script takes every sink off the port net and builds the trunk by hand: an x24 buffer beside the port, one at the foot of the vertical channel east of the lanes, and one in that channel at the middle of the four lane clock pins (the centre). From the centre, equal legs north and south in the channel end in an x16 buffer each, which feeds one x12 driver in each lane's own channel below its clock pin. A branch from the centre feeds the top column through one x16 buffer, below which the tree builder makes the column's tree.

The first trunk had a repeater every 95 um. At the slow corner each such stage took about 54 ps, mostly the buffer's own delay, and the lane pins were clocked at 444 to 448 ps. With two runs of about 190 um and LVT x24 buffers (the tree builder's wire repair adds one x10 buffer in each run) they are clocked at 376 to 381 ps, 5 ps apart:

.. code-block:: text

   clock_trunk_0/Y (BUFx24_ASAP7_75t_L)     40.0
   clock_trunk_1/Y (BUFx24_ASAP7_75t_L)    138.1
   clock_center/Y (BUFx24_ASAP7_75t_L)     238.6
   u_lane0/core_clk                        379.3

The column holds 8,735 registers on ``core_clk``, 7,997 of them behind the 446 copies of its 187 clock gates, and eight SRAMs. Three forms of its tree were compared at the tree stage:

.. list-table::
   :header-rows: 1

   * - Column tree
     - Free registers, 5% to 95% (ps)
     - Registers behind gates, 5% to 95% (ps)
     - Latest (ps)
   * - x6 tree buffers, gate copies as macro sinks with the stock clusters
     - 477 at the earliest
     - up to 800
     - 982
   * - LVT x16 tree buffers, gate copies in one tree with the registers
     - 583 to 653
     - 627 to 708
     - 800
   * - LVT x16 tree buffers, gate copies as macro sinks clustered like the registers (20 sinks, 50 um)
     - 564 to 616
     - 577 to 690
     - 730

With the stock clusters, the gate copies' macro tree had leaf wires long enough that the tree builder's wire repair buffered them after balancing, so the gated registers ran 300 ps behind the free ones and hold repair stopped at the buffer limit (RSZ-0060). The third form is used. Each SRAM gets its own leaf buffer beside its clock pin, fed from the net that feeds the nearest leaf buffer of the register tree, and the SRAMs are then clocked at 588 to 619 ps.

The lane's registers sit 293.8 ps on average behind the lane pin (the figure written with the view of the lane after its clock tree), so the column's registers are balanced against about 400 + 294 = 694 ps. A delay line of x4 buffers at the column's root is sized from the measured step of one buffer (28 ps). In the run that went on to routing (placement at 0.5 density), four buffers took the column's mean from 572 to 675 ps, and the lane pins were clocked at 395.5 to 403.3 ps.

After setup and hold repair at SS and FF:

.. code-block:: text

   Design area 97764 um^2 57% utilization.
   worst slack max -335.21
   tns max -5640.91
   worst slack min 8.01

Hold repair added 13,277 buffers. The setup violators are the enables of the 16 copies of ``u_loader.u_beat_gate``, which start at ``bf_load_tvalid`` (450 ps of input delay at the north edge) and end at gates that are clocked about 100 ps before the registers (up to -335 ps), the func-mode paths to ``scan_out`` and from ``scan_in`` to the lanes, and a few ``g_port`` select registers. In func mode the specification gives every scan port 500 ps, and the path from the last register of a lane chain through the lane's edge and across the slice to the south edge takes about 1.2 ns. Both call for a register next to the port, which the RTL does not have yet.

The routed lane's views put its mean register insertion at 257.3 ps (227.8 to 292.1 ps), 37 ps below the figure that this tree was balanced against, so the column's registers will sit about 37 ps late in flat timing.
