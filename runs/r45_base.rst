r45: the base on the mended registers, first attempt
====================================================

r45 is a new run of the base from an empty build folder after the registers
stopped pulsing ``clear_start`` after a core reset (``df32e00``), so that
fold's own reset request is the one clear after reset. ``make gds
FLOW_LOCK=/var/cache/drt.lock`` ran in a fresh clone at ``df32e00`` on a new
machine, from 15:27 to 19:46 UTC. ``make views`` ran at ``acdc369`` (the
bench change does not key any layout stage), the new Liberty views were
committed in ``b33101a``, and ``signoff run signoff/pae_slice.toml --record
--out build/signoff/base-record45`` ran at ``b33101a``. The own checks ran
by hand with the commands of ``make signoff-base`` (``make check-final``,
``make -k netlist-checks``). Flow scripts and settings are those of r37.

Stages
------

Synthesis gives 1.2082e+05 cells in the sign-off figures (r37: 120,762). The placement differs from
r37's throughout, since the netlist changed.

.. list-table::
   :header-rows: 1

   * - Item
     - r33 / r37
     - r45
   * - hold buffers of the tree stage
     - 2,434 (r33)
     - 2,597
   * - global route: wire, slew nets and buffers
     - 1,034,055 um, 353 and 736 (r33)
     - 1,052,456 um, 516 and 1,106
   * - global route: hold endpoints and buffers
     - 792 and 849 (r33)
     - 1,278 and 1,444
   * - hold left after the global-route repair (flow's view)
     - +1.8 ps on ``res_ready`` (r33)
     - -5.3 ps on ``res_ready``
   * - first detailed route
     - 0 violations, 848,995 um (r36)
     - 0 violations, 862,800 um, 1:17:32, 40.1 GB
   * - repair session
     - ``Routed: setup WNS 0.7 ps, hold WNS -13.5 ps, 24 pins over slew``
     - ``Routed: setup WNS -16.6 ps, hold WNS -15.5 ps, 81 pins over slew``
   * - after the repair session
     - setup 0.7, hold 2.3, 0 pins over slew; 42 cells added
     - setup 1.8, hold 2.0, 4 pins over slew; 88 cells added, 10 resized
   * - trim
     - 2 cells swapped, setup 4.79, hold 1.44
     - 23 cells swapped, setup 1.06, hold 1.13

The hold repair of the global-route stage took 1,308 s. From about its
280th iteration to its 1,240th the worst endpoint stayed at -86.4 ps
(``u_fold.g_merge[0].word[137]`` scan input) and the TNS at -1,189 ps
while about 950 buffers were added, after which it went on and ended at
-5.3 ps. Each corner alone on the tree stage's database gave that path
+16.7 ps at FF and +60.4 ps at SS with placement parasitics, and no hold
miss anywhere; a timing session on the global-route parasitics was started
and stopped before it reported, to keep memory for the detailed route. The
cause of the stall is not known.

The repair session's lines::

   [INFO FLW-0960] Routed: setup WNS -16.6 ps, hold WNS -15.5 ps, 81 pins over slew
   [INFO FLW-0972] core_clk mean arrival 481.2 ps over 18114 clock pins.
   [INFO FLW-0960] Clock pins moved: setup WNS -16.6 ps, hold WNS -45.6 ps, 81 pins over slew
   [INFO FLW-0960] After repair_design: setup WNS -16.6 ps, hold WNS -45.6 ps, 62 pins over slew
   [INFO FLW-0964] Buffered 5 nets at their drivers.
   [INFO FLW-0960] After repair_timing: setup WNS 1.8 ps, hold WNS 2.0 ps, 4 pins over slew
   [INFO FLW-0968] res_ready window after: hold 9.6 ps, setup 8.8 ps, chain ...
   [INFO FLW-0968] res_ready window on its leaf: hold 13.0 ps, setup 6.4 ps.
   [INFO FLW-0961] Repair added 88 cells and resized 10.

Its detailed route from the guides ended with 0 violations (passes
35,805, 4,234, 2,633, 98, 3, 3, 0) and 861,318 um of wire.

Sign-off
--------

::

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 201 s
   PASS  crossings    9 of 9 items passed, 369 s
   PASS  lvs          7 of 7 items passed, 537 s
   FAIL  electrical   11 of 13 items passed, 540 s
           fail slew/func/SS: 2 pins over; worst g_bank[0].u_port.write_data[221]$_DFF_P_/D 0.3351 ns (at most 0.32), g_bank[1].u_port.write_data[221]$_DFF_P_/D 0.328 ns (at most 0.32)
           fail slew/shift/SS: 2 pins over; (the same pins)
   PASS  slack        45 of 45 items passed, 553 s
   PASS  gatesim      24 of 24 items passed, 1026 s
   PASS  clocks       16 of 16 items passed, 1258 s
   PASS  ir           2 of 2 items passed, 1304 s
   PASS  drc          3 of 3 items passed, 1458 s
   PASS  rtl          7 of 7 items passed, 1598 s
   PASS  routing      5 of 5 items passed, 1714 s
   figures: ... wire_length_um=8.6132e+05 power_mw=107.38 period_ns=0.9375 setup_slack_ns=0.001057 hold_slack_ns=0.001133 ...
   SIGNOFF FAIL pae_slice (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, levels, faults, record

Every other check passes. The run wrote its figures to the clone's
``runs/signoff.csv``; they are not committed, since the run failed, and the
committed base row stays r37's.

.. list-table::
   :header-rows: 1

   * - Item
     - r37 (release 1.1)
     - r45
   * - setup at SS
     - +4.8 ps
     - +1.1 ps (``u_fold.select_row[0]`` to ``u_fold.job[145]``, the fold loop)
   * - hold at FF
     - +1.7 ps
     - +1.1 ps
   * - worst data slew at SS (at most 320 ps)
     - 317.9 ps
     - 335.1 ps, 2 pins over
   * - port skew at SS (at most 46.9 ps)
     - 23.1 ps
     - 37.3 ps (``g_bank[1].u_port.rd_data[1]``)
   * - register clock-pin slew at TT (at most 60 ps)
     - 41.6 ps
     - 48.9 ps
   * - IR drop, VDD and VSS
     - 1.93%, 0.80%
     - 1.11%, 0.92%
   * - power at TT
     - 106.5 mW
     - 107.4 mW
   * - wire
     - 848,805 um
     - 861,318 um
   * - ``core_clk`` insertion at SS, min / mean / max (``make views-clock-report``)
     - 381.8 / 433.7 / 505.4 ps
     - 366.9 / 430.1 / 540.4 ps
   * - spread at SS (aim at most 110 ps)
     - 123.7 ps
     - 173.4 ps
   * - tree buffers, hold buffers
     - 2,956, 3,306
     - 2,907, 4,101

The two pins are the write-data registers of banks 0 and 1 for bit 221.
The repair session counted 4 pins over the limit after its timing repair;
its slew steps (``repair_design`` and the BUFx12f beside each driver still
over) run before ``repair_timing``, and nothing buffers a net that timing
repair pushes over. r37 had 0 pins over at that point. The next attempt is
to run the driver-buffer step again after the timing repair and after the
``res_ready`` window, on the same extraction.

Own checks
----------

::

   PASS utilization  48.2% of the L core area (39040 of 81027 um2, band 40% to 55%)
   PASS chains       16 chains, core_clk chains of 1205 to 1206 flops, 18974 flops in all
   PASS slvt         2.4% SLVT (2520 of 106607 cells, at most 32%)
   PASS layers       MAX_ROUTING_LAYER M7, nothing above M7 (107560 routed nets)
   SCAN SHIFT PASS: 16 chains over 1302 shift cycles
   SCAN SHIFT FAIL: 5 of 16 chains                              (planted bad netlist)
   FOUR STATE FAIL: 10 unknown samples of control outputs
   FOUR STATE FAIL: 10 unknown samples of control outputs       (planted bad netlist)

The four-state simulation fails on this netlist and, in CI, on the placed
netlist of the same synthesis. ``in_ready`` and ``res_valid`` turn unknown
9 ns after ``in_ready`` first rises. A trace of the placed netlist in
Icarus (outside the repository, with the bench's own files) shows the read
pointer bit ``u_ingest.rbin[2]`` unknown from power-up through the reset, so
the first packet is read from an unknown FIFO slot. Its D input is
``AND2(NAND2(QN, c), OR3(QN, p, ...))``: in reset ``c`` is 1 and ``p`` 0, so
D is 0 for either value of the flop, but both inputs of the AND read the
unknown QN and the simulation keeps it unknown. The structure comes from
synthesis merging the pointer's synchronous reset into its count logic. This
was read by hand on one bit and is not proved; the check stays failing and
is listed in ``signoff/pending``.

Not run
-------

ECO1 and ECO2 were not made again on r45, and no ECO or repair was tried on
the slew miss in this run.
