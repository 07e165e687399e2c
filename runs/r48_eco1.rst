r48: ECO1 on the signed-off base of the mended registers (r47)
===============================================================

ECO1 is made again on r47, the base that passed sign-off after the
register mend. ``make eco1 FLOW_CORES=8 FLOW_LOCK=/var/cache/drt.lock`` ran
in the clone of r46 and r47; ECO1's synthesis of the patched RTL was
current by its content key (made in the r46 window with the reset gates).

Patch search
------------

With ECO1's settings of release 1.1 (only the latest counterexample kept),
the search against r47's final netlist went from one ABC cec round to the
next between ``u_regs.rsp_data[8]`` and ``[9]`` for eight rounds without an
end, and was stopped. The same command with ``--cec-keep 16`` added, as
ECO2 has had since r26, was run by hand into a scratch folder beside a
second trial with ECO2's join flags as well; both ended at ABC cec round
12 and 10 with 171 gates and 13 flops, and the endpoint check and ABC cec
passed. ``eco.mk`` took ``--cec-keep 16`` for ECO1 (``39fa087``), and the first trial's output, made by
the exact command of the new setting, was put in place as
``build/eco/eco1/PATCH.json`` with its report, after the stage's content
key had been renewed by ``make``; the search was not run a second time
through ``make``.

First build (attempt 1)
-----------------------

The edit: 229 cells added, 97 removed, 1 moved, 8 resized, 10 spares
reused, wires cleared on 298 nets; the slew guard split 3 nets; the hold
repair (10 ps margin, the tree stage's) added 4 hold buffers. The ECO route
left 0 violations in 1:03:04 at 39.5 GB peak. The trim::

   [INFO FLW-0991] Functional mode: setup WNS -27.39 ps, hold WNS -17.15 ps.
   [INFO FLW-0995] 98 endpoints below 1.0 ps of setup.
   [INFO FLW-0990] _121630_: AND4x1_ASAP7_75t_L to AND4x1_ASAP7_75t_R, u_fold.row_low[1]$_DFF_P_/D hold -12.67 ps, setup through the cell 444.93 ps.
   [INFO FLW-0990] u_fold.row_low[1]$_DFF_P_: SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL, u_fold.row_low[1]$_DFF_P_/D hold -12.42 ps, setup through the cell 54.11 ps.
   [INFO FLW-0990] g_bank[6].u_port.rd_data[218]$_DFF_P_: SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, u_fold.row_low[1]$_DFF_P_/D hold -4.83 ps, setup through the cell 591.78 ps.
   [INFO FLW-0990] _121632_: AND4x1_ASAP7_75t_L to AND4x1_ASAP7_75t_R, u_fold.row_low[1]$_DFF_P_/D hold -4.10 ps, setup through the cell 380.53 ps.
   [INFO FLW-0991] Functional mode at the end: setup WNS -0.03 ps, hold WNS -4.10 ps.
   [INFO FLW-0993] 141 cells took another threshold voltage.

A timing session by hand on the final database with the final report's
extraction, one corner a session, read the same: hold -4.10 ps at FF at
``u_fold.row_low[1]`` (new in the revision), from
``g_bank[6].u_port.rd_data[218]`` through an AND4, the revision's AND5
``eco1_g97`` and the edit's hold buffer ``hold22560``, and setup -0.03 ps
at SS at ``u_fold.job[148]``. The sign-off run was not made on this build,
since both misses were already known; its views were not committed.

The launch-clock step of the base's trim is left out in a revision. A
check of that choice: the final database with the launching leaf
``clkbuf_leaf_10_g_bank[6].u_port.capture_clk`` swapped from SLVT to RVT
in a scratch copy, under ``signoff run signoff/pae_slice_eco1.toml --only
frozen``, failed ``clock_tree`` on that one change, so a revision may not
change a leaf buffer's master.

Second build (attempt 2)
------------------------

A first try at a fix gave the edit's hold repair a margin of 30 ps for the
whole design (``9ffa863``): it found 26,172 endpoints below that margin,
added 91 hold buffers and 313 cells in all, over the specification's 300
cells a revision, and left the slew guard no budget. That build was
stopped at the start of its route. The edit now keeps the tree stage's
10 ps for the design and gives only the D pins of the revision's new flops
a margin of 30 ps, with up to three RVT BUFx2 beside each flop while its
setup stays above 60 ps (HOLD MARGIN OF THE NEW FLOPS in ``flow/eco.tcl``,
``48ccb18``). ``make eco1 FLOW_CORES=8 FLOW_LOCK=/var/cache/drt.lock`` at
``48ccb18`` ran the edit, route, trim, final report and GDS again from
07:48 to 09:16 UTC::

   [INFO FLW-0976] u_fold.copy_low\[1\]$_DFFE_PP_/D: 1 hold buffers, hold 41.8 ps, setup 637.8 ps at the placement estimate.
   [INFO FLW-0976] u_fold.row_low\[1\]$_DFF_P_/D: 3 hold buffers, hold 27.0 ps, setup 113.5 ps at the placement estimate.
   [INFO FLW-0989] Slew guard: 3 of 3 listed nets split; 230 cells added before it, a budget of 60.
   [INFO FLW-0975] Cells added 233, removed 97, moved 1, resized 8; 10 spares reused; wires cleared on 298 nets.

The route left 0 violations (59 min 24 s, 39.5 GB peak). The trim::

   [INFO FLW-0991] Functional mode: setup WNS -33.40 ps, hold WNS 1.54 ps.
   [INFO FLW-0991] Functional mode at the end: setup WNS 0.96 ps, hold WNS 1.54 ps.
   [INFO FLW-0993] 139 cells took another threshold voltage.

``make views FLOW_VARIANT=eco1 FLOW_CORES=4`` wrote the views; the Liberty
files are committed in ``99a8b8b`` with the port-arc tables, and the LEF
and pin order equal the base's.

Sign-off (attempt 2)
--------------------

``signoff run signoff/pae_slice_eco1.toml --record --out
build/signoff/eco1-record48`` ran at ``fe373fc`` in the build clone, with
the Liberty of this build in ``views/eco1`` (the files that ``99a8b8b``
commits), from 09:06 to 09:37 UTC::

   PASS  equiv        6 of 6 items passed, 185 s
   PASS  frozen       5 of 5 items passed, 300 s
   PASS  slack        45 of 45 items passed, 360 s
   PASS  rtl          7 of 7 items passed, 1856 s
   figures: ... synth_cells=1.2007e+05 ... wire_length_um=8.614e+05 power_mw=107.62
     period_ns=0.9375 setup_slack_ns=0.000962 hold_slack_ns=0.001538 ... eco_cells=234
   SIGNOFF PASS pae_slice_eco1: 30 passed; not applicable: antenna, levels, faults, record

Setup is +0.96 ps at SS and hold +1.54 ps at FF. The run wrote ECO1's rows of ``runs/signoff.csv``. The
mutation check kept its five surviving mutants as notes (lane gate, lane
normalizer, sum clock gate, lane adder, bank port write_pending), as on
the base.

Own checks, on the final database and netlist of this build:

- ``scripts/check_targets.tcl``: all ten pass; utilization 48.2% of the L
  core area, 2.5% SLVT (2,690 of 106,344 cells), 16 chains of 1,205 to
  1,212 flops on ``core_clk``.
- ``make -k netlist-checks``: scan shift passes on all 16 chains over
  1,308 shift cycles, the four-state check passes, and the damaged
  netlists of both fail as they must.

The picture ``runs/r48_final.png`` was drawn by ``flow/final_image.tcl``
on the final database and reduced to 700 pixels and 128 colours.

A step that went wrong after the sign-off run had read its inputs
-------------------------------------------------------------------

``make final-image FLOW_VARIANT=eco1``, started at 09:11 while the sign-off
run went on, ran the base flow's rules for the variant, since the base
flow's rule for ``6_final.odb`` was a prerequisite of the picture. It
synthesized the base RTL over ECO1's ``1_2_yosys.v``, wrote a scan chain
list over ECO1's, and began floorplan and placement stages in the
variant's folder before it was stopped; the final database, netlist,
extraction and GDS of ECO1 were not touched (their dates are 08:49 to
09:02). The sign-off run's synthesis size and equivalence steps had ended
at 09:09, before the overwrite. The repair:

- ECO1's synthesis was made again by the stage's own command; it gives
  120,090 instances, the count that the patch search read from the
  first synthesis. Its dates were set back before the patch so that
  ``make`` does not take it as new.
- The ECO edit was run again into a scratch variant; its database equals
  ECO1's ``6_0_eco.odb`` byte for byte, and its scan chain list was put
  back in ECO1's folder. Scan shift on the final netlist with that list
  passed again on all 16 chains.
- The stray stage results were removed from the variant's folder.

``make final-image`` now draws the final database that is there and
builds nothing.

The build clone's copy of ``runs/signoff.csv``, into which the first run
wrote ECO1's figures, was lost with the clone before it was committed. After
the repair, ``signoff run signoff/pae_slice_eco1.toml --record --out
build/signoff/eco1-record48b`` ran again at ``ef7747a`` in a new clone on
the same build folder (14:58 to 15:46 UTC) and gave the same verdict and
figures::

   figures: ... synth_cells=1.2007e+05 ... wire_length_um=8.614e+05 power_mw=107.62
     period_ns=0.9375 setup_slack_ns=0.000962 hold_slack_ns=0.001538 ... eco_cells=234
   SIGNOFF PASS pae_slice_eco1: 30 passed; not applicable: antenna, levels, faults, record

Its synthesis size equals the first run's, so the synthesis made again
counts as the first did. ECO1's rows of ``runs/signoff.csv`` come from
this second run.
