r10: hand-off views
===================

This run is ``make views views-clock-report FLOW_VARIANT=r10 FLOW_CORES=3``
on a copy of r10's final database and GDS, with the scripts of
``flow/views.mk``. Nothing was placed or routed. The whole target took about
5 minutes on 3 threads, and no OpenROAD session took more than 2.0 GB.

Abstract
--------

``write_abstract_lef -bloat_occupied_layers`` blocked the whole bounding box
on every layer, the notch included, which would keep the ICP accumulator out
of the notch and the top's wires off it:

.. code-block:: text

   OBS
     LAYER M1 ;
      RECT  0 0 358.722 280.8 ;

The views script now cuts each such rectangle back to the L, taken as the
bounding box less the notch's system obstructions, so each layer has two
rectangles. ``SIZE`` stays the bounding box, because the technology LEF
has no OVERLAP layer.

Liberty
-------

Each corner was written in its own session from the flat functional SDC
without ``set_driving_cell`` and without the global 5% derate. As a control,
both views were also written from one session with both corners loaded. The
read-back check of ``make views`` compares every clock-to-output entry of the
two views:

.. list-table::
   :header-rows: 1

   * - Views
     - ``core_clk`` to output at SS
     - at FF
     - FF over SS
     - Check
   * - one corner a session
     - 639.9 to 896.5 ps
     - 402.7 to 604.5 ps
     - 0.52 to 0.72
     - pass
   * - both corners in one session
     - 639.9 to 896.5 ps
     - 638.5 to 897.8 ps
     - 0.80 to 1.01
     - fail, 222 of 222 entries

The delays are at the smallest load of the table (1.44 fF). The check first
required FF below SS, and the mixed views then failed on 48 entries only,
since most of them came out just below SS. It now requires FF below 90% of
SS. It also failed, as it should, on a copy of the SS view given as the FF
one, and on an FF view with one pin renamed, since it holds the pins of the
abstract and of both views equal.

Insertion delay
---------------

.. code-block:: text

   corner SS, extracted parasitics, clocks propagated
   clock     sinks   min_ps  mean_ps   max_ps  spread_ps
   core_clk  18054    407.0    541.4    651.6      244.6
   fab_clk     898    170.1    177.8    190.1       20.0
   corner FF, extracted parasitics, clocks propagated
   core_clk  18054    261.7    354.9    456.5      194.8
   fab_clk     898    113.4    118.6    128.7       15.3

These are under the views' constraints, with an ideal edge at the pin and no
derate. Under the flow's own SDC (``BUFx4`` at the pin, 5% late derate) the
same report gave a ``core_clk`` mean of 595.3 ps at SS and 381.9 ps at FF.

Flat constraints
----------------

The flat SDC of each mode was read with the views' netlist and SS
extraction in a plain session, without the project's scripts. It gave the
slacks of the r10 sign-off:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS
     - Hold WNS
   * - func
     - -59.91 ps
     - -29.31 ps
   * - shift
     - +531.22 ps
     - -380.95 ps

Not checked
-----------

The views were not read by a top-level flow, and the flat SDCs were read at
SS only. The GDS is the flow's own, copied. No view of the final
base database or of either revision exists yet.
