r49: ECO2 on ECO1 of the base of the mended registers (r48)
===========================================================

ECO2 (revision 3, the dropped-point flag and its saturating count) made on
r48's routed ECO1 by ``make eco2 FLOW_CORES=8 FLOW_LOCK=/var/cache/drt.lock``
in the build clone of r46 to r48. ECO2's synthesis of release 1.1's patched
RTL on the mended registers was current by its content key at the start.

Patch search
------------

With the settings of release 1.1 (seed 1), the search against r48's final
netlist reached ABC cec round 7 at ``u_regs.rsp_data[16]`` and did not
settle within its 12 iterations, although the endpoint check and ABC cec of
that round passed; the stage fails such a search. The same command run by
hand with seeds 2 to 6: seed 2 ended at round 7 with 202 gates and 19
flops, proved by ABC cec; seeds 3 to 6 did not settle. ``eco.mk`` took
``--seed 2`` for ECO2 (``ef7747a``).

Build 1: the edit's timing repair stops at -92.7 ps
---------------------------------------------------

``make eco2`` at ``ef7747a`` made the patch (202 gates, 19 flops) and the
edit (261 cells added, 1 moved). The edit's setup repair began at
-577.6 ps and stopped at -92.7 ps at ``u_regs.drop_count[15]``, with 6
endpoints failing, so the build was stopped before its route. A timing
session by hand on the edit's database (placement estimate, SS) read the
path: ``u_ingest.dec_data[85]`` through the base's command decode
(``_087654_``, ``_087709_``), long-wire buffers, and 12 patch gates
(NAND2, OR3, AO21, OR2, OR5, OR3, XOR2, NAND2, NOR2 and buffers) to the
flop, arriving 93.5 ps late. In the synthesis of the patched RTL, ABC had
folded the late command decode and the saturation test into the carry
chain of the count, 13 to 14 gates before the flop (the patch copies that
cone), although the RTL forms the count with the drop first and selects
the clear last. ABC maps without the wire delay of the decode, which runs
about 130 um from the ingest registers to the register file.

Build 2: the count with the drop kept through synthesis, 308 cells
------------------------------------------------------------------

``drop_next`` takes ``(* keep *)`` in ECO2's RTL patch. The new synthesis
puts the decode two gates before each count flop (NAND2, then the reset
gate). The patch search with seeds 1, 2 and 3 gave the same patch: 248
gates and 19 flops, ABC cec passing at round 8. The edit's setup repair
went from -446.9 ps to +1.75 ps at the placement estimate, but the edit
added 308 cells (29 buffers on 13 nets from the 20% slew margin, 12 from
the timing repair) and left the slew guard no budget. The build was
stopped at the start of its route. Two trial edits by hand in scratch
variants read 299 added and 6 moved with a 10% margin (20 buffers on 9
nets), and 292 added and 6 moved with none (12 buffers on 5 nets, setup
+0.44 ps at the placement estimate).

Build 3: no slew margin
-----------------------

``eco.mk`` takes no slew margin for ECO2 (``12ab69f``), so the edit fits
the specification's 300 cells. The slew guard has no budget left for the
three start nets within 12% of the limit (``net17064`` at 292.1 ps at SS,
the scan-enable net of ``u_fold.g_merge[0]`` with 53 loads, and two at
282.4 ps), which the full ECO route may lift over 320 ps.

``make eco2 FLOW_CORES=8 FLOW_LOCK=/var/cache/drt.lock`` at ``12ab69f``
ran the edit, route, trim, final report and GDS from 16:47 to 18:01 UTC::

   [INFO RSZ-0038] Inserted 12 buffers in 5 nets.
   [INFO RSZ-0040] Inserted 13 buffers.
   [INFO FLW-0989] Slew guard: 0 of 3 listed nets split; 292 cells added before it, a budget of -2.
   [INFO FLW-0975] Cells added 292, removed 107, moved 6, resized 79; 5 spares reused; wires cleared on 392 nets.

The 19 new flops need no hold buffer (at least 91 ps of hold at the
placement estimate) and join leaves 56, 58 and 88 of ``core_clk_regs``.
The route left 35,577, 4,086, 2,843, 113, 1 and 0 violations per pass
(1:01:02, 12 threads, 40.2 GB peak). The trim::

   [INFO FLW-0991] Functional mode: setup WNS -31.36 ps, hold WNS -3.20 ps.
   [INFO FLW-0991] Functional mode at the end: setup WNS 1.39 ps, hold WNS 1.48 ps.
   [INFO FLW-0993] 27 cells took another threshold voltage.

``make views FLOW_VARIANT=eco2 FLOW_CORES=4`` wrote the views; their check
passed, the LEF and pin order equal the base's, and the Liberty files are
committed with the port-arc tables that ``make port-arcs`` wrote from them.

Sign-off (build 3): SIGNOFF PASS
--------------------------------

ECO2's pending row was removed from ``signoff/pending`` (which is then
empty), and ``signoff run signoff/pae_slice_eco2.toml --record --out
build/signoff/eco2-record49`` ran at ``12ab69f`` in the build clone with
the new Liberty views in ``views/eco2`` (18:04 to 18:45 UTC)::

   PASS  electrical   13 of 13 items passed, 345 s
   PASS  slack        45 of 45 items passed, 352 s
   PASS  clocks       16 of 16 items passed, 736 s
   PASS  rtl          7 of 7 items passed, 2303 s
   PASS  gatesim      24 of 24 items passed, 2421 s
   figures: ... synth_cells=1.2053e+05 ... wire_length_um=8.7136e+05 power_mw=107.69
     period_ns=0.9375 setup_slack_ns=0.001389 hold_slack_ns=0.001481 ... eco_cells=298
   SIGNOFF PASS pae_slice_eco2: 30 passed; not applicable: antenna, levels, faults, record

- Setup +1.39 ps at SS, on the fold loop (``u_fold.select_copy[0]`` to
  ``u_fold.job[146]``); hold +1.48 ps at FF (``g_bank[2].u_port.rd_data[59]``
  to ``u_fold.g_merge[0].word[59]``); shift-mode setup +608 ps.
- Worst slew 295.8 ps at SS (``eco1_g60/B``) and 284.8 ps at FF
  (``u_fold.g_merge[0].word[203]``'s SE pin); the three start nets that the
  guard could not split stayed under the limit.
- Port registers within 25.9 ps of the mean at SS; register clock-pin slew
  49.2 ps at TT at ``u_regs.drop_count[0]`` (limit 60 ps, the plan's aim
  45 ps): 17 of the 19 new flops sit on leaf 56 of ``core_clk_regs``, and
  a revision keeps its start's tree.
- 298 cells added or moved (292 added, 6 moved), 0 router violations,
  871,359 um of wire, 107.7 mW at TT, static IR drop 1.71% on VDD.
- Coverage 99.8% of lines and 99.1% of branches, mutants 26 of 30 and 19 of
  20.

The run wrote ECO2's rows of ``runs/signoff.csv``.

Own checks, on the final database and netlist of build 3:

- ``scripts/check_targets.tcl``: all ten pass; utilization 48.2% of the L
  core area, 2.7% SLVT (2,861 of 106,529 cells), 16 chains, ``core_clk``
  chains of 1,205 to 1,223 flops.
- ``make -k netlist-checks``: scan shift passes on all 16 chains over
  1,319 shift cycles, four-state simulation passes (2,917 samples), and the
  damaged netlists of both fail as they must.
- ``make views-clock-report``'s command on the views' extraction:
  ``core_clk`` 387.4 / 432.9 / 527.6 ps at SS (spread 140.2 ps) and
  273.2 / 312.5 / 405.0 ps at FF, 2,951 tree buffers and 4,017 hold
  buffers.

``runs/r49_final.png`` is ``make final-image FLOW_VARIANT=eco2``'s small
picture.
