r38: the base level of make signoff from a clean checkout, and its release run
=============================================================================

``make signoff-base FLOW_LOCK=/var/cache/drt.lock`` ran in a fresh clone of
``545bc8e``, with the locked limits brought across by the usual rsync line
(``signoff lock`` passed with no file changed) and ``build/`` linked to the
build folder of r37. No input of the base changed between ``34de223``,
which built r37's layout, and ``545bc8e``: the later commits change views,
records and documents only. ``make gds`` found every stage's content key
current and built nothing, so the level wrote the views again from r37's
final database, ran ``signoff run signoff/pae_slice.toml`` and the own
checks.

::

   started 2026-12-27 15:12:47 UTC at commit 545bc8e
   PASS  base layout
   PASS  base views
   PASS  base signoff run
   PASS  base target check
   PASS  base netlist checks
   ended 2026-12-27 15:44:30 UTC

The sign-off run's last lines::

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  slack        45 of 45 items passed, 373 s
   PASS  clocks       16 of 16 items passed, 811 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... wire_length_um=8.4881e+05 power_mw=106.49 period_ns=0.9375 setup_slack_ns=0.004788 hold_slack_ns=0.001691 timed_endpoints=99862 ...
   SIGNOFF PASS pae_slice: 30 passed; not applicable: frozen, antenna, levels, faults

Every figure equals r37's (run record of r37): setup +4.8 ps, hold
+1.7 ps, 8.4881e+05 um of wire (848,806 um in r37's row), 106.49 mW. ``rebuilt`` passed, so the views
written again equal the committed LEF, Liberty and pin order, and
``record`` passed against r37's row of ``runs/signoff.csv``. The one
compare point of ``rtl`` that rests on 20,000 random cycles
(``g_lane[0].u_lane.u_normal.seed[15]``) is the same as on every level
since r16.

Own checks on r37's final database and netlist::

   PASS utilization  48.0% of the L core area (38895 of 81027 um2, band 40% to 55%)
   PASS chains       16 chains, core_clk chains of 1205 to 1206 flops, 18974 flops in all
   PASS slvt         2.3% SLVT (2463 of 104889 cells, at most 32%)
   PASS layers       MAX_ROUTING_LAYER M7, nothing above M7 (105832 routed nets)
   SCAN SHIFT PASS: 16 chains over 1302 shift cycles
   SCAN SHIFT FAIL: 5 of 16 chains                              (planted bad netlist)
   scan-shift-bad: chains 3, 6, 9, 12 and 15 failed as planted
   FOUR STATE PASS: no control output unknown in 3789 samples
   FOUR STATE FAIL: 10 unknown samples of control outputs       (planted bad netlist)

Outline, keep-outs, pins, macros, legality and supplies passed as well.

Release run
-----------

``signoff run signoff/pae_slice.toml --release --out build/signoff/base-release``
ran in the same clone at ``545bc8e``, under the same lock, from 16:35 to
16:58 UTC, after the level had ended::

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  slack        45 of 45 items passed, 378 s
   PASS  clocks       16 of 16 items passed, 733 s
   PASS  routing      5 of 5 items passed, 1395 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pae_slice: 30 passed; not applicable: frozen, antenna, levels, faults

Every check passed with the figures of the level's own run, so the base
of release 1.1 passes the release bars. ``frozen``, ``antenna``,
``levels`` and ``faults`` have nothing to judge on the base: the base
freezes nothing, the kit has no antenna rules, no macro is a hardened
block, and no fault is listed.

Not run here
------------

This record covers the base level only; the revisions on this base are
not part of it.
