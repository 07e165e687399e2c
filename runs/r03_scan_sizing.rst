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
