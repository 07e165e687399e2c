r46: the base with reset gates and the slew-guarded repair, second attempt
==========================================================================

r46 is a new run of the base from an empty build folder with two flow
changes: each synchronous reset that the RTL writes is a library gate last
before its flop (``a99cc46``, ``flow/reset_gates.v``), which mends the
four-state failure of r45's netlists, and the routed repair session buffers
nets with a pin above the slew limit less 15%, after ``repair_design`` and
again after ``repair_timing`` (``2f97d6a``). ``make route`` and then ``make
gds FLOW_CORES=8 FLOW_LOCK=/var/cache/drt.lock`` ran in a clone at
``2f97d6a``, from 20:48 UTC on 28 December to 01:05 UTC. The synthesis
stage ran with an earlier wording of the comments of
``flow/synth_names.tcl``; after the comment-only edit its content key was
renewed by hand. A second synthesis of ``a99cc46`` in another folder gave
the same histogram of cell types and differs only in generated net names.
``make views FLOW_CORES=4`` ran at ``2f97d6a``, the Liberty views were
committed in ``0a6f0c4``, and ``signoff run signoff/pae_slice.toml --record
--out build/signoff/base-record46`` ran at ``5f40e76``. The own checks ran
with the commands of ``make signoff-base`` (``make check-final``, ``make -k
netlist-checks``) and ``make views-clock-report FLOW_CORES=4``.

Stages
------

.. list-table::
   :header-rows: 1

   * - Item
     - r45
     - r46
   * - placement, worst setup (flow's view, ideal clocks)
     - -17.2 ps
     - -34.3 ps (``g_bank[4].u_port.rd_data[220]`` to ``u_fold.aged[4]``)
   * - tree stage: setup, hold, hold buffers
     - +0.4, +2.1 ps, 2,597
     - +3.6, +2.6 ps, 2,549
   * - global route: wire, slew nets and buffers, hold buffers
     - 1,052,456 um, 516 and 1,106, 1,444
     - 1,045,226 um, 468 and 992, 1,391
   * - first detailed route
     - 0 violations, 862,800 um, 1:17:32, 40.1 GB
     - 0 violations, 857,259 um, 1:09:07, 39.0 GB
   * - repair session
     - setup 1.8, hold 2.0, 4 pins over slew; 88 cells added
     - setup 0.4, hold 2.0, 0 pins over slew; 155 cells added, 64 nets buffered
   * - detailed route after repair
     - 0 violations, 861,318 um
     - 0 violations, 853,775 um
   * - trim (flow's view)
     - setup 1.06, hold 1.13 ps
     - start setup -7.70, hold -16.97 ps; end setup 1.68, hold -2.08 ps; 16 cells swapped

The hold repair of the global-route stage stalled again: for 122 reported
iterations, from the 10th to the 1,220th, the worst endpoint stayed at
-57.6 ps (``g_bank[1].u_port.rd_data[0]`` scan input) while buffers were
added, and it ended at +2.1 ps. The cause is still not known.

The repair session's lines::

   [INFO FLW-0960] Routed: setup WNS -13.5 ps, hold WNS -10.3 ps, 59 pins over slew
   [INFO FLW-0960] After repair_design: setup WNS -21.2 ps, hold WNS -10.3 ps, 0 pins over slew
   [INFO FLW-0964] After repair_design: buffered 64 nets at their drivers.
   [INFO FLW-0960] After repair_timing: setup WNS 0.4 ps, hold WNS 0.8 ps, 0 pins over slew
   [INFO FLW-0964] After repair_timing: buffered 0 nets at their drivers.
   [INFO FLW-0960] After the leaf search: setup WNS 0.4 ps, hold WNS 2.0 ps, 0 pins over slew
   [INFO FLW-0961] Repair added 155 cells and resized 9.

The r45 record put its slew failure on the order of the session's steps.
Read again on r45's routed database (a session by hand with the pins
printed), the 4 pins that the session counted were the outputs of two scan
flops and the inputs of the BUFx12f beside them, which sign-off passed; the
two pins that sign-off failed sat on a net from a BUFx2 that the session's
extraction read at 296.4 and 291.4 ps against sign-off's 335.1 and 328.0
ps. The 15% margin is set from that ratio.

Sign-off
--------

::

   FAIL  electrical   13 of 14 items passed, 389 s
           fail pending/*: nothing fails under the pending row pae_slice:electrical: remove the row
   FAIL  slack        43 of 45 items passed, 395 s
           fail hold/func/FF: -0.002084 ns (at least 0), g_bank[2].u_port.rd_data[59]$_DFF_P_/QN to u_fold.g_merge[0].word[59]$_DFF_P_/D; 1 of 40243 endpoints miss
           fail hold/shift/FF: (the same path)
   figures: synth_cells=1.203e+05 wire_length_um=8.5378e+05 power_mw=107.27 setup_slack_ns=0.001678 hold_slack_ns=-0.002084
   SIGNOFF FAIL pae_slice (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, levels, faults, record

Slew passes at every corner and mode: the electrical failure is only the
pending row of r45's slew, which the next change removes. Every other
check passes (rebuilt, lock, bench, coverage, mutants, equiv, rtl,
gatesim, crossings, clocks, ir, drc, routing and the rest). One endpoint
misses hold at FF by 2.08 ps, the same path and figure as the trim's end;
the trim swapped three cells on it (an AND4, the step's BUFx12f and the
bank register) and ran out of swaps. The run's figures are not committed
to ``runs/signoff.csv``, since the run failed.

Own checks on r46: ``make check-final`` passes every line (utilization
48.2%, SLVT 2.4%, 16 chains of 1,205 to 1,206 core flops, layers);
scan shift passes on 16 chains and four-state passes on the final netlist
(2,917 samples), and both bad cases fail as planted. The clock report:
tree buffers 2,951, hold buffers 4,013, worst chain end offset 24.2 ps.
Not done: ECO1 and ECO2 on r46, and the hold fix. The next step is a
scripted hold ECO on the routed database (one delay cell before
``u_fold.g_merge[0].word[59]/D``, or a slower twin of the driver) followed
by an ECO route, or a hold margin for that endpoint in the trim.
