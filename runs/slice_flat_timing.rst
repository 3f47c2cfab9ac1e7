Flat timing against the lane's timing model
===========================================

The slice is signed off with each lane as its timing model (``make abstract-lane``, written by
``write_timing_model`` from the routed lane), and ``make flat-sta`` times the same paths through the
lanes' netlists and SPEF. On slice 16 with lane 7 the two disagree on paths from the top into a
lane's clock gates: flat timing fails 21 endpoints at SS, 20 of them from the top into a lane, the
worst by 28.7 ps from ``u_crossbar.bundle_out[2]_reg`` into the enables of
``u_lane0/u_probe_out.u_out.u_head_gate``, while slice sign-off run 4 lists none of them among its
failing paths.

Cause
-----

The model's setup and hold values are scalars. They are timed from the model's own input transition,
which is a sharp edge, since the lane's constraints leave out the driving cell in the session that
writes the model (``write_timing_model`` would count the driver into every arc). The slice then uses
the same value at any slew. On lane 7, routed, at SS, the path from ``probe_ready`` to the enable of
``u_probe_out.u_out.u_head_gate.u_icg`` was timed with the input transition set by hand (a session on
``build/lane/6_final.odb`` and its SPEF, not in the flow):

.. code-block:: text

   input transition (ps)      0       20      40      82
   arrival at ENA (ps)     1001.3  1008.9  1015.7  1026.7
   slack (ps)                47.3    39.7    33.0    21.9

The flat path of slice 16 reaches ``u_lane0/probe_ready`` at 82 ps of transition, so the model is
25.4 ps optimistic on it from the slew alone. The rest of the 48 ps between the model's setup of
``probe_ready`` (104.8 ps) and the flat path (about 152 ps from the lane pin) was not traced further.

On slice 16 (``build/slice/5_3_eco.odb`` with its SPEF, SS), of the 1,672 timed lane data inputs
1,507 see 40 ps or less, 165 more, and 2 more than the slice's 320 ps limit
(``u_lane1/rowpos_tready`` 389.1 ps, ``u_lane0/sel_count[3]`` 364.4 ps), all with more than 100 ps
of setup slack. Lane 3's ``pidx_tdata[109:127]`` carry 861 ps but no timed path (constant inputs).

Attempt: a transition budget in the model
-----------------------------------------

The model was written with 50 ps of input transition for setup and a sharp edge for hold, and 50 ps
as each data input's ``max_transition``, so that the slice's repairs and its sign-off hold the slew
that the model assumes. The budget moved every input's setup by 16.3 to 18.2 ps and left hold as it
was. The slice was rebuilt from its floorplan on these views (working tree, ``build`` of its own):

.. list-table::
   :header-rows: 1

   * - Stage, SS
     - Slice 16 (setup, hold in ps)
     - With the budget (setup, hold in ps)
   * - Placement
     - -38.0
     - -135.8
   * - Global route before repair
     - -60.5, -42.4
     - -84.4, -42.4
   * - Global route after repair
     - -14.9, -13.4
     - -119.5, -46.7

The worst paths became the scan inputs from the south edge to the lanes (``scan_in[6]`` to
``u_lane1`` -119.5 ps, ``scan_in[2]`` and ``scan_in[0]`` to ``u_lane0``), which run about 350 um
through repair buffers of 100 to 180 ps each, and the repair after the global route made them worse,
not better. The 861 ps on lane 3's constant inputs cannot be repaired and stood as slew violations.
The run was stopped before its detailed route, and the views and flow were left as they are. The
flat misses stay open (``flat_sta`` in signoff/pending); a budget that the scan inputs can meet, or
scan inputs left out of the budget, is the next step.

Slice 17 on lane 8
------------------

``make flat-sta`` on the routed slice 17 and lane 8 (both netlists, each lane's SPEF by ``-path``):

.. code-block:: text

   SS  setup  -109.0 ps  TNS -2926.2 ps   88 violating  scan_in[1] to u_lane0/u_decode.u_unpack.g_slot[1].data[79]_reg
       setup: lane to top 32 (-21.9), top to lane 56 (-109.0)
   SS  hold     22.0 ps
   FF  setup   110.2 ps
   FF  hold    -16.1 ps  TNS -102.7 ps    67 violating  u_lane2/u_probe_out.u_out.out_data[78]_reg to u_crossbar.bundle_out[131]_reg
       hold: lane to top 67 (-16.1)

Slice sign-off run 6 read the same hold endpoint at -9.02 ps through the lane's timing model, so flat timing reads lane-to-top hold 7.1 ps worse there. The setup misses from the top into the lanes are the scan inputs, which slice 18 begins on a top flop beside each port (runs/slice_clock_tree.rst).

Slice 18 on lane 8
------------------

``make flat-sta`` on the routed slice 18 (each lane chain begun beside its port, the clock centre rebuilt, the second ECO pass with its lane-output hold derate):

.. code-block:: text

   SS  setup   -43.6 ps  TNS -1021.0 ps   48 violating  u_crossbar.bundle_out[19]_reg to u_lane3/u_probe_out.u_out.u_head_gate.u_icg_1
       setup: top to lane 48 (-43.6)
   SS  hold     20.5 ps
   FF  setup   194.0 ps
   FF  hold     -6.9 ps  TNS -913.7 ps   324 violating  dma1_pidx_tdata[3] to u_lane1/u_pidx_check.entry_first[3]_reg

The scan inputs no longer miss, and lane-to-top hold now meets flat. What is left are paths into the lanes: setup from the crossbar into lane 3's clock gate enables, and hold from the west ports into the lanes' page-index checks, both of which sign-off through the lane's timing model meets (slice sign-off run 7).

Slice 22 on lane 9b
-------------------

``make flat-sta`` on slice 22's final database with lane 9b's netlist and SPEF (the present RTL) meets setup and hold at both corners:

.. code-block:: text

   SS  setup     5.0 ps   u_lane1/u_align.queue_read[0]_reg to u_lane1/u_compact.u_staged_gate.u_icg_1
   SS  hold     20.5 ps   scan_in[27] to g_bank[7].u_queue.g_group[4].mask[2]_reg
   FF  setup   186.3 ps   u_core_reset.stage2_reg to op1_surv_tvalid
   FF  hold      1.7 ps   u_lane2/u_compact.u_surv_out.out_data[243]_reg to g_port[2].u_surv.even_data[243]_reg
   SS  max slew violations 3: u_lane1/input385/A 397.0 ps, u_lane1/hold13316/A 352.7 ps, u_lane0/hold13193/A 323.1 ps (limit 320 ps)

The setup misses from the top into the lanes' clock gate enables and the hold misses from the west ports, which slice 18 showed, are gone. The three slew pins are lane input buffers that the slice drives over its channel wires, where the lane's own runs assume the constraints' input transition; sign-off reads the slice through the lane's model and meets slew at both levels (lane sign-off run 8, slice sign-off run 13). They stay open in signoff/pending. The fast corner has no slew violation.
