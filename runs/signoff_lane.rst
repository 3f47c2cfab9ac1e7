Lane sign-off
=============

``signoff run signoff/lane.toml --record`` was run whole twice on the routed lane of ``runs/lane_route.rst`` (RTL of commit 26b1634). Each run took about 23 minutes on this machine, beside other runs. The figures are in ``runs/signoff.csv``.

The first run failed four checks:

.. code-block:: text

   FAIL  structure    fail constant_output: 16 constant outputs not listed under [[allow]] ...
                      fail unread_input: 21 unread inputs not listed under [[allow]] ...
   FAIL  clocks       fail slew/func/TT: 105.57 ps (at most 60), u_align.meta[107]_reg/CLK; 353 of 10103 pins over
   FAIL  drc          fail rule/M4.S.2: 24 of 'Min. horizontal spacing between M4 : 40nm' at (182.02, 19.17) ...
   FAIL  rtl          fail registers: 1400 of 10445 registers' next states differ from the RTL ...

The unread inputs are the reserved bits 127:109 of the page-index entry, ``sel_last`` and ``test_mode``, and the constant outputs are bits 15:14 of each 16-bit row offset. They are listed in ``signoff/lane.toml`` with their reasons. The M4.S.2 markers stand every 2.16 um along the east edge, 36 nm between the M4 pins and the landing pads of the power via stacks on the outermost M5 strap. The router's own rules did not flag them. ``flow/lane/finish.tcl`` now removes the via stacks on the two outermost straps of each edge, and the grid stays connected through the M6 straps.

The second run, on the finished database with those stacks removed:

.. code-block:: text

   SIGNOFF FAIL lane (not signed off): 25 passed; failed: rtl, clocks

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +5.0 / +111.3 / +159.7 ps
   * - Hold slack, func, SS / TT / FF
     - +9.9 / +9.5 / +4.7 ps
   * - Clock latency (mean of the registers), SS / TT / FF
     - 265.5 / 186.5 / 142.7 ps
   * - Clock skew, slew
     - 60.3 ps, 105.6 ps at TT
   * - Static drop
     - 0.25% (1.75 mV) on VDD, 0.20% on VSS, limit 0.5%
   * - Power, workload run at TT
     - 25.6 mW, 8.0 mW of it the SRAMs (an estimate: typical-only SRAM views)
   * - DRC, router violations
     - 0, 0
   * - Utilization, wire
     - 53.4%, 339,046 um (M2 80,515, M3 107,069, M4 108,630, M5 15,416, M6 27,416)
   * - Coverage, mutants
     - 99.37% of lines and 98.98% of branches, 90% and 85% of mutants caught

Two checks remain open. The clock slew check fails at 353 register clock pins behind split gate copies, which are ICGx3 cells driving up to 24 registers; a stronger gate or fewer loads a copy is needed, and it changes the clock tree. The netlist-against-RTL check proves every output equal but cannot match the next states of 1,400 registers, and it reports 29 RTL registers without a partner in the netlist (``u_decode.u_unpack.view[0][6:0]`` among them) and 8 netlist registers without one (``u_compact.u_surv_pack.fill``), which points at registers that synthesis merged or re-encoded. The equivalence of the final and synthesized netlists passes.
