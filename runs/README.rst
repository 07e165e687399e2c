Layout runs
===========

Every run below was made from this checkout with the installed ORFS and
OpenROAD, through ``flow/flow.mk``:

.. code-block:: sh

   make place place-report          # r01 to r07
   make gds cts-report              # r08 to r10
   make cts cts-report              # r13, from r10's placed database

The flow keeps its work in ``build/flow``. ``place-report`` times the placed
database at the slow corner with ideal clocks, the SDC's uncertainty, 5% OCV
and 10% on the SRAM, and global-routes it for congestion. Figures that rest
on the SRAM's typical-only view are estimates. Times are in ps, areas in
um2, and the area is that of the placed cells, taps and SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - r01
     - detailed placement
     - -56.7
     - -6,733
     - not run
     - 0
     - not run
     - 38,198
     - ``r01_first_place.rst``
   * - r02
     - detailed placement
     - -107.3
     - -9,335
     - not run
     - 0
     - not run
     - 37,753
     - rerun on new lane RTL, no record
   * - r03
     - global placement, stopped
     - not reached
     - not reached
     - not run
     - not reached
     - not run
     - not reached
     - ``r03_scan_sizing.rst``
   * - r04
     - detailed placement
     - -83.6
     - -1,826
     - not run
     - 0
     - not run
     - 37,656
     - ``r03_scan_sizing.rst``
   * - r05
     - setup repair on r04
     - -5.7
     - -5.7
     - -13.1 (ideal clocks)
     - not run
     - not run
     - not measured
     - ``r05_place_repair.rst``
   * - r06
     - detailed placement
     - -84.0
     - -527
     - not run
     - 0
     - not run
     - 37,749
     - ``r06_flow_place.rst``
   * - r07
     - detailed placement
     - -16.9
     - -31.8
     - not run
     - 0
     - not run
     - 37,725
     - ``r07_head_place.rst``
   * - r08
     - global routing, stopped
     - -523 after the tree
     - not kept
     - -161 after the tree (FF)
     - 0
     - not run
     - not measured
     - ``r08_first_tree.rst``
   * - r09
     - detailed routing, stopped (memory)
     - -74.2 after the tree
     - -435
     - -20.7 after the tree
     - 0
     - 36,174 after the first pass
     - not measured
     - ``r09_freeze_tree.rst``
   * - r10
     - detailed routing
     - -98.7 at global routing
     - -134.5
     - -9.9 at global routing
     - 0
     - see record
     - see record
     - ``r10_base_route.rst``
   * - r11
     - global routing
     - -133.2 at global routing
     - -210.2
     - +2.2 at global routing
     - 0
     - not run
     - 37,725 at placement
     - ``r11_outline.rst``
   * - r12
     - detailed placement, failed
     - not reached
     - not reached
     - not run
     - not reached
     - not run
     - not reached
     - ``r12_east_lane.rst``
   * - r13
     - clock tree, from r10's placement
     - -65.7 after the tree
     - -65.7
     - -23.8 after the tree
     - not run
     - not run
     - not measured
     - ``r13_tree_fix.rst``
   * - r14
     - repair on r10's routed database; detailed routing stopped (memory)
     - -59.2 before detailed routing
     - not measured
     - -13.9 before detailed routing
     - not reported
     - not reached
     - not measured
     - ``r14_route_repair.rst``
   * - r15
     - tree, scan_en delay on r10's tree database
     - -64.8 (SS, one corner)
     - not measured
     - +34.0 shift-mode scan_en (FF); -23.4 all (FF)
     - not run
     - not run
     - not measured
     - ``r15_scan_enable.rst``
   * - r16
     - floorplan, for the logic checks
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``r16_names.rst``
   * - r10 views
     - hand-off views of r10's final database
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``r10_views.rst``
   * - r17
     - ECO edit on r10, detailed routing stopped (DRT-1231)
     - -68.3 after the edit
     - -2,683.5
     - -28.6 after the edit
     - not read
     - 880 after the second pass
     - not measured
     - ``r17_eco_trial.rst``
   * - r18
     - base from a clean checkout, to GDS and sign-off
     - -3.9 (sign-off)
     - -6.4 (sign-off)
     - -11.1 at FF (sign-off)
     - 0
     - 0 router violations
     - 38,986 (routed)
     - ``r18_base.rst``
   * - r19
     - ECO1 patch placed on r18, not routed
     - -6.4 after the edit
     - not read
     - -13.2 after the edit
     - not read
     - not routed
     - not measured
     - ``r19_eco1.rst``
   * - r20
     - repair stage on r18's routed database, full route from guides, to
       GDS and sign-off
     - +2.2 (sign-off)
     - 0 (sign-off)
     - -5.7 at FF on ``res_ready`` (sign-off)
     - 0
     - 0 router violations
     - 38,990 (routed, ``make check-final``)
     - ``r20_route_repair.rst``
   * - r21
     - ECO1 found, placed and routed on r20, partial sign-off
     - -47.9 (sign-off)
     - -1,468 (sign-off)
     - -6.1 at FF on ``res_ready`` (sign-off)
     - not read
     - 0 router violations
     - not measured
     - ``r21_eco1.rst``
   * - r22
     - threshold-voltage trim of r20's repaired base, to GDS and sign-off
     - +2.2 (sign-off)
     - 0 (sign-off)
     - -3.3 at FF on ``res_ready`` (sign-off)
     - 0
     - 0 router violations (unchanged wires)
     - 38,990 (routed, ``make check-final``)
     - ``r22_trim.rst``
   * - r23
     - ECO1 with low-count flags on r22: patch, edit, route, trim, sign-off
     - +0.9 (sign-off)
     - 0 (sign-off)
     - -3.0 at FF on ``res_ready`` (sign-off)
     - not read
     - 0 router violations
     - 39,008 (routed, ``make check-final``)
     - ``r23_eco1.rst``
   * - r24
     - ECO2 netlist patch against r23, not found (found in r26)
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - ``r24_eco2_patch.rst``
   * - r25
     - clock nets on M5 to M7, global routing of r18's tree only
     - +0.2 (after repair; -52.9 before, r18 -74.8)
     - 0 after repair
     - -22.0 on ``res_ready`` (flow)
     - not read
     - not routed
     - not measured
     - ``r25_clock_layers.rst``
   * - r26
     - ECO2 on r23: patch, edit, route, trim, views, sign-off
     - -12.8 at ``u_regs.rsp_data[0]`` (sign-off)
     - -12.8 (sign-off)
     - -1.7 at FF on ``res_ready`` (sign-off)
     - not read
     - 0 router violations; 1 M3 corner spacing in sign-off
     - not measured
     - ``r26_eco2.rst``
   * - r27
     - ECO2's edit again with a 20% slew margin, edit only
     - -46.1 (edit, placement parasitics; r26's edit -50.7)
     - not read
     - not read
     - not read
     - not routed
     - not measured
     - ``r26_eco2.rst``
   * - r28
     - ECO2 on r23 again: join gates merged into their readers, 20% slew
       margin at the edit; patch, edit, route, trim, views, sign-off
     - +0.7 (sign-off; edit -29.5 on placement parasitics)
     - 0 (sign-off)
     - -3.4 at FF on ``res_ready`` (sign-off)
     - not read
     - 0 router violations; routing and DRC pass in sign-off
     - not measured
     - ``r28_eco2.rst``
   * - r29
     - the base level of ``make signoff`` from a clean checkout at
       ``e6ff86c``: layout, views, sign-off, own checks
     - +2.2 (sign-off, as r22)
     - 0 (sign-off)
     - -3.3 at FF on ``res_ready`` (sign-off, as r22)
     - 0, as r18
     - 0 router violations, 846,418 um; routing, DRC and LVS pass in
       sign-off
     - not measured
     - ``r29_base_clean.rst``
   * - r30
     - the ECO1 level of ``make signoff`` on r29, at ``38c7847``: patch,
       edit, route, trim, views, sign-off, own checks
     - +0.9 (sign-off, as r23)
     - 0 (sign-off)
     - -3.0 at FF on ``res_ready`` (sign-off, as r23)
     - not read
     - 0 router violations, 855,199 um; routing, DRC and LVS pass in
       sign-off
     - not measured
     - ``r30_eco1_clean.rst``
   * - r31
     - the ECO2 level of ``make signoff`` on r30, at ``38c7847``: patch,
       edit, route, trim, views, sign-off, own checks
     - +0.7 (sign-off, as r28)
     - 0 (sign-off)
     - -3.4 at FF on ``res_ready`` (sign-off, as r28)
     - not read
     - 0 router violations, 861,987 um; routing, DRC and LVS pass in
       sign-off
     - not measured
     - ``r31_eco2_clean.rst``
   * - r32
     - ``make signoff`` as one command at release 1.0 (``8f91ef7``) in the
       clone of r29 to r31: no layout stage to rebuild; views, sign-off
       and own checks of all three levels again
     - +2.2, +0.9, +0.7 (sign-off)
     - 0 (sign-off)
     - -3.3, -3.0, -3.4 at FF on ``res_ready`` (sign-off)
     - not read
     - as r29 to r31
     - not measured
     - ``r32_signoff_release.rst``
   * - r33
     - The new ``core_clk`` tree (gates at the centre of their loads,
       SLVT ICGx3 and SLVT tree buffers): trials v0 to v5 at the tree
       stage from the placed base, then global routing of the base at
       ``66a41df``, and of the same tree with clocks on M5 to M7
     - +0.3 (flow, after repair)
     - -5,822 before repair
     - +1.8 (flow, ``res_ready``)
     - none
     - not routed
     - 39% at global routing
     - ``r33_tree.rst``
   * - r34
     - The repair stage's signal 11: cause read in OpenSTA's source and
       shown under valgrind on a five-flop netlist outside the repository;
       repair and trim sessions load without the written SDC
     - no layout
     - no layout
     - no layout
     - no layout
     - no layout
     - no layout
     - ``r34_repair_start.rst``
   * - r35
     - The base on r33's tree: detailed route, then the repair stage up to
       its session's database (its route stopped by hand in the second
       pass); ``make repair-start-check`` on the routed database
     - +0.7 (repair session)
     - not read
     - +2.3 after repair (repair session); ``res_ready`` window 12.3 / 12.1
     - none
     - 0 router violations in detailed routing, 849,925 um
     - not measured
     - ``r35_base.rst``
   * - r36
     - The base on r33's tree through the repair stage, trim, final stage,
       GDS and views, and ``signoff run --record``: SIGNOFF FAIL on the
       chain-1 end's port skew and 26 scan-enable pins over slew
     - +1.2 (sign-off)
     - 0
     - +1.3 (sign-off); ``res_ready`` +12.1 at FF, setup +10.6 at SS
     - none
     - 0 router violations, 0 DRC markers judged, 848,995 um
     - 38,894 (target check)
     - ``r36_base.rst``
   * - r37
     - r36's layout with the mended repair session: repair stage, trim,
       final stage, GDS, views and ``signoff run --record``: SIGNOFF PASS
     - +4.8 (sign-off)
     - 0
     - +1.7 (sign-off); ``res_ready`` +12.5 at FF, setup +10.7 at SS
     - none
     - 0 router violations, 0 DRC markers judged, 848,805 um
     - 38,895 (target check)
     - ``r37_base.rst``
   * - r38
     - ``make signoff-base`` from a clean checkout of ``545bc8e`` (no layout
       stage ran again), then ``signoff run --release``: SIGNOFF PASS in both
     - +4.8 (sign-off)
     - 0
     - +1.7 (sign-off); ``res_ready`` +12.5 at FF, setup +10.7 at SS
     - none
     - r37's layout, 848,806 um
     - 38,895 (target check)
     - ``r38_base_clean.rst``
   * - r39
     - ECO1 on r37 in two builds (the second with the edit's 20% slew
       margin), views and ``signoff run --record``: SIGNOFF FAIL on slew
       both times, the second on a net the edit did not touch; not committed
     - +1.0 (sign-off)
     - 0
     - +1.3 (sign-off); ``res_ready`` +12.2 at FF, setup +9.5 at SS
     - none
     - 0 router violations, 0 DRC markers judged, 857,776 um
     - not run
     - ``r39_eco1.rst``
   * - r40
     - Trial of an ECO route of only the nets that ECO1's edit cleared, on
       r39's edited database: DRT-1231 on two untouched scan-enable pins in
       the first pass; with their nets cleared too, on a third in the third
       pass; not kept
     - not reached
     - not reached
     - not reached
     - none
     - 4,132 and 1,088 in the second attempt's first two passes
     - not run
     - ``r40_eco_route_trial.rst``
   * - r41
     - ECO1 on r37 with the edit's slew guard, in two builds: the first
       failed hold at FF by 0.61 ps on a load that a split left beside its
       driver; the second, with hold-critical loads behind the buffer, gave
       SIGNOFF PASS with ``--record``
     - +1.8 (sign-off)
     - 0
     - +1.1 (sign-off); ``res_ready`` +13.3 at FF, setup +9.0 at SS
     - none
     - 0 router violations, 0 DRC markers judged, 856,560 um
     - not run
     - ``r41_eco1.rst``
   * - r42
     - ECO2 on r41 with the slew guard, views and ``signoff run --record``:
       SIGNOFF PASS; ECO2's pending row removed before the run
     - +1.0 (sign-off)
     - 0
     - +1.3 (sign-off); ``res_ready`` +14.7 at FF, setup +6.3 at SS
     - none
     - 0 router violations, 0 DRC markers judged, 864,240 um
     - not run
     - ``r42_eco2.rst``
   * - r43
     - ``make signoff-eco1`` from a clean checkout of ``fbad39e`` (no layout
       stage ran again): PASS on every step, SIGNOFF PASS with 31 checks;
       then ``signoff run --release``: SIGNOFF PASS
     - +1.8 (sign-off)
     - 0
     - +1.1 (sign-off); ``res_ready`` +13.3 at FF, setup +9.0 at SS
     - none
     - r41's layout, 856,560 um
     - 38,922 (target check)
     - ``r43_eco1_clean.rst``
   * - r44
     - ``make signoff-eco2`` from a clean checkout of ``cc07346`` (no layout
       stage ran again): PASS on every step, SIGNOFF PASS with 31 checks;
       then ``signoff run --release``: SIGNOFF PASS
     - +1.0 (sign-off)
     - 0
     - +1.3 (sign-off); ``res_ready`` +14.7 at FF, setup +6.3 at SS
     - none
     - r42's layout, 864,240 um
     - 38,947 (target check)
     - ``r44_eco2_clean.rst``
   * - r45
     - the base on the mended registers from an empty build folder, to GDS
       and sign-off: SIGNOFF FAIL on ``electrical`` alone (2 pins over the
       slew limit at SS)
     - +1.1 (sign-off)
     - 0
     - +1.1 (sign-off)
     - 0 at global route
     - 0 router violations, 861,318 um; slew 335.1 ps at SS
     - 39,040 (target check)
     - ``r45_base.rst``
   * - r46
     - the base with reset gates and the slew-guarded routed repair, from an
       empty build folder, to GDS and sign-off: SIGNOFF FAIL on hold at FF
       (1 endpoint, -2.1 ps) and on r45's pending slew row, slew passes
     - +1.7 (sign-off)
     - 0
     - -2.1 (sign-off)
     - -0.0 (1 endpoint)
     - 0 router violations, 853,775 um
     - 39,018 (target check)
     - ``r46_base.rst``
   * - r47
     - r46's repaired database with the trim run again with its launch-clock
       step (one leaf buffer to RVT), final report, GDS, views and
       ``signoff run --record``: SIGNOFF PASS
     - +1.7 (sign-off)
     - 0
     - +1.8 (sign-off)
     - as r46
     - 0 router violations, 853,776 um
     - 39,018 (target check)
     - ``r47_base.rst``
   * - r48
     - ECO1 on r47: first build (edit, route, trim) with hold -4.1 ps at a
       new flop and setup -0.03 ps, no sign-off; second build with a 30 ps
       hold margin at the new flops' D pins, to GDS, views and
       ``signoff run --record``: SIGNOFF PASS
     - +1.0 (sign-off)
     - 0
     - +1.5 (sign-off)
     - none
     - 0 router violations, 861,397 um
     - 39,035 (target check)
     - ``r48_eco1.rst``
   * - r49
     - ECO2 on r48: build 1 stopped at the edit (setup -92.7 ps at the
       placement estimate), build 2 stopped at the edit (308 cells); build 3
       with ``drop_next`` kept and no slew margin to GDS, views and
       ``signoff run --record``: SIGNOFF PASS
     - +1.4 (sign-off)
     - 0
     - +1.5 (sign-off)
     - none
     - 0 router violations, 871,359 um
     - 39,061 (target check)
     - ``r49_eco2.rst``

WNS and TNS are those of ``core_clk``. ``fab_clk`` had more than 150 ps of
setup slack in every run up to r07. From r08 on, the figures are the flow's
own, with both corners loaded and estimated parasitics, and the TNS is that
of the failing endpoints. Sign-off figures are in ``signoff.rst``.
