r32: make signoff at release 1.0
================================

``make signoff FLOW_LOCK=/var/cache/drt.lock`` ran once, as one command, in
the clone that made r29 to r31, checked out at ``8f91ef7`` (tag ``v1.0``).
Between ``38c7847`` and ``8f91ef7`` only documents, run records, the reason
text of the pending rows and the picture step of ``make final-image``
changed. Every layout stage of the three levels was current by its content
key or its date, so the command built no layout. It wrote the views of each
level again, ran each level's ``signoff run`` and the own checks, and
wrote the summaries below.

Summaries
---------

::

   started 2026-12-26 18:23:24 UTC at commit 8f91ef7
   PASS  base layout
   PASS  base views
   PASS  base signoff run
   PASS  base target check
   PASS  base netlist checks
   ended 2026-12-26 18:57:01 UTC
   started 2026-12-26 18:57:01 UTC at commit 8f91ef7
   PASS  eco1 layout
   PASS  eco1 views
   PASS  eco1 signoff run
   PASS  eco1 target check
   PASS  eco1 netlist checks
   ended 2026-12-26 19:34:57 UTC
   started 2026-12-26 19:34:57 UTC at commit 8f91ef7
   PASS  eco2 layout
   PASS  eco2 views
   PASS  eco2 signoff run
   PASS  eco2 target check
   PASS  eco2 netlist checks
   ended 2026-12-26 20:13:43 UTC

Against r29 to r31
------------------

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Figure
     - Base
     - ECO1
     - ECO2
   * - verdict
     - SIGNOFF OPEN, 29 pass
     - SIGNOFF OPEN, 30 pass
     - SIGNOFF OPEN, 30 pass
   * - setup, hold (ns)
     - 0.002227, -0.003323
     - 0.000856, -0.002987
     - 0.00067, -0.003352
   * - wire (um), power (mW)
     - 846,420, 103.76
     - 855,200, 104.43
     - 861,990, 104.49
   * - ``eco_cells``
     - none
     - 246
     - 215
   * - own checks
     - pass: 48.1% over the L, 0.4% SLVT, chains of 1,205 to 1,206 flops,
       scan shift and four-state pass, their bad cases fail
     - pass: 48.1%, 0.6% SLVT, 1,205 to 1,212 flops, the same
     - pass: 48.2%, 0.7% SLVT, 1,205 to 1,219 flops, the same

The command took 1 h 50 min. ``rebuilt`` passed on each level, so the
views written again equal the committed LEF, Liberty and pin order, and
``record`` passed against the committed figures. Every figure equals that of
r29, r30 and r31. The sign-off figure lines::

   figures: ... synth_cells=1.2076e+05 wire_length_um=8.4642e+05 power_mw=103.76 setup_slack_ns=0.002227 hold_slack_ns=-0.003323
   SIGNOFF OPEN pae_slice (not signed off): 29 passed; open: slack; not applicable: frozen, antenna, levels, faults
   figures: ... synth_cells=1.2084e+05 wire_length_um=8.552e+05 power_mw=104.43 setup_slack_ns=0.000856 hold_slack_ns=-0.002987 eco_cells=246
   SIGNOFF OPEN pae_slice_eco1 (not signed off): 30 passed; open: slack; not applicable: antenna, levels, faults
   figures: ... synth_cells=1.208e+05 wire_length_um=8.6199e+05 power_mw=104.49 setup_slack_ns=0.00067 hold_slack_ns=-0.003352 eco_cells=215
   SIGNOFF OPEN pae_slice_eco2 (not signed off): 30 passed; open: slack; not applicable: antenna, levels, faults

No ``--release`` run was made on r32. The release runs of r29, r30 and
r31 were made on the same databases and views.
