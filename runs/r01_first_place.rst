r01: first placement of the full design
=======================================

This run took the RTL with one lane (``LANES`` = 1) through flat synthesis,
the scan swap, the L floorplan, the SRAM banks, the pins, the power grid,
global placement with chain stitching and spare gates, and detailed
placement. It was started with ``make place place-report`` on 8 threads and
took 22 minutes to the placed database.

Outline
-------

The outline is derived from the synthesized cell area. Scan replacement is
counted in, because every plain flop becomes an SDFH flop (0.3645 um2 in
place of 0.2916 um2).

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - Item
     - Value
   * - Logic cells after synthesis
     - 115,286
   * - Cell area after synthesis
     - 14,173 um2
   * - Scan swap, 18,932 flops at 0.0729 um2
     - 1,380 um2
   * - SRAMs, 16 at 16.72 x 84 um
     - 22,472 um2
   * - L area at 46% (cells and SRAMs over 0.46)
     - 82,663 um2
   * - Bounding box (L area over 0.82)
     - 100,809 um2

The box keeps the plan's aspect ratio of about 1.28 and is snapped so that
rows and the M4 tracks of the SRAM pins line up at both edges:

- The die is 358.722 um wide (6,643 sites) and 280.8 um high (130 times
  2.16 um, the common multiple of the 0.27 um row and the 0.048 um M4 pitch).
- The notch corner is at (215.244, 154.44) um, which leaves the notch 40.0%
  of the width and 45.0% of the height.
- The L is 82,599 um2, so the starting utilization is 46.1%.
- The core is inset by 2.16 um on every edge.

We use a real polygon die (``initialize_floorplan -die_area`` with six
vertices). OpenROAD builds rows only inside the L, tapcell and pdngen
follow it, and the notch needs no blockage.

Bank channel
------------

Each bank port holds 192 um2 of cells after the scan swap. The SRAM inputs
need room for about five hold buffers each at the fast corner, which is
276 inputs a bank at 0.073 um2 a buffer, or about 100 um2. At 40% of the
channel rows this gives 292 / (0.4 x 84) = 8.7 um of rows, and with the
1.08 um row halo on both sides a channel of 10.8 um. The clock gap between
banks 1 and 2 is 16.2 um. The north row then takes 177 um of the 211 um
west arm.

Results
-------

Timing is taken at the slow corner from the placed database, with ideal
clocks, the SDC's uncertainty, 5% OCV and 10% on the SRAM, and without any
setup repair (the flow repairs setup only after the clock tree).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - core_clk WNS / TNS
     - -56.7 ps / -6,733 ps, 213 endpoints
   * - fab_clk WNS
     - +162.1 ps
   * - Global route overflow
     - 0 (12.5% of resources used, M2 23%)
   * - Logic cells placed
     - 102,877, no SLVT
   * - Utilization
     - 47.8% of the L core
   * - Chains
     - 15 core_clk chains of 1,202 to 1,203 flops, fab_clk chain of 892

The failing endpoints fall into these groups:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - From, to
     - Cause
   * - 95
     - res_ready, u_output
     - The port feeds the load enable of the 96 output registers through
       five gates, after 690 ps of input delay.
   * - 68
     - u_fold, u_fold
     - The fold loop, 15 gate levels after a select register.
   * - 37
     - g_bank[5], u_fold
     - Capture registers of bank 5 to fold. Not examined further, since
       r02 with the same floorplan had none.
   * - 13
     - others
     - Counters in u_regs, the hash, the lane.

.. image:: r01_place.png
   :width: 600

The picture marks the flops of each unit (flat synthesis leaves the
combinational cells unnamed). Ingest sits at the west end by the fabric
pins, fold (cyan) between the rows, the bank ports (magenta) in their
channels, the lane (dark green) across the middle and under the notch, and
the output stage at the inner corner.

What was not checked
--------------------

- Hold, the clock tree and routing were not run.
- ``scripts/check_targets.tcl`` passed every target but one: it expects
  ``fab_clk`` on the south edge, while the flow places it on the west edge
  beside the ingest, as the plan's floorplan asks.
