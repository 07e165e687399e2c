r11: the outline at 46% from the frozen netlist
===============================================

This run is ``make place place-report FLOW_VARIANT=outline`` on 3 threads
with commit ``0abe9b3``, which changes only ``DIE_AREA`` and ``CORE_AREA``
to the outline derived in the plan (section Outline): a die box of
361.206 x 282.96 um (102,207 um2) with the notch corner at
(216.702, 155.52) um, and an L core of 81,027 um2. Synthesis was not run
again. The results of r10's synthesis were copied, since its key matched
the checkout before the outline change and the outline does not enter
synthesis. For the comparison, r10's placed database was timed and routed
with the same ``flow/place_report.tcl``, because r10 itself never ran
``place-report``.

The pin, macro, grid and floorplan scripts found the new edges by query and
needed no change. Every pin lies on its edge and track, and the banks stand
flush with the south edge and the west arm's north edge
(lines of ``scripts/check_targets.tcl`` below).

::

   floorplan  PASS outline      L of 361.21 x 282.96 um, notch corner at (216.70, 155.52) um
   floorplan  PASS utilization  46.4% of the L core area (37577 of 81027 um2, band 40% to 55%)
   placement  PASS utilization  46.6% of the L core area (37725 of 81027 um2, band 40% to 55%)
   placement  PASS pins         234 pins on their edges
   placement  PASS macros       8 banks of two SRAMs, left MY and right R0, on their edges

The outline is sized from the 37,250 um2 that the floorplan holds before
the taps (46.0%). The 3,460 taps add 327 um2, so the check reads 46.4%
at the floorplan, against 47.1% for r10's outline.

.. list-table:: Placement, timed at SS with ideal clocks
   :header-rows: 1

   * - Item
     - r10
     - r11
   * - Utilization of the L core at placement
     - 47.2%
     - 46.6%
   * - Repair buffers at placement
     - 947 in 30 nets
     - 952 in 32 nets
   * - Global route wire length
     - 977,983 um
     - 972,975 um
   * - Routing resources used, M2, M3
     - 14.2%, 22.4%, 19.9%
     - 13.9%, 22.0%, 19.6%
   * - Overflow
     - 0
     - 0
   * - core_clk WNS / TNS
     - -19.2 / -217.7 ps
     - -109.9 / -1,888.8 ps
   * - Failing endpoints
     - 24 (12 in hash, 9 in the lane)
     - 63 (45 in the lane)
   * - fab_clk WNS
     - +420.6 ps
     - +418.0 ps

The placement looks like r10's. The standard cells are packed in the band
between the bank rows and in the west corner of the east arm, and the arm
under the notch stays nearly empty. The larger core only lowers the
density a little.

Setup is worse, but from one net. The 45 failing lane endpoints all start
at ``g_lane[0].u_lane.u_cov.u_mb.b_held[10]``, whose QN drives 22.7 fF
at 291 ps of slew. That is within the 320 ps limit, so repair at placement
left the net unbuffered, and no setup repair runs at placement. The tree
stage repaired it.

.. image:: r11_place.png

The picture of r10's placement, made with the same script, is
``r10_place.png``.

Tree and global routing
-----------------------

The placed database was carried on with ``make cts grt
FLOW_VARIANT=outline`` on 3 threads, beside r12. Detailed routing was not
run.

.. list-table:: Against r10, the flow's own figures (both corners, estimated parasitics)
   :header-rows: 1

   * - Item
     - r10
     - r11
   * - Setup after the tree's repair
     - -68.1 ps, 1 endpoint
     - -50.0 ps, 1 endpoint
   * - Hold buffers at the tree, hold left
     - 5,250, -20.7 ps (TNS -53.2)
     - 481, -31.1 ps (TNS -338.6)
   * - Global route wire length
     - 1,059,800 um
     - 1,031,841 um
   * - Routing resources used, M2, M3
     - 15.5%, 23.3%, 21.1%
     - 14.8%, 22.7%, 20.1%
   * - Overflow
     - 0
     - 0
   * - Setup repair at global routing
     - 493 endpoints, 3 left, -98.7 ps (TNS -134.5)
     - 367 endpoints, 4 left, -133.2 ps (TNS -210.2)
   * - Hold at global routing
     - 1,765 buffers for 1,563 endpoints, -9.9 ps left
     - 1,414 buffers for 1,347 endpoints, +2.2 ps worst

In both runs the single endpoint left after the tree, and the worst one at
global routing, is the enable of the output pin gate
(``u_output.u_pin_gate.u_icg/ENA``), fed from ``res_ready``. It is the
known ``res_ready`` miss of r10 and is 35 ps worse here, since the residual
pins moved with the notch's inner corner.

The tree's hold repair found 3,844 failing endpoints, as in r10, but
inserted only 481 buffers before it stopped, and left the scan inputs of
the bank ports and the merge registers short
(``g_bank[7].u_port.rd_data[0]$_DFF_P_/SI`` at -31.1 ps). The cause was
not looked into. Repair at global routing took these up again and left
no hold miss, with 1,895 hold buffers in both stages against r10's 7,015.

::

   [INFO GRT-0018] Total wirelength: 1031841 um
   Total          9952278       1469318           14.76%             0 /  0 /  0
       final |       6 |     278 |      158 |      0 |     4 |    +0.0% | -133.211 |    -2920.8 |     -210.2 |      4 | u_output.u_pin_gate.u_icg/ENA
   [INFO RSZ-0046] Found 1347 endpoints with hold violations.
       final |       0 |    1414 |            0 |    +0.3% |   2.241 |   0.000 | u_output.evt_record$_SDFF_PP0_/D

Outcome
-------

We keep this outline. At global routing it has 2.6% less wire than r10,
lower use on every layer but M6 (17.1% against 16.7%), no overflow and a
quarter of r10's hold buffers.
Setup is as before but for the ``res_ready`` pin gate, which is 35 ps
worse. The lane stays in the band, since fencing it into the arm failed
(r12).
