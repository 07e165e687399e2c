Sign-off of r10
===============

``signoff run signoff/pae_slice.toml -j 12 --out build/signoff/full`` on the
database, GDS and netlists of run r10 (commit ``0232212`` for the layout,
RTL frozen at ``e5a4a78``). The verdict was FAIL, because rows of
``signoff/pending`` written before the run stood under checks that then
passed; those rows are removed. The design is not signed off. Each miss
below stands in ``signoff/pending``.

The second whole run, with ``--record``, repeated every figure. Its verdict
was FAIL on the record check alone, whose pending row stood when it started
and is removed since; every other failure stands under a pending row, which
makes the verdict OPEN.

Setup slack in the functional mode is -59.9 ps at SS, +12.5 ps at TT and
+51.2 ps at FF; in the shift mode it is above +531 ps. Hold slack is -29.3
ps (func) and -380.9 ps (shift) at SS. The mean ``core_clk`` arrival at
the registers is 555 ps at SS, the skew 174 ps.

.. list-table::
   :header-rows: 1
   :widths: 14 10 60

   * - Check
     - Result
     - Detail
   * - lock, size, design, bench, coverage, mutants
     - pass
     - 99.8% of lines and 99.1% of branches covered; mutants 26 of 30 and
       19 of 20; 120,430 synthesized cells
   * - placement, macros, grid, routing, drc
     - pass
     - no router or DRC violation, 864,808 um of wire
   * - equiv, crossings, lvs, parasitics, corners
     - pass
     -
   * - power, ir
     - pass
     - 103.6 mW on the workload run at TT (72.0 mW in the SRAMs), static drop
       1.18% (8.3 mV) against 3%
   * - sdc, constrained, exceptions
     - pass
     -
   * - structure
     - open, then pass
     - three record bits constant by the format (``res_data[95]``, ``[93]``,
       ``[92]``); listed under ``[[allow]]`` and passing in
       ``--only structure`` afterwards
   * - slack
     - open
     - setup func SS -59.9 ps, ``res_ready`` into the output pin gate's
       enable, 15 endpoints; hold func -29.3 ps (SS) and -25.4 ps (FF),
       ``res_ready`` into ``res_valid``, 3 to 62 endpoints; hold shift
       -381 ps (SS), ``scan_en`` into SE pins, 1,086 to 1,321 endpoints
   * - electrical
     - open
     - slew over 320 ps on 179 pins at SS (worst 422.6 ps), 45 at TT, 65 at
       FF; ``scan_en`` and five ``scan_in`` ports without an input buffer
   * - clocks
     - open
     - port skew 108.3 ps against 46.9 ps at 6 of 111 port registers (chain
       ends on ``scan_out``); clock slew 133 ps against 60 ps at TT on 3
       ungated bank-port registers
   * - gatesim
     - open
     - the final netlist passes every run; the synthesized netlist fails the
       test-mode reset check of both ``resets`` runs (``in_ready`` rises 204
       fab cycles after a fab reset in test mode, 9 on the final netlist)
   * - rtl
     - open
     - 1,336 registers and 112 SRAM inputs not matched by name, 163 RTL
       signals only in the RTL, one register (``u_fold.slot_source[0]``)
       different, four undecided
   * - goals
     - pass
     - fold 1.0 and lane 8.0 cycles a point
   * - antenna, levels, faults, frozen, rebuilt
     - not applicable
     - the kit has no antenna rules (the flow's own antenna check found no
       violation), flat block, no own fault, nothing frozen, no committed
       view
   * - record
     - written
     - a second whole run with ``--record`` (``build/signoff/record``) wrote
       ``runs/signoff.csv``, which the sign-off command generates

Causes and next steps
---------------------

* ``res_ready``: the output pin gate's clock pin sits a gate and a subtree
  ahead of the registers, so the 247.5 ps that the port leaves are not
  enough for its enable. It needs an RTL change after the freeze: register
  ``res_ready`` at the pin behind a skid buffer, or split the pin gate.
* Shift-mode hold on ``scan_en``: the flow times only the functional SDC,
  which holds ``scan_en`` at 0, so no stage repairs its hold. Its fan-out
  tree reaches the SE pins before the clock. The flow needs a shift-mode
  view for hold repair, as global routing now has for the scan inputs.
* Slew after routing and the port buffers: an ECO stage on the routed
  database (repair of the design, incremental routing) is not written yet;
  ports under case analysis get no buffer from the flow.
* Port skew at the chain ends and the clock slew at three registers come
  from the tree: the builder balances branches by whole delay buffers.
* The gate-level test-mode reset and the RTL comparison are explained and
  fixed in r16 (``r16_names.rst``).
