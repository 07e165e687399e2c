=================
Integration notes
=================

``pae_slice`` is a hard block for the SoC top. The SoC has eight copies, one
for each eighth of the voxel map, told apart by the ``SLICE_ID`` register.
Each copy is an L-shaped macro whose north-east notch is left for the ICP
accumulator. The block takes packets from the fabric on ``fab_clk`` and
returns residual records to the accumulator on ``core_clk``. The ports,
packets and registers are given in the interface document, and the outline and
pin placement in the plan.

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
relation between them. Both enter on the south edge, ``core_clk`` in the gap
in the middle of the south bank row and ``fab_clk`` near the west end. The
block has its own trees, so the SoC delivers each clock to its pin only.

Resets
======

``core_rst_n`` and ``fab_rst_n`` are active low and can be asserted at any
time, without reference to either clock. Each can be used alone. The SoC must
hold each reset for at least the minimum length given in the ingest document,
counted in cycles of both clocks, with both clocks running. After a core
reset the block clears its map before ``in_ready`` rises, which takes
about 260 core cycles.
In test mode the reset synchronizers pass the port resets straight through,
so the tester drives them.

Port timing
===========

Every port delay counts from the mean arrival of its clock at the block's
registers, so the SoC need not add the block's insertion delay. The same
figures hold in both modes.

.. list-table::
   :header-rows: 1
   :widths: 22 18 40

   * - Ports
     - Clock
     - Budget
   * - ``in_valid``, ``in_data``, ``fab_rst_n``, ``scan_in[15]``
     - ``fab_clk``
     - input delay 0 to 690 ps
   * - ``in_ready``, ``scan_out[15]``
     - ``fab_clk``
     - output delay 0 to 330 ps
   * - ``res_ready``, ``core_rst_n``, ``test_mode``, ``scan_en``,
       ``scan_in[14:0]``
     - ``core_clk``
     - input delay 0 to 690 ps
   * - ``res_valid``, ``res_data``, ``scan_out[14:0]``
     - ``core_clk``
     - output delay 0 to 330 ps

The block was closed with a ``BUFx4_ASAP7_75t_R`` driving each input and a
10 fF load on each output. Every data input goes straight to a register near
its pin and every output comes straight from one, so the SoC sees no path
through the block. The resets go to the reset synchronizers, whose
asynchronous pins are bounded at one ``core_clk`` period from the port.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 40 40

   * - Ports
     - Edge
   * - ``in_valid``, ``in_ready``, ``in_data``
     - west, between the two bank rows
   * - ``res_valid``, ``res_ready``, ``res_data``
     - both inner edges of the notch, near the inner corner
   * - ``core_clk``, ``fab_clk``, ``core_rst_n``, ``fab_rst_n``
     - south
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - south, under the lanes

The pin order is delivered with the LEF.

Views
=====

The hand-off holds these views of the base design and of each ECO revision.
The Makefile builds them from the final database of each. The flow's clock
tree, routing and final stages are not written yet, so no view exists so far.

.. list-table::
   :header-rows: 1
   :widths: 22 50

   * - View
     - Contents
   * - GDS
     - the full layout
   * - LEF
     - the L outline, pins and blockages up to M8
   * - Liberty
     - one file for each corner (SS, TT, FF), written in a session with that
       corner alone and from an SDC without a driving cell, so the arcs do
       not count the SoC's own driver
   * - netlist
     - the final Verilog netlist with scan
   * - SPEF
     - one file for each corner
   * - SDC
     - one file for each mode (``func``, ``shift``)

The ECO revisions keep the outline, pins, macros, power grid and clock tree
of the base, so their LEF matches the base and only the Liberty, netlist,
SPEF and GDS change.

Scan
====

The block has 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``. Chains
0 to 14 hold the ``core_clk`` flops and chain 15 the ``fab_clk`` flops, and
the chains are balanced within 10%. For test, ``test_mode`` is held at 1.
``scan_en`` selects shift, in which both clocks run at 100 MHz, and also
opens every clock gate. In functional operation the SoC ties ``test_mode``
and ``scan_en`` to 0. The chain lengths are reported by the flow's target check, whose
runs are recorded in runs/.

Power
=====

The block's supply pins are on M8, above an M7 and M8 strap grid. Signals use
M1 to M7 only, and M8 carries nothing but the block's supply. At TT each of
the 16 SRAMs takes 1.5 mW, 24 mW in all, and we estimate the logic at 40 to
60 mW. The power measured with the workload run's activity will be recorded in
runs/.

The static IR drop limit is 3% of each rail, and the drop of the SoC's grid
and the block's own grid add. The limit is therefore shared between the
levels. The block's own drop is measured at sign-off and will be recorded in runs/.
The SoC's grid up to the block's M8 pins may take the rest.

The fabric
==========

* It offers packets on ``in_valid`` and ``in_data`` and may withdraw or change
  them in any cycle without a transfer.
* It can send one packet every ``fab_clk`` cycle. Fold runs faster than that,
  so ``in_ready`` falls mostly when the lanes, the output or a barrier hold the
  stream.
* It can broadcast points to every slice, since each slice drops points whose
  hash belongs to another slice. A write of ``SLICE_ID`` must reach one slice
  only, because each slice needs its own value.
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
* It takes a record at every rising edge at which ``res_valid`` is high.
  ``res_ready`` is sampled one cycle ahead, so after the accumulator drops
  it, one more record can still arrive.
* It matches residual records to points by their tag, because records leave
  in completion order.
* It tells read responses (kind 1) from residuals (kind 0) by bits [95:94].
