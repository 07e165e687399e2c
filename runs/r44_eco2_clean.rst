r44: the ECO2 level of make signoff from a clean checkout
=========================================================

``make signoff-eco2 FLOW_LOCK=/var/cache/drt.lock`` in the clean clone at
``cc07346``, with the lock brought across (no file changed), on the build
folder of r37, r41 and r42. Every stage of the base, ECO1 and ECO2 was
current by its content key, so the layout step built nothing. The level's
summary (``build/signoff/summary-eco2.txt``)::

   started 2026-12-28 03:03:54 UTC at commit cc07346
   PASS  eco2 layout
   PASS  eco2 views
   PASS  eco2 signoff run
   PASS  eco2 target check
   PASS  eco2 netlist checks
   ended 2026-12-28 03:41:04 UTC

The sign-off run::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pae_slice_eco2: 31 passed; not applicable: antenna, levels, faults

Its figures equal r42's, and ``record`` passes against ``runs/signoff.csv``.
The own checks, with their planted bad cases::

   PASS utilization  48.1% of the L core area (38947 of 81027 um2, band 40% to 55%)
   PASS chains       16 chains, core_clk chains of 1205 to 1219 flops, 19006 flops in all
   PASS slvt         2.5% SLVT (2667 of 105240 cells, at most 32%)
   PASS layers       MAX_ROUTING_LAYER M7, nothing above M7 (106206 routed nets)
   SCAN SHIFT PASS: 16 chains over 1315 shift cycles
   scan-shift-bad: chains 3, 6, 9, 12 and 15 failed as planted
   FOUR STATE PASS: no control output unknown in 3789 samples
   four-state-bad: res_valid was unknown behind the planted flop

Release run
-----------

``signoff run signoff/pae_slice_eco2.toml --release --out
build/signoff/eco2-release`` in the same clone at ``cc07346``, on the same
build, under the lock (03:36 to 04:09 UTC)::

   SIGNOFF PASS pae_slice_eco2: 31 passed; not applicable: antenna, levels, faults
