r03 and r04: SLVT masters and scan flop sizing
==============================================

The fold loop in r01 and r02 started at
select registers that are SDFHx1 flops, each driving three rows of
placement buffers:

.. code-block:: text

   Startpoint: u_fold.select_copy[4]$_DFF_P_
     3    7.3   99.3   95.8   95.8 ^ u_fold.select_copy[4]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     9   11.4   36.5   61.2  157.0 ^ place17487/Y (BUFx6f_ASAP7_75t_R)
    10   14.2   43.6   45.9  202.9 ^ place17478/Y (BUFx6f_ASAP7_75t_R)
    11    9.5   75.8   71.2  274.1 ^ place17476/Y (BUFx2_ASAP7_75t_R)
   ...
                             -44.1   slack (VIOLATED)

Two settings kept the resizer from helping there:

- The platform bars ``SDF*``, so that Yosys never maps to a scan flop. The
  bar stayed on after the swap, so no scan flop could be upsized.
- Synthesis ran with LVT and RVT only, and the database was built from the
  same list. The SLVT Liberty was read in every later stage, but OpenROAD
  marked all 229 SLVT cells dont-use (ORD-2056), since the database had no
  SLVT masters.

Changes
-------

We built the synthesized database with all three Vt libraries while Yosys
still maps to LVT and RVT, and we lifted the ``SDF*`` bar after synthesis.

In r03 the first change worked, but the second one stalled timing-driven
global placement. Its repair_design pass, which took seconds before, printed its
first line and then nothing for 27 minutes at one core:

.. code-block:: text

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
   ---------------------------------------------------------------------
           0 |     +0.0% |       0 |       0 |             0 |     93929

We stopped r03, put the bar back and ran the same global placement again
from the same floorplan as r04. The pass then ended at once:

.. code-block:: text

           0 |     +0.0% |       0 |       0 |             0 |     93929
       final |     +1.9% |     685 |    4379 |          1455 |         0

The scan flops therefore stay barred in every stage. The SDFHx1 drivers
must be relieved in the RTL or by the post-CTS repair through buffering.

Results
-------

r04 ran on the RTL of that hour, in which the output stage no longer feeds
``res_ready`` to its 96 load enables, so the before and after figures
differ by more than these two settings.

.. list-table::
   :header-rows: 1

   * - Item
     - r02
     - r04
   * - core_clk WNS / TNS
     - -107.3 / -9,335 ps
     - -83.6 / -1,826 ps
   * - Failing endpoints
     - 201
     - 82
   * - Worst fold loop path
     - -44.1 ps
     - -58.5 ps
   * - Global route usage, overflow
     - 12.9%, 0
     - 14.0%, 0
   * - SLVT cells usable
     - none
     - all
   * - SLVT share
     - 0%
     - 0% (1 cell)

No setup repair runs before the clock tree, so SLVT only shows once a
repair runs. The remaining failures are logic depth in the RTL:

- ``u_hash`` to ``u_regs`` (16 endpoints, -83.6 ps): an event from the
  hash register passes 13 OR gates of the 32-bit counter increment in the
  same cycle.
- ``u_fold`` to ``u_fold`` (57 endpoints, -58.5 ps): the select copies still
  fan out through two rows of buffers into 15 levels of select and
  accumulate, and the plan keeps 60 ps of slack there for the threshold
  change.
- The lane (5) and the hash (3) miss by less than 40 ps.

.. image:: r04_place.png
   :width: 600

With one lane the placer packs all logic into the central band and leaves
the block under the notch almost empty. The register unit is placed at the
inner corner, beside the lane and the output stage, which makes the hash
to counter path 175 um long.

What was not checked
--------------------

- r04 was not run through ``make place``. Its synthesis and floorplan ran
  with the scan flops unbarred, which changed nothing there (the
  floorplan's repair found no violation), and its placement stages were run
  by hand with the bar back.
- ``signoff run --early`` on the r04 database gave SIGNOFF PARTIAL with its
  5 checks passed.
