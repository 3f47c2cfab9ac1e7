Clock trunk layers
==================

The product puts clock trunks on M5 and M6 inside the lane and on M6 and M7 at the top. Global routing is given the trunk layers for every clock net (``set_routing_layers -clock M5-M6``), but the detailed route of lane 7 (``build/me4/lane/5_2_route.odb``) left trunk metal on M2 to M4.

Cause
-----

The trunks leave their layers in the global route already. ``build/me4/lane/5_1_grt.odb`` holds these guides for the trunk nets (extent of the guide boxes):

.. list-table::
   :header-rows: 1

   * - Layer
     - M1
     - M2
     - M3
     - M4
     - M5
     - M6
   * - Guides
     - 2,383
     - 3,437
     - 1,772
     - 599
     - 1,012
     - 342
   * - Extent (um)
     - 2,717
     - 5,096
     - 2,992
     - 1,044
     - 2,519
     - 1,921

The M1 guides and part of the others are pin stacks, but M2 and M3 carry more trunk guide than M5 and M6 together, so the detailed router follows a global route that is itself off the trunk layers. Routing the trunks alone and first (below) confirmed it: with no other net in the way they came out almost as before. Where the global router drops the clock layer range (the repair rounds' incremental reroutes are the first suspect) is not yet found.

The compliance report of the routed lane, with the grouping below:

.. code-block:: text

   clock trunks on M5 to M6
     trunk nets: 163, unrouted: 0
     pin access drops: 326, farthest 0.497 um from its pin (at most 0.5)
     trunk wire outside its layers and pin access: 194 runs, 2778.923 um
     of which 7 up to 0.5 um, 47 0.5 to 2 um, 32 2 to 10 um, 108 over 10 um
       clknet_1_0_0_core_clk: M4 away from pins, 1.320 um, from (55.909, 57.493)
       clknet_4_0__leaf_core_clk: M1/M2/M3/M4 3.185 um from its pin, 3.621 um, from (7.093, 14.725)

Of the trunk wire below M5, 1,203 um is on M2, 1,179 um on M3 and 482 um on M4. The worst net is ``clknet_leaf_108_core_clk_regs`` (86 um), a leaf net that also drives a buffer and therefore counts as a trunk.

Pin access
----------

The earlier report grouped trunk metal by wire path. The router writes one path for each segment and each via, so a drop to a pin was split into pieces, and the pieces that did not overlap the pin were counted as violations (6,278 runs and 2,411.0 um on the same database). The script now joins the shapes below the trunk layers into connected groups, and a group is pin access only where it reaches a pin of its net on the pin's layer and stays within 0.5 um of that pin. The rule is given in the clock section of ``doc/plan.rst``.

Two-pass route
--------------

``build/hC/route_try.tcl`` routes in two passes in one session. The trunks are routed first and alone, with every other net made special and its guides held aside, and the trunk wires are then rewritten as FIXED, which the router never rips up. ``pin_access`` clears the router's copy of the design, and the second ``detailed_route`` routes the remaining nets around the fixed trunks. The trunks are set back to ROUTED before the database is written. Holding the trunks is still needed once the global route keeps them on M5 and M6, since search and repair may rip them up.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Trunk groups off their layers
     - Wire (um)
     - DRC
     - Setup SS (ps)
     - Hold SS / FF (ps)
   * - lane 7, ``build/me4/lane/5_2_route.odb``
     - 194
     - 2,778.9
     - 0
     - +72.61
     - -4.24 / -7.98
   * - trunks alone, ``build/hC/lane/5_2_trunks.odb``
     - 180
     - 2,749.3
     - 0 (trunks only)
     -
     -

Slack is from one session with SS and FF loaded, after extraction with the kit's rules (``build/hC/timing.tcl``).

The first two-pass run (``build/hC/route_try_1.log``, 4 threads) routed the trunks alone to no violation in three iterations, but each of the first two took 13.5 minutes, and the session then stopped with SIGSEGV in ``odb::dbITerm::setAccessPoint`` while the router wrote its pin access back for the held nets. Nothing was written. The second run took the trunk pass's pin access from the global route's database (``-no_pin_access``), ran at 3 threads (``build/hC/route_try.log``), routed the trunks clean in 30 minutes and wrote them out. Its signal pass was stopped in its first iteration once the trunk result showed the cause above, so no two-pass route of the whole lane exists. Neither ``flow/lane/route.tcl`` nor ``flow/slice/route.tcl`` is changed until a run shows the trunks on their layers with no violation.

Self-test
---------

``make compliance-selftest`` moves the longest M5 or M6 trunk segment that lies 2 um from its pins to M3 in a copy of the routed lane and runs the compliance script on both. On lane 7 it moved a 31.44 um M6 segment of ``clknet_1_0_0_core_clk_regs``, and the count rose from 194 to 195 runs (2,778.9 to 2,810.4 um) with the script failing. It takes about 2 minutes.

Clock layer range in the global router
--------------------------------------

The global router keeps the ``-clock`` layer range only for clock nets without a register clock pin, and routes every other clock net in the signal range (M2 to M6). Of the lane's 163 trunk nets, 58 were kept on M5 and M6. The other 105 are leaf nets of 10 to 20 flops that also drive one of the tree builder's dummy loads (``clkload<n>``, a buffer with no load), and the compliance script counts a net as a trunk when it drives a buffer. The router found all 941 clock nets (``GRT-0019``), and the repair rounds change the trunk guides little. The comment in ``flow/lane/global_route.tcl`` that the router takes one range for every clock net is wrong.

A trial script (``build/hC2``, not in the flow) rerouted every clock net that drives a buffer with the signal range narrowed to M5 and M6, after the first route and after each repair round. The router reroutes only nets whose pins changed, so one buffer load of each net was taken off for one incremental pass and put back for a second. Trunk guide below M5 on lane 7's global routes:

.. list-table::
   :header-rows: 1

   * - Global route, trunk nets
     - M2 (um)
     - M3 (um)
     - M4 (um)
     - Nets
   * - Stage as in the flow, end of stage
     - 1,562.9
     - 1,304.2
     - 430.4
     - 117
   * - Trunks rerouted, end of stage
     - 83.2
     - 57.6
     - 594.5
     - 34

Routed (72 minutes at 4 threads, 0 violations), the trial still fails the compliance script with 414 runs and 1,886.7 um below M5 outside pin access (the flow's lane: 194 runs, 2,778.9 um). Two mechanisms remain. Where a horizontal gcell edge has no free M6 track, the router's layer assignment lowers that net's lowest layer to M4 for the whole net (34 nets, 707 um, for example ``clknet_4_8__leaf_core_clk_regs`` beside full M6 rows at y 27.93, 49.59, 71.25, 79.23 and 100.89 um). And the detailed router joins the drops of neighbouring flops on M2 to M4 where their pin guides touch, so many more landings reach beyond 0.5 um (673 drops against 326). The trial also cost timing at the global route (setup +2.4 to -0.6 ps, hold +9.7 to -1.8 ps, since the last reroute came after hold repair), and after extraction the routed trial read setup +0.85 ps and hold -2.60 ps. A double-spacing rule on M5 and M6 for the trunks left 11 nets with 273.6 um of M4 guide, and was not taken further. None of this is in the flow. Whether a leaf net whose only buffer load is a dummy load should count as a trunk is left as it is: the compliance script still counts it.

Clock trees without dummy loads
-------------------------------

The tree builder's dummy loads (``CTS-0207``, 121 on the lane: 9 and 112 in its two passes) are what made 105 leaf nets count as trunks. Both levels now build their trees with ``-dont_use_dummy_load``. Both were measured on one lane placement of the RTL before the scan-hang fix (commit c96794b), once with the flow's tree and once without dummy loads in a trial build outside the flow, each taken through the flow's global route. Trunk nets are counted as the compliance script counts them, and guide below M5 is summed over the gcell guides of those nets, pin stacks included:

.. list-table::
   :header-rows: 1

   * - Lane, global route
     - Trunk nets
     - Trunk guide below M5 (um)
     - Setup after the tree (ps)
     - Hold after the tree (ps)
     - Setup, hold at global route (ps)
   * - Dummy loads (flow before)
     - 163
     - 7,180
     - +1.34
     - -12.46
     - +2.42, +9.71
   * - No dummy loads
     - 57
     - 1,078
     - +2.27
     - +7.75
     - -0.77, +9.08

The register tree's latency and skew were unchanged (105.3 to 272.7 ps against 105.3 to 270.4 ps at SS after the tree). Routed, lane 8 (the fixed RTL with this tree, lane sign-off run 6) gives the compliance script 57 trunk nets and 78 runs with 188.6 um of trunk wire below M5 beyond pin access, against 163 nets and 194 runs with 2,778.9 um on lane 7 (``make compliance-lane``). The check still fails. Of the 78 runs, 38 are drops that end 0.5 to 2 um from their pin, 27 reach 2 to 10 um and 1 more, and 12 are M4 jogs of up to 0.5 um away from a pin, all from the detailed router joining neighbouring drops below the trunk layers.

On the present RTL the compliance script counts, for lane 9b, 57 trunk nets and 106 runs with 320.1 um below M5 beyond pin access, and for slice 22, 305 trunk nets and 233 runs with 575.8 um below M6 (runs/compliance.rpt). Most are runs of under 2 um (66 of the lane's, 167 of the slice's). The longest on the slice is 88.8 um of ``ring_clk`` on M1 to M3 (``net26005``, between the wire-repair buffers ``wire26005`` and ``wire26004``, which stand in the database from before the global route). The run came with the ECO stage's first pass (its result, ``5_3_eco.odb``, already counts 233 runs and 574.6 um with this one): on the route before it (``5_2_route.odb``) the script counts 227 runs and 411.2 um, one over 10 um, and none on this net, whose global-route guides lie on M6 and M7 with pin drops at both ends. Which ECO step rerouted the net was not traced. Neither level has an unpadded listed cell or a shape on a reserved track.
