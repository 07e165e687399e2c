r21: ECO1 on the base of r20
============================

``make eco1`` steps in r20's build folder at commit ``5a5d356``: the ECO1 RTL
synthesized again into variant ``eco1`` with the base's settings, the
netlist patch found against r20's final netlist, and ``flow/eco.tcl`` run on
a copy of r20's final database on 4 threads. r20 is not signed off (hold on
``res_ready``, row D14), so this revision inherits that miss.

Netlist patch
-------------

``scripts/eco_patch.py`` with ``--cec-rounds 60``:

::

   registers paired by next state (new -> base): 27
   new registers: 4
   cells added: 119 gates and 4 registers (limit 300)
   pins rewired: 104
   base cells left without load, to remove: 87
   equivalence checks while building: 34
   endpoint check on fresh vectors: PASS
   combinational equivalence of 21456 endpoints by ABC cec: PASS

The patch is the same size as against r18 (r19). A first try at the
default of 40 rounds was stopped at round 13 and started again at 60, the
number that r19 needed. It settled after 34.

Edit
----

::

   [INFO FLW-0972] u_regs.replace_threshold\[0\]$_SDFFE_PP0P_: clock clknet_leaf_116_core_clk_regs, chain 5 ahead of u_fold.select_copy\[2\]$_DFF_P_.
   [INFO FLW-0973] core_clk chains hold 1205 to 1210 flops.
   [INFO FLW-0975] Cells added 160, removed 94, moved 3, resized 25; 7 spares reused; wires cleared on 280 nets.

.. list-table:: Setup and hold in the edit session (placement parasitics, both corners)
   :header-rows: 1

   * - Point
     - Setup WNS
     - Hold WNS
   * - r20's final database
     - +2.6 ps
     - -4.5 ps
   * - patch placed, before repair
     - -727.9 ps
     - -4.5 ps
   * - after repair of the patch's nets (302 endpoints repaired)
     - -6.4 ps
     - -4.5 ps

The four threshold registers keep 7.7 to 24.1 ps of setup and 90.8 to 100.4
ps of hold in the session. The session's setup figure after repair is the
same -6.4 ps as on r18 (r19, where it was ``u_fold.job[4]``); its endpoint
was not printed here. r20's repair did not give the fold loop the 60 ps that
the plan keeps for the threshold term.

Route and final report
----------------------

``flow/eco_route.tcl`` cleared every signal wire and routed the revision
from its guides on 12 threads, after r20's base sign-off had finished:

::

   [INFO FLW-0985] 106892 nets lose their wires and are routed again from their guides.
   [INFO DRT-0199]   Number of violations = 36245.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0982] The router left 0 violations.
   Elapsed time: 58:22.47. Peak memory: 39646048KB.
   Total wire length = 851312 um.

The flow's final report (``6_report``, both corners in one session, so an
estimate against sign-off) then gave:

::

   worst slack max -47.90
   tns max -1468.45
   setup violation count 92
   hold violation count 11
   max slew violation count 0

The worst path runs from ``u_fold.select_row[0]`` through the count adder
into the patch's threshold compare (``eco1_g1`` to ``eco1_g7``: an OR2, three
MAJx2 in a ripple, an OR4 and an AND3, all SLVT) and on into
``u_fold.job[61]``. The compare is the ripple that synthesis of the patched
RTL gave, inside the fold loop, which r20 leaves with no margin. The plan's
fallback, a registered low-count flag, takes the compare out of the loop
(row E3).

Sign-off, in part
-----------------

``signoff run signoff/pae_slice_eco1.toml --only frozen,equiv,slack,electrical,clocks,goals -j 8 --out build/signoff/r21``
on the revision's final database, netlist and GDS. The other checks
(bench, coverage and mutants of revision 2 aside, which passed on RTL in an
earlier session; gatesim, rtl, routing, DRC, LVS, IR, power and the rest)
were not run, for lack of time in the session.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - equiv
     - pass, 6 of 6 items (compared with ``scan_en`` and ``test_mode`` at 0)
   * - frozen
     - pass, 5 of 5 items (pins, pin order, outline, clock tree with the
       four threshold flops excepted)
   * - electrical
     - pass, 13 of 13 items
   * - slack
     - fail: setup -47.9 ps at SS (``u_fold.select_row[0]`` to
       ``u_fold.job[61]``, 92 endpoints, -1.468 ns in all); hold -6.1 ps at
       FF on ``res_ready`` (4 endpoints, as in the base)
   * - clocks
     - pass, 16 of 16 items
   * - goals
     - the ECO size goal passes (163 cells added or moved, at most 300);
       the other three goals need figures of checks that were not run

The verdict was FAIL (slack, and goals for want of those figures). ECO1 is
not signed off. Its setup miss is the threshold term in the fold loop
(row E1); its hold miss is the base's ``res_ready`` window (row D14).
