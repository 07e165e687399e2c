r12: the solver lane fenced into the east arm
=============================================

The plan puts the lanes in the arm under the notch, but r10 and r11 pack
the lane into the band between the bank rows and leave most of the arm
empty. This run tried to hold the lane in the arm with a region, on r11's
outline, as ``make place FLOW_VARIANT=eastlane`` on 3 threads with
commits ``66f15fc`` to ``58d8350``. Synthesis is r10's, copied as in r11.
The region was taken out again in ``5f0e773``, so the branch builds r11.

A hook before global placement (``flow/lane_region.tcl``, sourced as
``PRE_GLOBAL_PLACE_SKIP_IO_TCL``) found the lane by query. Flat synthesis
names only the lane's registers (``g_lane[0]``), so a gate joined the lane
once every load of its output was a lane cell. The region was the arm from
the notch's inner edge to the east core edge, inclusive, so that other
cells might also enter it.

::

   [INFO FLW-0951] Lane region of 144.5 x 151.2 um holds 66507 cells (7011 named), 8557 um2, 39% of it.

Three attempts failed before the placement was judged:

* The global placer counted the notch's placement blockage, which lies
  outside the region, against it: ``[ERROR GPL-0301] Utilization 230.107 %
  exceeds 100%.``
* With the region run on through the notch, 577 lane cells were left in
  the notch, out of the detailed placer's reach:
  ``[ERROR DPL-0017] cannot place instance
  g_lane\[0\].u_lane.u_gate.quotient\[14\]$_SDFF_PP0_.``
* With the blockage deleted (its system flag cleared first, ODB-1112),
  global placement passed at 42.3% in the region. The detailed placer then
  failed on 1,807 repair buffers, which join no group and may not stand
  inside a region. With those inside the region added to its group before
  legalization (a trial in the supply hook, rerunning only the detailed
  placement step, and not committed), 176 buffers that the repair had put in the notch still
  failed (DPL-0036).

.. list-table:: Global placement, the same netlist
   :header-rows: 1

   * - Item
     - r10
     - r11
     - r12
   * - Placed wire length (HPWL at the end of global placement)
     - 542,286 um
     - 542,828 um
     - 820,506 um
   * - Nets between the lane and the rest, their HPWL
     - not measured
     - 5,615, 67,703 um
     - 8,803, 266,621 um
   * - Repair at placement (slew and capacitance)
     - 947 buffers in 30 nets
     - 952 buffers in 32 nets
     - 1,236 buffers in 211 nets
   * - Detailed placement
     - legal
     - legal
     - failed on 176 buffers

No ``place-report`` could run, so r12 has no congestion or setup figures.
The HPWL of the nets by class was taken from the global placement
databases, with cell origins as pin positions.

The picture, taken after repair at placement, shows the cause. The lane fills the arm, but the gates that it
shares with fold and the output stage are not members, and the fence keeps
them out. They pile up in a wall along the region's west edge, and the
nets between the lane and the rest quadruple. The wire of the whole block
grows by half, which would cost far more routing than the arm saves.

.. image:: r12_place.png

A lane in the arm needs its interface to move with it (the lane queue,
the record merge of the output stage and the gates that they share), or a
soft pull instead of a fence. Neither was tried here.
