r39: ECO1 on the base of release 1.1, not signed off
====================================================

ECO1 (revision 2, the replace threshold in its flag form) was made twice
on r37's routed database with its unchanged patches in ``eco/``. Each
layout ran as ``make eco1 FLOW_LOCK=/var/cache/drt.lock`` in the clean
clone of r38, its views as ``make views FLOW_VARIANT=eco1``, and its
sign-off as ``signoff run signoff/pae_slice_eco1.toml --record --out
build/signoff/eco1-record`` in the working checkout, with the new Liberty
views copied into ``views/eco1/`` so that ``rebuilt`` could pass. Both
sign-off runs gave SIGNOFF FAIL on slew alone, so neither the figures
that ``--record`` wrote nor the Liberty views are committed:
``runs/signoff.csv`` and ``views/eco1/`` keep release 1.0's ECO1. The
level of ``make signoff`` from a clean checkout and the release run were
not made.

First build: one pin over slew
------------------------------

The first build ran at ``545bc8e``. The netlist patch repeated release
1.0's (189 gates and 13 registers, 86 pins rewired, ABC cec of 21,465
endpoints passes), since the base's final netlist has the same names on
the patch's cone. The edit added 244 cells, removed 105, moved 2 and
resized 45, with 18 spares reused; the route ran 52:26 with 36,222,
4,252, 2,816, 112, 13, 1, 1 and 0 violations (857,906 um); the trim
swapped 158 cells to another threshold voltage, from -68.1 ps of setup
to +1.10 ps. Its ``--record`` run gave::

   FAIL  electrical   11 of 13 items passed, 366 s
           fail slew/func/SS: 1 pins over; worst eco1_g189/B2 0.3278 ns (at most 0.32)
   FAIL  slack        45 of 46 items passed, 380 s
           fail pending/*: nothing fails under the pending row pae_slice_eco1:slack: remove the row
   SIGNOFF FAIL pae_slice_eco1 (not signed off): 28 passed; failed: slack, electrical; not applicable: antenna, levels, faults, record

Every slack item passed (setup +1.1 ps at SS, ``u_fold.select_copy[5]``
to ``u_fold.job[86]``; hold +1.7 ps at FF), so the pending row of
release 1.0's ``res_ready`` miss had nothing left under it and was
removed. The slew miss is on a net of the patch: the edit placed the
INVx1 ``eco1_g188`` at (204, 114) um and its one load, the AO32
``eco1_g189``, at (111, 125) um, and the route gave the load pin
327.8 ps at SS. The edit's placement parasitics read that pin at 303 ps
(a timing session on the edit's database, run by hand), under the
limit, so the edit's design repair did not see it. ECO2's edit has taken
a 20% slew margin since r27 for the same kind of miss (293 ps estimated,
327.1 ps routed); ECO1 now takes it too (``eco.mk``, commit
``65cff84``). The first build's route, trim and views were dropped.

Second build
------------

``make eco1`` at ``65cff84``, in the same clone. The patch was not
searched again (its key did not change). The edit::

   [INFO RSZ-0034] Found 20 slew violations.
   [INFO RSZ-0038] Inserted 40 buffers in 18 nets.
   [INFO FLW-0975] Cells added 267, removed 105, moved 2, resized 38; 18 spares reused; wires cleared on 347 nets.

The 13 new flops join six leaves of ``core_clk_regs`` (48, 50, 57, 110,
112 and 115), each beside a chained flop of its branch. The route waited
for no lock and ran 49:31 in the router (53:06 with loading, 12 threads,
peak 39.8 GB in the router's lines, 40.8 GB for the process), with
36,202, 4,398, 3,005, 135, 6, 1, 1 and 0 violations per pass, 857,775 um
of wire and 1,100,876 vias. The trim::

   [INFO FLW-0991] Functional mode: setup WNS -90.77 ps, hold WNS 0.58 ps.
   [INFO FLW-0991] Functional mode at the end: setup WNS 1.04 ps, hold WNS 1.35 ps.
   [INFO FLW-0993] 95 cells took another threshold voltage.

The views' check passed. The LEF and the pin order equal the committed
ones (the pins do not move); both Liberty files changed and are
committed with this record.

Sign-off of the second build
----------------------------

::

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  frozen       5 of 5 items passed
   FAIL  electrical   9 of 13 items passed, 348 s
           fail slew/func/SS: 5 pins over; worst _092403_/A 0.3208 ns (at most 0.32), _092118_/A1 0.3208 ns (at most 0.32)
           fail slew/func/FF: 39 pins over; worst _092403_/A 0.3386 ns (at most 0.32), _092118_/A1 0.3385 ns (at most 0.32)
   figures: ... wire_length_um=8.5778e+05 power_mw=107.17 period_ns=0.9375 setup_slack_ns=0.001037 hold_slack_ns=0.001347 ... eco_cells=269
   SIGNOFF FAIL pae_slice_eco1 (not signed off): 29 passed; failed: electrical; not applicable: antenna, levels, faults, record

Every other check passed, slack included, now that the pending row is
gone: setup +1.0 ps at SS (``u_fold.select_copy[4]`` to
``u_fold.job[185]``), hold +1.3 ps at FF (``u_fold.slot_point[3][15]``
to ``u_fold.job[15]``), and ``res_ready`` into its pin register +12.2 ps
of hold at FF and +9.5 ps of setup at SS (base r37: +12.5 and +10.7).
Port skew 22.1 ps at SS, 19.3 ps at TT and 20.0 ps at FF; register
clock-pin slew 40.3 ps at TT; IR drop 1.92% on VDD; 107.2 mW at TT
(13.7 mW in the clock network); 857,776 um of wire with 0 router
violations; ``frozen``, ``equiv`` and ``rtl`` pass; ``eco_cells`` 269 of
at most 300 (267 added, 2 moved).

All 39 pins over the limit are loads of one net, ``net13888``: 109
loads within about 17 by 8 um, driven by the BUFx10 ``place13889``. The
base (r37) has the same driver, the same loads and 15.5 fF of wire on it
(14.2% more than the ECO's 15.1 fF), and reads 280.4 ps at SS and
289.7 ps at FF at ``_092403_/A``; the revision reads 320.8 and 338.6 ps.
The driver's own output reads 109.5 ps at FF, so the rest is in the
wire. A timing session on the trimmed database and its extraction (run
by hand, not committed) tried the driver's faster and larger twins:
BUFx10 SL 336.1 ps, BUFx12f SL 332.8 ps and BUFx16f SL 328.6 ps at the
far load at FF, each still over. No cell swap mends it; only the net's
wires do.

The cause is the ECO route itself. ``flow/eco_route.tcl`` clears the
wires of every signal net, clock nets included, and routes the whole
block again from its guides (``flow/route_clear.tcl``), since an earlier
incremental route stopped with DRT-1231 on pins that no change had come
near (run r17). The sign-off counts 48,505 nets whose routes differ from
the base's. Every net therefore takes a new topology in each ECO, and a
net that the base left near the limit can come out over it, whatever the
edit does. The base leaves its worst slew at 317.9 ps at SS.

Clock tree and T4
-----------------

``make views-clock-report FLOW_VARIANT=eco1 FLOW_CORES=4`` on the second
build: ``core_clk`` at SS 382.3 / 434.3 / 505.7 ps (min / mean / max,
spread 123.4 ps, the SRAM clock pins included), at FF 269.4 / 311.2 /
383.6 ps (spread 114.2 ps). The base (r37) reads 381.8 / 433.7 / 505.4 ps
and 268.9 / 310.8 / 383.4 ps, so the frozen tree moved by less than 1 ps.

A timing session at TT on the final database, with its extraction and
the views' constraints (run by hand, not committed), read the worst
clock-pin slew of each leaf. The six leaves that take ECO1's flops:

.. list-table::
   :header-rows: 1

   * - Leaf of ``core_clk_regs``
     - ECO flops
     - sinks before, after
     - slew at TT before (r37), ps
     - after (r39), ps
   * - 48
     - 6 (``u_fold.copy_low[1..6]``)
     - 12, 18
     - 14.9
     - 16.5
   * - 50
     - 1
     - 20, 21
     - 15.1
     - 15.5
   * - 57
     - 1
     - 12, 13
     - 15.7
     - 18.0
   * - 110
     - 3
     - 12, 15
     - 17.2
     - 21.1
   * - 112
     - 1
     - 16, 17
     - 15.0
     - 15.3
   * - 115
     - 1
     - 9, 10
     - 15.8
     - 18.3

Every leaf that takes an ECO flop stays below 45 ps at TT, the aim of
row T4. The worst register clock pin is still the capture leaf 7 of
bank 1 (40.3 ps; r37: 41.6 ps), and the next is leaf 16 of
``u_fold.g_merge[1]`` at 38.6 ps, a leaf that takes no ECO flop: its
wire capacitance in the extraction went from 11.60 fF in r37 to
13.02 fF, and that of bank 1's leaf 7 from 16.99 to 16.22 fF. The ECO
route therefore reroutes clock leaf nets that the edit did not touch,
and moves their slew by a few picoseconds either way; the frozen check
compares the tree's cells and connections, not its wires. This is one
way a frozen tree's clock slew can rise in an ECO, and it is the cause
found for row T4: the ECO route routes every clock net again, so a
leaf's slew after an ECO depends on its new wires as much as on the ECO
flops it takes. Release 1.0's ECO2 (41.6 to 57.3 ps) is not at hand here
to show which leaf it was.

Fold loop
---------

The fold loop is the revision's worst setup path: +1.0 ps at SS from
``u_fold.select_copy[4]`` to ``u_fold.job[185]`` (first build: +1.1 ps,
``select_copy[5]`` to ``job[86]``), after the trim swapped 95 cells on
it (158 in the first build) from -90.8 ps at the route. Release 1.0's
ECO1 had +0.9 ps. The plan's budget of 60 ps is not met on this
revision either.

Not run
-------

The own checks (target check, netlist checks) were not run on either
build, nor ``make signoff-eco1`` from a clean checkout, nor
``signoff run --release``. ECO2 was not remade on this revision: its
patch search and edit ran on the second build (added 253, removed 105,
moved 5, resized 12; 5 spares reused), and its route was not started.

Picture
-------

``runs/r39_final.png`` is the routed layout of the second build, drawn
by ``flow/final_image.tcl`` from its final database and reduced as
``make final-image`` does.
