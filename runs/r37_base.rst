r37: the base on the new tree, signed off
=========================================

r37 is r36's layout with the repair session of ``34de223``, which mends the
two failures of r36's sign-off:

- a port register takes only a leaf whose output lies within 30 ps of the
  mean arrival, so the clock-pin step no longer moves the end of chain 1
  onto a leaf 70 ps late;
- the last slew step puts a BUFx12f instead of a BUFx4 beside the driver of
  each net that is still over the limit.

``make gds FLOW_LOCK=/var/cache/drt.lock`` ran in the same build folder as
r36 at ``34de223``. The repair stage's content key had changed, so it ran
again from its extraction, and the trim, final stage and GDS followed.
``make views`` and ``signoff run signoff/pae_slice.toml --record --out
build/signoff/base-record`` then ran at ``d7495a7``, which commits the new
Liberty views. The own checks ran by hand with the commands of
``make signoff-base``.

Repair, trim and final stages
-----------------------------

The repair session::

   [INFO FLW-0960] Routed: setup WNS 0.7 ps, hold WNS -13.5 ps, 24 pins over slew
   [INFO FLW-0972] core_clk mean arrival 483.8 ps over 18114 clock pins.
   [INFO FLW-0971] g_bank\[0\].u_port.rd_data\[255\]$_DFF_P_/CLK moves from clknet_leaf_5_g_bank\[0\].u_port.capture_clk to clknet_leaf_9_g_bank\[0\].u_port.capture_clk.
   [INFO FLW-0971] g_bank\[1\].u_port.rd_data\[2\]$_DFF_P_/CLK moves from clknet_leaf_10_g_bank\[1\].u_port.capture_clk to clknet_leaf_14_g_bank\[1\].u_port.capture_clk.
   [INFO FLW-0971] u_fold.g_merge\[0\].word\[182\]$_DFF_P_/CLK moves from clknet_leaf_14_u_fold.g_merge\[0\].u_gate.gated_clk to clknet_leaf_19_u_fold.g_merge\[0\].u_gate.gated_clk.
   [INFO FLW-0960] After repair_design: setup WNS 0.7 ps, hold WNS -13.5 ps, 6 pins over slew
   [INFO FLW-0964] Buffered 5 nets at their drivers.
   [INFO FLW-0960] After repair_timing: setup WNS 0.7 ps, hold WNS 2.3 ps, 0 pins over slew
   [INFO FLW-0968] res_ready window after: hold 11.5 ps, setup 12.2 ps, chain BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_SL.
   [INFO FLW-0971] u_output.ready_pin/CLK moves from clknet_leaf_73_core_clk_regs to clknet_leaf_72_core_clk_regs.
   [INFO FLW-0968] res_ready window on its leaf: hold 12.3 ps, setup 12.1 ps.
   [INFO FLW-0961] Repair added 42 cells and resized 3.

The end of chain 1 now goes to leaf 14 of its branch instead of leaf 15.
The stage's detailed route waited 31 minutes for the lock, which a
revision-2 route on r36's database held by mistake (that route was stopped
and its result dropped), and then ran from 11:54 to 13:06 UTC (72 min, 12
threads, 37.2 GB at the most in the router's own memory lines). Violations per
pass: 35,803, 4,119, 2,725, 136, 3 and 0; 848,805 um of wire and 1,096,212
vias. The trim::

   [INFO FLW-0991] Functional mode: setup WNS 4.79 ps, hold WNS -0.26 ps.
   [INFO FLW-0993] 2 cells took another threshold voltage.
   [INFO FLW-0991] Functional mode at the end: setup WNS 4.79 ps, hold WNS 1.44 ps.

The views' check passed; the LEF and the pin order equal the committed
ones, and both Liberty files changed and were committed.

Sign-off
--------

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 58 s
   PASS  placement    4 of 4 items passed, 76 s
   PASS  structure    7 of 7 items passed, 77 s
   PASS  design       14 of 14 items passed, 88 s
   PASS  grid         7 of 7 items passed, 137 s
   PASS  bench        16 of 16 items passed, 152 s
   PASS  coverage     3 of 3 items passed, 189 s
   PASS  equiv        6 of 6 items passed, 204 s
   PASS  macros       7 of 7 items passed, 255 s
   PASS  crossings    9 of 9 items passed, 341 s
   PASS  mutants      2 of 2 items passed, 429 s
   PASS  parasitics   3 of 3 items passed, 504 s
   PASS  electrical   13 of 13 items passed, 504 s
   PASS  corners      11 of 11 items passed, 513 s
   PASS  slack        45 of 45 items passed, 514 s
   PASS  lvs          7 of 7 items passed, 548 s
   PASS  power        4 of 4 items passed, 758 s
   PASS  gatesim      24 of 24 items passed, 955 s
   PASS  exceptions   3 of 3 items passed, 1102 s
   PASS  clocks       16 of 16 items passed, 1103 s
   PASS  sdc          23 of 23 items passed, 1104 s
   PASS  constrained  19 of 19 items passed, 1104 s
   PASS  ir           2 of 2 items passed, 1297 s
   PASS  drc          3 of 3 items passed, 1635 s
   PASS  routing      5 of 5 items passed, 1736 s
   PASS  rtl          7 of 7 items passed, 1785 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... wire_length_um=8.4881e+05 power_mw=106.49 period_ns=0.9375 setup_slack_ns=0.004788 hold_slack_ns=0.001691 ...
   SIGNOFF PASS pae_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record

Slack, clocks and electrical pass at every corner and in both modes:

- setup +4.8 ps at SS (``g_bank[4].u_port.rd_data[225]`` to
  ``u_fold.aged[4]``), hold +1.7 ps at FF (``in_data[91]`` into its pin
  register);
- ``res_ready`` into its pin register: hold +12.5 ps at FF and setup
  +10.7 ps at SS (r36: +12.1 and +10.6);
- the fold loop (``u_fold.select_copy[4]`` to ``u_fold.job[41]``) +10.6 ps
  at SS;
- port skew 23.1 ps at SS, 19.2 ps at TT and 19.4 ps at FF (at most
  46.9 ps); register clock-pin slew 41.6 ps at TT (at most 60);
- slew 317.9 ps at SS at worst (at most 320), with no pin over;
- IR drop 1.93% on VDD and 0.80% on VSS, power 106.5 mW at TT, of which
  13.6 mW in the clock network.

The ``--record`` run wrote the figures to ``runs/signoff.csv``, which is
committed with this record.

Clock tree against r29
----------------------

``make views-clock-report FLOW_CORES=4`` (extracted parasitics under the
views' constraints, no derate, SRAM clock pins included), and the sign-off
figures of the clocks and power checks:

.. list-table:: Base against release 1.0
   :header-rows: 1

   * - Item
     - r29 (release 1.0)
     - r37
     - plan's aim
   * - ``core_clk`` insertion at SS, min / mean / max, ps
     - 463.6 / 533.1 / 641.1
     - 381.8 / 433.7 / 505.4
     - mean at most 440
   * - spread at SS, ps
     - 177.5
     - 123.7
     - at most 110
   * - insertion at FF, min / mean / max, ps
     - 295.6 / 347.7 / 440.7
     - 268.9 / 310.8 / 383.4
     -
   * - spread at FF, ps
     - 145.1
     - 114.5
     -
   * - tree buffers, hold buffers
     - 3,018, 4,768
     - 2,956, 3,306
     - hold buffers at most 3,000
   * - register clock-pin slew at TT, ps (sign-off)
     - 41.6
     - 41.6
     - at most 45
   * - clock power at TT (sign-off)
     - not read
     - 13.6 mW of 106.5 mW
     -
   * - setup WNS at SS, ps (sign-off)
     - +2.2
     - +4.8
     -
   * - hold WNS at FF, ps (sign-off)
     - -3.3 (``res_ready``)
     - +1.7 (``in_data[91]``)
     -
   * - ``res_ready``: hold at FF / setup at SS, ps (sign-off)
     - -3.3 / +4.0
     - +12.5 / +10.7
     - at least 4 / 4 (tree review)
   * - fold loop at SS, ps (sign-off)
     - +2.2
     - +10.6
     - 60 (plan's budget)
   * - port skew, worst, ps (sign-off)
     - 30.4
     - 23.1 (SS)
     - at most 46.9
   * - wire, um
     - 846,418
     - 848,805
     -
   * - router violations per pass, repair route
     - 35,685, 4,182, 2,656, 126, 7, 0 (r20)
     - 35,803, 4,119, 2,725, 136, 3, 0
     -
   * - router violations per pass, first route
     - 35,858, 4,003, 2,661, 145, 8, 0 (r18)
     - 35,711, 4,090, 2,926, 120, 8, 4, 4, 0 (r35)
     -
   * - detailed route, time and peak memory
     - 55:45, 39.8 GB (r29)
     - 1:20:11, 38.8 GB (r35, beside other runs); repair route 72 min
     -
   * - power at TT, mW (sign-off)
     - 103.8
     - 106.5
     -
   * - worst chain end from the mean at SS, ps
     - 76.5
     - -22.7
     -

The mean insertion meets its aim. The spread of the report, which counts
the SRAM clock pins as r29's did, misses it by 14 ps; over the 18,098
register clock pins alone it is 100.8 ps at SS (404.6 to 505.4 ps, mean
433.8 ps) and 96.8 ps at FF (286.5 to 383.4 ps), from a timing session of
one corner each on the same extraction and constraints, run by hand and
not committed. The hold buffers miss their aim by 306. The latest registers at SS sit on the leaves of the
bank ports' capture branches and of the fold's merge rows whose feeds are
routed round the SRAMs (row C2), and the level nets of those branches give
their gate and buffer pins up to 145 ps of slew at SS (the write gates of
banks 6 and 7 under ``clkbuf_leaf_3_core_clk``). Of the hold buffers, 2,434
come from the tree stage and 849 from global routing (r33). The sign-off
clocks check reads the register clock pins, which stay at or below the
aim of 45 ps at TT.

A timing session at TT on r37's final database, with its SS extraction
(sign-off uses one set of RC rules for every corner) and the views'
constraints, run by hand and not committed, gave the worst clock slew of
each register leaf: 41.6 ps on ``clknet_leaf_7`` of bank 1's capture
branch (sign-off: 41.643 ps), 37.2 ps and less on every other leaf, and
about 15 ps on the leaves of ``core_clk_regs``. The six leaves that ECO1's
edit on this base gives its 13 flops read 14.9 to 17.2 ps before the edit
(rows T4 and C5). The eight SRAM clock nets read 51.4 to 52.9 ps at TT.

Own checks
----------

::

   PASS utilization  48.0% of the L core area (38895 of 81027 um2, band 40% to 55%)
   PASS chains       16 chains, core_clk chains of 1205 to 1206 flops, 18974 flops in all
   PASS slvt         2.3% SLVT (2463 of 104889 cells, at most 32%)
   PASS layers       MAX_ROUTING_LAYER M7, nothing above M7 (105832 routed nets)
   SCAN SHIFT PASS: 16 chains over 1302 shift cycles
   SCAN SHIFT FAIL: 5 of 16 chains                              (planted bad netlist)
   FOUR STATE PASS: no control output unknown in 3789 samples
   FOUR STATE FAIL: 10 unknown samples of control outputs       (planted bad netlist)

Outline, keep-outs, pins, macros, legality and supplies passed as well.

Not run here
------------

This level was built stage by stage in one working folder, not by
``make signoff-base`` from a clean checkout, and ``signoff run --release``
has not been run on it. Both ECO levels on this base are still to be made.

Picture
-------

``runs/r37_final.png`` is r37's routed layout, drawn by
``flow/final_image.tcl`` from its final database and reduced by
``make final-image``.
