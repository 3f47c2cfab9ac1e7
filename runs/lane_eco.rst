Lane hold ECO
=============

Lane 7 (sign-off run 3) missed hold at FF by 0.47 ps on one scan-shift endpoint, ``u_sv_store.word[56]_reg/QN`` to ``u_probe_out.u_pass_table.table_bits[84]_reg/SI``. The ECO is now a stage between the detailed route and finishing (``flow/lane/eco.tcl``, ``make eco-lane``). It reads ``5_2_route.odb`` and writes ``5_3_eco.odb``, which ``flow/lane/finish.tcl`` reads. It changes no wire and no placement: it only makes LVT cells RVT, whose LEF views differ from the LVT ones in the implant layers alone (``LVTN``/``LVTP`` against ``RVTN``/``RVTP``), so pins and obstructions stay where the router found them.

Stage
-----

Each step is an OpenROAD session of one corner, since the latencies of the tree mix when several corners are loaded. Timing is read from a SPEF written by the extractor with the kit's rules, as the finish stage does.

.. list-table::
   :header-rows: 1

   * - Step
     - Corner
     - Work
   * - ``setup``
     - SS
     - extract, write ``5_3_eco.spef``, list the setup slack at the outputs of every LVT cell (``5_3_eco_setup.txt``)
   * - ``hold``
     - FF
     - choose the swaps (``5_3_eco_swaps.txt``)
   * - ``check``
     - TT, FF
     - apply the swaps to the routed database and judge
   * - ``write``
     - SS
     - apply the swaps, judge and write ``5_3_eco.odb``

Every path with less than 5 ps of hold at FF gets one swap a round, on the LVT cell nearest its endpoint whose setup slack at SS is at least 30 ps, until no such path is left. The hold step fails if hold at FF stays negative, and the later steps fail if the swaps make setup or hold negative at their corner, or a negative slack worse. With five LVT cells of the worst SS setup path made RVT instead, the check at SS failed as it should (setup +13.22 to -19.20 ps, exit status 1). With nothing under the margin, the list is empty and the routed database is written unchanged. Run again on its own output (``build/hA/noop``), the stage swapped no cell and wrote the same wires and masters.

On the route of lane 7 three cells were swapped in two rounds:

.. code-block:: text

   u_sv_store.word\[56\]_reg        SDFHx1_ASAP7_75t_L  ->  SDFHx1_ASAP7_75t_R
   _053501_                         INVx1_ASAP7_75t_L   ->  INVx1_ASAP7_75t_R
   u_sv_store.write_data\[79\]_reg  SDFHx1_ASAP7_75t_L  ->  SDFHx1_ASAP7_75t_R

   u_probe_out.u_pass_table.table_bits[84]_reg/SI   -0.47 ps ->  9.76 ps
   u_sv_read.g_ram[0].u_ram.u_macro/wd_in[15]        2.47 ps -> 12.35 ps

The inverter alone gave the SRAM input 0.8 ps, so its launching flop was swapped in the second round. The stage and the rest of the lane were run in ``build/hA`` from a copy of lane 7's route, with 4 threads:

.. code-block:: text

   ECO_STEP=setup CORNER=SS LEVEL=lane openroad -exit -no_init -threads 4 flow/lane/eco.tcl
   ECO_STEP=hold  CORNER=FF ...   ECO_STEP=check CORNER=TT ...   ECO_STEP=check CORNER=FF ...
   ECO_STEP=write CORNER=SS ...
   LEVEL=lane openroad -exit -no_init -threads 4 flow/lane/finish.tcl
   LEVEL=lane klayout -zz -r flow/lane/gds.py
   signoff run build/hA/lane.toml --out build/hA/signoff

The five ECO sessions took about 8 minutes, finishing 4.5 minutes and streaming half a minute.

Cause of the damaged layout
---------------------------

The ECO of sign-off run 4 ran ``extract_parasitics`` in the session that swapped the flops and then wrote the database. The extractor rewrites the wire of every routed net in its own order, with junctions, shorts and pin references where the router wrote plain paths, and that rewrite drops the router's patch rectangles and most of its rule changes. Written after the extraction, the database keeps the rewritten wires, so DEF and GDS lose the patches. The finish stage extracts only after it has written the database, the DEF and the netlist, which is why run 3 was clean.

The wire encoding of each net was decoded from ``5_2_route.odb`` (lane 7's route), from the ECO database of run 4, and from two sessions on the route, one that only extracted and one that only swapped the 94 flops of run 4, each followed by ``write_db``:

.. list-table::
   :header-rows: 1

   * - Database
     - Nets rewritten
     - Paths
     - Patch rectangles
     - Rule changes
     - Extended ends
     - Vias
     - Masters changed
   * - route
     - 0 of 60,313
     - 1,302,668
     - 107,686
     - 272
     - 8,630
     - 667,948
     - 0
   * - ECO of run 4
     - 60,290
     - 60,290
     - 0
     - 24
     - 8,627
     - 667,948
     - 94
   * - extraction only
     - 60,290
     - 60,290
     - 0
     - 24
     - 8,627
     - 667,948
     - 0
   * - swaps only
     - 0
     - 1,302,668
     - 107,686
     - 272
     - 8,630
     - 667,948
     - 94
   * - this ECO (``5_3_eco.odb``)
     - 0
     - 1,302,668
     - 107,686
     - 272
     - 8,630
     - 667,948
     - 3

The ECO database of run 4 and the extraction-only database have the same wires, net for net, so the swaps had no part in it. Orientation and location of every swapped instance are unchanged. Of the patches, 72,402 are on M2 and 24,880 on M3, which fits the 13,158 V1.M2.EN.2 and the M2 and M3 spacing errors of run 4. The three M2 wires that LVS found missing in run 4 (at 33.054/31.275, 132.816/51.345 and 33.054/60.435 um) are 3 nm M2 stubs of ``net6934``, ``net7206`` and ``net7015``, which the route holds as paths of their own and the rewrite turns into short junctions at a pin. The rewritten database still holds them, but sign-off found none of them in the GDS. The stream itself was not at fault. ``flow/lane/gds.py`` names the LEFs by absolute path and stops on a stream without via cells, and the same script streamed run 3 and the lane below without a loss.

Timing without parasitics
-------------------------

The figures that the earlier ECOs took for OpenROAD's extraction (+2.8 ps on the failing path, -8.0 ps worst) were timed without any wire parasitics. ``extract_parasitics`` fills the database but does not annotate the timer, and only ``read_spef`` does. In one session at FF on the route:

.. code-block:: text

   no parasitics:            worst hold -7.98 ps, 36 endpoints below 0, table_bits[84]_reg/SI  2.81 ps
   after extract_parasitics: worst hold -7.98 ps, 36 endpoints below 0, table_bits[84]_reg/SI  2.81 ps
   after read_spef:          worst hold -0.47 ps,  1 endpoint below 0,  table_bits[84]_reg/SI -0.47 ps

On the written SPEF the lane's hold at FF (-0.47 ps) and at SS (+9.28 ps) equal sign-off's, so no extraction difference is left to cover. The stage keeps its 5 ps margin all the same.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Route, before the ECO
     - ``5_3_eco.odb``
     - Sign-off, after the ECO
   * - Setup at SS
     - +13.22
     - +13.22
     - +15.04
   * - Hold at SS
     - +9.28
     - +14.94
     - +14.94
   * - Hold at TT
     - +5.77
     - +10.77
     - +10.77
   * - Hold at FF
     - -0.47
     - +6.34
     - +6.48

The first two columns are from ``5_3_eco.rpt`` (the stage's SPEF). The worst hold at FF after the ECO is ``scan_in[3]`` to ``u_decode.u_unpack.tok_bytes[167]_reg/SI`` through three RVT buffers, which the stage leaves alone. The finished lane (``6_final.odb`` and ``6_final.spef``, one session a corner) reads +13.18 ps of setup and +14.94 ps of hold at SS, and +6.34 ps of hold at FF. Sign-off's worst hold at FF is ``u_sv_store.write_data[65]_reg/QN`` to the SRAM's ``wd_in[1]``, which OpenROAD also reads at +6.48 ps.

The whole sign-off run on the finished lane (``build/hA/signoff``, not recorded) passed 28 checks, among them routing, drc and lvs, with the layout unchanged from run 3 but for the three masters. All 36 timing items of slack passed, in both modes and at every corner. The check itself still failed, on the row ``lane:slack`` of ``signoff/pending``, under which nothing fails any more:

.. code-block:: text

   FAIL  slack        36 of 37 items passed, 509 s
           fail pending/*: nothing fails under the pending row lane:slack: remove the row
   SIGNOFF FAIL lane (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults

With that row removed, the lane is expected to pass as a whole. That run has not been made.

What failed or was not checked
------------------------------

The first run of the ``hold`` step swapped only the inverter and stopped with -0.47 ps: names with escaped brackets were read from the slack list as Tcl lists, lost their backslashes and matched no instance. The lists are now split on spaces.

The stage was not run through make, since the stamps would rebuild the lane from synthesis. Its five sessions were run by hand with the commands of the rule. The lane's timing views (``make abstract-lane``) were not written again.

Slew on lane 8
--------------

Lane 8's finish report showed 5 scan-enable pins of the run expander's gate copies (``u_decode.u_run_expand.u_out.u_main_gate.u_icg_17`` to ``_23``) at up to 322.6 ps against the Liberty limit of 320 ps at SS, all on ``net6885`` (58 loads) from the RVT ``BUFx5`` that the global route's repair had placed. The ECO's setup session now lists every pin within 20 ps of the limit (``set_max_transition 300`` in that session alone) and makes the driver LVT, which keeps the footprint. On lane 8 that was ``place6917`` alone; two more nets in that band have LVT drivers already and stay under the limit. The check and write sessions report the pins over the limit after the swaps: none at SS, TT and FF. Lane sign-off run 6 on that database passed (``SIGNOFF PASS lane: 28 passed``), electrical included.

