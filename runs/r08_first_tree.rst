r08: first clock tree, on the netlist before freeze
===================================================

This run is ``make gds FLOW_VARIANT=base`` from the placed database of r07
(same RTL), with the flow of commit ``afed911``: the tree built without
repair, then the SRAM clock buffers, the SDC read again with the tree
built, and setup and hold repair, on 8 threads (6 for global routing). It
was stopped during the repair of global routing once r09 had taken its
findings in. Figures at SS unless marked.

Tree
----

The tree builder makes one H-tree for each of 111 clock nets: ``core_clk``
with its 40 first-level clock gates, the gates nested in the lane, and
``fab_clk``. It then balances latency with delay buffers ahead of the
shorter branches (81 in the first try, all BUFx24). With the platform's
clock wire estimate of 51 ohm/um the placement estimate gave 491 to 747 ps
of insertion and 256 ps of skew. Clock nets are routed on M4 to M7, so we
estimate them at M5's resistance in the tree stage, which gave 458 to 637 ps
and 179 ps.

Three faults came out of this stage:

* The first SRAM clock buffer was fed from the tree level above the
  bank port's ungated leaves. That node lies far from the bank, the buffer
  took 112 ps, and the SRAMs were clocked 160 ps late at FF (hold -161 ps
  at ``wd_in``). Review row D7.
* With ``scan_en`` free, as in placement, the functional clocks timed false
  ``core_clk`` to ``fab_clk`` paths through it at -3,086 ps. The flow now
  keeps it at 0 after the tree. Scan-in pins are timed in either case.
* The port resets missed their one-period bound by 523 ps after repair,
  since their input delay counted from the mean clock arrival (row D6).

Repair
------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Setup endpoints failing before and after repair
     - 235, 20 (the reset ports)
   * - Hold endpoints failing before repair
     - 12,440
   * - Hold buffers
     - 15,429 (649 s)
   * - Hold misses left, by pin (FF, placement parasitics)
     - 2,048 ``wd_in``, 2,109 SI, 30 ``addr_in``, 20 D

A tree without the SRAM hook and without repair showed 4,480 scan-in and 935
data hold misses at FF, most of the scan-in ones within 40 ps. The chains
were stitched by location across the branches of different clock gates,
whose arrivals differ by up to about 100 ps (row D8).

Global routing then had no overflow, 15.2% of the routing resources used,
and 1,050,370 um of wire. Detailed routing was not reached.
