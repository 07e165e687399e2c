r24: ECO2 netlist patch against r23
===================================

ECO2's patched RTL (revision 3 on revision 2) was synthesized with the
base's settings (variant ``eco2``), and ``scripts/eco_patch.py --cec-rounds
60`` searched for the netlist patch against r23's final netlist, in a clean
clone at ``e306703``. It did not find one. Nothing of ECO2 was placed or
routed.

::

   registers: base 19009, new 19028, 29 paired by next state, 26 new, 7 only in the base
   cells added: 702 gates and 26 registers (limit 300)
   endpoint check on fresh vectors: FAIL
     extra: 7, first reg:u_fold.slot_index\[3\]\[0\] ...
     differ: 8, first reg:u_regs.plane_gate\[12\] ...
   combinational equivalence of 21484 endpoints by ABC cec: FAIL
     the patch adds more cells than the limit
   run time 1875 s

.. list-table:: Patch search, selected rows of the report
   :header-rows: 1

   * - Word set
     - Endpoints differing
     - Cells in the patch
   * - random 1, first iteration
     - 191
     - 528
   * - random 2
     - 1
     - 667
   * - cec 1
     - 23
     - 690
   * - cec 55 to 60
     - 18, 15, 3, 18, 15, 3
     - 760

The counterexamples of the last rounds alternate between ``plane_gate``,
``dist_gate``, ``epoch``, ``age_limit`` and ``drop_count`` bits, and the
search ends with 760 cells, against the plan's estimate of about 100 for the
revision. We read three causes in the report, none of them yet tested by a
further run:

* The held drop event joins the pending events that hold commands back, so
  the write enable of every configuration register changes. Synthesis of the
  new RTL formed those enables afresh, and the search copies each enable
  cone instead of patching the one pending net.
* Synthesis of revision 3 merged ``u_fold.slot_index[3]`` into other
  registers, so seven registers of revision 2 have no partner in the new
  netlist, and the cones that read them are copied as well.
* The read answer gains 17 bits at 0x16, and the search rebuilds the end of
  each affected read-answer bit, as it did for ECO1's 0x06 (r23).

ECO2 is therefore not built. A patch within 300 cells needs the search to
rectify at single nets such as the pending-event OR, or a synthesis of the
new RTL that keeps the structure of revision 2's netlist (review row E10).
