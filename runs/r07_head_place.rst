r07: placement after the counter and loop fixes
===============================================

This run is ``make place place-report FLOW_VARIANT=head`` from synthesis
onwards, on 8 threads, with the RTL of commit ``99ad1a3`` and later flow
settings: the fold loop's accumulates on parallel-prefix adders, the output
data flops behind a clock gate, the capture registers zeroed in the bank
channel, the register unit's events registered ahead of its counters, the
smaller lane, ``fab_clk`` on the south edge and the supply joins before
detailed placement. No setup repair runs at placement.

.. list-table::
   :header-rows: 1

   * - Item
     - r06
     - r07
   * - Logic cells after synthesis
     - 120,749
     - 120,763
   * - core_clk WNS / TNS
     - -84.0 / -527 ps
     - -16.9 / -31.8 ps
   * - Failing endpoints
     - 26
     - 4 (two in the lane, two from scan inputs)
   * - fab_clk WNS
     - +167.2 ps
     - +160.8 ps
   * - Global route usage, overflow
     - 13.7%, 0
     - 13.7%, 0
   * - Logic cells placed, SLVT
     - 98,817, 1
     - 98,369, 0
   * - Utilization of the L core
     - 47.3%
     - 47.2%

The worst counter path of r06 (-84 ps) came from a fold event through the
carry chain of a 32-bit counter. With the events registered first, the
counters leave the worst-path list. The hash's shifted coordinate path
(-28 ps in r06) met in this placement without an RTL change, so it is close
to the limit and may come back.

The four failing endpoints are two in the lane's gate stage
(``u_gate.hot[7]`` to ``remainder[8]``, -16.9 ps) and two from ``scan_in[1]``
and ``scan_in[4]`` to the SI pin of the first flop of their chains (about
-7 ps). Chain 1 starts near fold, about 200 um from its pin under the lanes,
and the functional SDC gives the scan inputs 690 ps of input delay at the
core period, so a path that functional mode never uses is timed.

``scripts/check_targets.tcl`` passed all nine targets (outline, utilization
47.2%, keep-outs, pins, macros, 16 chains of 1,202 to 1,203 core flops,
macro legality, 219,152 supply pins connected, layers). ``signoff run
--early`` on this database passed lock, taps, sdc, constrained and exceptions
in both modes, over 99,576 timed endpoints with 11 exceptions.

.. image:: r07_place.png
   :width: 600

What was not checked
--------------------

- Hold, the clock tree, routing and DRC were not run.
- The units are not fenced. The lane spreads over the centre band rather
  than sitting under the notch, as the picture shows.
