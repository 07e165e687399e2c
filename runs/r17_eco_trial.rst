r17: ECO stage trial on the routed base database
=================================================

This run tries the ECO stage (``flow/eco.tcl``, ``flow/eco_route.tcl`` and
``eco.mk``) on the final database of r10, before either revision's RTL patch
exists. The start is r10's ``6_final.odb``, ``6_final.sdc`` and
``scan_chains.txt``, copied into ``build/flow/results/asap7/pae_slice/r10``.
The netlist patch is a trial output of the netlist patcher for the first
revision, made outside this checkout: 97 gates, 4 flops
(``u_regs.replace_threshold[3:0]``), 101 nets, 32 rewired pins and 79 cells
to sweep. The patcher's own endpoint check failed on that patch (9 fold
registers differ), so the trial proves the layout mechanics and nothing
about the function. The edit ran as

.. code-block:: sh

   make build/flow/results/asap7/pae_slice/eco1/6_0_eco.odb \
     ECO1_START=r10 ECO1_PATCH=build/trial/PATCH_patcher.json

on 4 threads, and the routing stage as the same make target for
``6_1_fill.odb`` on 8 threads under the machine's routing lock.

Edit session
------------

The first attempts stopped in repair. With every start cell dont_touch,
``repair_design`` could not buffer a patch net that drives start cells::

   [ERROR RSZ-3006] Failed to insert buffer before loads for net _001260_

With the cells on the patch's nets freed, ``repair_timing`` tried a pin swap
on a held net::

   [ERROR ODB-0372] Attempt to disconnect iterm _119799_/B of dont_touch net _068016_

and once timing repair had resized start cells, the locked legalization could
not move them::

   [WARNING DPL-0005] Overlap check failed (4).
   [ERROR DPL-0033] detailed placement checks failed.

The fence now holds only nets outside the patch and start cells on none of
its nets, timing repair sizes and buffers only (no pin swap, cloning or
buffer removal), and resized start cells are free to move. The edit then
completed in 4 min 07 s with 3.7 GB at the peak. Six patch gates took
spares of their function (for example ``spare_5_0`` as ``eco1_g11``). The
four flops became ``SDFHx1_ASAP7_75t_L`` on ``clknet_leaf_107_core_clk_regs``
and went into chain 8 ahead of ``u_regs.epoch[6]``::

   [INFO FLW-0973] core_clk chains hold 1201 to 1206 flops.
   [INFO FLW-0975] Cells added 139, removed 85, moved 4, resized 20; 6 spares reused; wires cleared on 247 nets.

.. list-table:: Timing with placement parasitics at SS (ps)
   :header-rows: 1

   * - Point
     - Setup WNS
     - Setup TNS
     - Violating endpoints
     - Hold WNS
   * - start database
     - -68.3
     - not read
     - not read
     - -28.6
   * - patch applied, before repair
     - -386.2 (``u_fold.job[66]``)
     - -68,233
     - 281
     - not read
   * - after repair (38 buffers, 60 resized)
     - -68.3
     - -2,683.5
     - 1
     - -28.6

The remaining setup miss is r10's ``res_ready`` path into the output pin gate
and the hold miss is r10's ``u_output.res_valid``. Neither touches the patch,
so repair left both alone. The new flops keep 5.9 to 10.5 ps of setup slack
and 50 to 83 ps of hold slack at their D pins. The count figures are ours.
The 139 added cells are the 97 gates (6 of them renamed spares), the 4 flops
and 38 repair buffers. The 85 removed are the 79 swept cells and the 6 spare
names.

Sign-off of the edited database
-------------------------------

The edited database, before detailed routing, was copied as the final
database of a scratch variant and run with
``signoff run signoff/pae_slice_eco1.toml -D variant=ecoedit -D start=r10
--only frozen,placement,goals``::

   PASS  placement    4 of 4 items passed, 22 s
   PASS  frozen       5 of 5 items passed, 138 s
           note: clock_tree: frozen.except allows 4 changes
           pass eco_cells: 143 (at most 300)
   figures: cells_added=139 cells_removed=85 cells_resized=20 cells_moved=4 nets_rerouted=326

The goals group failed on the bench figures, which this run does not make,
and on the die area of r10 (100,730 um2 against at least 101,600), which
predates the die-area goal.

The scan shift simulation on the edited netlist, with the chain list that
the edit wrote, passes on every chain (``make netlist-placed scan-shift``
with the edited database, its chain list and ``NETLIST_WORK=build/netlist_eco``)::

   chain 8: 1206 flops on core_clk, not inverting, 96 cycles match
   SCAN SHIFT PASS: 16 chains over 1302 shift cycles

Detailed routing
----------------

The first routing attempt never started the router, since ``/usr/bin/time``
cannot run the environment assignment that begins the flow's make command
(exit 127). It now runs through ``env``.

The second attempt routed on 8 threads. Pin access took 11 min 50 s, and
track assignment took every net of the design (460,529 vertical wires, as
in r10's full route), so the router reworks the whole die and not only the
247 nets without wires::

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 50% with 1588 violations.
       elapsed time = 00:16:09, memory = 34486.22 (MB).
   Out of memory: Killed process 924 (openroad.bin) total-vm:37917488kB

The machine ran out of memory with other jobs running beside it, and the
kernel killed the router after 32 min 38 s at 37.5 GB.

The third attempt, on the same database, ran alone for its first passes.
Pin access took 5 min 17 s. The router then stopped in its third pass on two
pins whose nets the edit had not touched, 4.3 and 6.0 um from the nearest
new cell::

   [INFO DRT-0199]   Number of violations = 2642.
   [INFO DRT-0199]   Number of violations = 880.
       Completing 40% with 887 violations.
   [ERROR DRT-1231] Pin u_queue.entry\[254\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin u_fold.copy\[1770\]$_DFF_P_/SI does not have access point
   Elapsed time: 53:03.76. Peak memory: 38694860KB.

.. list-table:: Routing attempts on the edited database (8 threads)
   :header-rows: 1

   * - Attempt
     - Passes
     - Violations after each pass
     - Time
     - Peak memory
     - End
   * - 1
     - none
     - none
     - 0 s
     - none
     - the timing wrapper could not start the flow (fixed)
   * - 2
     - half of the first
     - 1,588 at half of the first
     - 32 min 38 s
     - 37.5 GB
     - killed, machine out of memory
   * - 3
     - two and part of the third
     - 2,642, 880
     - 53 min 04 s
     - 38.7 GB
     - DRT-1231 on two untouched pins

The known cure for DRT-1231 in an ECO is to clear the wires of the nets that
it names and route again. Clearing every net within 10 um of a changed cell
was tried in the edit session and cleared 36,492 nets, a third of the
design, so it was not kept. The routing stage now takes the nets to clear
by name, and the next attempt clears the two nets of the pins above::

   make build/flow/results/asap7/pae_slice/eco1/6_final.gds \
     ECO1_START=r10 ECO1_PATCH=build/trial/PATCH_patcher.json ECO_CLEAR_NETS="net17519 _015522_"

Patched RTL against r10
-----------------------

At the end of the run the first revision's chain ran through synthesis and
the patcher (``make build/flow/results/asap7/pae_slice/eco1/6_0_eco.odb
ECO1_START=r10 FLOW_CORES=4``). Synthesis of the patched copy completed. The
patcher failed::

   cells added: 219 gates and 66 registers (limit 300)
     differ: 1, first port:res_valid
     the patch did not converge within 12 iterations
   ENDPOINT CHECK FAIL

The current RTL registers ``res_ready`` at the pin, a change made after r10's
freeze, so r10's netlist is not the base of the patched copy, and the
patcher also sees that change. A real revision starts from the base rebuilt
from the current RTL. The patch is now written under a temporary name and
kept only when the patcher passes.

What is not checked
-------------------

- A complete detailed route, fill, the final report and the GDS of the
  edited database, and with them a final violation count, the routing
  check of the sign-off configuration and timing with extracted parasitics.
- The patch's function. The trial patch is known to be wrong in 9 fold
  registers. The revisions' RTL patches and the patcher reached this branch
  only at the end of the run. Both patches apply in turn to a copy of the
  sources and the design check passes on each copy, but equivalence and the
  bench have not run on them.
- The second revision, which starts from the first one's final database.
- A way to route only the changed nets. The router's full pass costs about
  as much as the base's detailed route (r10: 1 h on 14 threads, 39.7 GB).
