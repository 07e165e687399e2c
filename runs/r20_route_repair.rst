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

The full route from guides took 58 minutes on 12 threads, peaked at 38.0
GB and converged in six passes:

::

   [INFO FLW-0985] 107115 nets lose their wires and are routed again from their guides.
   [INFO DRT-0199]   Number of violations = 35685.
   [INFO DRT-0199]   Number of violations = 4182.
   [INFO DRT-0199]   Number of violations = 2656.
   [INFO DRT-0199]   Number of violations = 126.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 846418 um.

The extraction and repair sessions ran with the scripts of ``e66d5e5``,
which ``2dcb03b`` leaves unchanged, and the routing session with those of
``2dcb03b``. The stage's stamp was then written for ``2dcb03b`` and its
results marked current, so that ``make final`` (with the repair stage now on
by default) and ``make gds`` followed from them.

Sign-off
--------

``signoff run signoff/pae_slice.toml -j 10 --record --out build/signoff/r20``
on the final database, GDS and netlists of r20, with the views rebuilt from
it first (``make views``):

.. list-table::
   :header-rows: 1

   * - Item (sign-off)
     - r18
     - r20
   * - setup, worst, func SS
     - -3.9 (3 endpoints)
     - +2.2
   * - hold, worst, FF
     - -11.1 (17 endpoints)
     - -5.7 (3 endpoints, 7.5 ps in all)
   * - ``res_ready`` hold FF / setup SS
     - -10.3 / +4.8
     - -5.7 / +9.2
   * - pins over the slew limit, SS
     - 19 (worst 729.6)
     - 0
   * - port skew, worst port register, SS
     - 90.9
     - within 46.9
   * - clock slew at TT, worst
     - 68.9 (2 pins over 60)
     - 41.6
   * - wire length
     - 847,061 um
     - 846,418 um
   * - IR drop VDD / VSS
     - 1.42% / 0.75%
     - 1.42% / 0.75%

The three hold misses left are ``res_ready`` (row D14), the SI of its pin
register from ``u_output.skid_data[7]`` (-1.8 ps, because the leaf search
runs after shift-mode hold repair, which had left that path at 2 ps), and
``u_fold.g_merge[0].word[201]`` (-0.02 ps). The repair view gave
``res_ready`` +1.4 ps of hold and +2.3 ps of setup, and sign-off -5.7 and
+9.2: the window is as wide as the view said, about 3.5 ps, but the routed
delay chain sits 7 ps from where the view put it, because the moved and new
nets had no extracted parasitics there. A further run would move the leaf
search ahead of shift-mode repair and leave hold margin on the merge row.
It was not run, since each repair run costs an hour of detailed routing.
