r40: a trial of an incremental ECO route on the new base
========================================================

Row E12 and the cause found for row T4 (run record of r39) both come from
the ECO route clearing every signal net and routing the block again. This
trial asked whether the router can now route only the nets that the edit
cleared, as it could not in r17.

The session was ``flow/eco_route.tcl`` with its two clearing lines taken
out and its outputs sent to a scratch folder, run by hand on ECO1's edited
database of r39's second build (``6_0_eco.odb``, 347 nets cleared by the
edit), with the flow's routing arguments, 12 threads and the route lock.
The script is not committed, since it did not work.

::

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       Completing 20% with 1373 violations.
       Completing 50% with 2418 violations.
   [ERROR DRT-1231] Pin u_queue.entry\[1658\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin u_fold.copy\[209\]$_DFF_P_/SE does not have access point
       Completing 60% with 2445 violations.
   Error: eco_route_incr.tcl, 19 DRT-1231
   Elapsed time: 12:12.34. Peak memory: 38603972KB.

The router stopped in its first pass, as in r17 (there in the third), on
two scan-enable pins of flops that no change touched. Neither pin's net
lost its wires in the edit: ``net15342`` (61 pins, the pin at
(71.6, 154.4) um) and ``net15441`` (41 pins, at (122.5, 88.8) um) both
still had their wires in the edited database. A second attempt, the same session with
the wires of those two nets cleared as well (r17's cure), got further::

   [INFO DRT-0199]   Number of violations = 4132.
   [INFO DRT-0199]   Number of violations = 1088.
   [ERROR DRT-1231] Pin g_lane\[0\].u_lane.u_normal.u_m1.a_held\[3\]$_DFF_P_/SE does not have access point
   Elapsed time: 29:04.68. Peak memory: 39804600KB.

It stopped in its third pass on a third scan-enable pin that no change
touched. Clearing each named net and routing again moves the stop to
another pin at about half an hour a round, and the route-clearing notes
of ``flow/route_clear.tcl`` record that clearing every net that reaches
an SE pin (on r18's repair stage) moved it to a D pin. So the
incremental route is not available as it stands, and the full re-route
stays in the flow. What keeps the router from an access point on an
untouched pin whose net keeps its wires was not found here.

The detailed router's pin access is computed for the whole design and has
no incremental update in the installed version (upstream OpenROAD says so
where its global router reads guides from a routed database), which fits
an access point lost on a pin beside a change.

How close the base sits to the limit
------------------------------------

A timing session on r37's final database and extraction (run by hand,
one corner per session) counted the nets with a pin above 280 ps, 87.5%
of the limit: 38 at SS, with the worst at 317.9 ps (``net12595``), and 5
at FF (worst 303.2 ps, ``net15443``). ``net13888``, which r39's second
build took over the limit, reads 280.4 ps at SS and 289.7 ps at FF in
the base. A full re-route in an ECO can move any of them by the 40 to
50 ps seen on ``net13888``, and buffering all 38 in the edit would take
ECO1 past its 300 cells (269 in r39). The well-founded ways on are a
base that leaves more slew margin after its own route, or a slew repair
on the extracted revision followed by one more route; both are open
(review row E12).
