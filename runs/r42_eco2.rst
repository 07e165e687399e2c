r42: ECO2 on ECO1 of the new base
=================================

ECO2 (revision 3, the dropped-point flag and its saturating count) made on
r41's routed ECO1 with its unchanged patches in ``eco/``, as ``make eco2
FLOW_LOCK=/var/cache/drt.lock`` in the clean clone at ``4dea36d``. Views as
``make views FLOW_VARIANT=eco2 FLOW_CORES=4``, sign-off as ``signoff run
signoff/pae_slice_eco2.toml --record --out build/signoff/eco2-record`` in
the working checkout, with the new Liberty views copied into
``views/eco2/``.

Patch, guard and edit
---------------------

The patch search ran again on ECO1's new final netlist (434 s): 190 gates
and 19 registers, ABC cec of 21,484 endpoints passes, with the rectified
``u_regs.drop_held`` joined into the pending-event logic as in r28. The
slew guard listed 17 nets at SS and 2 at FF on r41's extraction (17 in
all, ``net14942`` at 314.7 ps at FF the worst) and split all of them
within a budget of 36::

   [INFO RSZ-0038] Inserted 38 buffers in 16 nets.
   [INFO FLW-0988] Slew guard: net14942 (314.7 ps at slew_guard_FF.txt, 108 loads) split, 53 loads (0 for hold) to a buffer at (64.2, 151.9) um.
   [INFO FLW-0989] Slew guard: 17 of 17 listed nets split; 254 cells added before it, a budget of 36.
   [INFO FLW-0975] Cells added 271, removed 105, moved 4, resized 11; 5 spares reused; wires cleared on 279 nets.

The 19 new flops join leaves 68, 100 and 102 of ``core_clk_regs``, each
beside a chained flop. The route waited for the lock that ECO1's sign-off
held and then ran with 36,732, 4,305, 2,626, 130, 4 and 0 violations per
pass (1:01:37 with the wait, 12 threads, peak 39.9 GB). The trim::

   [INFO FLW-0991] Functional mode: setup WNS -24.28 ps, hold WNS -0.95 ps.
   [INFO FLW-0991] Functional mode at the end: setup WNS 1.01 ps, hold WNS 1.28 ps.
   [INFO FLW-0993] 14 cells took another threshold voltage.

The views' check passed; the LEF and the pin order equal the committed
ones, and both Liberty files changed and are committed.

``res_ready``'s pending row
---------------------------

Before the sign-off run, a timing session on the final database with the
views' extraction and functional constraints (run by hand, not committed)
read hold at FF into ``u_output.ready_pin`` at +13.9 ps (ECO1, the same
session: +14.7 ps; its sign-off: +13.3 ps). ``signoff/pending``'s last row,
release 1.0's -3.4 ps on this path, was therefore removed before the run,
since sign-off fails a pending row under which nothing fails.

Sign-off: SIGNOFF PASS
----------------------

::

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 216 s
   PASS  electrical   13 of 13 items passed, 318 s
   PASS  slack        45 of 45 items passed, 323 s
   PASS  clocks       16 of 16 items passed, 696 s
   PASS  routing      5 of 5 items passed, 1472 s
   PASS  rtl          7 of 7 items passed, 1700 s
   PASS  gatesim      24 of 24 items passed, 1773 s
   figures: ... wire_length_um=8.6424e+05 power_mw=107.23 period_ns=0.9375 setup_slack_ns=0.001008 hold_slack_ns=0.001278 ... eco_cells=275
   SIGNOFF PASS pae_slice_eco2: 30 passed; not applicable: antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0's ECO2 (r31)
     - r42
   * - setup WNS at SS
     - +0.7 ps
     - +1.0 ps (``u_ingest.dec_data[87]`` to ``u_regs.rsp_data[14]``)
   * - fold loop at SS (plan budget 60 ps)
     - +0.7 ps
     - +1.6 ps (``u_fold.select_copy[6]`` to ``u_fold.job[39]``)
   * - hold WNS at FF
     - -3.4 ps (``res_ready``)
     - +1.3 ps (``g_bank[7].u_port.rd_data[227]`` to ``g_bank[4].u_port.rd_data[221]``, SI)
   * - ``res_ready``: hold at FF, setup at SS
     - -3.4 ps, not in its record
     - +14.7 ps, +6.3 ps
   * - worst data slew (limit 320 ps)
     - 314.8 ps
     - 288.2 ps at FF (``u_regs.drop_count[5]``, SE)
   * - register clock-pin slew at TT (limit 60 ps)
     - 57.3 ps
     - 40.4 ps (bank 1's capture leaf 7)
   * - port skew of ``core_clk`` at SS, TT, FF (limit 46.9 ps)
     - 29.1 ps at worst
     - 22.4, 18.8, 19.6 ps
   * - IR drop on VDD
     - 1.41%
     - 1.94%
   * - power at TT
     - 104.5 mW
     - 107.2 mW
   * - wire
     - 861,987 um
     - 864,240 um
   * - cells added or moved (at most 300)
     - 215
     - 275 (271 added, 4 moved)

The fold loop's +1.6 ps, like ECO1's +1.8 ps (r41), is far from the plan's
60 ps budget; the trim closes it at the clock.

Clock tree and row T4
---------------------

``make views-clock-report FLOW_VARIANT=eco2 FLOW_CORES=4``: ``core_clk``
at SS 383.8 / 435.9 / 508.6 ps (spread 124.8 ps), at FF 270.9 / 312.7 /
386.5 ps (spread 115.5 ps). A timing session at TT on the final database
and its extraction (run by hand, not committed) read the three leaves that
take the 19 new flops, against the same leaves in r41:

.. list-table::
   :header-rows: 1

   * - leaf of ``core_clk_regs``
     - sinks in r41, r42
     - slew at TT in r41, ps
     - r42, ps
   * - 68
     - 17, 22
     - 15.4
     - 22.8
   * - 100
     - 4, 17
     - 16.8
     - 31.7
   * - 102
     - 11, 12
     - 19.6
     - 23.1

Each stays below the 45 ps aim of row T4, and the worst register clock pin
in sign-off is 40.4 ps at TT (release 1.0's ECO2: 57.3 ps), so row T4's
rise did not come back on this base.

Not run here
------------

``make signoff-eco2`` from a clean checkout and ``signoff run --release``
follow as runs of their own.
