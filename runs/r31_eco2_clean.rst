r31: the ECO2 level of make signoff from a clean checkout (in progress)
=======================================================================

``make signoff-eco2 FLOW_LOCK=/var/cache/drt.lock`` started at 14:48 UTC in
the same clone and at the same commit as r30 (``38c7847``), right after the
ECO1 level ended. It patches the RTL and bench for revision 3, synthesizes
it, searches the netlist patch against r30's final netlist, edits and
routes r30's database, trims it, writes the GDS and views, and runs
``signoff run signoff/pae_slice_eco2.toml`` and the own checks.

Against r28
-----------

The steps that had finished when this record was written gave r28's
figures:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Step
     - r31
     - r28
   * - netlist patch
     - 160 gates and 19 registers, join gates merged into their readers,
       ABC cec of 21,484 endpoints passes
     - the same
   * - edit (``FLW-0975``)
     - added 212, removed 53, moved 3, resized 10; 5 spares reused; wires
       cleared on 196 nets; core_clk chains of 1,205 to 1,219 flops
     - the same
   * - route
     - 36,854 violations after the first pass, 0 at the end; 861,987 um;
       55:48 on 12 threads, 40.1 GB at the peak
     - the same counts and wire length, 58:17

Status
------

At 16:00 UTC the route had ended and the trim was starting. The trim,
final stage, GDS, views, the level's ``signoff run`` and the own checks
follow, about 70 minutes more, so r31 has no sign-off figure here, and the
README's ECO2 figures remain r28's. The build folder stays outside the
checkout, and the level goes on from its last finished stage with the same
command at the same commit.
