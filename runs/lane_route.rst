Lane route
==========

The lane of ``runs/lane_clock_tree.rst`` was routed globally with repair (``flow/lane/global_route.tcl``, SS and FF loaded, 6 threads), then in detail to M6 (``flow/lane/route.tcl``, 8 threads), and filled and extracted (``flow/lane/finish.tcl``).

Global routing sets every clock net to M5 and M6, leaves included, since the router takes one layer range for all clock nets. The layer adjustments (0.5 on M2, 0.4 on M3, 0.25 on M4, 0.15 above) left no overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              287274        164340           57.21%             0 /  0 /  0
   M3              455050        172296           37.86%             0 /  0 /  0
   M4              464737        161932           34.84%             0 /  0 /  0
   M5              493215         26190            5.31%             0 /  0 /  0
   M6              307197         47337           15.41%             0 /  0 /  0
   Total wirelength: 441645 um

Repair on the global routes (at SS and FF) ended at a worst setup slack of -0.50 ps and a worst hold slack of +9.68 ps, with 153 more hold buffers.

The detailed route's first pass took 22.7 minutes and ended with 19,878 violations, most of them end-of-line keep-outs and shorts on M2. Iterations 1 and 2 took about 14 minutes each and left 3,013 and 2,254. The last 190 or so were shorts and spacing violations on M4 between the east-edge pins (``surv_tdata``, ``probe_hash``, ``rowpos_tdata``) and the M4 landing pads of the power via stacks on the outermost M5 strap, 0.5 um inside the edge; the router cleared them by iteration 20, and the route ended with no violation after 84 minutes in all (peak 19.8 GB). The first route of the lane, with the stock clock tree, stock layer adjustments and 4 threads, had taken 54 minutes for its first pass alone and left 25,294 violations.

After fill and extraction with the kit's rules at SS (``build/lane/6_final.rpt``):

.. code-block:: text

   Design area 10198 um^2 53% utilization.
   worst slack max 60.22
   tns max 0.00
   worst slack min -5.00

The GDS was streamed from the final DEF with the kit's cell layouts (114 cells, 12 via cells).

The compliance report (``make compliance-lane``) fails on the clock trunks: 5,781 runs and 2,294.6 um of trunk wire lie on M2 to M4 away from pin access (4,054 runs up to 0.5 um, 1,568 of 0.5 to 2 um, 155 of 2 to 10 um and 4 longer), because the detailed router does not hold a net to the layers of its global route. Every listed cell is padded (16,393 instances, no neighbour closer than a site) and no shape lies on a reserved M7 track.

Not run on this database yet: hold at FF after extraction, the static drop, and the repair of the -5.0 ps hold miss at SS, which ``flow/lane/eco.tcl`` is written for.
