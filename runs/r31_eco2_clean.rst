r31: the ECO2 level of make signoff from a clean checkout
=========================================================

``make signoff-eco2 FLOW_LOCK=/var/cache/drt.lock`` started at 14:48 UTC in
the same clone and at the same commit as r30 (``38c7847``), right after the
ECO1 level ended. It patches the RTL and bench for revision 3, synthesizes
it, searches the netlist patch against r30's final netlist, edits and
routes r30's database, trims it, writes the GDS and views, and runs
``signoff run signoff/pae_slice_eco2.toml`` and the own checks.

Against r28
-----------

The level ended at 17:28 UTC with every step passing. Every figure equals
r28's, which built revision 3 stage by stage on r23's database:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Step
     - r31
     - r28
   * - netlist patch
     - 160 gates and 19 registers, join gates merged into their readers,
       ABC cec of 21,484 endpoints passes
     - the same
   * - edit (``FLW-0975``)
     - added 212, removed 53, moved 3, resized 10; 5 spares reused; wires
       cleared on 196 nets; core_clk chains of 1,205 to 1,219 flops
     - the same
   * - route
     - 36,854 violations after the first pass, 0 at the end; 861,987 um;
       55:48 on 12 threads, 40.1 GB at the peak
     - the same counts and wire length, 58:17
   * - trim
     - 33 cells to another threshold voltage; functional setup +0.67 ps
       and hold -3.68 ps (flow's own figures) at the end
     - the same
   * - sign-off
     - SIGNOFF OPEN, 30 checks pass; slack open only on ``res_ready`` hold
       at FF, -3.4 ps in both modes (pending row); ``rebuilt`` (4 of 4)
       and ``record`` (18 of 18) pass; ``eco_cells`` 215
     - the same figures

The session that started the level ended during the trim. The level was
started again with the same command at the same commit. Its patch, edit
and route were kept, since their outputs were complete, and the trim,
final stage, GDS, views, sign-off and own checks ran from there. The
sign-off run's lines::

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 308 s
   PASS  electrical   13 of 13 items passed, 375 s
   PASS  routing      5 of 5 items passed, 1501 s
   PASS  drc          3 of 3 items passed, 1822 s
   PASS  rtl          7 of 7 items passed, 1944 s
   PASS  mutants      2 of 2 items passed, 1949 s
   PASS  gatesim      24 of 24 items passed, 2200 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... synth_cells=1.208e+05 ... wire_length_um=8.6199e+05 power_mw=104.49 period_ns=0.9375 setup_slack_ns=0.00067 hold_slack_ns=-0.003352 ... eco_cells=215
   SIGNOFF OPEN pae_slice_eco2 (not signed off): 30 passed; open: slack; not applicable: antenna, levels, faults

Setup is +0.67 ps at SS (``u_fold.select_copy[4]`` to ``u_fold.job[168]``),
the worst slew 314.8 ps at SS, port skew 29.1 ps against 46.9 ps, clock
slew 57.3 ps at TT against 60 ps, IR drop 1.41% on VDD and 0.75% on VSS,
and power 104.5 mW at TT. Coverage is 99.8% of lines and 99.1% of
branches, and the mutants 26 of 30 and 19 of 20. The ``rtl`` check proves
19,082 of 19,083 registers' next states; the one left rests on 20,000
random cycles (``g_lane[0].u_lane.u_normal.seed[15]``), as on every level
since r16.

Own checks on r31's final database and netlist::

   PASS utilization  48.2% of the L core area (39030 of 81027 um2, band 40% to 55%)
   PASS chains       16 chains, core_clk chains of 1205 to 1219 flops, 19006 flops in all
   PASS slvt         0.7% SLVT (714 of 106633 cells, at most 32%)
   SCAN SHIFT PASS: 16 chains over 1315 shift cycles
   SCAN SHIFT FAIL: 5 of 16 chains                              (planted bad netlist)
   FOUR STATE PASS: no control output unknown in 3789 samples
   FOUR STATE FAIL: 10 unknown samples of control outputs       (planted bad netlist)

The level's summary (``build/signoff/summary-eco2.txt``)::

   started 2026-12-26 16:15:16 UTC at commit 38c7847
   PASS  eco2 layout
   PASS  eco2 views
   PASS  eco2 signoff run
   PASS  eco2 target check
   PASS  eco2 netlist checks
   ended 2026-12-26 17:28:17 UTC

Release run
-----------

``signoff run signoff/pae_slice_eco2.toml --release --out build/signoff/eco2-release``
on r31's build, under the same lock, gave SIGNOFF FAIL, since the release
bars admit no pending row::

   fail hold/func/FF: -0.003352 ns (at least 0), res_ready to u_output.ready_pin$_DFF_P_/D; 1 of 40303 endpoints miss, by 0.003352 ns in all
   fail hold/shift/FF: -0.003352 ns (at least 0), res_ready to u_output.ready_pin$_DFF_P_/D; 1 of 59427 endpoints miss, by 0.003352 ns in all
   SIGNOFF FAIL pae_slice_eco2 (not signed off): 30 passed; failed: slack; not applicable: antenna, levels, faults

Every other check passed as in the level's own run, ``record`` with 18 of
18 items.

Picture
-------

``runs/r31_final.png`` is the routed layout of r31, drawn by
``flow/final_image.tcl`` from its final database and reduced to 700 pixels
and 128 colours as ``make final-image`` does.
