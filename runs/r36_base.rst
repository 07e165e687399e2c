r36: the base on the new tree to sign-off, first pass
=====================================================

``make gds FLOW_LOCK=/var/cache/drt.lock`` was run at ``4aa05cd`` in the
build folder of r33 and r35, then ``make views``, the own checks, and
``signoff run signoff/pae_slice.toml --record --out build/signoff/base-record``
at ``8fc705d`` (which commits the new Liberty views and takes the base's
pending row out). RTL, floorplan, macros, pins and power grid are those of
release 1.0; the tree is r33's (``66a41df``).

The tree stage's content key had changed with ``8a75610``, which rewrites a
comment in ``flow/cts_pre.tcl`` and nothing else (``git diff 66a41df
8a75610 -- flow/`` shows only those two comment lines). The stage's key
file was written by hand with the new hash, and the databases from the tree
to the detailed route were touched in their order, so that make took r35's
tree, global route and detailed route as they were. Every later stage ran
from the committed files.

Repair, trim and final stages
-----------------------------

The repair session repeated r35 line for line, from ``Routed: setup WNS
0.7 ps, hold WNS -13.5 ps, 24 pins over slew`` to ``res_ready window on its
leaf: hold 12.3 ps, setup 12.1 ps`` and ``Repair added 42 cells and resized
3``. Its start ran without a fault. The stage's detailed route (12 threads,
09:19 to 10:29 UTC, 69:55) lost the wires of 105,715 nets and routed them
from their guides in five passes::

   [INFO DRT-0199]   Number of violations = 35386.
   [INFO DRT-0199]   Number of violations = 4097.
   [INFO DRT-0199]   Number of violations = 2829.
   [INFO DRT-0199]   Number of violations = 134.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 848995 um.
   Total number of vias = 1095295.

Its peak memory was not measured; the route step of the repair stage runs
without ``/usr/bin/time``. The trim stage, with the loader of row D19,
ran without a fault on its first run on this tree::

   [INFO FLW-0991] Functional mode: setup WNS -5.20 ps, hold WNS -1.43 ps.
   [INFO FLW-0993] 20 cells took another threshold voltage.
   [INFO FLW-0991] Functional mode at the end: setup WNS 1.18 ps, hold WNS 1.31 ps.

The views were written with one corner a session (``flow/views_liberty.tcl``)
and their check passed. The LEF and the pin order equal the committed
ones byte for byte; both Liberty files changed and were committed.

Sign-off
--------

::

   FAIL  electrical   11 of 13 items passed, 523 s
           fail slew/func/SS: 26 pins over; worst g_bank[1].u_port.u_capture_gate.u_icg/SE 0.3392 ns (at most 0.32), u_fold.g_merge[0].word[87]$_DFF_P_/SE 0.3317 ns (at most 0.32)
           fail slew/shift/SS: 26 pins over; worst g_bank[1].u_port.u_capture_gate.u_icg/SE 0.3392 ns (at most 0.32), u_fold.g_merge[0].word[87]$_DFF_P_/SE 0.3317 ns (at most 0.32)
   PASS  slack        45 of 45 items passed, 531 s
   FAIL  clocks       13 of 16 items passed, 1234 s
           fail port_skew/func/SS/core_clk: 0.069331 ns (at most 0.046875), g_bank[1].u_port.rd_data[2]$_DFF_P_/CLK at 0.5225, mean 0.4532; 1 of 110 port registers over
           fail port_skew/func/TT/core_clk: 0.068257 ns (at most 0.046875), g_bank[1].u_port.rd_data[2]$_DFF_P_/CLK at 0.4293, mean 0.361; 1 of 110 port registers over
           fail port_skew/func/FF/core_clk: 0.069796 ns (at most 0.046875), g_bank[1].u_port.rd_data[2]$_DFF_P_/CLK at 0.3851, mean 0.3153; 1 of 110 port registers over
   figures: ... wire_length_um=8.49e+05 power_mw=106.48 period_ns=0.9375 setup_slack_ns=0.001176 hold_slack_ns=0.001313 ...
   SIGNOFF FAIL pae_slice (not signed off): 27 passed; failed: clocks, electrical; not applicable: frozen, antenna, levels, faults, record

Every other check passed: lock, rebuilt, size, structure, placement,
design, grid, bench, crossings, coverage, equiv, macros, parasitics,
corners, slack, lvs, mutants, power, gatesim, exceptions, constrained, sdc,
ir, drc, routing, rtl and goals. The ``--record`` run wrote its figures to
``runs/signoff.csv``; that file was put back to the committed one, since the
run failed.

Slack passes everywhere. ``res_ready`` into its pin register has +12.1 ps
of hold at FF and +10.6 ps of setup at SS in the functional mode (the
repair session's view: 12.3 and 12.1 ps), so the window of row D14 is
closed by the new tree with the repair stage's window step. The block's
worst setup is +1.2 ps at SS on the fold loop (``u_fold.select_copy[4]`` to
``u_fold.job[87]``), and its worst hold +1.3 ps at FF on a scan input
(``g_lane[0].u_lane.u_info_early.link[137]`` to ``u_fold.g_bus[1].data[225]``
SI). The clock-pin slew at TT is 41.6 ps (at most 60) at
``g_bank[1].u_port.rd_data[169]``; this check reads the 18,996 register
clock pins.

The two failures and their causes:

- **Port skew.** ``g_bank[1].u_port.rd_data[2]`` ends scan chain 1, so it
  is a port register. The repair session's clock-pin step moved it from
  ``clknet_leaf_10`` to ``clknet_leaf_15`` of the bank's capture branch,
  because its wire delay on its own leaf was over 15 ps and leaf 15 was
  the nearest. Leaf 15 and leaf 16 are about 70 ps late at SS (sign-off's
  arrivals: 522.5 and 521.3 ps against 451 to 453 ps on leaves 9 to 11),
  and the step did not look at the arrival for that move (review row C3).
- **Slew.** The 26 pins are scan-enable pins of banks 0 and 1, the fold's
  merge row 0 and one buffer, all on one net driven by ``slew_buffer19731``,
  a BUFx4 that the repair session's last slew step had put beside the
  driver of a 59-pin net. With the detailed route's wires it drives 81 fF
  at 274 ps, and the farthest pin reads 339 ps.

Clock tree against r29
----------------------

``make views-clock-report FLOW_CORES=4`` on this layout under the views'
constraints (extracted parasitics, no derate, SRAM clock pins included):

.. list-table:: ``core_clk`` tree on the extracted layout, ps
   :header-rows: 1

   * - Item
     - r29 (release 1.0)
     - r36
     - plan's aim
   * - insertion at SS, min / mean / max
     - 463.6 / 533.1 / 641.1
     - 382.6 / 434.1 / 506.6
     - mean at most 440
   * - spread at SS
     - 177.5
     - 124.0
     - at most 110
   * - insertion at FF, min / mean / max
     - 295.6 / 347.7 / 440.7
     - 269.7 / 311.1 / 384.5
     -
   * - spread at FF
     - 145.1
     - 114.8
     -
   * - tree buffers, hold buffers
     - 3,018, 4,768
     - 2,956, 3,306
     - hold buffers at most 3,000
   * - worst register clock-pin slew at TT (sign-off)
     - 41.6
     - 41.6
     - at most 45
   * - clock power at TT (sign-off)
     - not read
     - 13.6 mW of 106.5 mW
     -
   * - worst chain end from the mean at SS
     - 76.5
     - 71.9 (chain 1, the register above)
     -

The minimum of each insertion row is an SRAM clock pin. The mean meets
its aim. The spread misses by 14 ps: the latest registers at SS are those
on the leaves of the bank ports' capture branches and the fold's merge
rows whose feeds are routed round the SRAMs (row C2). The level net of
``clkbuf_leaf_3_core_clk``, for example, reaches the write gates of banks 6
and 7 at 145 ps of slew at SS, against 22 ps at its driver. Such pins are
gate and buffer inputs, which the sign-off clocks check does not read. The
hold buffers miss their aim by 306: 2,434 of them come from the tree stage
and 849 from global routing (r33).

Own checks
----------

The target check and ``make netlist-checks`` on r36's final database and
netlist::

   PASS utilization  48.0% of the L core area (38894 of 81027 um2, band 40% to 55%)
   PASS chains       16 chains, core_clk chains of 1205 to 1206 flops, 18974 flops in all
   PASS slvt         2.4% SLVT (2480 of 104889 cells, at most 32%)
   PASS layers       MAX_ROUTING_LAYER M7, nothing above M7 (105832 routed nets)
   SCAN SHIFT PASS: 16 chains over 1302 shift cycles
   SCAN SHIFT FAIL: 5 of 16 chains                              (planted bad netlist)
   FOUR STATE PASS: no control output unknown in 3789 samples
   FOUR STATE FAIL: 10 unknown samples of control outputs       (planted bad netlist)

The other lines of the target check (outline, keep-outs, pins, macros,
legality, supplies) passed too.

What follows
------------

Both failures are mended in the repair session (run r37): a port register
takes only a leaf whose output lies within 30 ps of the mean, and the
last slew step buffers with a BUFx12f. A first try at r37 also buffered
every tree level net whose gate and buffer pins lost more than 25 ps of
slew on the wire; it put 35 buffers into 30 level nets of the tree, and
was stopped in its repair session and taken out once the sign-off above
showed that the clocks check reads register clock pins only, which pass.
