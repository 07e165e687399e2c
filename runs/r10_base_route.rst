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
