r26: ECO2 on r23
================

ECO2 (revision 3, the dropped-point flag and count) was patched into r23's
final database, ECO1's. r24 had found no patch within the 300-cell limit.
The steps of ``make eco2`` ran one by one in a clean clone at ``8e92b45``:
synthesis of the patched RTL, the patch search, the edit, detailed routing,
the trim, the final report and the GDS.

Patch search
------------

r24's report showed three causes, and each has a fix in
``scripts/eco_patch.py`` or the revision's RTL (review row E10):

* Register pairing by next state ran three rounds, one pipeline stage a
  round, so the fourth stage of the renamed index pipeline
  (``u_fold.slot_index[3]``, which revision 3's synthesis names
  ``slot_point[3][146:140]``) stayed unpaired and its cones were copied. It
  now runs until a round finds no pair: 36 pairs, none left over.
* The held drop joins the pending events that hold commands back, which
  reaches every configuration register's write enable. ``--rectify-register
  u_regs.drop_held`` first searches the 46 base nets that feed at least 90%
  of the 164 differing endpoints for one AND or OR with the new register
  that leaves the base unchanged with the register at reset. The one kept,
  an AND at ``_046338_``, left 19 endpoints differing (the new count, flag
  and event), and z3 proved the 127 endpoints that it fixed and that no
  other new register reaches.
* The counterexample rounds now keep the last 16 counterexamples in their
  words (``--cec-keep 16``), since with only the latest one two rounds undid
  each other's fix (``dropped`` and ``drop_count[11]`` alternated), and
  ``--join-endpoints`` builds a changed net or an endpoint as an AND or OR
  of its base twin and a small new term where that is cheaper than a copy
  of its new cone (the read-answer bits of 0x16).

A first patch with these fixes had 203 gates and 19 registers, and its edit
missed setup by 105.8 ps (placement parasitics) at
``u_regs.drop_count[12]``: the copied cone put the write's clear of the
count, and with it the command decode, ahead of the 16-bit carry chain. The
RTL now forms the count with the drop first and selects the clear last. Yosys
(``equiv_make``, ``equiv_simple -seq 2``, ``equiv_induct -seq 2``) proved the
register unit equal to the previous form, 618 cells proven; a variant that
loads 1 on a clear failed the same proof with one unproven cell. The
revision's sign-off bench passed 16 of 16 on the new form
(``signoff run --only design,bench``).

The search on the resynthesized RTL (``make eco2``'s patch step, 373 s):

::

   registers: base 19009, new 19028, 36 paired by next state, 19 new, 0 only in the base
   rectify u_regs.drop_held: AND of _046338_ with eco2_q18, 127 of 127 fixed endpoints proved
   rectify u_regs.drop_held: AND of _046338_ with eco2_q18 at 3 pins leaves 19 of 164 endpoints differing
   cells added: 160 gates and 19 registers (limit 300)
   pins rewired: 20
   base cells left without load, to remove: 36
   endpoint check on fresh vectors: PASS
   combinational equivalence of 21484 endpoints by ABC cec: PASS

New registers: ``u_fold.evt_dropped``, ``u_regs.drop_held``,
``u_regs.dropped`` and ``u_regs.drop_count[15:0]``.

ECO1's search runs with its former settings (no rectified register, one
counterexample kept, no joins), and the pairing change finds nothing more
there, since r22 and revision 2 had no register left unpaired.

Edit
----

``flow/eco.tcl`` on 4 threads:

::

   [INFO FLW-0973] core_clk chains hold 1205 to 1219 flops.
   [INFO FLW-0975] Cells added 194, removed 39, moved 4, resized 11; 3 spares reused; wires cleared on 180 nets.

The edit's own timing (placement parasitics) read -34.7 ps on r23 before
the edit and -50.7 ps after it; the worst endpoints are read-answer bits
(``u_regs.rsp_data[0]``, where the AND that joins the 0x16 term sits behind
revision 2's read-answer gates).

Route
-----

``flow/eco_route.tcl`` cleared every signal wire and routed the revision
from its guides on 12 threads:

::

   [INFO FLW-0982] The router left 0 violations.
   Elapsed time: 54:01.23. Peak memory: 39907032KB.
   Total wire length = 861784 um.

r23 had 855,199 um.

Trim
----

The base's trim (``flow/vt_trim.tcl``) on the revision's own extraction
swapped 85 cells to faster or slower twins of the same footprint:

::

   [INFO FLW-0991] Functional mode: setup WNS -47.89 ps, hold WNS -3.18 ps.
   [INFO FLW-0995] 66 endpoints below 1.0 ps of setup.
   [INFO FLW-0994] place11228: BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL, u_regs.rsp_data[0]$_SDFFCE_PN0P_/D setup -32.85 ps, hold through the cell 123.12 ps.
   ...
   [INFO FLW-0994] _130021_: OR3x1_ASAP7_75t_R to OR3x1_ASAP7_75t_SL, u_regs.rsp_data[0]$_SDFFCE_PN0P_/D setup -12.81 ps, hold through the cell 189.92 ps.
   [INFO FLW-0991] Functional mode at the end: setup WNS -12.81 ps, hold WNS -3.18 ps.
   [INFO FLW-0993] 85 cells took another threshold voltage.

Every other setup endpoint was closed. ``u_regs.rsp_data[0]`` stays 12.8 ps
short, with every cell of its path already SLVT. The worst endpoints of the
final database at SS (OpenSTA on ``6_final.odb`` and ``6_final.spef``):

::

   u_regs.rsp_data[0]$_SDFFCE_PN0P_/D (SDFHx1_ASAP7_75t_SL) 1417.32 1430.13  -12.81 (VIOLATED)
   u_output.ready_pin$_DFF_P_/D (SDFHx1_ASAP7_75t_SL)       1428.15 1430.79   -2.64 (VIOLATED)
   u_fold.job[207]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)        1419.38 1418.62    0.76 (MET)

The path of ``rsp_data[0]`` runs from the command decode
(``u_ingest.dec_data[86]``) through the read-answer gates that revision 2's
patch rebuilt (``eco1_g59`` to ``eco1_g75``), and revision 3's join of the
0x16 term, an AND2 (``eco2_g99``, 24.4 ps), sits between the last two of
them, on the late side. The search picks the cheapest join and, among equal
ones, the net nearest the endpoint; it has no timing. Folding the AND2 into
the AND4 before it, or joining the term on the register side of the read
mux, would take the 24 ps off this path; neither is built. ``res_ready``'s
pin register (row D14) now reads -3.2 ps of hold at FF and -2.6 ps of setup
at SS after the trim's hold pass.

Views and sign-off
------------------

``make views FLOW_VARIANT=eco2`` wrote revision 3's views, and their
read-back check passed; the LEF and pin order equal revision 2's
(``views/eco2``). ``signoff run signoff/pae_slice_eco2.toml --record``
(``runs/signoff.rst``) gave SIGNOFF FAIL with 26 checks passing:

* ``slack``: setup at SS -12.8 ps on ``u_regs.rsp_data[0]`` (above), and
  hold at FF -1.7 ps on ``res_ready`` (row D14).
* ``electrical``: slew 327.1 ps against 320 ps at ``u_regs.drop_held``'s D
  pin, driven by the patch gate ``eco2_g24`` without a buffer. The edit's
  repair judged it on placement parasitics, which read 293 ps.
* ``routing`` and ``drc``: one M3 corner-to-corner spacing at
  (203.21, 132.24) um between a lane clock net and ``net15551``, which the
  router did not report.

``frozen``, ``equiv``, ``rtl``, ``gatesim``, ``lvs``, ``ir`` and ``goals``
pass; the ECO size is 198 cells added and moved. The fixes (a join that
keeps off the late side of the read answer, a buffer on the drop event's
net, and a routed repair stage for the revisions like the base's) are not
built; each needs another route of about 54 minutes.

Own checks
----------

``scripts/check_targets.tcl`` on r26's final database passes: 48.2% of the
L core, 0.7% SLVT (768 of 106,629 cells), chains of 1,205 to 1,219 flops on
``core_clk``. ``make netlist-checks`` on r26's netlist:

::

   SCAN SHIFT PASS: 16 chains over 1315 shift cycles
   SCAN SHIFT FAIL: 5 of 16 chains            (the damaged copy: chains 3, 6, 9, 12 and 15, as required)
   FOUR STATE PASS: no control output unknown in 3789 samples
   FOUR STATE FAIL: 10 unknown samples of control outputs   (the damaged copy)

The damaged copy's generator (``tests/cases/scan_swap.py``) first stopped on
this netlist, because the scan input it moved was an escaped name
(``\g_lane[0]...``): Python read its backslash in the replacement as a group
reference, and the name lost the space that ends it. Both are fixed, and the
bad case then failed the five chains it damages.

Edit with a slew margin (r27)
-----------------------------

``make eco2``'s edit now runs the design repair with ``-slew_margin 20`` for
revision 3 (``eco2_SLEW_MARGIN`` in ``eco.mk``; ECO1 keeps none). The edit
alone was rerun on r26's patch into a scratch variant and timed on
placement parasitics at SS (OpenSTA, ``report_slews``):

::

   r26 edit:  u_regs.drop_held$_SDFF_PP0_/D ^ 276.21:293.25, driven by eco2_g24
   r27 edit:  u_regs.drop_held$_SDFF_PP0_/D ^ 28.10:28.58, driven by the buffer wire21173
   [INFO FLW-0975] Cells added 212, removed 39, moved 3, resized 9; 3 spares reused; wires cleared on 178 nets.

The edit's worst setup read -46.1 ps against r26's -50.7 ps (both on
``u_regs.rsp_data[0]``, placement parasitics). r27 was not routed. A search
option that took, among joins of equal cost, the net with the fewest gates
behind it was tried on the patch (164 gates, cec passing) and left the AND2
of ``rsp_data[0]`` where it was, with ``dropped`` and ``drop_count[0]``
worse at the edit; it was not kept.

.. image:: r26_final.png
   :width: 600
