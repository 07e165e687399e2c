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
