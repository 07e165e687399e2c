r29: the base level of make signoff from a clean checkout (in progress)
========================================================================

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

Status
------

When this record was written, the repair stage's detailed route (a full
route from the guides, on 12 threads) was running; it had waited for the
lock while r28's two sign-off runs ran. Its first two passes left 35,685
and 4,182 violations, as r20's did (run record of r20). The trim, final stage, GDS, views,
the level's ``signoff run`` and the own checks follow it, about 1.5 hours
more. None of them has run in r29, so r29 gives no sign-off figure yet, and
the base's figures in the README remain those of r22. The build folder of
r29 is kept outside the checkout, so the level can go on from its last
finished stage with the same command at the same commit.
