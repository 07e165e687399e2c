r19: ECO1 found and placed on the base of r18
=============================================

The ECO1 RTL (``eco/eco1_rtl.patch``) was synthesized with the base's
settings into variant ``eco1``, and ``scripts/eco_patch.py`` compared it with
the routed netlist of r18 (written from ``5_route.odb``, whose netlist the
final stage keeps). ``flow/eco.tcl`` then edited a copy of r18's final
database, on 4 threads. Detailed routing, the final report and sign-off of
the revision were not run, because a routed ECO costs a full detailed route
on this block (r17) and the machine runs one at a time.

Netlist patch
-------------

::

   registers paired by next state (new -> base): 27
   new registers: 4
   cells added: 119 gates and 4 registers (limit 300)
   pins rewired: 104
   base cells left without load, to remove: 87
   endpoint check on fresh vectors: PASS
   combinational equivalence of 21456 endpoints by ABC cec: PASS

The first run stopped at the default 12 counterexample rounds on the read
answer bits 8 and 9 (the IDENT revision field), and passed with
``--cec-rounds 60`` after 26 minutes.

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
   * - r18's final database
     - +6.7 ps
     - -13.2 ps (``res_ready``)
   * - patch placed, before repair
     - -727.9 ps
     - -13.2 ps
   * - after repair of the patch's nets
     - -6.4 ps (``u_fold.job[4]``, 5 endpoints)
     - -13.2 ps

The 160 added and 3 moved cells stand against the 300 allowed; the 25
resized cells are the patch repair's own. The loop endpoint at -6.4 ps
confirms that r18's fold loop keeps no room for the threshold term.

Not run: the revision's detailed routing, final report, GDS, views and
sign-off, and the scan and four-state simulations of its netlist.
