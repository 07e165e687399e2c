r10: the frozen RTL to GDS
==========================

This run is ``make gds cts-report FLOW_VARIANT=base`` with the RTL of the
freeze (``e5a4a78``) and the flow and constraints of commit ``ed2a95d``:
r09 plus the scan inputs held at 0 in the functional SDC and their hold
repaired at global routing. Synthesis is r09's (the same inputs). Floorplan,
placement, tree and global routing ran on 7 threads, detailed routing on 14
threads, alone on the machine.

Tree
----

The tree stage gave the same tree as r09 (2,971 tree buffers, the same
latencies). Setup repair left one endpoint, ``res_ready`` into the output
pin gate at -68.1 ps; hold repair added 5,250 buffers and left -20.7 ps at
``u_output.res_valid`` (TNS -53.2 ps).

Global routing
--------------

No overflow, 15.5% of the routing resources used (M2 23.3%, M3 21.1%),
and 1,059,800 um of wire. The repair at global routing found 493 setup endpoints and
left 3, the worst again the pin gate's enable at -98.7 ps (TNS -134.5 ps),
and added 1,765 hold buffers for 1,563 endpoints, leaving -9.9 ps at
``u_output.res_valid``.

Detailed routing
----------------

On 14 threads, alone on the machine, in 1 h 00 min and 39.7 GB at the peak.
The violations after each pass were 36,664, 4,388, 3,021, 119, 5 and 0, with
864,807 um of wire and 1,118,782 vias. The antenna check found no violation,
so no diode was inserted. The final stage then stopped on the notch's system
obstructions (ODB-1111, fixed in commit ``0232212``) and completed on the
rerun, with the GDS.

.. list-table:: Own checks on the final database (``make check-final``)
   :header-rows: 1

   * - Target
     - Result
   * - utilization of the L core
     - 49.2% (39,320 of 79,855 um2), fill cells left out
   * - SLVT share
     - 0.8% (887 of 109,362 cells)
   * - signal layers
     - nothing above M7 on 110,280 routed nets
   * - chains, supplies, macros, pins, keep-outs
     - pass

On the final netlist (``6_final.v``) the scan shift simulation passes on
all 16 chains over 1,298 shift cycles, and the four-state simulation sees no
unknown control output in 3,791 samples (``make scan-shift four-state``).

The flow's final report (one SPEF, both corners loaded) gave -92.0 ps of
setup WNS and -227.5 ps TNS on ``core_clk``, and 181 pins over the 320 ps
slew limit, because no stage repairs the design after detailed routing.

.. image:: r10_final.png

Sign-off
--------

The whole ``signoff run`` on this database is summarized in ``signoff.rst``.
