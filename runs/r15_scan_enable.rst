r15: a delay at the root of the scan_en tree
============================================

Sign-off of r10 found shift-mode hold at -380.9 ps (SS) and -260.5 ps (FF)
on 1,080 and 1,259 SE pins, every path starting at ``scan_en``. The input
delay of ``scan_en`` counts from the mean ``fab_clk`` arrival (about
190 ps), while the SE pins it reaches are clocked by ``core_clk`` leaves at
about 580 ps. The functional SDC holds ``scan_en`` at 0, and the flow only
ever repaired against that SDC, so no stage saw these paths.

Fix
---

``flow/scan_enable.tcl`` is sourced at the end of ``flow/cts_post.tcl``,
after the functional repair of the tree stage. It reads the shift-mode SDC,
lifts the case analysis on ``scan_en`` and ``scan_in``, and puts a delay
chain right behind the port's own buffer: a BUFx4 that drives the tree,
and HB4xp67 stages ahead of it. The number of stages comes from the slack
at both corners and the delay of the first stage, and is checked again
after insertion. The margin is the flow's hold margin (10 ps) plus 15 ps,
because sign-off on r10's routed tree saw the SE pins 11 to 15 ps shorter
than the tree stage's placement view of the same tree (table below). The
script then checks shift-mode setup of ``scan_en`` at SS, marks the chain
dont-touch, legalizes it and reads the functional SDC again. A leaf repair
would have put a buffer at each of about 1,260 SE pins.

Trial on r10's tree database
----------------------------

r10's ``4_cts.odb`` was copied into the variant ``scanen`` and loaded as the
tree stage does (both corners, ``set_wire_rc -clock -layer M5``, clocks
propagated), and ``flow/scan_enable.tcl`` was sourced inside a procedure,
as ORFS sources its hooks. The tool's lines:

.. code-block:: text

   [INFO FLW-0980] scan_en before its delay: slow hold -370.8, fast hold -245.7, slow setup 6285.7 ps
   [INFO FLW-0982] scan_en delay: 7 HB4xp67 stages and a BUFx4 driver.
   [INFO FLW-0980] scan_en after its delay: slow hold 186.9, fast hold 28.7, slow setup 5465.5 ps

This trial ran with a margin of 10 ps. The committed margin of 25 ps gives
the same seven stages, since 28.7 ps already meets it and each stage adds
about 34 ps at FF, so six would have left FF below zero.

The figures below are from ``flow/mode_report.tcl``, one mode and one
corner per session, with placement parasitics, on r10's tree database
(before) and on the trial's (after).

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Hold from scan_en, before
     - after
     - Hold, all endpoints, after
     - Setup from scan_en, after
     - Sign-off r10 (routed)
   * - shift, SS
     - -369.6 (947 endpoints)
     - +200.4
     - -22.0 (8 endpoints)
     - +5,444.5
     - -380.9
   * - shift, FF
     - -245.1 (1,260 endpoints)
     - +34.0
     - -23.4 (4 endpoints)
     - +7,163.2
     - -260.5
   * - func, SS
     - held at 0
     - held at 0
     - -17.2 (3 endpoints)
     - held at 0
     - -29.3
   * - func, FF
     - held at 0
     - held at 0
     - -23.4 (3 endpoints)
     - held at 0
     - -25.4

Functional setup (-64.8 ps at SS, 3 endpoints) and hold are the same before
and after, to the tenth of a picosecond. The functional hold misses are the
``res_ready`` paths of r10. In shift mode the same three stand at FF, and at
SS five more endpoints miss by up to 22.0 ps. The repair stage on the
routed database (``r14_route_repair.rst``) repairs shift-mode hold on the
extracted view, leaving ``scan_en`` to this delay. The nine pins over slew
in every view are the loads of ``test_mode``, which has no input buffer in
r10, and get one from the port buffers now placed at placement.

Port buffers
------------

The chain needs a buffer at the port to hang behind, and ``scan_en``,
``test_mode`` and five scan inputs had none in r10: ORFS's
``buffer_ports`` skips inputs under case analysis. ``flow/port_buffers.tcl``,
sourced from the placement stage's resize hook, now gives every signal
port without a buffer of its own a BUFx2 at its pin, and stops the stage
if any is left. On r10's global placement (variant ``ports``, ORFS steps
``do-3_4_place_resized do-3_5_place_dp`` on 4 threads) it buffered 37
ports: 18 inputs (``scan_en``, ``test_mode``, the 16 scan inputs) and 19
outputs (the scan outputs and the three constant bits of ``res_data``).

.. code-block:: text

   [INFO FLW-0970] Buffered 37 ports that had no buffer.
   [INFO RSZ-0034] Found 32 slew violations.
   [INFO RSZ-0038] Inserted 448 buffers in 32 nets.

A read of the detailed placement found each of the 234 ports with a
buffer of its own except the two clock inputs, which the tree drives. On
r10's final database ten signal ports had none: ``scan_en``,
``test_mode``, ``scan_in[4]``, ``[5]``, ``[6]``, ``[9]`` and ``[14]``, and
the tie cells of ``res_data[92]``, ``[93]`` and ``[95]``. ``repair_design``
sized the ``scan_en`` port buffer up to a BUFx12, which drives the first
level of the tree (25 pins), and inserted 448 buffers in all, against
r10's 947 at the same step.

Not run
-------

The full flow with these two changes, and sign-off on a routed database
with them, were not run. The delay of the chain after routing is therefore
not measured, and the trial on r10's tree hung the chain on the port
itself, since that tree has no port buffer.
