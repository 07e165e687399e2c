=============
Sign-off runs
=============

Release 1.1: make signoff and release runs (r38, r43, r44)
===========================================================

The three levels of ``make signoff`` ran in turn in one clean clone, on
the build folder that the layout runs had made: ``make signoff-base`` at
``545bc8e`` (r38; r37's layout), ``make signoff-eco1`` at ``fbad39e``
(r43; r41's layout) and ``make signoff-eco2`` at ``cc07346`` (r44; r42's
layout). No layout stage ran again in any level, since each was current by
its content key; the commits between the levels change the ECO stages
(the slew guard, before ECO1's and ECO2's layouts were made), committed
figures and views, records and documents, and no input of the base.
``signoff run --release`` followed each level on the same build under the
same lock (``--release --out build/signoff/LEVEL-release``).

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Figure
     - Base (r37, r38)
     - ECO1 (r41, r43)
     - ECO2 (r42, r44)
   * - verdict
     - SIGNOFF PASS, 30 pass
     - SIGNOFF PASS, 31 pass
     - SIGNOFF PASS, 31 pass
   * - release verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup at SS
     - +4.8 ps
     - +1.8 ps, ``u_fold.select_copy[4]`` to ``u_fold.job[188]``
     - +1.0 ps, ``u_ingest.dec_data[87]`` to ``u_regs.rsp_data[14]``
   * - hold at FF
     - +1.7 ps
     - +1.1 ps
     - +1.3 ps
   * - ``res_ready``: hold at FF, setup at SS
     - +12.5 ps, +10.7 ps
     - +13.3 ps, +9.0 ps
     - +14.7 ps, +6.3 ps
   * - worst data slew
     - 317.9 ps at SS
     - 314.7 ps at FF
     - 288.2 ps at FF
   * - port skew, clock slew at TT
     - 23.1 ps, 41.6 ps
     - 22.8 ps, 40.1 ps
     - 22.4 ps, 40.4 ps
   * - wire, router violations
     - 848,806 um, 0
     - 856,560 um, 0
     - 864,240 um, 0
   * - IR drop VDD, VSS
     - 1.93%, 0.80%
     - 1.92%, 0.80%
     - 1.94%, 0.80%
   * - power at TT
     - 106.5 mW
     - 107.2 mW
     - 107.2 mW
   * - ``eco_cells``
     - none (no frozen table)
     - 292
     - 275
   * - ``rebuilt``, ``record``
     - pass
     - pass
     - pass

The run records r38, r43 and r44 hold the command lines, the level
summaries and the own checks.

Sign-off of make signoff (r29 to r31)
=====================================

``make signoff`` ran its three levels in turn in one clean clone:
``make signoff-base`` from an empty build folder at ``e6ff86c`` (r29), then
``make signoff-eco1`` (r30) and ``make signoff-eco2`` (r31) at ``38c7847``,
which changes no input of the base. Each level ran ``signoff run`` on its
final database, GDS, netlists and views, into ``build/signoff/LEVEL``, and
each level's release run followed on the same build under the same lock
(``--release --out build/signoff/LEVEL-release``).

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Figure
     - Base (r29)
     - ECO1 (r30)
     - ECO2 (r31)
   * - verdict
     - SIGNOFF OPEN, 29 pass
     - SIGNOFF OPEN, 30 pass
     - SIGNOFF OPEN, 30 pass
   * - release verdict
     - SIGNOFF FAIL, 29 pass, slack fails
     - SIGNOFF FAIL, 30 pass, slack fails
     - SIGNOFF FAIL, 30 pass, slack fails
   * - setup at SS
     - +2.2 ps, ``u_fold.select_copy[4]`` to ``u_fold.job[195]``
     - +0.9 ps, ``u_fold.select_copy[0]`` to ``u_fold.job[119]``
     - +0.7 ps, ``u_fold.select_copy[4]`` to ``u_fold.job[168]``
   * - hold at FF (pending)
     - -3.3 ps, ``res_ready`` to ``u_output.ready_pin``
     - -3.0 ps, the same endpoint
     - -3.4 ps, the same endpoint
   * - worst slew at SS
     - 311.5 ps
     - 314.5 ps
     - 314.8 ps
   * - port skew, clock slew at TT
     - 30.4 ps, 41.6 ps
     - 30.0 ps, 41.2 ps
     - 29.1 ps, 57.3 ps
   * - wire, router violations
     - 846,418 um, 0
     - 855,199 um, 0
     - 861,987 um, 0
   * - IR drop VDD, VSS
     - 1.42%, 0.75%
     - 1.41%, 0.75%
     - 1.41%, 0.75%
   * - power at TT
     - 103.8 mW
     - 104.4 mW
     - 104.5 mW
   * - coverage, mutants
     - 99.8% and 99.1%; 26 of 30, 19 of 20
     - 99.8% and 99.1%; 26 of 30, 19 of 20
     - 99.8% and 99.1%; 26 of 30, 19 of 20
   * - ``eco_cells``
     - none (no frozen table)
     - 246
     - 215
   * - ``rebuilt``, ``record``
     - pass, 17 of 17
     - pass, 18 of 18
     - pass, 18 of 18

Every figure equals that of the run that built the level stage by stage
before (r22, r23 and r28). The ``rtl`` check of every level proves all
registers but one, ``g_lane[0].u_lane.u_normal.seed[15]``, whose next state
rests on 20,000 random cycles, as in every run since r16. The run records
of r29, r30 and r31 hold the command lines, the own checks and the
incidents.

Sign-off of r22
===============

``signoff run signoff/pae_slice.toml -j 8 --record --out build/signoff/r22``
on the final database, GDS and netlists of run r22 (r18's routed database,
r20's repair stage, then the threshold-voltage trim of ``409e146``), with the
views rebuilt from it, in a clean clone at ``c8f9c0c``. The verdict was
FAIL: 27 checks passed, slack stayed open under its pending row, and
``rebuilt`` failed because the committed Liberty was still r20's. The
Liberty of r22 was committed afterwards (``a7001c0``). The design is not
signed off. ``signoff run signoff/pae_slice.toml --only rebuilt`` at ``be10401``
passed 4 of 4 items.

Setup passes in both modes at every corner (worst +2.2 ps, ``u_fold.job``
from ``u_fold.select_copy``). Hold misses at FF in both modes on one
endpoint: ``res_ready`` into its pin register by 3.3 ps, with setup on the
same path +4.0 ps at SS (row D14). The power on the workload run at TT is
103.8 mW.

.. list-table::
   :header-rows: 1
   :widths: 14 10 60

   * - Check
     - Result
     - Detail
   * - lock, size, design, bench, coverage, mutants
     - pass
     - 95,368 logic cells of the 240,000 planned; coverage 99.8% of lines
       and 99.1% of branches; mutants 26 of 30 and 19 of 20
   * - equiv, rtl, gatesim
     - pass
     - ``gatesim`` 24 of 24 items
   * - structure, crossings, sdc, constrained, exceptions, corners,
       parasitics, electrical, clocks
     - pass
     - every pin within slew and capacitance limits; port skew and clock
       slew within their limits at every corner
   * - placement, macros, grid, routing, drc, lvs
     - pass
     - 0 router violations; 846,418 um of wire
   * - ir, power
     - pass
     - 1.42% on VDD, 0.75% on VSS; 103.8 mW at TT
   * - slack
     - open
     - hold FF -3.3 ps on ``res_ready``, in both modes
   * - rebuilt
     - fail
     - Liberty of r20 against r22's: ``res_ready`` and ``res_valid``
       arcs a few ps apart; LEF and pin order equal
   * - goals
     - pass
     - 
   * - frozen, antenna, levels, faults, record
     - n/a
     - no frozen table, no antenna rules in the kit, one level, no listed
       fault; 15 figures written to ``runs/signoff.csv``

Sign-off of r26 (ECO2)
======================

``signoff run signoff/pae_slice_eco2.toml --record --out build/signoff/r26``
on r26's final database, GDS and netlist, with revision 3's views rebuilt
from it, in a clean clone at ``8e92b45`` with the views of ``481acb4``. The
verdict was FAIL: 26 checks passed, and four failed. The revision is not
signed off.

.. list-table::
   :header-rows: 1
   :widths: 14 10 60

   * - Check
     - Result
     - Detail
   * - lock, rebuilt, size, design, bench, coverage, mutants
     - pass
     - LEF, Liberty at SS and FF and pin order equal a fresh build
   * - equiv, rtl, gatesim, frozen, goals
     - pass
     - ECO size 198 (cells added and moved against r23, limit 300);
       ``gatesim`` 24 of 24 items
   * - structure, crossings, sdc, constrained, exceptions, corners,
       parasitics, clocks, placement, macros, grid, lvs, ir, power
     - pass
     - 104.5 mW at TT
   * - slack
     - fail
     - setup func SS -12.8 ps, 1 of 40,314 endpoints:
       ``u_ingest.dec_data[86]`` to ``u_regs.rsp_data[0]``; hold FF
       -1.7 ps in both modes on ``res_ready`` into its pin register
       (row D14)
   * - electrical
     - fail
     - slew at SS in both modes, 1 pin: ``u_regs.drop_held`` D, 327.1 ps
       against 320 ps
   * - routing, drc
     - fail
     - one M3 corner-to-corner spacing (M3.S.6) at (203.21, 132.24) um,
       between ``clknet_4_3__leaf_g_lane[0].u_lane.u_normal_late.gated_clk``
       and ``net15551``; the router reported 0 violations
   * - antenna, levels, faults, record
     - n/a
     - 16 figures written to ``runs/signoff.csv``

Sign-off of r28 (ECO2)
======================

``signoff run signoff/pae_slice_eco2.toml --record --out build/signoff/r28``
on r28's final database, GDS and netlist, with revision 3's views rebuilt
from it and copied to ``views/eco2``, in the clean clone at ``680e46b`` with
the patch search and ``eco.mk`` of ``4fbd2f5``. The run started before
revision 3 had a pending row, so its verdict was FAIL: 29 checks passed, and
slack failed on ``res_ready``'s hold alone. Setup, slew, routing and DRC,
which failed in r26, pass.

.. list-table::
   :header-rows: 1
   :widths: 14 10 60

   * - Check
     - Result
     - Detail
   * - lock, rebuilt, size, design, bench, coverage, mutants
     - pass
     - LEF, Liberty at SS and FF and pin order equal a fresh build; the
       mutants check lists five survivors, those of the base (verification
       document)
   * - equiv, rtl, gatesim, frozen, goals
     - pass
     - ECO size 215 (cells added and moved against r23, limit 300);
       ``gatesim`` 24 of 24 items
   * - structure, crossings, sdc, constrained, exceptions, corners,
       parasitics, clocks, placement, macros, grid, lvs, ir, power,
       electrical
     - pass
     - 104.5 mW at TT; no pin over the slew limit
   * - routing, drc
     - pass
     - 0 routing markers; the deck ran on 215 of the die's 1,073 windows
   * - slack
     - fail
     - setup passes, worst +0.7 ps at SS; hold FF -3.4 ps in both modes
       on ``res_ready`` into its pin register, 1 endpoint (row D14)
   * - antenna, levels, faults, record
     - n/a
     - 16 figures written to ``runs/signoff.csv``

With that row added to ``signoff/pending``, ``signoff run
signoff/pae_slice_eco2.toml --out build/signoff/r28b`` on the same files
gave SIGNOFF OPEN: 30 checks passed (``record`` compared 18 figures with
r28's and all agree), and slack is open under the row. Revision 3 is not
signed off.

Release runs
============

A release run admits no pending row, so each level's open items fail it.

* ``signoff run signoff/pae_slice.toml --release --out build/signoff/rel_base``
  on r22, in a clean clone at ``481acb4``: SIGNOFF FAIL, 29 checks passed,
  slack failed (hold FF -3.3 ps on ``res_ready`` in both modes). ``rebuilt``
  and ``record`` pass.
* ``signoff run signoff/pae_slice_eco1.toml --release --out
  build/signoff/rel_eco1`` on r23, in a clean clone at ``82bcd29``: SIGNOFF
  FAIL, 30 checks passed, slack failed (hold FF -3.0 ps on ``res_ready``).
* ``signoff run signoff/pae_slice_eco2.toml --release --out
  build/signoff/rel_eco2`` on r26, in a clean clone at ``481acb4``: SIGNOFF
  FAIL, 27 checks passed (``record`` now compares with r26's figures), and
  routing, drc, slack and electrical failed as in r26's sign-off.
* ``signoff run signoff/pae_slice_eco2.toml --release --out
  build/signoff/rel_r28`` on r28, in the clean clone at ``680e46b`` with the
  patch search of ``4fbd2f5`` and r28's views: SIGNOFF FAIL, 30 checks
  passed, slack failed (hold FF -3.4 ps on ``res_ready`` in both modes).
