r16: flop names through synthesis
=================================

The sign-off of r10 left two logic checks open. The comparison of the final
netlist with the RTL (``rtl``) failed on registers and SRAM inputs, and the
gate-level testbench (``gatesim``) failed its test-mode reset check on the
synthesized netlist only. This run is ``make floorplan FLOW_VARIANT=names``
from commit ``1c42463`` on 3 threads, followed by ``signoff run --only
rtl,equiv,gatesim`` on its synthesized netlist and floorplan database. The
floorplan database already holds the scan flops, which the synthesis stage
puts in, but no chains yet, so the layout-level scan entry of the sign-off
configuration holds ``scan_en`` and ``test_mode`` at 0 and leaves the
unconnected ``scan_out`` ports uncompared.

Register names
--------------

The register that differed in r10 was no fault of the fold loop. The fold
keeps its one-hot source select in ``logic [7:0] slot_source [3]``, which
Yosys reads as a memory. ``memory_share`` joined its three words into one
32-bit word before ``memory_map``, which named the resulting register after
element 0, so the netlist held ``u_fold.slot_source[0][1]`` to ``[23]``:

.. code-block:: text

   DFFHQNx1_ASAP7_75t_L \u_fold.slot_source[0][10]$_DFF_P_  (
     .D(\u_fold.slot_source[0][2] ),

Bit 10 is ``slot_source[1][2]`` loaded from ``slot_source[0][2]``, which is
what the RTL does, but the check paired the 24-bit register with the RTL's
8-bit element ``slot_source[0]``. Bit 0 of each word is also merged with
``slot_reads[k]``, which repeats it. Five other arrays of the fold
(``slot_point``, ``slot_bank``, ``slot_index``, ``bus_index``,
``sweep_pipe_index``) were named the same way.

The synthesis now maps these arrays word by word in the canonicalize step
(``flow/synth_names.tcl``, set as ``SYNTH_CANONICALIZE_TCL``), before the
memory passes can join them. With that alone (variant ``expa``, the script of commit ``7bbe8e0``) the register
names follow the RTL's elements, but the check still failed on 1,324
registers. The rest came from registers that the RTL holds twice and
``opt_merge`` joined:

* The eight bank ports each load ``addr_index`` from the same read index, so
  one register was left to drive all 16 SRAM address inputs. This was the
  cause of the 112 SRAM inputs not matched, and it also undid the plan's
  address register in the channel of each bank.
* ``slot_reads[k]`` repeats ``slot_source[k][0]``. Each of them is a
  partner of the other only in reachable states, so a comparison from
  matching start states cannot pair them.
* The top bit of each Gray pointer equals the binary count's.

These registers now carry ``keep`` from the canonicalize step. No other
change was made to the flow. ORFS's own ``rename -wire`` (``renames -wire``
in its Tcl, before ``dfflibmap``) already names each flop after the net it
drives.

Test-mode reset
---------------

The testbench set ``test_mode`` in the same time step as a ``core_clk``
rising edge. A debug build of the r10 synthesized netlist with the bench
(Verilator, outside the project) showed the race:

.. code-block:: text

   EDGE 67490.156 clk=1 tm=1 crn=1 frn=1 cc_async=1 cf_async=1 cc_first=0 ...
   PORT 67490.156 tm=1 crn=1 frn=1
   EDGE 67490.625 clk=0 tm=1 crn=1 frn=1 cc_async=0 cf_async=0 cc_first=0 ... ccreq_first=1

The bypass mux of each reset synchronizer is an ``OA21x2`` and a ``NAND2x1``
that both read ``test_mode``. In the zero-delay simulation the flop after
``u_core_core`` sampled the mux while only one of the two gates had seen the
new ``test_mode``, and caught a one-cycle reset request. That set
``pending`` in the reset sequencer, so the next fab reset in test mode also
reset the core, and ``in_ready`` waited for the map clear (204 fab cycles).
The final netlist has buffers on these nets and did not hit the race. The
design is not at fault, since ``test_mode`` is static in silicon and the SDC
holds it by case analysis. The testbench now changes ``test_mode`` off the
clock edges, as it already did for the resets.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r10 (``base``)
     - words mapped (``expa``)
     - r16 (``names``)
   * - ``rtl`` registers not proved
     - 1,225 of 19,218
     - 1,324 of 19,220
     - 1 of 19,050 (random runs)
   * - of which differ
     - 1 (``u_fold.slot_source[0]``)
     - 1 (``u_fold.slot_source[2]``)
     - 0
   * - ``rtl`` SRAM inputs not proved
     - 112 of 2,224
     - 112 of 2,224
     - 0 of 2,224
   * - RTL registers without a partner
     - 163
     - 147
     - 12
   * - synthesized cells, macros included
     - 120,446
     - 120,896
     - 120,884
   * - flops
     - 18,936
     - 18,936
     - 18,995
   * - ``gatesim`` test-mode reset, synthesized netlist
     - 204 fab cycles, fail
     - not run
     - 9 fab cycles, pass

The cell counts are instances in ``1_2_yosys.v``. The r10 figures are from
the sign-off of r10.

The sign-off lines of r16 (``build/signoff/names``):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 97 s
   PASS  gatesim      24 of 24 items passed, 457 s
   PASS  rtl          7 of 7 items passed, 629 s
           note: not a full proof: 1 of 59416 compare points rest on 20000
           random cycles (g_lane[0].u_lane.u_normal.seed[15])

The 12 RTL registers without a partner are the low bits of
``u_gate.gated_residual``, which synthesis removes as constant. The kept
registers add 59 flops (56 bank-port address bits and bit 0 of each
``slot_source`` word), and the cell count grows by 438, or 0.4%. The
testbench change passes all 12 RTL runs (``signoff run --only bench``).

Not run on r16: placement and the later stages, and so timing, the scan
chains and the final netlist of a routed design. The equal check compared
the floorplan database with the synthesized netlist, with ``scan_en`` and
``test_mode`` at 0. The per-bank address registers change what placement
sees at the bank channels, so the next full run is the first to show their
effect on timing.
