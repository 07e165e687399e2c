r13: clock tree balance and chain ends
=====================================

This run is ``make cts cts-report FLOW_VARIANT=treefix2`` from the placed
database of r10 (its ``3_place.odb`` and ``3_place.sdc``, copied with the
stamps, so synthesis, floorplan and placement did not run again), with the
flow of commit ``4efb579`` on 4 threads. A first run of the same kind,
``FLOW_VARIANT=treefix`` with commit ``962b66a`` on 2 threads, differs only
in how a chain end chooses its leaf, and is given where it decided
something. No stage after the tree was run. Figures are at SS unless
marked, in ps.

Cause
-----

The sign-off of r10 (``signoff.rst``) found three misses on the tree: 108 ps
of port skew at 6 chain-end registers against 46.9 ps, 133 ps of clock slew
at TT on 3 ungated bank-port registers against 60 ps, and 174 ps of skew
at SS, with 5,250 hold buffers at the tree and 1,765 more at global
routing. We timed r10's tree again, branch by branch, on its placement
estimate and on the routed database with its SPEF.

* The builder makes a tree for each of the 111 clock nets and balances the
  gated branches against each other and against the ungated register tree
  with BUFx24 delay buffers, about 26 ps a stage, from its own latency
  estimate. It inserted 78 of them (chains of up to 11), and the branch
  means came out 563 to 673 ps in the placement estimate, and 530 to
  657 ps on the final SPEF. The latest branches were the queue entries, ``u_fold.g_bus[1]``,
  ``u_fold.g_merge[1]`` and the north banks' capture gates, all below one
  delay chain. The lane, with a third of the registers, was the earliest.
* The capture registers of banks 0 to 2 and the row merge registers are
  placed partly in a neighbouring bank channel and in the clock gap, so a
  level net of their gated trees crosses an SRAM. Routed, these nets took
  56 to 102 ps with 170 to 308 ps of slew at the leaf buffers, against
  14.5 ps and 56 ps in the placement estimate:

  ::

     CLK  656.8 wire  3.4 slew  27.8 <- clkbuf_leaf_17_g_bank[0].u_port.capture_clk
     A    597.1 wire 58.1 slew 176.5 <- clkbuf_1_0__f_g_bank[0].u_port.capture_clk
     A    506.6 wire  1.9 slew  16.0 <- clkbuf_0_g_bank[0].u_port.capture_clk

  These lines are from the flow's final SPEF of r10, read at SS in a
  session of our own. Most chains end at the foot of a bank channel, on
  such leaves. Sign-off found the worst, ``u_fold.g_merge[0].word[4]``, at
  663.6 ps against a mean of 555.3 ps. The placement estimate had put the
  same register 6.8 ps after its mean, which is why the tree stage did not
  see the miss.
* ``g_bank[7].u_port.read_done`` and two other ungated bank-port registers
  hang directly on a level net of the ungated tree (``clknet_4_11_0``), a
  net 147 um tall, and not on a leaf.
* ASAP7's Liberty sets no fanout limit, so cluster size was not the cause.
  The clusters (up to 30 sinks within 50 um) kept the clock-pin slew under
  60 ps in the placement estimate at TT everywhere but on the nets above.
* The SRAM clock buffers are fed from the net of their bank's write gate,
  as planned, and were not a cause. Because those nets sit at different
  depths of the delay chains, the SRAMs were clocked 24 to 140 ps ahead of
  the mean register.

Fix
---

The builder's settings are unchanged. ``flow/cts_post.tcl`` now does two
things after the tree and before the SRAM clock buffers and timing repair
(``doc/plan.rst``, clock tree section):

* It balances every branch towards the mean arrival of the ``core_clk``
  registers, in passes: a branch point whose gates are all more than 15 ps
  late is taken off the delay buffer that feeds it, and a gate or register
  tree more than 12 ps early gets a BUFx4f ahead of it. ::

     [INFO FLW-0960] Balance pass 0: 45 branches moved.
     [INFO FLW-0960] Balance pass 1: 18 branches moved.
     [INFO FLW-0960] Balance pass 2: 2 branches moved.
     [INFO FLW-0960] Balance pass 3: 0 branches moved.
     [INFO FLW-0961] Branches balanced to 614.3 ps: 13 delay buffers taken out, 52 BUFx4f put in.

* It moves each ``core_clk`` chain end, and every register left on a trunk
  net, to a leaf of its own branch that is near it, is clocked near the
  mean and has no slow edge above it. The first run weighed only the leaf
  buffer's own input slew and moved 2 chain ends, which left 6 over the
  limit on the global route (worst +105.1 ps). The second weighs the worst
  slew down the path and moved 5. ::

     [INFO FLW-0957] Moved 5 of 15 chain ends to leaves near the mean arrival of 615.7 ps.
     [INFO FLW-0958] Moved 2 registers from trunk nets to leaves.

``flow/clock_report.tcl`` now lists each chain end against the mean and
counts clock pins over 60 ps. With ``PAE_PARASITICS=global_route`` it
global-routes the tree first. On r10's tree that estimate gave 99 ps at
``u_fold.g_merge[0].word[4]``, where the routed sign-off found 108 ps, so
it stands in for routing in the table below.

Results
-------

``make cts-report`` times the tree at SS and FF on placement parasitics.
The last three rows come from the hold and setup repair in the tree stage,
the global-route rows from the same report with
``PAE_PARASITICS=global_route``, run on r10's and r13's ``4_cts.odb``. The
r10 column is its tree as the sign-off timed it, re-timed by today's report.

.. list-table::
   :header-rows: 1

   * - Item
     - r10
     - r13
   * - ``core_clk`` insertion at SS, min / mean / max (placement)
     - 475.6 / 615.3 / 717.3
     - 534.4 / 615.7 / 679.2
   * - ``core_clk`` insertion at FF, min / mean / max (placement)
     - 296.2 / 390.9 / 480.3
     - 337.1 / 390.6 / 445.6
   * - register spread at SS / FF (placement)
     - 241.7 / 184.1
     - 144.8 / 108.5
   * - gated branch means at SS (placement)
     - 563 to 673
     - 604 to 630 (the balance script on r10's tree, in a trial session
       before this run; target 614.3)
   * - SRAM clock pins at SS (placement)
     - 475.6 to 591.4
     - 534.4 to 575.5
   * - worst clock-pin slew at SS / FF (placement)
     - 216.6 / 220.2 (``g_bank[7].u_port.read_done``)
     - 86.9 (bank 2 SRAM) / 82.7 (``read_done``)
   * - worst chain end against the mean at SS (placement)
     - -50.4
     - +21.0
   * - ``core_clk`` insertion at SS, min / mean / max (global route)
     - 486.7 / 639.7 / 773.9
     - 545.7 / 642.7 / 736.0
   * - register spread at SS (global route)
     - 287.2
     - 190.3
   * - chain ends over 46.9 ps at SS (global route)
     - 6, worst +99.0 (``u_fold.g_merge[0].word[4]``)
     - 1, +51.5 (``g_bank[2].u_port.rd_data[1]``)
   * - worst clock-pin slew at SS (global route)
     - 323.4 (``read_done``)
     - 92.9 (``read_done``)
   * - worst clock-pin slew at TT (global route)
     - 327.8 (``read_done``), 7 pins over 60
     - 101.8 (``g_bank[7].u_port.u_write_gate.u_icg``), 12 pins over 60
   * - worst chain end against the mean at TT (global route)
     - +95.2
     - +68.4
   * - tree buffers (delay buffers, BUFx4f steps and SRAM buffers included)
     - 2,971
     - 3,017
   * - hold endpoints before repair
     - 3,896
     - 3,291
   * - hold buffers at the tree
     - 5,250
     - 3,979
   * - worst setup / hold after repair at the tree
     - -68.1 / -20.7
     - -65.7 / -23.8

The sign-off of r10 measured 108.3 ps of port skew, 133 ps of slew at TT
and 174 ps of skew at SS on the routed design. Our global-route estimate of
the same tree gave 99.0 ps on the same register, so it tracks routing well
enough to judge the fix, but the r13 figures are not sign-off figures.

Not run or not checked
----------------------

* Global routing with repair, detailed routing and sign-off were not run,
  so the routed port skew, slew and skew of this tree are not measured.
  The global-route column is our own estimate, at SS only.
* The port-skew miss is not closed. One chain end (chain 5,
  ``g_bank[2].u_port.rd_data[1]``) is still 51.5 ps after the mean on the
  global route, and chain 8 is at 45.2 ps. Every leaf of the bank 1 and 2
  capture gates lies below a level net that crosses an SRAM, so no leaf of
  their own branch is clean. The next step is at stitching: end each chain
  on a flop near its clock gate rather than at the foot of a bank channel,
  or give those level nets a buffer on each side of the SRAM.
* The clock-slew miss at TT is not closed either. On the global route at
  TT, 12 clock pins are over 60 ps (7 for r10), although the worst fell
  from 327.8 to 101.8 ps::

     101.8  g_bank[7].u_port.u_write_gate.u_icg/CLK
      98.5  u_fold.g_merge[0].word[4]$_DFF_P_/CLK
      90.1  g_bank[7].u_port.read_done$_DFF_P_/CLK
      86.7  u_fold.g_bus[0].data[188]$_DFF_P_/CLK
      79.4  g_bank[4].u_port.rd_data[47]$_DFF_P_/CLK

  Two of them are chain ends that the new step moved, and the leaf that
  took ``u_fold.g_bus[0].data[188]`` slowed its own registers too
  (``data[235]``, ``data[229]``, ``data[248]`` at 77 to 78 ps). A moved
  register may lie up to tens of microns from its new leaf, since the cost
  counts only 1 ps a micron. The next run should bound that distance, or
  give a moved register a BUFx4f of its own beside it, and the ICG clock
  pins of banks 6 and 7 need their nets looked at.
* Hold buffers fell by a quarter, not more. Most of the rest are on scan-in
  pins and on the queue and fold copy registers, and their count after
  global routing was not measured.
* Setup after the tree still fails only at ``u_output.u_pin_gate`` (the
  ``res_ready`` path, which needs an RTL change), and hold repair leaves
  ``u_output.res_valid`` short, as in r10.
