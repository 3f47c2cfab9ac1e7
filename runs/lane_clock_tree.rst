Lane clock tree
===============

All runs start from the lane placed at the RTL of commit 26b1634 (lane run 5 of ``runs/lane_placement.rst``) and are timed at SS with the lane's flow constraints, a ``BUFx4_ASAP7_75t_R`` driving ``core_clk`` and wires estimated from placement. Arrival figures are the rising clock at each register's CLK pin.

The first tree (stock settings, SRAM clock pins hung on the register tree afterwards) left 15 clock-gate enables short by up to 127 ps:

.. code-block:: text

   u_compact.u_surv_out.u_spare_gate.u_icg/ENA   1096.42  1222.97  -126.55 (VIOLATED)
   u_decode.u_run_expand.u_out.u_skid_gate.u_icg/ENA   1095.36  1207.87  -112.51 (VIOLATED)

Synthesis gives one gate to each enable, and 22 of the 42 gates drive 250 to 330 registers spread over up to 120 um of the lane. The tree builder treats a gate as a macro sink and clocks it early by the depth of the tree below it, about 270 ps, while the registers that compute its enable are clocked at about 446 ps. The enable logic of up to 750 ps then misses.

``flow/lane/clock_gates.tcl`` now splits each gate by recursive bisection of its registers' locations into copies that drive at most 24 registers (16 on average), each placed among its registers. The 42 gates become 488. The tree was then tried in several forms on the same placement:

.. list-table::
   :header-rows: 1

   * - Tree
     - Register arrival (ps)
     - Skew (ps)
     - Worst setup before repair (ps)
   * - stock, gates not split
     - 385 to 456
     - 71
     - -127 (gate enables)
   * - split, copies hung on the nearest register leaf
     - 236 to 801
     - 565
     - -246
   * - split, one tree for gates and registers (``-no_insertion_delay``)
     - 253 to 411
     - 158
     - -182 (gate enables)
   * - split, gates as macro sinks, trees below the gates
     - 356 to 425
     - 69
     - -254 (gate enables)
   * - split, gates as macro sinks, no tree below a gate, x12 tree buffers
     - 278 to 335
     - 57
     - -40 (gate enables)

With one tree for gates and registers, a register behind a gate is a gate delay (50 to 57 ps with 16 loads) later than a free one, which the skew limit cannot absorb. As macro sinks, the copies are clocked about 100 ps before the registers, and the enables get that much less time. The tree builder also built two levels of buffers below each copy, which only added latency, until the root net alone was listed (``-clk_nets``). With that and x12 buffers in the tree, the registers' arrival fell from a median of 378 ps to 311 ps.

After setup and hold repair at SS and FF (``make cts-lane``, 6 threads, about 10 minutes):

.. code-block:: text

   Design area 10183 um^2 53% utilization.
   worst slack max -0.10
   tns max -0.10
   worst slack min 4.95

Hold repair at SS and FF added 4,174 buffers (5,428 with the fourth form), most of them on scan shift paths between registers of different gates. The 19 slew violations left at this stage (up to 0.2 ps over) go to the repair after global routing. The SRAM clock pins are hung on the register tree at 329 and 333 ps. The lane's mean register insertion delay without a port driver, which the slice balances against, is 293.8 ps (256.5 to 331.0 ps), from the view written at this stage.
