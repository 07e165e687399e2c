r23: ECO1 with low-count flags on the trimmed base
==================================================

ECO1 with the direct threshold compare missed setup by 47.9 ps in the fold
loop when routed on r20 (r21). The revision now builds its term from
registered low-count flags (plan, section Low-count flags; rows E1, E3, E8
and E9), and ``make eco1``'s steps ran on r22's final database in a clean
clone at ``c8f9c0c`` to ``e306703`` (the flow scripts they used did not
change in between, apart from the trim's summary line).

Netlist patch
-------------

The patched RTL was synthesized with the base's settings (variant ``eco1``,
120,855 cells) and ``scripts/eco_patch.py --cec-rounds 60`` found the patch
against r22's final netlist:

::

   registers: base 18996, new 19009, 29 paired by next state, 13 new, 0 only in the base
   new registers: 13 (u_fold.copy_low[0..6], u_fold.row_low[0..1], u_regs.replace_threshold[0..3])
   cells added: 189 gates and 13 registers (limit 300)
   pins rewired: 86
   base cells left without load, to remove: 86
   endpoint check on fresh vectors: PASS
   combinational equivalence of 21465 endpoints by ABC cec: PASS

Edit and route
--------------

``flow/eco.tcl`` on 4 threads put the new flops on ungated ``core_clk``
leaves and the nearest chains:

::

   [INFO FLW-0972] u_fold.copy_low\[0\]$_DFFE_PP_: clock clknet_leaf_51_core_clk_regs, chain 4 ahead of u_fold.slot_point\[3\]\[116\]$_DFF_P_.
   [INFO FLW-0972] u_fold.row_low\[0\]$_DFF_P_: clock clknet_leaf_119_core_clk_regs, chain 6 ahead of g_bank\[2\].u_port.addr_valid$_DFF_P_.
   [INFO FLW-0973] core_clk chains hold 1205 to 1212 flops.
   [INFO FLW-0975] Cells added 243, removed 104, moved 3, resized 51; 18 spares reused; wires cleared on 364 nets.

The edit's own timing (placement parasitics) after repair of the patch's
nets was -34.8 ps, on ``u_regs.rsp_data[0]``: the patch rebuilt the last
five gates of that read-answer bit behind base decode logic that the edit
holds. ``flow/eco_route.tcl`` then cleared every signal wire and routed the
revision from its guides on 12 threads:

::

   [INFO FLW-0985] 106809 nets lose their wires and are routed again from their guides.
   [INFO DRT-0199]   Number of violations = 36557.
   [INFO FLW-0982] The router left 0 violations.
   Elapsed time: 52:34.26. Peak memory: 40212716KB.
   Total wire length = 855199 um.

Trim
----

The routed revision went through the base's trim (``flow/vt_trim.tcl``) on
its own extraction. Routing had left the fold register 54.4 ps short, on the
base's accumulate paths, and the setup pass closed it with faster twins:

::

   [INFO FLW-0991] Functional mode: setup WNS -54.38 ps, hold WNS -3.54 ps.
   [INFO FLW-0995] 144 endpoints below 1.0 ps of setup.
   [INFO FLW-0994] _121186_: OA22x2_ASAP7_75t_L to OA22x2_ASAP7_75t_SL, u_fold.job[5]$_DFF_P_/D setup -50.20 ps, hold through the cell 15.41 ps.
   ...
   [INFO FLW-0991] Functional mode at the end: setup WNS 0.86 ps, hold WNS -3.54 ps.
   [INFO FLW-0993] 103 cells took another threshold voltage.

Sign-off
--------

``signoff run signoff/pae_slice_eco1.toml -j 8 --out build/signoff/r23``
after ``make views FLOW_VARIANT=eco1`` and with those views committed
(``ee4b931``). The first whole run passed 29 checks and failed two: slack,
on ``res_ready`` alone, because the revision had no pending row yet, and
``record``, because ``runs/signoff.csv`` had no row for the revision. Both
were then put right, and the run was made again with ``--record``
(``build/signoff/r23b``, result at the end of this record). IR drop is
1.41% on VDD and 0.75% on VSS, and the workload's power at TT 104.4 mW.

.. list-table::
   :header-rows: 1

   * - Item (sign-off)
     - r21 (direct compare on r20)
     - r23 (flags on r22)
   * - setup, worst, func SS
     - -47.9 (92 endpoints)
     - +0.9 (``u_fold.select_copy[0]`` to ``u_fold.job[119]``, the
       accumulate path of the base)
   * - hold, worst, FF
     - -6.1 (``res_ready``)
     - -3.0 (``res_ready``, 1 endpoint, both modes)
   * - frozen
     - pass
     - pass, 13 new clock sinks excepted
   * - equiv
     - pass
     - pass
   * - ECO size (added and moved)
     - 163
     - 246 (243 added, 3 moved)

The fold loop keeps +0.9 ps at SS, on a path of the base design that does
not pass through the threshold term, not the 60 ps of the plan's budget.
The term itself now costs one input on the decision.

Own checks
----------

``check_targets.tcl`` on the revision's final database passes every target
(48.1% of the L core, chains of 1,205 to 1,212 flops, 0.6% SLVT, supplies,
layers). ``make netlist-checks`` on its final netlist and chain list passes
the scan shift (16 chains over 1,308 shift cycles) and four-state
simulations, and the damaged copies fail as planted.

Sign-off with the pending row and a record
------------------------------------------

``signoff run signoff/pae_slice_eco1.toml -j 8 --record --out build/signoff/r23b``
at ``19ce9c0``:

::

   OPEN  slack        43 of 45 items passed, 428 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN pae_slice_eco1 (not signed off): 29 passed; open: slack; not applicable: antenna, levels, faults, record

Every check but slack passes, and slack is open on ``res_ready`` alone
(-3.0 ps at FF, the base's row D14). ECO1 is not signed off.
