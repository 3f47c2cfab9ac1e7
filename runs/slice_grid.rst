Slice power grid at M8 and M9
=============================

Markers of slice sign-off run 2
-------------------------------

Slice sign-off run 2 (slice 14) failed the deck on three rules that no stock block shows, all in the top's M8 and M9 grid:

.. code-block:: text

   rule/M8.A.1     5916 of 'Min. area of M8 : 7520nm2' at (210.83, 465.45) in lmf_slice ...
   rule/V8.S.1-2    891 of 'Min. spacing between V8 : 57.nm' at (52.60, 230.42) in lmf_slice ...
   rule/V8.W.1      850 of 'Exact width of a V8 instance' ...

The grid reaches the lanes' M6 straps from each M9 strap through five stacks of single cuts (M6 to M9) at every crossing. Reading the database at the marked points gave two causes:

* A stack that is not under an M8 strap has only the vias' own M8 pads there, 54 by 40 nm (2,160 nm2 against 7,520). Every such stack is an M8.A.1 marker.
* The lanes' M6 straps lie at their own pitch, so some stacks fell under an M8 strap of their own net. Their V8 cut then stood inside or beside the strap's 14 by 14 array of cuts from pdngen, 17 to 40 nm from its neighbours (V8.S.1-2), and the merged cuts had edges that are neither 40 nor 120 nm (V8.W.1). The stacks were left out only where M8 of the other net passed.

A plain M8 pad of minimum area does not fix the first cause alone, because the deck asks 1 um between a small pad and an M8 edge of 1 um or more (M8.S.8), and the M8 straps, 1.6 um wide every 5.4 um, left few crossings that far from a strap.

Fix
---

Every M6 supply strap of the slice, the lanes' and the top's, has its centre in one band of 1.28 um that repeats every 2.7 um (the lanes' rows of straps are shifted by 0.3 um from lane to lane). ``flow/slice/pdn.tcl`` now finds that band from the straps themselves and puts each M8 strap over one band in two, ``VDD`` and ``VSS`` in turn, so the M8 straps start at y = 5.479 um instead of 2.54 um and keep their width and pitch. Then:

* a stack under an M8 strap of its own net stops at M8 (VIA67 and VIA78 only), and the strap's array takes the current on to M9;
* a stack in a free band keeps its VIA89 and gets an M8 pad of 130 by 60 nm (7,800 nm2), 126 nm from the next stack's pad;
* a stack within 1.04 um of any M8 strap, which now happens only under a strap of the other net, is left out.

.. list-table::
   :header-rows: 1

   * - Grid
     - Stacks ``VDD``
     - Stacks ``VSS``
     - Ending on own M8
     - Crossings left out
   * - slice 14 (run 2)
     - 18,914
     - 18,235
     - not counted (under pdngen's arrays)
     - 702 and 663
   * - slice 15
     - 14,900
     - 14,220
     - 7,534 and 7,240
     - 1,523 and 1,466

On slice 15, ``check_power_grid`` found every shape of both nets connected, and a scan of the same grid on slice 14's floorplan found no M8 pad within 120 nm of another and none within 1 um of a strap. In slice sign-off run 3 on slice 15 the deck found no M8.A.1, V8.S.1-2 or V8.W.1 marker. The 19 markers left (18 M6.AUX.3, 1 V6.S.1-2-3) lie at the lanes' east pins and come from the unfinished route.
