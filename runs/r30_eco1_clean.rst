r30: the ECO1 level of make signoff from a clean checkout
=========================================================

``make signoff-eco1 FLOW_LOCK=/var/cache/drt.lock`` ran in the clone that
had just built r29, moved from ``e6ff86c`` to ``38c7847``. That move changes
no input of the base (run record of r29), and the base's stages were not
run again: ``make eco1`` found their content stamps current. The level
patched the RTL and bench, synthesized revision 2, searched the netlist
patch against r29's final netlist, edited and routed r29's database,
trimmed it, wrote the GDS and views, ran ``signoff run
signoff/pae_slice_eco1.toml`` and the own checks. Revision 2 had been built
before only stage by stage (r23, on r22's database).

::

   started 2026-12-26 12:31:59 UTC at commit 38c7847
   PASS  eco1 layout
   PASS  eco1 views
   PASS  eco1 signoff run
   PASS  eco1 target check
   PASS  eco1 netlist checks
   ended 2026-12-26 14:48:26 UTC

A first start at 12:29 died within two minutes when the disk filled up
(run record of r29); the level was started again from an empty ECO1
folder.

Against r23
-----------

Every step gave r23's figures:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Step
     - r30
     - r23
   * - netlist patch
     - 189 gates and 13 registers, 86 pins rewired, ABC cec of 21,465
       endpoints passes
     - the same
   * - edit (``FLW-0975``)
     - added 243, removed 104, moved 3, resized 51; 18 spares reused
     - the same
   * - route
     - first pass 36,557 violations, 0 at the end; 855,199 um
     - the same
   * - trim
     - 103 cells to another threshold voltage; functional setup +0.86 ps
       at the end
     - 103 cells
   * - sign-off
     - SIGNOFF OPEN, 30 checks pass; slack open only on ``res_ready`` hold
       at FF, -3.0 ps in both modes (pending row); ``rebuilt`` and
       ``record`` (18 of 18) pass; ``eco_cells`` 246
     - the same figures

The route took 63 minutes including its wait for the lock, against r23's
52:34, and peaked at 40.1 GB. The sign-off run's figure line::

   figures: ... synth_cells=1.2084e+05 ... wire_length_um=8.552e+05 power_mw=104.43 period_ns=0.9375 setup_slack_ns=0.000856 hold_slack_ns=-0.002987 timed_endpoints=99927 ... eco_cells=246
   SIGNOFF OPEN pae_slice_eco1 (not signed off): 30 passed; open: slack; not applicable: antenna, levels, faults

Own checks on r30's final database and netlist::

   PASS utilization  48.1% of the L core area (39008 of 81027 um2, band 40% to 55%)
   PASS chains       16 chains, core_clk chains of 1205 to 1212 flops, 18987 flops in all
   PASS slvt         0.6% SLVT (671 of 106474 cells, at most 32%)
   SCAN SHIFT PASS: 16 chains over 1308 shift cycles
   SCAN SHIFT FAIL: 5 of 16 chains                              (planted bad netlist)
   FOUR STATE PASS: no control output unknown in 3789 samples
   FOUR STATE FAIL: 10 unknown samples of control outputs       (planted bad netlist)

Release run
-----------

``signoff run signoff/pae_slice_eco1.toml --release --out build/signoff/eco1-release``
on r30's build, under the same lock, gave SIGNOFF FAIL, since the release
bars admit no pending row::

   fail hold/func/FF: -0.002987 ns (at least 0), res_ready to u_output.ready_pin$_DFF_P_/D; 1 of 40265 endpoints miss, by 0.002987 ns in all
   fail hold/shift/FF: -0.002987 ns (at least 0), res_ready to u_output.ready_pin$_DFF_P_/D; 1 of 59370 endpoints miss, by 0.002987 ns in all
   SIGNOFF FAIL pae_slice_eco1 (not signed off): 30 passed; failed: slack; not applicable: antenna, levels, faults

Every other check passed as in the level's own run, ``record`` with 18 of
18 items. The ``rtl`` check notes that one of 59,458 compare points
(``g_lane[0].u_lane.u_normal.seed[15]``) rests on 20,000 random cycles and
not on a proof, as in every run since r16.

Picture
-------

``runs/r30_final.png`` is the routed layout of r30, drawn by
``flow/final_image.tcl`` from its final database and reduced to 700 pixels
and 128 colours as ``make final-image`` does.
