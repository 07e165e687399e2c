r25: clock nets on M5 to M7, judged at global routing
=====================================================

Review row D16 traced r18's setup miss, merge-row hold miss, port skew and
clock slew to clock nets of gated branches that detour round the SRAMs on M4
and M5. The SRAMs block the lower layers, so clock nets on M5 and above can
cross them. r20 worked round the detours by moving registers to other
leaves; this run tries the cause.

A first attempt passed ``MIN_CLK_ROUTING_LAYER=M5`` to the global routing
step and changed nothing (the same 1,027,956 um of wire and the same -74.8
ps before repair as r18), because the platform sets the routing layers at
the floorplan and saves them in the database. The run below therefore
sourced the flow's ``global_route_pre.tcl`` and then
``set_routing_layers -clock M5-M7`` through ``PRE_GLOBAL_ROUTE_TCL``, as a
variant ``clk5`` on r18's clock-tree database, on 6 threads, in 28:52 and
4.3 GB. Nothing of it is committed to the flow yet.

.. list-table:: Global routing with its repair, r18 against clk5
   :header-rows: 1

   * - Item (flow's own figures)
     - r18, clocks on M4 to M7
     - clk5, clocks on M5 to M7
   * - wire after global routing
     - 1,027,956 um
     - 1,031,758 um
   * - nets repaired for slew, buffers
     - 296, 610
     - 387, 805
   * - setup before repair: WNS, endpoints, TNS of them
     - -74.8 ps, 204, -6,421 ps
     - -52.9 ps, 155, -3,171 ps
   * - setup after repair
     - +0.4 ps
     - +0.2 ps
   * - endpoints needing hold repair, hold buffers
     - 1,288, 1,619
     - 1,185, 1,234
   * - hold left after repair
     - -14.6 ps (``res_ready``)
     - -22.0 ps (``res_ready``)

Setup before repair improves by 21.9 ps and its failing TNS halves, and the
hold repair needs 385 fewer buffers. Slew repair needs more buffers, and
``res_ready``'s window is 7.4 ps worse at this stage. The change is not
carried further: it moves every later stage, so it needs a full detailed
route, the repair stage, the trim and both ECOs again, about four hours of
routing on this machine. It is the next step for row D16.
