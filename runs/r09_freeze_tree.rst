r09: clock tree on the frozen RTL
=================================

This run is ``make cts cts-report FLOW_VARIANT=freeze`` from synthesis, with
the RTL of commit ``e5a4a78`` (the freeze) and the flow of that commit, on 8
threads. Against r08 it has the preset reset handshake, the port resets
without input delay, the SRAM clock buffers fed from each bank's write-gate
clock, and chains that keep each clock branch's flops together. It was then
routed as a fallback while r10 ran, and its figures below are those of the
tree stage. Global routing had no overflow (15.4% of the resources used).
Detailed routing was killed by the kernel for memory when r10's started
beside it: its first pass had left 36,174 violations, and the router held
37 GB on 8 threads. Only one detailed route of this block fits the
machine's 47 GB at a time. The fifteen ``core_clk`` chains hold 1,201 to 1,202 flops and
the ``fab_clk`` chain 887.

.. list-table::
   :header-rows: 1

   * - Item
     - r08
     - r09
   * - Setup endpoints failing before repair
     - 235
     - 374
   * - Setup after repair
     - -523 ps, 20 endpoints
     - -74.2 ps, 13 endpoints
   * - Hold endpoints failing before repair
     - 12,440
     - 3,903
   * - Hold buffers
     - 15,429
     - 5,250
   * - Hold after repair (both corners)
     - -161 ps at ``wd_in``
     - -20.7 ps, TNS -70.7 ps

The clock report (``make cts-report``) reads the tree with placement
parasitics and the clock wires at M5's resistance. Latencies are in ps.

.. list-table::
   :header-rows: 1

   * - Clock pins
     - SS min / mean / max
     - FF min / mean / max
   * - ``core_clk`` registers
     - 475.6 / 615.3 / 717.3
     - 296.2 / 390.9 / 480.3
   * - ``fab_clk`` registers
     - 249.4 / 256.6 / 261.4
     - 151.3 / 154.5 / 161.8
   * - SRAM clock pins
     - 475.6 to 591.4
     - 296.2 to 374.5

The SRAMs are clocked 24 to 140 ps ahead of the mean register at SS. There
are 2,971 tree buffers. The worst slew at a clock pin is 216.6 ps at SS, on
``g_bank[7].u_port.read_done``, one of the few ungated bank-port registers
far out in the bank channel. Skew over all ``core_clk`` registers is 242 ps
at SS, most of it between branches that the tree builder balanced only by
whole delay buffers.

The setup misses after repair were of two kinds:

* Twelve ``scan_in`` ports into the first scan-in pin of their chain, up to
  -70.8 ps, paths that ``scan_en`` deselects in the functional mode. The
  functional SDC now holds the scan inputs at 0 (commit ``627d6da``), and
  shift mode still times them.
* ``res_ready`` into the enable of the output pin gate, -64.7 ps. The gate's
  clock pin sits 161 ps ahead of the mean register arrival, a gate and a
  subtree of 93 flops ahead, and the gate has 47 ps of setup, so the 247.5 ps
  that the port budget leaves are not enough. This needs an RTL change
  (``res_ready`` registered at the pin behind a skid buffer, or the pin gate
  split so that no subtree sits below it) and is open.
