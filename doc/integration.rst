=================
Integration notes
=================

``pae_slice`` is a hard block for the SoC top. The SoC has eight copies, one
for each eighth of the voxel map, told apart by the ``SLICE_ID`` register.
Each copy is an L-shaped macro whose north-east notch is left for the ICP
accumulator. The block takes packets from the fabric on ``fab_clk`` and
returns residual records to the accumulator on ``core_clk``. The ports,
packets and registers are given in the interface document, and the outline
in the plan.

Each figure below names the run that measured it. Run r47 is the current
base design, on the registers that clear the map once after a core reset,
laid out from an empty build folder (r46) and trimmed again (r47), and
signed off with the committed views of ``views/``. Revision 2 is run
r48, made on r47, and revision 3 run r49, made on r48, each signed off
with its committed views. Run r37 is release 1.1's base, on the same clock
tree settings, built stage by stage from r33's tree (r35's routes, r37's
repair stage and trim). Run r29 is release 1.0's base, built by ``make signoff-base`` from a clean
checkout; its layout,
views and sign-off figures equal those of run r22, which was made stage by
stage (r18's layout, r20's repair stage and r22's threshold-voltage trim).
Run r10 had the frozen RTL before the
registered ``res_ready``, so its port arcs for ``res_ready`` and
``res_valid`` are not the base design's. In release 1.0, revision 2 was run
r23, built again by ``make signoff-eco1`` in run r30 with equal views, and
revision 3 was run r28, built again by ``make signoff-eco2`` in run r31
with equal views.

Outline and pins
================

The bounding box is 361.206 x 282.96 um. The notch runs from the inner corner
at (216.702, 155.52) um to the north-east corner, so it is 144.504 x
127.44 um. Every pin is 0.2 um deep, on a track of its layer, and touches
the edge. The figures are those of ``views/pae_slice_pins.csv`` and the
LEF, which ``scripts/pin_order.tcl`` and ``make views`` write from the final
database of run r22; revisions 2 and 3 keep them.

.. list-table::
   :header-rows: 1
   :widths: 16 12 40 30

   * - Edge
     - Layer
     - Pins in order
     - Span (um)
   * - west
     - M4
     - ``in_data[0]`` to ``[47]``, ``in_valid``, ``in_ready``,
       ``in_data[48]`` to ``[95]``, upwards
     - y = 88.716 to 194.268
   * - south
     - M5
     - ``fab_clk``, ``core_clk``, then ``core_rst_n``, ``fab_rst_n``,
       ``test_mode``, ``scan_en`` and ``scan_in[i]``, ``scan_out[i]`` for
       i = 0 to 15, eastwards
     - x = 24.3, 98.844, then 199.692 to 354.828
   * - notch, facing east
     - M4
     - ``res_valid``, ``res_data[0]`` to ``[47]``, upwards from the inner
       corner
     - x = 216.702, y = 157.788 to 185.436
   * - notch, facing north
     - M5
     - ``res_ready``, ``res_data[48]`` to ``[95]``, eastwards from the
       inner corner
     - y = 155.52, x = 218.988 to 246.636

The residual pins are 0.576 um apart, so each notch edge carries its 49 pins
within 30 um of the inner corner. The accumulator sees the lower
half of the record on its west side and the upper half with ``res_ready`` on
its south side, both starting at the corner. ``core_clk`` enters in the gap
of the south bank row and ``fab_clk`` below the channel of bank 0.

``views/pae_slice_pins.csv`` gives the edge, the order along it, the layer
and the position of every pin. The order runs with the coordinate on every
edge, so on both notch edges it counts outward from the inner corner. The
file is written by ``scripts/pin_order.tcl`` from the final database
(``make pin-order``), and its first line, starting with ``#``, names the
script.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 18 14 16 16

   * - Clock
     - func period
     - shift period
     - Setup uncertainty
     - Hold uncertainty
   * - ``core_clk``
     - 0.9375 ns
     - 10 ns
     - 28 ps
     - 8 ps
   * - ``fab_clk``
     - 1.25 ns
     - 10 ns
     - 25 ps
     - 8 ps

The two clocks are asynchronous to each other, and the block needs no phase
relation between them. Either clock may run at its functional period or
slower, at any ratio and phase to the other. The block has its own trees, so the SoC delivers each
clock to its pin only.

The insertion delay from each clock pin to the block's registers is
given below for the current base (run r47) and for release 1.1's base
(run r37), with an ideal edge at the pin and without derate, from the
flow's clock report on the extracted layout under the views' constraints
(``make views-clock-report``). The SRAMs' clock pins are among the earliest
sinks.

.. list-table:: Insertion delay, r47 (release 1.1's base r37 in brackets)
   :header-rows: 1
   :widths: 16 10 14 14 14

   * - Clock
     - Corner
     - Minimum
     - Mean
     - Maximum
   * - ``core_clk``
     - SS
     - 387.0 ps (381.8)
     - 431.4 ps (433.7)
     - 526.5 ps (505.4)
   * - ``core_clk``
     - FF
     - 272.9 ps (268.9)
     - 311.4 ps (310.8)
     - 404.1 ps (383.4)
   * - ``fab_clk``
     - SS
     - 134.0 ps (129.5)
     - 153.6 ps (150.7)
     - 162.3 ps (158.3)
   * - ``fab_clk``
     - FF
     - 102.1 ps (98.2)
     - 114.3 ps (111.8)
     - 121.6 ps (117.8)

Every clock gate of the block stands at the centre of its loads and is an
SLVT ICGx3, and the tree is built from SLVT buffers. r47 is a new layout of
the base with the same tree settings as r37, so its ``core_clk`` means equal
r37's within 2 ps, but its latest ``core_clk`` registers are 21 ps later at
SS and ``fab_clk`` comes about 3 ps later. r47 differs from r46 by one leaf
buffer of bank 2's read-port tree, taken from SLVT to RVT by the trim.
The pins, the outline and the LEF are those of release 1.0. The revisions
keep r47's tree, and their reports read within 2 ps of it: revision 2
(r48) 387.3 / 432.4 / 526.9 ps at SS and 273.2 / 312.3 / 404.6 ps at FF
(minimum / mean / maximum), revision 3 (r49) 387.4 / 432.9 / 527.6 ps
and 273.2 / 312.5 / 405.0 ps.

The port budgets below count from the block's mean arrival. The top must
therefore deliver each clock to the block's pin earlier than to its own
registers on the same interface by the block's mean insertion delay, so that
the registers on both sides of the port are clocked together. For
``core_clk`` this is about 431 ps at SS and 311 ps at FF on the current
base (r47; 434 and 311 ps on r37), a ratio of 0.72; release 1.0's base needed 533 and 348 ps. A
top balanced at one corner keeps the budgets at the other only if its own
tree scales alike, so both corners must be checked.

OpenROAD's clock tree builder takes the ``max_clock_tree_path`` arc of the
Liberty view as the macro's insertion delay, unless it is run with
``-no_insertion_delay``. That arc is the latest register: 526.5 ps at SS on
the current base (r47), 95 ps later than the mean (r37: 505.4 ps, 72 ps
later; release 1.0's base r29: 641.1 ps, 108 ps later). A top built that
way clocks its own registers about 95 ps late against the block's, which its port timing must absorb, or
the block's pin must be balanced to the mean by hand.

Resets
======

``core_rst_n`` and ``fab_rst_n`` are active low and can be asserted at any
time, without reference to either clock. Each can be used alone. The SoC
must hold each reset for at least the minimum length given in the ingest
document (section Minimum lengths), counted in cycles of both clocks, with
both clocks running. A power-up reset must assert both ports together, for
the power-up minimum of that table.

* ``in_ready`` falls within three ``fab_clk`` cycles of either reset, and no
  port takes a transfer while the logic behind it is in reset.
* After a core reset the block clears its map before ``in_ready`` rises,
  which takes about 260 ``core_clk`` cycles.
* A fab reset alone keeps the map, configuration and counters. A core reset
  returns them to their reset values.
* In test mode the reset synchronizers pass the port resets straight
  through, so the tester drives them.

The resets have no input delay. Their paths to the synchronizers are bounded
at one ``core_clk`` period from the port.

Port timing
===========

Every port delay counts from the mean arrival of its clock at the block's
registers. The same figures hold in both modes.

.. list-table::
   :header-rows: 1
   :widths: 22 18 40

   * - Ports
     - Clock
     - Budget
   * - ``in_valid``, ``in_data``, ``scan_in[15]``
     - ``fab_clk``
     - input delay 0 to 690 ps
   * - ``in_ready``, ``scan_out[15]``
     - ``fab_clk``
     - output delay 0 to 330 ps
   * - ``res_ready``, ``test_mode``, ``scan_in[14:0]``
     - ``core_clk``
     - input delay 0 to 690 ps
   * - ``scan_en``
     - both
     - input delay 0 to 690 ps
   * - ``res_valid``, ``res_data``, ``scan_out[14:0]``
     - ``core_clk``
     - output delay 0 to 330 ps

The block was closed with a ``BUFx4_ASAP7_75t_R`` driving each input and a
10 fF load on each output. Every data input goes straight to a register near
its pin and every output comes from a register, so there is no path through
the block.

The residual port has a ready latency of one cycle, because ``res_ready``
feeds only a register at its pin (interface document, section Handshakes).
Every rising edge of ``core_clk`` at which ``res_valid`` is high is a
transfer. After the accumulator drops ``res_ready``, one more record can
arrive in the next cycle, and the accumulator must take it. The r10 database
still has the earlier handshake, in which ``res_ready`` reached the output
pin gate directly, so its views are not those of the base design.

The Liberty views give the arcs at the pins, relative to an ideal edge at
the block's clock pin, so they contain the insertion delay. The tables
below are generated from the committed views of the base (run r47) and of
revisions 2 (run r48) and 3 (run r49) by ``make port-arcs``; each range
spans the bits of a port and its rise and fall arcs, and the outputs are
taken at 10 fF. The clock pins' rows are the views' insertion-delay arcs,
which include the rise and fall of the clock at the pin. A setup arc below
zero means that the data may arrive after the clock edge at the pin.

.. include:: port_arcs.rst

None of these arcs passes through an SRAM, so none rests on the SRAM's
typical-only view.

Views
=====

``make views FLOW_VARIANT=base`` (or ``eco1``, ``eco2``) writes the views of
that revision's final database into ``build/views/VARIANT``. It reads the
database as it stands and does not run the flow.

.. list-table::
   :header-rows: 1
   :widths: 26 50 12

   * - File
     - Contents
     - Size, r29
   * - ``pae_slice.gds``
     - the full layout
     - 157.6 MB
   * - ``pae_slice.lef``
     - abstract with pins and obstructions
     - 38.9 kB
   * - ``pae_slice_SS.lib``, ``pae_slice_FF.lib``
     - timing model of the functional mode, one for each corner
     - 183.0 kB, 182.5 kB
   * - ``pae_slice.v``
     - final netlist with scan, without taps, fill and decap
     - 15.1 MB
   * - ``pae_slice_SS.spef``, ``pae_slice_FF.spef``
     - extracted parasitics
     - 174.8 MB each
   * - ``pae_slice_func.sdc``, ``pae_slice_shift.sdc``
     - the block's constraints of each mode, flat
     - 207 kB, 206 kB
   * - ``pae_slice_pins.csv``
     - pin order
     - 11.1 kB

The LEF, both Liberty files and the pin order of the base design are
committed under ``views/``, and sign-off checks that they equal a fresh
build. The Liberty files committed now are those of run r47, the current
base; its LEF and pin order equal release 1.0's byte for byte, since the pins and the outline did not change. Release 1.0's copies
were those of run r22, r18's routed base
after the repair stage (r20) and the threshold-voltage trim (r22). Neither
changed the pins or the outline of r18, so the LEF and pin order are
r18's; the trim moved the ``res_ready`` and ``res_valid`` arcs of the
Liberty by a few ps. Run r29 built the base again from a clean checkout,
and sign-off's ``rebuilt`` check found its LEF, Liberty and pin order equal
to the committed copies.

* LEF. ``SIZE`` is the bounding box, because the kit's technology LEF defines
  no OVERLAP layer for a rectilinear outline. The obstructions cover the L
  only, on every layer from the wells to the pad layer, and leave the notch
  free for the accumulator and the top's wires. A tool that judges overlap
  by ``SIZE`` sees the notch as taken, so the accumulator is placed there
  as a fixed instance. The signal pins are on M4 and M5 and the supply pins
  (``VDD``, ``VSS``) on M8.
* Liberty. Each corner is written by ``write_timing_model`` in a session of
  its own with only that corner's libraries loaded, since with both corners
  loaded the FF view takes the SS clock to output. The constraints are the
  functional SDC without ``set_driving_cell``, which would count the driver
  into every arc, and without the global 5% derate, which the top applies to
  these arcs as to any cell. The SRAM's 10% derate stays. ``test_mode``,
  ``scan_en`` and ``scan_in`` are held at 0, so they have no arcs, and shift
  mode must be timed flat. The supplies are ``pg_pin`` groups, with
  ``VDD`` at 0.63 V at SS and 0.77 V at FF. The model's area (38,523 um2)
  is that of the cells and SRAMs, not of the outline.
* SPEF. The kit gives one extraction rule set, at nominal RC, so the two
  files hold the same extraction and the corners differ only in their cell
  libraries. No spread of wire RC between the corners is modelled. A flat
  run reads the file of its corner with ``read_spef -path`` and the block's
  instance name.
* SDC. Each mode is written by OpenSTA's ``write_sdc`` from the project's
  constraints on the extracted layout at SS, so it stands without the
  project's scripts. The port budgets refer by name to the register nearest
  the mean clock arrival, so the file belongs to its own revision's netlist.
  Read with the views' netlist and SS extraction, r10's files gave the
  slacks of its sign-off.

``make views`` ends with a check that reads the LEF and both Liberty files
back. It fails unless all three have the same signal pins and every clock to
output at FF is below 90% of the one at SS. In r10 the FF view read 0.52
to 0.72 of SS over the load table, and a view written with both corners
loaded read 0.80 to 1.01 of SS and failed. In r29 the ``core_clk`` clock to
output spans 389.0 to 592.2 ps at FF against 615.3 to 931.0 ps at SS, and
the check passes.

Scan
====

The block has 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``. Chains
0 to 14 hold the ``core_clk`` flops and chain 15 the ``fab_clk`` flops, and
the chains are balanced within 10%. For test, ``test_mode`` is held at 1.
``scan_en`` selects shift, in which both clocks run at 100 MHz, and also
opens every clock gate. In functional operation the SoC ties ``test_mode``
and ``scan_en`` to 0. The chain lengths are reported by the flow's target
check, whose runs are recorded in runs/.

Power
=====

The block's supply pins are on M8, above an M7 and M8 strap grid. Signals
use M1 to M7 only, and M8 carries nothing but the block's supply. The r29
sign-off took 103.8 mW on the workload run at TT, of which 72.1 mW in the
SRAMs, as r18's (r10: 103.6 mW).

The static IR drop limit is 3% of each rail, and the drops of the SoC's grid
and of the block's own grid add. In the r10 sign-off the block's own grid
dropped 1.18% (8.3 mV), and in the r29 sign-off 1.42% (9.9 mV) on VDD and
0.75% (5.2 mV) on VSS, as in r18's, with every M8 supply pin held at the
rail. The SoC's grid up to the block's M8 pins may therefore take 1.5%, and
it must reach every M8 strap of both rails. These drops are estimates,
because each SRAM counts in them with the fixed 1.5 mW that the
specification gives for static IR, not with a characterized figure.

Revisions
=========

Three revisions are delivered. The base tapes out. Revisions 2 and 3 are
ECOs on the routed database, and their views are built from their own final
databases (``FLOW_VARIANT`` ``eco1`` and ``eco2``).

.. list-table::
   :header-rows: 1
   :widths: 14 18 48

   * - Revision
     - ``IDENT``
     - Change seen at the ports
   * - 1, base
     - 0x50AE_0101
     - ``REPLACE_THRESHOLD`` (0x06) and ``MISS_DROPS`` (0x16) read 0
   * - 2, ECO1
     - 0x50AE_0201
     - replace threshold at 0x06: a folding point that misses also replaces
       an entry whose count is below it
   * - 3, ECO2
     - 0x50AE_0301
     - revision 2 with the dropped-point flag and 16-bit saturating count at
       0x16

With ``REPLACE_THRESHOLD`` at 0 or 1, revisions 2 and 3 give the base
design's records, map and counters, and differ only in the reads of
``IDENT``, 0x06 and 0x16. The interface document gives both revisions in
full.

The ECOs keep the outline, pins, macros, power grid and clock tree, so the
LEF and the pin order are those of the base. The netlist, SPEF, GDS and
Liberty views change. The new flops sit in fold and regs on ungated
``core_clk`` leaves, away from the port registers, so the port arcs move
only with the route. The views of revision 2 (run r48) are committed under
``views/eco1`` and those of revision 3 (run r49) under ``views/eco2``:
their LEF and pin order equal the base's, and their Liberty differs from
the base's in the cell area and in port arcs and pin capacitances that each
revision's route moved. The ends of a port's range in the tables above
move by at most 15.4 ps at SS and 8.1 ps at FF in revision 2 (the clock to
output of ``res_data``) and by at most 4.4 ps at SS and FF in revision 3
(the clock to output of ``scan_out``), since each revision's ECO route lays
every net again.

The fabric
==========

* It offers packets on ``in_valid`` and ``in_data`` and may withdraw or
  change them in any cycle without a transfer.
* It can send one packet every ``fab_clk`` cycle. Fold runs faster than
  that, so ``in_ready`` falls mostly when the lanes, the output or a barrier
  hold the stream.
* It can broadcast points to every slice, since each slice drops points
  whose hash belongs to another slice. A write of ``SLICE_ID`` must reach one
  slice only, because each slice needs its own value.
* It sets ``VOXEL_SHIFT`` and ``SLICE_ID`` after a core reset and before the
  first points. Each of these writes clears the map.
* It chooses the point tags. The block returns them unchanged and does not
  check them.

The ICP accumulator
===================

* It can hold ``res_ready`` low for any time. No record is lost, but the
  fabric port stalls and configuration writes and reads wait behind the
  records ahead of them.
* It can receive one record every ``core_clk`` cycle.
* It takes a record at every rising edge at which ``res_valid`` is high,
  including the one that can follow the cycle in which it dropped
  ``res_ready``.
* It matches residual records to points by their tag, because records leave
  in completion order.
* It tells read responses (kind 1) from residuals (kind 0) by bits [95:94].
