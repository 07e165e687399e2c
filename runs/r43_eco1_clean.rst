r43: the ECO1 level of make signoff from a clean checkout
=========================================================

``make signoff-eco1 FLOW_LOCK=/var/cache/drt.lock`` in the clean clone at
``fbad39e``, with the lock brought across (no file changed), on the build
folder that r37, r41 and r42 had made. Every stage of the base and of
ECO1 was current by its content key, so the layout step built nothing.
The level's summary (``build/signoff/summary-eco1.txt``)::

   started 2026-12-28 02:03:50 UTC at commit fbad39e
   PASS  eco1 layout
   PASS  eco1 views
   PASS  eco1 signoff run
   PASS  eco1 target check
   PASS  eco1 netlist checks
   ended 2026-12-28 02:36:48 UTC

The sign-off run::

   PASS  record       18 of 18 items passed, 0 s
   figures: ... wire_length_um=8.5656e+05 power_mw=107.18 period_ns=0.9375 setup_slack_ns=0.001756 hold_slack_ns=0.001125 ... eco_cells=292
   SIGNOFF PASS pae_slice_eco1: 31 passed; not applicable: antenna, levels, faults

Its figures equal r41's, and ``record`` passes against ``runs/signoff.csv``.
The own checks, with their planted bad cases::

   PASS utilization  48.0% of the L core area (38922 of 81027 um2, band 40% to 55%)
   PASS chains       16 chains, core_clk chains of 1205 to 1212 flops, 18987 flops in all
   PASS slvt         2.5% SLVT (2621 of 105074 cells, at most 32%)
   PASS layers       MAX_ROUTING_LAYER M7, nothing above M7 (106035 routed nets)
   SCAN SHIFT PASS: 16 chains over 1308 shift cycles
   SCAN SHIFT FAIL: 5 of 16 chains                      (the damaged netlist, as planted)
   FOUR STATE PASS: no control output unknown in 3789 samples
   four-state-bad: res_valid was unknown behind the planted flop

``.ci/run`` from a fresh clone of ``6848456`` with an empty HOME and an
empty environment passed in 1,053 s on this machine, with this level's
sign-off run beside it.



Release run
-----------

``signoff run signoff/pae_slice_eco1.toml --release --out
build/signoff/eco1-release`` in the same clone at ``fbad39e``, on the same
build, under the lock (02:37 to 03:03 UTC)::

   SIGNOFF PASS pae_slice_eco1: 31 passed; not applicable: antenna, levels, faults
