r05: setup repair on the placed database
========================================

The flow repairs setup only after the clock tree, so r04 left open how much
of its -83.6 ps is logic depth that sizing and Vt cannot fix. We ran the
stock ORFS step ``do-3_6_place_repair_timing`` once on the r04 database, with
both corners, ideal clocks and the same cell bars. It is not part of the
flow, and its database is not used further.

.. code-block:: text

   Iter | Removed | Resized | Inserted | ... |    WNS   |   StTNS    |   EnTNS    | Viol
      0*|       0 |       0 |        0 | ... |  -83.621 |    -4018.6 |    -1826.1 |   82
   final|       3 |      98 |        1 | ... |   -5.747 |    -1385.7 |       -5.7 |    1
   [INFO RSZ-0051] Resized 98 instances: 20 up, 0 up match, 0 down, 78 VT

.. list-table::
   :header-rows: 1

   * - Item
     - r04
     - r05
   * - core_clk WNS / TNS
     - -83.6 / -1,826 ps
     - -5.7 / -5.7 ps
   * - Failing endpoints
     - 82
     - 1 (``u_fold.slot_point[0][93]``)
   * - Cells moved to a faster Vt
     - none
     - 78

We conclude that at placement the misses are within reach of sizing and
Vt swaps on fewer than a hundred cells. The SLVT share of r05 was not
measured, but it is at most 78 cells more than r04's single cell, far below
the 32% limit. The fold loop still ends without the
60 ps kept for the replace-threshold change, so the fold loop needs that
margin from the RTL. Clock skew and routed wires are not in these figures.

The step went on to hold repair, which we stopped. With ideal clocks it
found 2,043 hold misses at the fast corner, the worst -13.1 ps at
``g_bank[4].u_port.u_high.u_macro/wd_in[54]``. These are the SRAM's 50 ps
hold, which the plan meets by clocking the SRAMs early, and they say nothing
until the tree is built.
