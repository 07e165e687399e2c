r06: the flow as committed, through placement
=============================================

This run is ``make place place-report`` from synthesis onwards with the
flow settings of r04 (SLVT masters in the database, scan flops barred) and
the RTL of that hour, in which the fold loop and the output stage had been
reworked. It took 20.5 minutes on 8 threads.

.. list-table::
   :header-rows: 1

   * - Item
     - r04
     - r06
   * - Logic cells after synthesis
     - 116,581
     - 120,749
   * - core_clk WNS / TNS
     - -83.6 / -1,826 ps
     - -84.0 / -527 ps
   * - Failing endpoints
     - 82
     - 26
   * - fab_clk WNS
     - +155.1 ps
     - +167.2 ps
   * - Global route usage, overflow
     - 14.0%, 0
     - 13.7%, 0
   * - Logic cells placed, SLVT
     - 97,637, 1
     - 98,817, 1
   * - Utilization of the L core
     - 47.2%
     - 47.3%

``scripts/check_targets.tcl`` passed all nine targets on this database.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Endpoints
     - From, to
     - Worst
     - Cause
   * - 7
     - u_fold, u_regs
     - -84.0 ps
     - A set compare in fold raises an event that passes 12 OR gates of a
       32-bit counter increment in the same cycle.
   * - 2
     - u_hash, u_regs
     - -4.1 ps
     - The same counter chain, from the hash's drop event.
   * - 7
     - u_hash, u_hash
     - -28.4 ps
     - Shifted coordinate to the hash output register.
   * - 4
     - u_regs, u_fold
     - -13.0 ps
     - The epoch register into the fold's age register.
   * - 5
     - g_lane[0], g_lane[0]
     - -3.4 ps
     - Squaring stage to the normal.

.. code-block:: text

   Startpoint: u_fold.slot_index[4][6]$_DFF_P_
     3    3.3   47.9   72.1   72.1 v u_fold.slot_index[4][6]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   ...
     5    5.1   61.5  105.0  388.5 v _130576_/Y (OR5x1_ASAP7_75t_L)
     4    5.1   57.4   73.8  462.3 v _130577_/Y (OR4x1_ASAP7_75t_L)
   ... nine more OR gates ...
     1    0.6   12.5   45.2  943.1 ^ _130587_/Y (XOR2x2_ASAP7_75t_L)
     1    0.6   15.0   21.9  965.0 ^ _130588_/Y (AND2x2_ASAP7_75t_L)
                                     965.0 ^ u_regs.counters[158]$_SDFF_PP0_/D
                             -84.0   slack (VIOLATED)

The counter paths are logic depth and need a registered event at the
register unit's inputs. r05 showed that sizing and Vt swaps take paths of
this kind to within 6 ps, but the flow does not repair setup before the
clock tree.

.. image:: r06_place.png
   :width: 600

What was not checked
--------------------

- Hold, the clock tree, routing and DRC were not run.
- The synthesized cell area has grown by 2% since the outline was derived
  in r01, so the L now starts at 46.4% rather than 46.1%.
- ``signoff run --early`` on this database gave SIGNOFF PARTIAL with its
  5 checks passed.
