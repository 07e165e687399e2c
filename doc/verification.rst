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
only when every comparison matched, and ``BENCH FAIL`` with the first error
otherwise.

Reference model
===============

The model works at the level of packets. It applies each packet completely
before the next, in the order in which the fabric port accepted them. The
barrier rules and the fold order of points make that order exact. It holds:

* the hash of the hash document, checked against its four examples and its
  aliasing pair
* the 2,048 entries, with the rules of the fold document: hit, replace when
  the entry is invalid or older than ``AGE_LIMIT``, drop without a job on an
  unreplaced miss, count saturation at 1,023 with the stamp still refreshed,
  and points with neither bit counted as issued
* map clear, the epoch advance with its sweep, and the clear that follows a
  write of ``VOXEL_SHIFT`` or ``SLICE_ID``
* the lane arithmetic of the lane document step by step on 64-bit integers,
  with the three gates in their order
* the register map, the read answers and every counter except
  ``ISSUE_WAIT``, whose value depends on cycle timing

The eight worked cases of the lane document run through the model at the
start of the geometry run, and the run fails if sigma2, E, L, the normal,
the distance or the outcome differs from the table.

Checking
========

Read answers split the output into segments, because a read is a barrier.
Every record of a point ahead of a read leaves before its answer. When an
answer arrives, the model runs every packet up to that read and the bench
compares:

* the records seen since the previous answer with those of the model, as a
  multiset keyed by point tag, each record bit for bit
* the answer with the model's register value. ``ISSUE_WAIT`` must be at
  least ``ISSUED``. The first ``IDENT`` must read 0x50AE_01nn with nn from 1
  to 3, and the lane count found there must hold for every later read.

Every run ends with a read of every counter, so nothing escapes the
comparison. A run also fails when a packet, a read or a record is left over,
or when the watchdog sees no end after 2,000,000 core cycles.

The pins are checked in every cycle once the power-up reset has acted:

* ``in_ready`` is low from the fourth ``fab_clk`` edge after either reset
  asserts until the release
* after a core reset ``in_ready`` stays low for at least 256 core cycles (the
  map clear) and rises within 300, and after a fab reset alone it rises
  within 15 fab cycles
* ``res_valid`` is low from the first ``core_clk`` edge after 4 fab and 5 core
  periods of a core reset until the release, which is when ``core_rst`` has
  asserted at the latest
* once ``res_valid`` is high without ``res_ready``, it stays high and
  ``res_data`` keeps its value until the transfer
* ``in_ready`` is low while decode is blocked behind held read answers, and
  no packet is taken while the output has been held for 3,000 cycles

Resets
------

A core reset loses every packet accepted before ``in_ready`` falls. We take
those to be the packets accepted up to the third ``fab_clk`` edge after the
assertion. At the time ``core_rst`` must have asserted, the model runs them,
every record and answer seen since the last answer must be one of its own,
and the model is then reset.

A fab reset alone keeps a prefix of the packets accepted since the last
answer, and the prefix is free. At the next answer the bench tries every
prefix and keeps each model state that explains the records and the answer.
Several states can remain, for example when a lost packet only changes a
counter that has not been read yet, and the next answers decide between
them. The first packet offered after every reset is a read of
``POINTS_IN``, and the random traffic never reads that register, so the
answer always tells a kept read from the first one after the reset.

One directed case makes the prefix exact. Four reads are sent with
``res_ready`` held low. The pin and skid registers and the answer register
take three answers, so the fourth read waits at decode and the points behind
it fill the FIFO. A fab reset then must keep the read and lose the FIFO, and
the bench fails if any other prefix is needed to explain the output.

Clocks and drive
================

``core_clk`` has the period given by ``+period_ns`` (0.9375 ns) and
``fab_clk`` 1.25 ns, with a phase of 0.1 to 0.3 ns chosen by the seed, so
the two clocks never share an edge. The bench samples the handshakes just
before each rising edge and drives new values just after each falling edge.
Reset edges are placed a third of a picosecond away from any clock edge, so
that a reset and an edge have a defined order. ``scan_en`` and ``scan_in``
are held at 0. ``test_mode`` is held at 0 except in the test mode check of
the resets runs.

Every reset is held for its minimum length, 12 ``fab_clk`` and 16
``core_clk`` cycles, and the power-up reset of both ports for 24 and 32.
Assertions are switched off until the power-up reset ends, because from a
random start they can fire before the synchronizers have set.

The fabric driver has three patterns: greedy (``in_valid`` high whenever a
packet waits), random (a percentage per cycle, with an offer sometimes
withdrawn before it is taken) and bursts. ``in_data`` carries random bits
whenever ``in_valid`` is low. The accumulator side has ``res_ready`` always
high, random at a percentage, long stalls of 200 to 1,500 cycles, and held
low.

At the ports, points reach fold back to back only when they have piled up in
the FIFO. The cases that need consecutive issues therefore send their points
in groups of up to eight behind four read answers held at the pins, and
release the output once the group is in the FIFO.

Runs
====

A run is chosen by ``+test=NAME`` and ``+seed=N``. The sign-off tool adds
``+period_ns=0.9375`` to each. The files are compiled in this order after the
RTL: ``tb/pae_ref_model.sv``, ``tb/pae_slice_tb.sv``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Plusargs
     - Content
   * - ``+test=workload``
     - 600 fold-only points on banks 0 to 7 in turn, queued in the FIFO
       behind held answers, then a burst of 240 associating points that the
       model passes at every gate, then 1,500 mixed points with
       ``res_ready`` at 90%. Prints both figures.
   * - ``+test=random +seed=1``
     - Six phases of 400 mixed packets: every combination of the fold and
       associate bits, points of other slices, reserved packets, reads of
       every address, writes of the gates, the age limit and unused
       addresses, commands, a change of slice ID and voxel shift, and random
       patterns on both ports.
   * - ``+test=random +seed=2``
     - The same with another seed.
   * - ``+test=banks``
     - Same-voxel runs, 1,100 folds of one voxel, distinct banks, one bank
       with four sets, two voxels on one set at gaps of zero to eight
       issues, replacement back and forth on one set with an age limit of 0,
       alternating patterns, the aliased pair of the hash document, and the
       full map below.
   * - ``+test=geometry``
     - The worked cases of the lane document, flat and tilted planes, a
       line, a repeated offset, scattered points, too few points, the
       elongated ramp, exact lines with 1,023 points, planes on the x, y and
       z axes until one saturates its normal, and a point outside the
       distance gate.
   * - ``+test=config``
     - Writes of ``DIST_GATE``, ``PLANE_GATE``, ``MIN_POINTS``,
       ``AGE_LIMIT``, ``VOXEL_SHIFT`` and ``SLICE_ID`` inside a running
       stream, clamping of the voxel shift, writes to read-only and reserved
       registers, and the example of the interface document in which a
       point at (6500, 100, 100) starts a fresh entry after k changes from
       10 to 11.
   * - ``+test=maint``
     - Point, clear, point in the same voxel. Sweep, miss, replace. A lowered
       age limit that acts without a sweep. An epoch advance with a clear.
       Sweeps between points of a running stream.
   * - ``+test=stalls``
     - Associating bursts with ``res_ready`` held low for 3,500 cycles, then
       long random stalls with reads behind the records.
   * - ``+test=resets +seed=3``
     - Three rounds of a core reset alone, a fab reset alone and both
       together at a random time in mixed traffic, each followed by a read
       offered in the first cycle that ``in_ready`` is high, then the fab
       reset behind a read held at decode, then the test mode check below.
   * - ``+test=resets +seed=4 +verilator+rand+reset+2 +verilator+seed+4``
     - The same from random values in every flop and memory at power-up.
   * - ``+test=transfer``
     - A fab reset, a core reset and both, each asserted in turn from just
       before the transfer edge of one packet to 13 core cycles after it.
       Then 16 fab resets at quarter-cycle steps over the four fab cycles
       after a transfer into a nearly full FIFO.
   * - ``+test=cases``
     - The cases of the fold document below, points with neither bit
       between folds of one voxel, and the lane stress below.

Lane stress, full map and test mode
===================================

Most lane arithmetic is seen only through records, so these checks open the
gates and send many associating points with varied values. Every record is
compared bit for bit with the model as usual.

* Lane stress (cases run). After a map clear the gates are opened as far as
  the registers allow (``MIN_POINTS`` 1, ``PLANE_GATE`` 0xFFFF,
  ``DIST_GATE`` 0xFF_FFFF). 48 voxels get 1 to 40 folded points, two of them
  700 to 1,023, with planes, lines, single offsets and scatter at random
  noise. 900 associating points follow, half at random offsets, half on the
  voxel's shape, at the full lane rate. At least half of them must give a
  record (893 do). Then 600 more run with ``res_ready`` at 85% and the three
  gates rewritten every 50 points to random values (``MIN_POINTS`` 1 to 6,
  ``PLANE_GATE`` 0x0004 to 0x0800, ``DIST_GATE`` 0x40 to 0x6000). We did not
  count how the points of this phase split between the gates.
* Tight clusters (cases run). 24 voxels hold 3 to 12 points within one to
  three offsets of a centre, and 8 more within 4 to 24. Their trace and
  adjugate stay small, so step 1 and the squarings shift nothing away and the
  low bits of every sum reach the normal. 600 associating points near the
  centres all give records.
* Full map (banks run). After a clear, a voxel is found for every one of the
  2,048 sets (bank and index) of the slice and gets four folded points at
  random offsets, interleaved so that successive points hit different banks.
  One associating point per set then reads each entry back through a hit. An
  entry that another set overwrote shows up as a missing or wrong record, so
  every SRAM address bit is exercised.
* Test mode (resets runs). The reset synchronizers pass the port resets
  straight through when ``test_mode`` is 1, so ``in_ready`` must rise sooner
  after a release. We measure a fab reset alone (in fab cycles) and a core
  reset alone (in core cycles) with ``test_mode`` at 0 and then at 1, and
  fail unless the test mode figure is the smaller one. The RTL gives 11 and 9
  fab cycles, and 273 and 271 core cycles.

Directed cases
==============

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

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Case of the ingest document
     - Run
     - How it is made at the ports
   * - power-up from random flop values
     - resets (seed 4)
     - Random values at start, both resets at the power-up length, then a
       read of ``IDENT`` as the first packet.
   * - fab reset while a barrier waits at decode
     - resets
     - The fourth of four held reads waits at decode. It must be answered,
       the 16 points and the ``DIST_GATE`` write behind it must be lost,
       and a read of ``DIST_GATE`` shows the old value.
   * - fab reset with the FIFO full, over four fab cycles
     - transfer
     - 16 offsets in quarter cycles after the first transfer into a FIFO
       that held answers had filled.
   * - core reset in mid-traffic with ``in_valid`` high
     - resets
     - The driver keeps ``in_valid`` high through the reset. No packet may
       be taken from the fourth fab edge on, and no record of an earlier
       point may leave after ``core_rst``.
   * - both resets in mid-traffic
     - resets, transfer
     - 12 fab and 16 core cycles at a random time, and stepped over a
       transfer.
   * - access in the first cycle after each reset
     - resets, transfer
     - A read of ``POINTS_IN`` is offered from the fourth fab edge of every
       reset and taken in the first cycle ``in_ready`` is high.
   * - read behind a burst of associating points
     - stalls
     - Reads between associating points under long stalls. The answer must
       follow every record of the points before it.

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
       600 fold-only points whose successive banks differ. The stream starts
       in the FIFO behind held answers, so its first points reach fold back
       to back and the rest at the fabric rate.
     - 1.0
   * - ``lane_cycles_per_point``
     - ``LANES`` times the core cycles from record 72 to record 168 of the
       burst, over 96. Every point of the burst passes the gates in the
       model, and ``res_ready`` is held high.
     - 8.0

The fold stream must not start behind a map clear. A point that waits at
issue for the clear counts every cycle of the clear in ``ISSUE_WAIT``, and a
stream of 600 points then reads 1.43.

Results
=======

The twelve runs were run on the RTL with Verilator 5.046 (``--binary
--timing``), with and without ``--assert``. Each run was also
repeated with at least 100 other seeds, 60 of them from random values at
power-up.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Run
     - Result
     - Figures
   * - workload
     - pass
     - fold 1.0, lane 8.0 with one lane
   * - random (2), banks, geometry, config, maint, stalls, cases
     - pass
     -
   * - resets (2), transfer
     - pass
     -

The twelve runs take 27 s of Verilator time together in the sign-off
check (``rtl_simulation_s``), of which the banks run takes 11 s, mostly in
the random key search of the full map. No mismatch
between the RTL and the specification is open. The bench was seen to fail on
a stand-in design that corrupts one bit of a record and on one that loses a
record.

Specification notes
===================

* The handshake and reset sections of the interface document say that
  ``in_ready`` is low and no transfer happens whenever either reset is
  asserted, and that ``res_valid`` is low whenever ``core_rst_n`` is
  asserted. The ingest document lets ``in_ready`` stay high for up to three
  fab cycles and records leave until ``core_rst`` asserts, up to
  4 Tf + 4 Tc after the port. The RTL does the latter, and the bench follows
  the ingest document.
* The interface document leaves free the order between a read answer and the
  records of points behind the read. The bench takes every record seen
  before an answer to belong to points ahead of the read. This holds here,
  because a barrier acts only with the output empty and a later record takes
  at least the lane latency, but the bench would need to change if that
  order ever occurs.

Mutants
=======

The sign-off mutant check (``--only lock,design,bench,mutants``) was run
before and after the lane stress, tight clusters, planarity boundary, full
map and test mode checks.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Draw
     - Before
     - After
   * - all (26 of 30 needed)
     - 20 caught
     - 24 caught
   * - control (14 of 20 needed)
     - pass
     - pass

The planarity boundary sets ``PLANE_GATE`` to the point's own ratio
``ceil(4096 q / R)`` and then one below, so an error in ``q`` or ``R`` flips
the outcome. These survivors are left:

* ``u_gate.zero_held`` stuck at 0. We take it to change no output. A zero
  column needs ``C = 0``, so ``sigma2 = 0``, ``L = 0`` and ``R = 0``, and
  ``R > E`` fails the point without the flag.
* ``u_normal.scaled`` bit 0 of z stuck at 0. The bit reaches the normal only
  for ``w <= 3``, which needs an adjugate of exactly one unit diagonal entry.
  No stimulus of the bench reaches it.
* Low bits of the covariance trace and of the first squaring's yy sum, and a
  prefix bit of the third squaring's xx adder. They change only values that
  a later shift drops, unless the voxel is very small, and the tight
  clusters did not reach them.
* The clock of one sum register of the first squaring inverted. The register
  then loads half a cycle early, and no run showed a difference.

The control draw passes, with two survivors that still need a test or a
reason:

* ``write_pending`` of bank 5 stuck at 1. The bank then writes its last
  write again in every idle cycle, which repeats the same word at the same
  index. We have not shown that no sequence turns this into a wrong word.
* ``finish_ahead`` of the lane inverted. It was not looked into.

Not checked
===========

* The exact value of ``ISSUE_WAIT``, which only has a lower bound.
* An epoch that wraps past 2\ :sup:`15`, which needs 32,768 sweeps.
* Which prefix a fab reset keeps, except in the directed case above.
* Scan shift, which has its own simulation. Test mode is used only for the
  reset release above.
