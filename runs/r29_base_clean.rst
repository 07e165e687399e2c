r29: the base level of make signoff from a clean checkout
=========================================================

``make signoff-base FLOW_LOCK=/var/cache/drt.lock`` was started in a fresh
clone of main at ``e6ff86c`` with an empty build folder. It is the first
level of ``make signoff``: the base to GDS, its views, ``signoff run`` and
the own checks. ``e6ff86c`` pins the base's detailed route to 12 threads,
as r18 ran it by hand; before, the committed route step ran on the
synthesis and placement count of 8, so a clean build would not have
repeated r18's route. ``FLOW_LOCK`` makes each detailed route and each
level's sign-off run hold a lock file, since r28's layout and sign-off ran
on the same machine.

The first detailed route of r29 was killed after 30 minutes when the
machine ran out of memory: a ``make`` in the clone of r28 had started a
second route (run record of r28). The level was started again with the
same command; its stages before the route were kept, since they are keyed
on their inputs' content.

Stages against r18
------------------

The base databases of the clean clone that made r18 to r22 were compared
with r29's, byte for byte (``md5sum``) and by the tools' own figures:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stage
     - r29 against r18
   * - synthesis (``1_2_yosys.v``)
     - the files differ in the source paths of their attributes and in
       which of several alias names some nets carry; the floorplan
       database built from them is the same byte for byte
   * - floorplan, global placement, placement, clock tree
     - ``2_floorplan.odb``, ``3_3_place_gp.odb``, ``3_place.odb`` and
       ``4_cts.odb`` equal r18's byte for byte
   * - global routing
     - the database differs in bytes; the tool's figures are equal:
       890,972 vias, 1,027,956 um of wire, 610 buffers in 296 nets in the
       slew repair, 47 buffers in the timing repair, 1,619 hold buffers
   * - detailed route (12 threads)
     - the same violation counts in each pass (35,858, 4,003, 2,661, 145,
       ... 0) and the same wire length, 847,061 um; 55:45, 39.8 GB at the
       peak
   * - repair stage, extraction and repair
     - the same lines, from ``Routed: setup WNS -3.9 ps, hold WNS -11.1
       ps, 19 pins over slew`` to the ``res_ready`` window built from SLVT
       buffers (``with 3 added: hold 3.1 ps, setup -0.4 ps``)

Continuation and end
--------------------

The session that started r29 ended while the repair stage's second route
was running, and the route died with it. The stage's database was kept, so
the same command at the same commit (``make signoff-base
FLOW_LOCK=/var/cache/drt.lock`` at ``e6ff86c``) went on from there. The
repair stage is one target, so it ran again from its extraction:

- The first restart stopped in the repair session, before its first
  repair, with a segmentation fault inside OpenSTA's arrival search
  (``sta::ArrivalVisitor::enqueueRefPinInputDelays``, 8 threads), just after
  the database, the SDC and the RC settings were read. The same step with
  the same inputs had passed in r20 and in r29's first attempt, so the
  fault is taken as a thread race in the tool. It is not reproduced or
  reported further here. The level was started again unchanged.
- The second restart ran through. The repair stage repeated r20 line for
  line: slew repair of 15 nets with 14 buffers, the ``res_ready`` window, and
  a route from the guides in six passes with 35,685, 4,182, 2,656, 126, 7
  and 0 violations, and 846,418 um of wire, as in r20's run record.
- The trim, final stage, GDS and views followed. ``rebuilt`` passed against
  the committed views of r22, so r29's LEF, both Liberty files and its pin
  order equal r22's byte for byte.

The level's summary (``build/signoff/summary-base.txt``)::

   started 2026-12-26 10:35:20 UTC at commit e6ff86c
   PASS  base layout
   PASS  base views
   PASS  base signoff run
   PASS  base target check
   PASS  base netlist checks
   ended 2026-12-26 12:28:41 UTC

From the last restart to the end took 1 h 53 min; the whole level, with the
stages of the two earlier sessions, about 5 hours of machine time.

Sign-off
--------

The level's ``signoff run signoff/pae_slice.toml`` (without ``--record``)
gave::

   OPEN  slack        43 of 45 items passed, 392 s
           fail hold/func/FF: -0.003323 ns (at least 0), res_ready to u_output.ready_pin$_DFF_P_/D; 1 of 40239 endpoints miss
           fail hold/shift/FF: -0.003323 ns (at least 0), res_ready to u_output.ready_pin$_DFF_P_/D; 1 of 59331 endpoints miss
   PASS  record       17 of 17 items passed, 0 s
   figures: ... wire_length_um=8.4642e+05 power_mw=103.76 period_ns=0.9375 setup_slack_ns=0.002227 hold_slack_ns=-0.003323 timed_endpoints=99862 ...
   SIGNOFF OPEN pae_slice (not signed off): 29 passed; open: slack; not applicable: frozen, antenna, levels, faults

Every figure line equals r22's sign-off (``runs/signoff.rst``): setup
+2.2 ps, hold -3.3 ps at FF on ``res_ready`` (pending row D14), 846,418 um of
wire, 103.8 mW. The only differences from r22's run are that ``rebuilt``
now passes (r22's Liberty was committed after r22's run) and that
``record`` compares with the committed figures instead of writing them.

The own checks on r29's final database and netlist:

::

   PASS utilization  48.1% of the L core area (38990 of 81027 um2, band 40% to 55%)
   PASS chains       16 chains, core_clk chains of 1205 to 1206 flops, 18974 flops in all
   PASS slvt         0.4% SLVT (475 of 106335 cells, at most 32%)
   SCAN SHIFT PASS: 16 chains over 1302 shift cycles
   SCAN SHIFT FAIL: 5 of 16 chains                              (planted bad netlist)
   FOUR STATE PASS: no control output unknown in 3789 samples
   FOUR STATE FAIL: 10 unknown samples of control outputs       (planted bad netlist)

Clock insertion under the views' constraints (``make views-clock-report``,
run by hand on r29's views after the level)::

   corner SS   core_clk  18114 sinks  463.6 / 533.1 / 641.1 ps (min / mean / max)
   corner FF   core_clk  18114 sinks  295.6 / 347.7 / 440.7 ps
   corner SS   fab_clk     898 sinks  166.9 / 177.7 / 185.0 ps
   corner FF   fab_clk     898 sinks  114.1 / 118.5 / 123.9 ps

The layout is r22's in every figure, so no new picture was drawn;
``runs/r22_final.png`` shows it.

The release run
---------------

``signoff run signoff/pae_slice.toml --release --out build/signoff/base-release``
was run on r29's build from the same clone, moved to ``38c7847`` (which
changes no input of the base: ``git diff e6ff86c 38c7847`` touches only
``flow/views.mk``'s port-arc target, ``scripts/port_arcs.py``, ECO2's views
and pending row, docs and run records). It admits no pending row, and gave::

   FAIL  slack        43 of 45 items passed, 397 s
   SIGNOFF FAIL pae_slice (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, levels, faults

The one failing item is the same hold at FF on ``res_ready`` (-3.3 ps, both
modes); every other check passed, as in r22's release run.

Disk
----

Right after the level, the machine's disk (about 120 GB for all builds)
filled up with the sign-off folders of earlier runs. The ECO1 level and the
release run that had just started both died on it within two minutes, and
were started again once the old folders were removed. r29's own files were
complete before that and were not touched.

Picture
-------

``runs/r29_final.png`` is the routed layout of r29, drawn by
``flow/final_image.tcl`` from its final database and reduced to 700 pixels
and 128 colours as ``make final-image`` does. The README shows it.
