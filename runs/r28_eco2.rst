r28: ECO2 on r23, join gates merged into their readers
======================================================

r26's layout of ECO2 (revision 3) missed sign-off on setup at
``u_regs.rsp_data[0]`` (-12.8 ps), on the slew of the net into
``u_regs.drop_held``'s D pin (327.1 ps against 320 ps) and on one M3 corner
spacing (review row E11). This run repeats ``make eco2`` on r23's final
database with two changes, in a clean clone at ``4fbd2f5``, step by step
(the recipe commands of ``make -n eco2``, with the start's stages marked up
to date):

* The patch search merges each join gate into the one gate that reads it
  where one allowed cell has the merged function (``--absorb-joins`` in
  ``eco2_PATCH_EXTRA``, commit ``4fbd2f5``). In r26 the AND2 of the 0x16 term
  sat between revision 2's AND4 (``eco1_g74``) and AOI21 (``eco1_g75``) on
  the path from the command decode to ``u_regs.rsp_data[0]``; AND2 into
  AOI21 is one AOI22, which takes a stage off that path.
* The edit repairs slew with a 20% margin (``eco2_SLEW_MARGIN``, r27), since
  placement parasitics read the ``drop_held`` net 12% low in r26.

Patch search
------------

``scripts/eco_patch.py`` with the settings of ``eco.mk`` (425 s):

::

   absorb eco2_g99 (AND2x2_ASAP7_75t_R) into eco1_g75 (AOI21x1_ASAP7_75t_SL): AOI22x1_ASAP7_75t_SL
   absorb eco2_g88 (OR2x2_ASAP7_75t_R) into _132130_ (OA21x2_ASAP7_75t_R): OA31x2_ASAP7_75t_R
   ...
   join gates merged into their reader: 15 of 32
   cells added: 160 gates and 19 registers (limit 300)
   pins rewired: 20
   base cells left without load, to remove: 48
   endpoint check on fresh vectors: PASS
   combinational equivalence of 21484 endpoints by ABC cec: PASS

Fifteen joins were merged: ten AND2 into AOI21 (as AOI22), five OR2 into
OA21 (as OA31). The other seventeen drive more than one load, a register
pin, or a reader whose merged function no allowed cell has. The patch keeps
160 gates; twelve more base cells lose their loads and are removed (48
against 36). ABC's equivalence check runs after the merge, on the patch as
written.

Edit
----

``flow/eco.tcl`` on 4 threads:

::

   [INFO FLW-0973] core_clk chains hold 1205 to 1219 flops.
   [INFO FLW-0975] Cells added 212, removed 53, moved 3, resized 10; 5 spares reused; wires cleared on 196 nets.
   [INFO RSZ-0034] Found 12 slew violations.
   [INFO RSZ-0038] Inserted 29 buffers in 12 nets.
   worst slack max -29.53

With placement parasitics the edit's worst setup endpoint is still
``u_regs.rsp_data[0]``, at -29.5 ps against -50.7 ps in r26's edit.

Route
-----

``flow/eco_route.tcl`` on 12 threads, with the synthesis, placement, clock
tree and global routing of run r29 (the base from a clean checkout) running
beside it:

::

   [INFO FLW-0985] 107171 nets lose their wires and are routed again from their guides.
   [INFO DRT-0199]   Number of violations = 36854.
   [INFO DRT-0199]   Number of violations = 4293.
   [INFO DRT-0199]   Number of violations = 2729.
   [INFO DRT-0199]   Number of violations = 101.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0982] The router left 0 violations.
   Elapsed time: 58:17.81. Peak memory: 39983856KB.
   Total wire length = 861987 um.

r26 had 861,784 um.

Trim
----

::

   [INFO FLW-0991] Functional mode: setup WNS -41.66 ps, hold WNS -3.68 ps.
   [INFO FLW-0995] 28 endpoints below 1.0 ps of setup.
   [INFO FLW-0994] eco2_g50: AND3x1_ASAP7_75t_R to AND3x1_ASAP7_75t_SL, u_regs.drop_count[14]$_SDFFE_PP0P_/D setup -3.29 ps, hold through the cell 93.20 ps.
   [INFO FLW-0994] place11228: BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL, u_regs.rsp_data[0]$_SDFFCE_PN0P_/D setup -3.74 ps, hold through the cell 123.47 ps.
   ...
   [INFO FLW-0991] Functional mode at the end: setup WNS 0.67 ps, hold WNS -3.68 ps.
   [INFO FLW-0993] 33 cells took another threshold voltage.

Before the trim the worst endpoint was the count's carry into
``u_regs.drop_count[14]``; the trim closed it and ``rsp_data[0]`` with 33
twins (r26: 85 twins, ending at -12.81 ps).

Views and sign-off
------------------

``make views FLOW_VARIANT=eco2`` wrote revision 3's views from r28's final
database; their read-back check passed, the LEF and pin order are unchanged
and the Liberty views are committed under ``views/eco2``.
``signoff run signoff/pae_slice_eco2.toml --record`` (``runs/signoff.rst``)
passed 29 checks and failed one:

::

   PASS  electrical   13 of 13 items passed, 384 s
   FAIL  slack        43 of 45 items passed, 395 s
           fail hold/func/FF: -0.003352 ns (at least 0), res_ready to u_output.ready_pin$_DFF_P_/D; 1 of 40303 endpoints miss, by 0.003352 ns in all
           fail hold/shift/FF: -0.003352 ns (at least 0), res_ready to u_output.ready_pin$_DFF_P_/D; 1 of 59427 endpoints miss, by 0.003352 ns in all
   PASS  routing      5 of 5 items passed, 1654 s
   PASS  drc          3 of 3 items passed, 1779 s
   figures: ... setup_slack_ns=0.00067 hold_slack_ns=-0.003352 ... eco_cells=215
   SIGNOFF FAIL pae_slice_eco2 (not signed off): 29 passed; failed: slack; not applicable: antenna, levels, faults, record

Setup passes at every corner (+0.7 ps), and the drop event's net, now
driven by a buffer that the edit's repair inserted (``wire21173``,
``BUFx4f_ASAP7_75t_L``), is within the slew limit. The one miss left is the
base's: hold at FF from ``res_ready`` into its pin register, -3.4 ps (row
D14; r26 read -1.7 ps, r23 -3.0 ps, r22 -3.3 ps). Revision 3 had no
pending row when the run started; the row is now in ``signoff/pending``
like those of the base and revision 2. The ECO adds or moves 215 cells
(sign-off's frozen figures; 212 added and 3 moved in the edit, limit 300).

With the row in place, ``signoff run signoff/pae_slice_eco2.toml --out
build/signoff/r28b`` on the same files gave:

::

   OPEN  slack        43 of 45 items passed, 358 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN pae_slice_eco2 (not signed off): 30 passed; open: slack; not applicable: antenna, levels, faults

``record`` compares the figures with those that r28's first run wrote to
``runs/signoff.csv``, and all 18 agree.
``signoff run signoff/pae_slice_eco2.toml --release --out
build/signoff/rel_r28``, which admits no pending row, gave SIGNOFF FAIL: 30
checks passed, and slack failed on the same hold miss.

An unrelated ``make final-image FLOW_VARIANT=eco2`` in the same clone, after
its sources had been brought to ``680e46b``, found revision 2's edit older
than ``flow/eco.tcl`` and started to rebuild revision 2 (synthesis, patch,
edit and a detailed route) beside the base's route of run r29. The machine
ran out of memory and both routes were killed; r29's route was started
again. r28's files and revision 2's final files were not touched. The picture ``r28_final.png`` was then
drawn by running ``flow/final_image.tcl`` on the database directly.

Own checks
----------

``scripts/check_targets.tcl`` on r28's final database passes: outline
361.21 x 282.96 um, 48.2% of the L core, 0.7% SLVT (714 of 106,633 cells),
chains of 1,205 to 1,219 flops on ``core_clk``, nothing above M7.
``make netlist-checks`` on r28's netlist:

::

   SCAN SHIFT PASS: 16 chains over 1315 shift cycles
   SCAN SHIFT FAIL: 5 of 16 chains            (the damaged copy: chains 3, 6, 9, 12 and 15, as required)
   FOUR STATE PASS: no control output unknown in 3789 samples
   FOUR STATE FAIL: 10 unknown samples of control outputs   (the damaged copy)
