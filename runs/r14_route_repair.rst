r14: repair on the routed database
==================================

Sign-off of r10 found 179 pins over the 320 ps slew limit at SS (worst
422.6 ps), 45 at TT and 65 at FF, none of which the flow had seen: its
last repair ran at global routing, where it left 14 pins over. Setup in
functional mode was -59.9 ps at SS and hold -29.3 ps (SS) and -25.4 ps
(FF), all on ``res_ready``.

The repair stage
----------------

``make repair`` runs between ``route`` and ``final`` and is keyed on its own
inputs. ``flow/route_repair.tcl`` extracts the routed database with the
platform's rules (the via resistances are those sign-off uses), reads the
SPEF into both corners, reads the SDC again with the tree built, removes the
fill and opens an incremental global route. It then runs ``repair_design``
(5% slew and capacitance margin), buffers at its driver every net still
over the slew limit, and runs ``repair_timing`` for setup and for hold to
2 ps. Shift-mode hold at the SI pins follows on the same view, with
``scan_en`` left to the delay at the root of its tree
(``r15_scan_enable.rst``). Unchanged
cells are locked for legalization, every net whose pins changed or moved
loses its wires, and the incremental global route is closed. Detailed
routing, the antenna check, fill and the supply connections run in a
second session (``flow/route_repair_detail.tcl``), whose database
``5_4_route_repair.odb`` the final stage starts from.

Trial on r10's routed database
------------------------------

r10's ``5_route.odb`` was copied into the variant ``reroute``. The first
step ran on 4 threads, detailed routing on 8 threads under the machine's
routing lock. The repair step's lines:

.. code-block:: text

   [INFO FLW-0960] Routed: setup WNS -59.6 ps, hold WNS -29.3 ps, 186 pins over slew
   [INFO RSZ-0034] Found 112 slew violations.
   [INFO RSZ-0038] Inserted 59 buffers in 112 nets.
   [INFO FLW-0960] After repair_design: setup WNS -59.6 ps, hold WNS -37.4 ps, 77 pins over slew
   [INFO FLW-0964] Buffered 38 nets at their drivers.
   [INFO RSZ-0051] Resized 14 instances: 3 up, 0 up match, 0 down, 11 VT
   [INFO RSZ-0049] Cloned 3 instances.
   [INFO RSZ-0046] Found 95 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 151 hold buffers.
   [INFO FLW-0960] After repair_timing: setup WNS -59.2 ps, hold WNS -13.9 ps, 25 pins over slew
   [INFO FLW-0960] Shift mode: setup WNS 531.2 ps, hold WNS -13.9 ps, 25 pins over slew
   [INFO RSZ-0032] Inserted 2 hold buffers.
   [INFO FLW-0960] Shift mode after repair_timing: setup WNS 531.2 ps, hold WNS 2.1 ps, 25 pins over slew
   [INFO FLW-0961] Repair added 253 cells and resized 14.
   [INFO FLW-0962] 522 nets are routed again.

The routed view matched sign-off before any change (-59.6 against -59.9 ps
of setup, -29.3 ps of hold in both). Figures in these lines carry both
corners, and the nets that were changed carry no parasitics until they are
routed, so the counts after repair are the tool's estimate only.

Detailed routing did not finish
-------------------------------

The detailed routing session read the repaired database, found the
global routes of the 522 changed nets, and started its first pass over
the whole die. At 10% of that pass it held 26.3 GB, and shortly after, at
32.8 GB, the kernel's out-of-memory killer stopped it while other jobs on
the machine took the rest of the 47 GB:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:03:43, memory = 26261.52 (MB).
   make: *** [Makefile:839: run] Error 137

The routing lock then went to another job, and the pass alone would have
taken about 40 minutes on 8 threads, so there was no second attempt in the
time given. There are therefore no router violation counts and no
extracted figures after the repair. The table gives what was measured: the
sign-off of r10, the stage's routed view before any change, and its view
after repair and before detailed routing, in which every changed net is
still unannotated.

.. list-table::
   :header-rows: 1

   * - Figure
     - r10 sign-off
     - Stage, routed (both corners)
     - Stage, after repair, before detailed routing
   * - pins over slew
     - 179 (SS), 45 (TT), 65 (FF)
     - 186
     - 25 (estimate)
   * - setup, func
     - -59.9 (SS), +51.2 (FF)
     - -59.6
     - -59.2
   * - hold, func
     - -29.3 (SS), -25.4 (FF)
     - -29.3
     - -13.9
   * - hold, shift, ``scan_en`` aside
     - -29.3 (SS, ``res_ready``)
     - -13.9
     - +2.1
   * - cells added, resized
     -
     -
     - 253, 14
   * - nets routed again
     -
     -
     - 522
   * - router violations
     - 0
     -
     - not reached


Why slew shows only after routing
---------------------------------

``flow/slew_views.tcl`` takes the pins over the limit on r10's extracted
parasitics at SS and reads their slew under the placement and the
global-route estimates of the same layout:

.. code-block:: text

   5_route.odb, corner SS, 179 pins over slew on extracted parasitics
   estimate           over      0-10%     10-20%      below   median ratio
   placement             9          0          1        169           2.33
   global route         14         71         84         10           1.19

The nets behind these pins are long nets across the bank rows, mostly
write and read data of the bank ports, driven by small cells (35 by
BUFx2, 13 by INVx2, 13 by scan flop outputs, 7 by AND2x2). Their global
routes run 69% on M5 to M7. Summed over the 71 nets from the SPEF files of
the three views (placement and global-route estimates written by
``estimate_parasitics -spef_file``, the extraction by the repair stage),
with the global route's guide length of 12,710 um:

.. list-table::
   :header-rows: 1

   * - View
     - Wire capacitance
     - per um of route
     - Wire resistance
     - per um of route
   * - placement (``set_wire_rc``: 173 aF/um, 32.3 ohm/um)
     - 1,075 fF
     - 85 aF
     - 204.8 kohm
     - 16.1 ohm
   * - global route (layer values)
     - 2,157 fF
     - 170 aF
     - 288.8 kohm
     - 22.7 ohm
   * - extracted
     - 2,423 fF
     - 191 aF
     - 278.8 kohm
     - 21.9 ohm

The platform's values per micron are close to the extraction: the
capacitance 10% low, the resistance high because these routes run on the
upper layers. What the placement view misses is length. Its Steiner trees
are about half as long as the routes, which climb over the SRAMs and
detour around them between the bank rows. Over all 110,280 nets the
placement estimate is 9% low in capacitance (134.0 against 147.7 pF) and
23% low in resistance (30.5 against 39.7 Mohm), so a change of the
per-micron values would not reach these nets and is not made.

The global-route view sees the length and reads the same resistance, but
its capacitance on these nets is 11% low: parallel bus wires have
neighbours on both sides, which the per-layer value does not hold. Its
slews are therefore a median 19% low, so most of the 179 pins stood just
under the limit at global routing. Global routing now repairs slew 20%
below the limit (``SLEW_MARGIN=20``, passed to that stage alone and part
of its key in ``flow/flow.mk``), which would have put 169 of the 179 pins
in its reach. This is not yet run through the flow.

Failed first attempt
--------------------

The first trial ran detailed routing in the same session as the
extraction. With both corners' parasitics loaded the process reached
34.3 GB in the first routing pass and was stopped by the kernel's
out-of-memory killer, so routing now runs in a session of its own. That
attempt also repaired hold to the flow's 10 ps margin, which found 619
endpoints and added 741 hold buffers. Since the extracted view matches
sign-off on unchanged nets, the margin here is 2 ps, which found 95.

After the trial
---------------

The trial's shift-mode step repaired hold on ``res_valid``, a functional
path from ``res_ready`` whose functional repair had stopped at -13.9 ps for
its setup. Against the 10 ns shift clock the repair could add the delay
that the functional clock has no room for. The step now checks hold only
at SI pins and from the scan inputs, and lifts those exceptions again
before the functional SDC is read. A short session on r10's routed
database with the placement estimate checked the exceptions: in shift mode
every hold endpoint left in the report was an SI pin, and the functional
report read afterwards matched the one before, endpoint for endpoint. The
repair itself was not run again.

Not run
-------

* Detailed routing of the repaired database, and so the final stage,
  the extraction after repair and sign-off on it.
* The flow with ``SLEW_MARGIN=20`` at global routing.
* ``check_antennas`` and fill after the repair, which follow detailed
  routing in the second session.
