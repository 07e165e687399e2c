============
Verification
============

The slice is checked at its ports by one self-checking testbench,
``tb/pae_slice_tb.sv``, against a bit-accurate reference model,
``tb/pae_ref_model.sv``. Both were written from the specification (the plan,
the interface document and the documents they include) without reading the
RTL below the top's port list. The bench drives the fabric port on
``fab_clk``, takes records on ``core_clk``, and compares everything that
leaves the slice with the model. It prints ``BENCH PASS`` as its last line
only when every comparison matched.

Reference model
===============

The model works at the level of packets. It takes the packets in the order
in which the fabric port accepted them and applies each one completely
before the next, which is the order that the barrier rules and the fold
order of points guarantee. It holds:

* the hash of the hash document, checked against the four examples and the
  aliasing pair given there
* the 2,048 entries, with hit, replace when the entry is invalid or older
  than ``AGE_LIMIT``, drop on an unreplaced miss, count saturation at 1,023
  and the stamp
* map clear, the epoch advance with its sweep, and the clear that follows a
  write of ``VOXEL_SHIFT`` or ``SLICE_ID``
* the lane arithmetic of the lane document step by step, on 64-bit integers,
  with the three gates in their order
* the register map, the read answers and every counter except
  ``ISSUE_WAIT``, whose value depends on cycle timing

The eight worked cases of the lane document are run through the model at
the start of the geometry run, and the run fails if any figure (sigma2, E,
L, the normal, the distance or the outcome) differs from the table.

Checking
========

Read answers split the output into segments, because a read is a barrier.
Every record of a point ahead of a read leaves before its answer, and no
record of a later point does. When an answer arrives, the model runs every
packet up to that read and the bench compares:

* the records seen since the previous answer with those of the model, as a
  multiset keyed by point tag, each record bit for bit
* the answer with the model's register value. ``ISSUE_WAIT`` must be at
  least ``ISSUED``, and ``IDENT`` must read 0x50AE_01nn with nn from 1 to 3.
  The lane count found there is used for the lane figure.

Every run ends with a read of every counter, so nothing escapes the
comparison.

A core reset loses every packet and record in flight. At the first
``core_clk`` edge after ``core_rst_n`` falls the model runs the packets that
were accepted before the reset, every record seen must be one of its
records, and the model is then reset. A fab reset loses the packets that
the FIFO holds, which are a suffix of those accepted since the last answer.
The bench keeps them apart and, at the next answer, takes the longest prefix
of them for which the model explains the records and the answer. The first
packet after every reset is a read of ``POINTS_IN``, so the prefix is always
fixed by a counter.

The pins are checked in every cycle once the first reset has acted:

* ``in_ready`` is low at every ``fab_clk`` edge while either reset is
  asserted, and stays low for at least 256 ``core_clk`` cycles after a core
  reset, the length of the map clear
* ``res_valid`` is low from the second ``core_clk`` edge after
  ``core_rst_n`` falls until the release
* once ``res_valid`` is high without ``res_ready``, it stays high and
  ``res_data`` keeps its value until the transfer
* ``in_ready`` falls and no packet is taken while the output has been held
  for 3,000 cycles

Clocks and drive
================

``core_clk`` has the period given by ``+period_ns`` (0.9375 ns) and
``fab_clk`` 1.25 ns, with a phase of 0.1 to 0.3 ns chosen by the seed, so
the two clocks never share an edge. The bench samples the handshakes just
before each rising edge and drives new values just after each falling edge.
Reset edges are placed a third of a picosecond away from any clock edge, so
that the reset and the edge have a defined order. ``test_mode``,
``scan_en`` and ``scan_in`` are held at 0.

The fabric driver has three patterns: greedy (``in_valid`` high whenever a
packet waits), random (a percentage per cycle, with an offer sometimes
withdrawn before it is taken) and bursts. ``in_data`` carries random bits
whenever ``in_valid`` is low. The accumulator side has ``res_ready`` always
high, random at a percentage, long stalls of 200 to 1,500 cycles, and held
low.

Runs
====

A run is chosen by ``+test=NAME`` and ``+seed=N``. The sign-off tool adds
``+period_ns=0.9375`` to each.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Plusargs
     - Content
   * - ``+test=workload``
     - Fold-only stream on distinct banks behind a map clear, then a burst
       of 240 associating points that the model passes at every gate, then
       1,500 mixed points with ``res_ready`` at 90%. Prints both figures.
   * - ``+test=random +seed=1``
     - Six phases of 400 mixed packets: every combination of the fold and
       associate bits, points of other slices, reserved packets, reads of
       every address, writes of the gates, the age limit and unused
       addresses, commands, a change of slice ID and voxel shift, and random
       patterns on both ports.
   * - ``+test=random +seed=2``
     - The same with another seed.
   * - ``+test=banks``
     - Same-voxel runs, count saturation at 1,023, distinct banks, one bank
       with different sets, two voxels on one set at gaps of zero to eight
       issues, replacement back and forth on one set with an age limit of
       0, alternating patterns, and the aliased voxel pair of the hash
       document.
   * - ``+test=geometry``
     - The worked cases of the lane document, a flat and a tilted plane, a
       line, a repeated offset, scattered points, too few points, the
       elongated ramp, exact lines with 1,023 points, planes on the x, y and
       z axes, and a point outside the distance gate.
   * - ``+test=config``
     - Writes of ``DIST_GATE``, ``PLANE_GATE``, ``MIN_POINTS``,
       ``AGE_LIMIT``, ``VOXEL_SHIFT`` and ``SLICE_ID`` inside a running
       stream, clamping of the voxel shift, writes to read-only and reserved
       registers, and the example of the interface document in which a
       point at (6500, 100, 100) starts a fresh entry after k changes from
       10 to 11.
   * - ``+test=maint``
     - Point, clear, point in the same voxel. Sweep, miss, replace.
       A lowered age limit that acts without a sweep. An epoch advance with
       a clear. Sweeps between points of a running stream.
   * - ``+test=stalls``
     - Associating bursts with ``res_ready`` held low for 3,500 cycles, then
       long random stalls with reads behind the records.
   * - ``+test=resets +seed=3``
     - Three rounds of a core reset alone, a fab reset alone and both
       together, each at its minimum length at a random time in mixed
       traffic, with a read offered in the first cycle after the reset.
   * - ``+test=transfer``
     - A fab reset, a core reset and both, asserted one packet at a time in
       each core cycle from just before the transfer edge to 13 cycles
       after it.
   * - ``+test=cases``
     - The counterexamples of the fold and ingest documents as directed
       cases.

Directed cases
==============

The worked cases of the lane document run first in the geometry run, and
each must give the figures of its table in the model. The cases listed in
the fold document become the following directed cases. At the ports, points
reach fold back to back only when they have piled up in the FIFO, so the
cases that need consecutive issues send their points in groups of up to
eight behind a read answer held at the pins, and release the output once
the group is in the FIFO.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Case of the fold document
     - Run
     - How it is made at the ports
   * - forward at every distance
     - cases
     - One voxel with 0 to 7 points on other banks between its points, in
       one group, then associated.
   * - credit stall
     - cases, stalls
     - 24 associating points that hit, with ``res_ready`` low for 600
       cycles, then released.
   * - held write
     - cases
     - Sets 0:0, five points on banks 1 to 5, 0:1, then 0:2, in one group.
   * - second write
     - cases
     - 0:0 and 0:1 back to back, four points on other banks, then 0:2.
   * - supersede
     - cases
     - 0:0, four points on other banks, then 0:1 and 0:0 back to back.
   * - distinct banks
     - workload
     - The fold figure, 600 points on banks 0 to 7 in turn.
   * - saturation
     - banks
     - 1,100 folds of one voxel, associated at intervals and at the end.
   * - replace and drop
     - banks, maint
     - A second voxel on a filled set before and after the entry ages, with
       and without associate.
   * - associate only
     - random, maint
     - Associate-only points on resident voxels and on empty or foreign
       sets.
   * - neither bit
     - cases, random
     - Points with both bits clear between folds of one voxel and of a
       second voxel on its set.
   * - lowered limit
     - maint
     - ``AGE_LIMIT`` lowered from 5 to 1 on an entry of age 3, then a miss.
   * - clear in mid-stream
     - maint
     - Point, clear, point in the same voxel, inside a running stream.
   * - sweep
     - maint
     - Sweeps with an age limit of 2 and 3 between points of a stream.
   * - clear during sweep
     - cases
     - An epoch advance followed at once by a clear, then a point.
   * - reset
     - resets, transfer
     - Core resets in mid-traffic, each followed by a read of
       ``POINTS_IN``.

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 30 50 10

   * - Figure
     - Taken from
     - Goal
   * - ``fold_cycles_per_point``
     - The change of ``ISSUE_WAIT`` over the change of ``ISSUED`` across
       600 fold-only points whose successive banks differ. The stream
       starts behind a map clear, so the FIFO is full when fold resumes.
     - 1.0
   * - ``lane_cycles_per_point``
     - ``LANES`` times the core cycles from record 72 to record 168 of the
       burst, over 96. Every point of the burst passes the gates in the
       model, and ``res_ready`` is held high.
     - 8.0

Not checked
===========

* The exact value of ``ISSUE_WAIT``, which only has a lower bound.
* An epoch that wraps past 2\ :sup:`15`, which needs 32,768 sweeps.
* Test mode and scan shift, which have their own simulation.
