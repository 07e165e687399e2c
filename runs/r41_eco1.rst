r41: ECO1 with the slew guard
=============================

ECO1 (revision 2) made again on r37's routed database, with its unchanged
patches in ``eco/``, after the edit gained a slew guard (row E12). Each
layout ran as ``make eco1 FLOW_LOCK=/var/cache/drt.lock`` in a clean clone
of the commit named, and each sign-off in the working checkout with
``flock /var/cache/drt.lock`` around it.

Why a guard
-----------

``flow/eco_route.tcl`` gives every signal net new wires from its guides, so
a net that no change touches can come out longer than in the start. Two
timing sessions on the extracted final databases of the base (r37) and of
r39's second ECO1 build (``report_check_types`` figures from
``get_property slew_max`` on every pin at SS, run by hand, not committed)
compared the worst pin slew of the 2,464 nets above 150 ps at SS on both:

.. list-table::
   :header-rows: 1

   * - change of a net's worst slew, base to r39's ECO1
     - value
   * - median
     - +0.05%
   * - 95th percentile
     - +5.2%
   * - 99th percentile
     - +12.9%
   * - ``net13888`` (109 loads)
     - +14.4% (280.4 to 320.8 ps)
   * - ``net14942``
     - +11.8% (282.4 to 315.7 ps)

The few larger rises in that list (up to +58%) are on nets that the patch
itself changed. The base had 38 nets above 280 ps at SS, 19 above 290 ps
and 8 above 300 ps.

The guard (``flow/eco_slew_guard.tcl``, and SLEW GUARD in ``flow/eco.tcl``;
settings in ``eco.mk``) lists, in one session a corner, the start's nets
whose worst pin slew on the start's own extraction is above the limit less
12% (281.6 ps), and the hold slack of their loads. The edit then splits
those nets, the nearest to the limit first, within the revision's 300 cells
added or moved less a reserve of 10. A split puts the loads into two
groups by place and gives the group with the farthest load a BUFx12f
halfway from the driver to that group's mean place.

First guarded build (``6cebcdc`` and ``f8fe19e``)
-------------------------------------------------

At ``6cebcdc`` the buffer stood at the far group's own mean place. Most of
the listed nets have one to three loads, so it took the far load's pin and
left the long wire whole; that build was stopped in its route. From
``f8fe19e`` on, the buffer stands halfway to the group.

The guard listed 33 nets at SS and 5 at FF (35 in all) on r37. The patch
repair had added 267 cells, so the budget was 23, and the 23 nets from
317.9 ps (``net12595``) down to 288.4 ps were split, ``net13888`` among
them (289.7 ps at FF, 68 of its 109 loads behind the buffer). The edit
added 290 cells, removed 105, moved 2 and resized 38. The route ran 53:22
(12 threads, peak 39.4 GB) with 36,521, 4,104, 3,035, 85, 2, 2 and 0
violations per pass. The trim::

   [INFO FLW-0991] Functional mode: setup WNS -69.47 ps, hold WNS -11.77 ps.
   [INFO FLW-0991] Functional mode at the end: setup WNS 1.18 ps, hold WNS -0.61 ps.
   [INFO FLW-0993] 94 cells took another threshold voltage.

``signoff run signoff/pae_slice_eco1.toml --out build/signoff/eco1-guard1``
(no ``--record``; the committed views were release 1.0's, so ``rebuilt``
and ``record`` were bound to fail)::

   PASS  electrical   13 of 13 items passed, 329 s
   FAIL  slack        43 of 45 items passed, 346 s
           fail hold/func/FF: -0.00061 ns (at least 0), u_fold.g_bus[0].data[199]$_DFF_P_/QN to g_bank[2].u_port.write_data[199]$_DFF_P_/D; 1 of 40265 endpoints miss, by 0.00061 ns in all
           fail hold/shift/FF: -0.00061 ns (at least 0), u_fold.g_bus[0].data[199]$_DFF_P_/QN to g_bank[2].u_port.write_data[199]$_DFF_P_/D; 1 of 59370 endpoints miss, by 0.00061 ns in all
   figures: ... wire_length_um=8.566e+05 power_mw=107.18 period_ns=0.9375 setup_slack_ns=0.001175 hold_slack_ns=-0.00061 ... eco_cells=292
   SIGNOFF FAIL pae_slice_eco1 (not signed off): 28 passed; failed: slack, rebuilt, record; not applicable: antenna, levels, faults

Slew passed at every corner and mode, clocks, routing, DRC, LVS, IR,
``frozen``, ``equiv`` and ``rtl`` passed, and setup was +1.2 ps. The one
miss is the guard's own doing: ``g_bank[2].u_port.write_data[199]`` is a
load of ``bank_wr_data[199]``, which the guard split, and it stayed on the
driver's side. It had +32.7 ps of hold at FF in the base (the guard's FF
session); the split took 33 ps off its arrival. From ``4dea36d`` on, every
load with less than 60 ps of hold slack at SS or FF on the start's
extraction, and every scan input, goes behind the buffer with the far
group, and the FF session writes the hold slack of the loads of the nets
that the SS session lists as well.

Second guarded build (``4dea36d``): SIGNOFF PASS
-------------------------------------------------

The guard lists and the patch repair were those of the first build; six
splits now took one more load behind the buffer for hold, for example::

   [INFO FLW-0988] Slew guard: bank_wr_data[199] (309.6 ps at slew_guard_SS.txt, 3 loads) split, 2 loads (1 for hold) to a buffer at (128.0, 62.1) um.
   [INFO FLW-0988] Slew guard: net13888 (289.7 ps at slew_guard_FF.txt, 109 loads) split, 68 loads (0 for hold) to a buffer at (140.0, 122.2) um.
   [INFO FLW-0989] Slew guard: 23 of 35 listed nets split; 267 cells added before it, a budget of 23.
   [INFO FLW-0975] Cells added 290, removed 105, moved 2, resized 38; 18 spares reused; wires cleared on 370 nets.

The twelve listed nets left over the budget run from 288.1 ps
(``net14525``) down to 284.6 ps (``net11558``). The route waited 24
minutes for the lock that the first build's sign-off held, and then ran
with 36,384, 4,299, 2,979, 107, 12 and 0 violations per pass (1:09:22
with the wait, 12 threads, peak 39.1 GB), 856,560 um of wire. The trim::

   [INFO FLW-0991] Functional mode: setup WNS -74.25 ps, hold WNS 0.96 ps.
   [INFO FLW-0991] Functional mode at the end: setup WNS 1.76 ps, hold WNS 1.12 ps.
   [INFO FLW-0993] 72 cells took another threshold voltage.

``make views FLOW_VARIANT=eco1 FLOW_CORES=4`` passed its check; the LEF
and the pin order equal the committed ones, and both Liberty files
changed and are committed. ``signoff run signoff/pae_slice_eco1.toml
--record --out build/signoff/eco1-record``::

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 216 s
   PASS  electrical   13 of 13 items passed, 302 s
   PASS  slack        45 of 45 items passed, 312 s
   PASS  clocks       16 of 16 items passed, 778 s
   PASS  routing      5 of 5 items passed, 1336 s
   PASS  drc          3 of 3 items passed, 1425 s
   PASS  rtl          7 of 7 items passed, 1520 s
   PASS  ir           2 of 2 items passed, 1574 s
   figures: ... wire_length_um=8.5656e+05 power_mw=107.18 period_ns=0.9375 setup_slack_ns=0.001756 hold_slack_ns=0.001125 ... eco_cells=292
   SIGNOFF PASS pae_slice_eco1: 30 passed; not applicable: antenna, levels, faults, record

From its report:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0's ECO1 (r30)
     - r39, second build (not signed off)
     - r41
   * - setup WNS at SS
     - +0.9 ps
     - +1.0 ps
     - +1.8 ps (``u_fold.select_copy[4]`` to ``u_fold.job[188]``, the fold loop)
   * - hold WNS at FF
     - -3.0 ps
     - +1.3 ps
     - +1.1 ps (``g_bank[2].u_port.write_pending`` to its SRAM's ``ce_in``)
   * - ``res_ready``: hold at FF, setup at SS
     - -3.0 ps, not in its record
     - +12.2 ps, +9.5 ps
     - +13.3 ps, +9.0 ps
   * - worst data slew (limit 320 ps)
     - under the limit (slew passed)
     - 338.6 ps at FF (``net13888``)
     - 314.7 ps at FF, ``_111764_/A`` (``net14942``, over the guard's budget)
   * - register clock-pin slew at TT (limit 60 ps)
     - under the limit (clocks passed)
     - 40.3 ps
     - 40.1 ps (bank 1's capture leaf 7)
   * - port skew of ``core_clk`` at SS, TT, FF (limit 46.9 ps)
     - under the limit (clocks passed)
     - 22.1, 19.3, 20.0 ps
     - 22.8, 21.1, 21.8 ps
   * - IR drop on VDD
     - not in its record
     - 1.92%
     - 1.92%
   * - power at TT
     - 104.4 mW
     - 107.2 mW
     - 107.2 mW
   * - wire
     - 855,200 um
     - 857,776 um
     - 856,560 um
   * - cells added or moved (at most 300)
     - 246
     - 269
     - 292

``net14942`` was 282.4 ps at SS and 285.1 ps at FF in the base, one of the
twelve nets over the budget, and reads 314.7 ps at FF here (+10.4%),
5.3 ps under the limit. The guard mends the case it was built for, but
within 300 cells it covers only the nets from 288 ps up; the nets between
281.6 and 288 ps are left to chance in the route.

Clock tree and row T4
---------------------

``make views-clock-report FLOW_VARIANT=eco1 FLOW_CORES=4``: ``core_clk``
at SS 384.7 / 435.3 / 509.7 ps (min / mean / max, spread 125.0 ps, the SRAM
clock pins included), at FF 271.8 / 312.2 / 387.4 ps (spread 115.7 ps);
the base (r37) reads 381.8 / 433.7 / 505.4 and 268.9 / 310.8 / 383.4 ps.
A timing session at TT on the final database and its extraction (run by
hand, not committed) read the six leaves that take ECO1's 13 flops
(leaves 48, 50, 57, 110, 112 and 115 of ``core_clk_regs``) at 16.7, 15.4,
17.0, 21.1, 15.5 and 18.9 ps, below the 45 ps aim of row T4, and the
worst register clock pin at 40.1 ps (bank 1's capture leaf 7; r37:
41.6 ps). The SRAM clock pins read 51.4 to 52.9 ps there.

Not run here
------------

``make signoff-eco1`` from a clean checkout and ``signoff run --release``
follow as runs of their own. The own checks (target check, netlist
checks) run in the former.
