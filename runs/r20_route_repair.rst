r20: the repair stage on r18's routed database
=============================================

r18 signed off with three classes open: setup -3.9 ps at SS, hold -11.1 ps
at FF (rd_data into the fold merge row) and -10.3 ps on ``res_ready``, 19
slew pins at SS, port skew 90.9 ps at ``u_fold.g_merge[0].word[182]`` and
clock slew 68.9 ps at TT on two bank-port clock pins. This run reran the
repair stage (``make repair FLOW_ROUTE_REPAIR=1``) in r18's build folder, on
its ``5_route.odb``, with the flow of commit ``e66d5e5`` and the clearing
rule of the following commit for detailed routing. Times are in ps.

Why the stage had failed
------------------------

The repair session of r18 extracted the routed database and later saved
it. ``extract_parasitics`` orders the wires of every net again, and the
router that read that database found most nets broken:

::

   Error: checkConnectivity break, net res_data[56]      (13,534 such lines)
       Completing 100% with 3399759 violations.

An OpenROAD report describes the same re-encoding on another kit. The SPEF
is now written by ``flow/route_repair_extract.tcl``, a session that saves
no database, and the repair session reads it into an untouched copy of
``5_route.odb``. Loaded that way the router found no broken net.

Where the misses came from
--------------------------

Sign-off's own reports of r18 were read with the extracted SPEF:

* The clock nets of the gated branches of the bank read ports and the fold
  merge rows feed leaves on both sides of an SRAM. The SRAMs block M1 to
  M4, and global routing took these nets round the SRAMs' ends rather than
  across them on M6: ``clknet_1_0__leaf_u_fold.g_merge[0]`` had 305 um of
  wire (82 um on M4, 221 um on M5) for a 60 x 40 um box and 82 ps of wire
  delay at SS. 37 clock nets had more than 15 ps. The late launch on
  ``g_bank[0].u_port.capture_clk`` gave the setup miss, the late capture on
  ``g_merge[0]`` the hold miss and the port skew of ``word[182]``.
* ``rd_data[255]`` of bank 0 sat across an SRAM from its leaf buffer (22 ps
  of wire, 73.7 ps of clock slew at SS).
* ``port_buffer_test_mode`` drove nine loads at 729.6 ps. The flow's repair
  never saw that net, since ``test_mode`` is held by case analysis.
* ``res_ready``: the hold buffers that repair chose are RVT, whose delay at
  SS, derated late, is 2.4 times their delay at FF derated early. With the
  window that the port's 690 ps input delay leaves, no such chain met both
  checks.

What the stage does now
-----------------------

Routing the long clock nets again on M5 and above was tried first and
dropped: an incremental global route reroutes only nets whose pins
changed, and reported ``rerouting 0 nets`` for nets whose pins were only
taken off and put back. Clock pins are moved instead, which the
incremental route does follow. A register whose leaf wire is over 15 ps
takes the nearest leaf of its own branch, and a port register more than 30
ps from the mean arrival takes the leaf of its branch, within 60 um, whose
output is nearest the mean:

::

   [INFO FLW-0973] 220 registers on port paths.
   [INFO FLW-0971] g_bank\[0\].u_port.rd_data\[255\]$_DFF_P_/CLK moves from clknet_leaf_6_... to clknet_leaf_10_...
   [INFO FLW-0971] u_fold.g_merge\[0\].word\[182\]$_DFF_P_/CLK moves from clknet_leaf_14_... to clknet_leaf_8_...
   (nine registers in all)

``test_mode``'s case is lifted for ``repair_design``. ``res_ready``'s path is
rebuilt from SLVT buffers, whose slow-to-fast ratio is about 1.8, and its
pin register then takes the leaf of its branch that centres the window:

::

   [INFO FLW-0968] res_ready window before: hold -10.4 ps, setup 7.7 ps.
   [INFO FLW-0968] res_ready window in SLVT: hold -21.7 ps, setup 49.7 ps.
   [INFO FLW-0968] res_ready window with 3 added: hold 3.1 ps, setup -0.4 ps.
   [INFO FLW-0971] u_output.ready_pin/CLK moves from clknet_leaf_75_core_clk_regs to clknet_leaf_99_core_clk_regs.
   [INFO FLW-0968] res_ready window on its leaf: hold 1.4 ps, setup 2.3 ps.
   [INFO FLW-0960] After the leaf search: setup WNS 0.6 ps, hold WNS 1.4 ps, 2 pins over slew
   [INFO FLW-0961] Repair added 50 cells and resized 5.

Figures in these lines come from the repair view, in which moved and new
nets have no extracted parasitics yet.

Detailed routing on the routed database
---------------------------------------

The router was first asked to keep the wires of unchanged nets and route
only those without wires. With the database intact it stopped three times
with DRT-1231 (a pin without an access point), each on a pin that no change
had come near:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Wires removed before routing
     - Stop
   * - 1
     - changed nets only
     - SE pin of lane ``u_m2.carry[26]``, 40% into the first pass
   * - 2
     - also every net of a cell beside a change (574) and that SE net
     - SE pin of ``u_queue.entry[1780]``, 80% into the first pass
   * - 3
     - also every net that reaches an SE pin (329)
     - D pin of lane ``u_matrix.q[27]``, in the third pass, after 55 minutes

Each attempt cost a detailed route of 40 to 60 minutes, so the stage now
removes every signal wire and routes the whole block again from its guides,
which the unchanged nets keep from the route stage
(``flow/route_clear.tcl``). The ECO route does the same.
