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

The model takes only widths and the entry and lane job layouts from the RTL
package (``rtl/pae_pkg.sv``). The packet kinds, the register addresses and
the count limit of 1,023 are the model's own, from the interface document
(sections Packets and Records), the register document (section Register
map) and the fold document, and the bench takes them from the model. A fault
in one of these codes in the RTL package therefore reaches the comparison at
the ports (section Faults in the RTL package below).

The eight worked cases of the lane document run through the model at the
start of the geometry run, and the run fails if sigma2, E, L, the normal,
the distance or the outcome differs from the table.

Checking
========

The bench takes a record or a read answer at every ``core_clk`` edge at
which ``res_valid`` is high, whatever ``res_ready`` is at that edge, as the
accumulator must. A record that is lost or sent twice therefore shows up as
a missing or unexpected record in the comparison below.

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
* ``res_valid`` is high only in a cycle that follows an edge at which
  ``res_ready`` was high, because the residual port has a ready latency of
  one cycle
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

After a core reset alone, both resets and the power-up reset, the map clear
has finished when ``in_ready`` rises, so the slice is idle. A read of
``ISSUE_WAIT`` offered from before the release is taken in the first cycle
that ``in_ready`` is high, and its answer must leave within 16 core cycles
(an idle slice answers in 8 or 9). In a second case a lone point with only
the fold bit set is the first packet, and ``ISSUE_WAIT`` read after it must
be 1. The power-up reset happens once a run, so the resets run with seed 3
makes the lone-point case and the one with seed 4 the read.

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
high, random at a percentage, long stalls of 200 to 1,500 cycles, held low,
and high in every other cycle.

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
       age limit that acts without a sweep, and a miss on a young entry
       behind an associate-only point on an aged one. An epoch advance with
       a clear. Sweeps between points of a running stream.
   * - ``+test=stalls``
     - The held output capacity and the idle lane start below, then
       associating bursts with ``res_ready`` held low for 3,500 cycles and long random stalls with
       reads behind the records, then the residual port patterns below.
   * - ``+test=resets +seed=3``
     - Three rounds of a core reset alone, a fab reset alone and both
       together at a random time in mixed traffic, each followed by a read
       offered in the first cycle that ``in_ready`` is high, then the fab
       reset behind a read held at decode, the first packet after a core
       reset alone and after both resets, then the test mode check below.
       The first packet after the power-up reset is a lone point.
   * - ``+test=resets +seed=4 +verilator+rand+reset+2 +verilator+seed+4``
     - The same from random values in every flop and memory at power-up,
       with a read of ``ISSUE_WAIT`` as the first packet after the power-up
       reset.
   * - ``+test=transfer``
     - A fab reset, a core reset and both, each asserted in turn from just
       before the transfer edge of one packet to 13 core cycles after it.
       Then 16 fab resets at quarter-cycle steps over the four fab cycles
       after a transfer into a nearly full FIFO.
   * - ``+test=cases``
     - The cases of the fold document below, points with neither bit
       between folds of one voxel, the lane stress, the block shift
       boundaries, the small voxels and the first squaring shifts below.

Lane stress, boundaries, full map and test mode
===============================================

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
* Block shift boundaries (cases run). Three points in a fresh voxel give a
  trace ``T`` that is the sum of one term per axis, 2 (u\ :sup:`2` - u v +
  v\ :sup:`2`) for the offsets b, b + u and b + v. We build triangles with
  ``T`` at 2\ :sup:`m` - 2, 2\ :sup:`m` and 2\ :sup:`m` + 2 for m = 16 and
  17, so the block shift of step 1 steps between them. One axis holds more
  than half of ``T``, and for each ``T`` every pattern of bit 1 of the three
  diagonal terms that the sum allows is sent, which exercises each carry
  into the trace. That gives 24 triangles, each associated once with open
  gates. The run fails if the model's ``T`` for a job differs from the
  intended one, which would mean the voxel did not start empty.
* Small voxels (cases run). We draw voxels of three to six points within one
  to four offsets of a centre and keep the first 120 that pass the open
  gates with no NORM shift before the second squaring, so every low bit of
  the adjugate and of the first squaring reaches the normal.
* First squaring shifts (cases run). The NORM of the first squaring takes
  its shift from the highest set bit of the six products. For each shift
  from 1 to 17 we draw voxels of three to six points, within one to four
  offsets of a centre for shifts up to 13 and within up to 32 above, and
  send the first three whose job passes the open gates with that shift in
  the model. Every bit that can lead the shift then leads it in a record.
* Idle lane start (stalls run). An idle lane takes a job in the first cycle
  that one is offered, and every unit behind decode has a fixed latency. With
  the output held by four reads we queue one associating point that passes
  the gates and release ``res_ready`` once at each of the eight values of
  the core cycle count modulo 8. The record must follow the release by the
  same number of cycles every time (116 with one lane).
* Held output capacity (stalls run). A lane pauses only when a point would
  finish with both record slots full, and an idle lane takes a job in the
  first cycle that one is offered. With ``res_ready`` held low we count the
  points that the port takes from a queue of 120 associate-only points that
  the model passes, until it has taken nothing for 600 cycles. The first
  count starts from an empty slice, so the lanes are busy when their slots
  fill. The second starts after 2 + 2 ``LANES`` points have filled the pin
  and skid registers and every record slot and the lanes have gone idle.
  Both counts must be equal. With one lane both are 36.
* Residual port patterns (stalls run). The output is backed up with
  ``res_ready`` held low, either by four reads, whose first two answers wait
  in the pin and skid registers, or by 24 passing associating points, which
  leave 2 + 2 ``LANES`` records waiting in the pin and skid registers and
  the record slots. ``res_ready`` is then released held high, high in every
  other cycle, or random at 10%, 35%, 60% and 85%. From the first edge with
  ``res_ready`` high, each of the first edges with ``res_ready`` high must
  be followed by a record in the next cycle, one for each waiting record.
  Held high, that is the full rate of one record a cycle. In every other
  cycle, exactly half of the 2 (2 + 2 ``LANES``) cycles after the release
  must carry a record (half of 4 for the answers). Each release is followed
  by 60 associating points with reads under the same pattern, compared with
  the model as usual. Every run prints how many records were taken at an
  edge at which ``res_ready`` was already low, so that the record that
  follows a drop of ``res_ready`` is seen to occur.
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
       ISSUE_WAIT must rise by 9 and ISSUED by 8 across the group.
   * - second write
     - cases
     - 0:0 and 0:1 back to back, four points on other banks, then 0:2.
       ISSUE_WAIT must rise by 8 and ISSUED by 7.
   * - supersede
     - cases
     - 0:0, four points on other banks, then 0:1 and 0:0 back to back.
       ISSUE_WAIT and ISSUED must both rise by 7.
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
   * - aged copy ahead of a miss
     - maint
     - ``AGE_LIMIT`` lowered from 5 to 1 on an entry of age 3, an
       associate-only point on it, a read, then a folding miss on a young
       entry of another voxel, which must be dropped.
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
   * - first packet after a core reset, both resets and the power-up reset
     - resets
     - A read of ``ISSUE_WAIT`` held from before the release is answered
       within 16 core cycles of being taken, and a lone folding point as
       the first packet reads ``ISSUE_WAIT`` 1.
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

The twelve runs pass on the RTL with the one-cycle ready latency of the
residual port, in the sign-off bench check (``--only lock,design,bench``,
Verilator 5.046). With the same build, the stalls run was repeated with 40
other seeds, the random run with 20, the resets run with 10 and every other
run with one, all from random values at power-up, and all passed. The
earlier sweeps of at least 100 seeds a run, with and without ``--assert``,
were made on the frozen RTL with its same-edge handshake and were not
repeated.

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

The twelve runs take 5.0 s of Verilator time together (``rtl_simulation_s``
of the mutant run below) and the bench check 145 s with the build, on a
loaded machine. A bench check alone (``--only lock,design,bench``) took 66 s
with 7.5 s of simulation. On the frozen RTL the runs took 6.4 s, against
25.4 s before open reads were counted. Most of that time had gone into ``drain``, which scanned every
accepted packet for an open read in each core cycle while thousands of
points were queued. The bench now keeps a count of open reads. The residual
port patterns lengthen the stalls run from about 30,000 to 41,000 core
cycles. No mismatch between the RTL and the specification is open. The
bench was seen to fail on a stand-in design that corrupts one bit of a
record and on one that loses a record, and each of the three checks added
before the handshake change was seen to fail on a mutant of the sign-off
check (below).

The checks of the residual handshake were each seen to fail on a faulty
copy of the design, built outside the repository, with the bench as it was
before the tag stride below. It wraps the RTL top and
changes only what passes through the residual port, chosen per run. With no
fault the stalls run passes, and each fault fails it:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Fault in the copy
     - First failure of the stalls run
   * - ``res_ready`` reaches the slice one cycle late
     - ``res_valid`` high after an edge with ``res_ready`` low (405 errors)
   * - ``res_ready`` masked in every other cycle
     - the full-rate check, second held answer at +3 instead of +2, and no
       record in 8 cycles with ``res_ready`` in every other cycle
   * - ``res_ready`` masked for two cycles after each record
     - the full-rate check on the records, and 1 answer in 4 cycles with
       ``res_ready`` in every other cycle
   * - one record sent a second time in an idle cycle
     - the record is not expected
   * - one record dropped
     - the record is missing

The block shift boundaries and small voxels were also run with 15 other
seeds of the cases run, and the held output capacity with 24 other seeds of
the stalls run. All passed.

Specification notes
===================

* The handshake and reset sections of the interface document say that
  ``in_ready`` is low and no transfer happens whenever either reset is
  asserted, and that ``res_valid`` is low whenever ``core_rst_n`` is
  asserted. The ingest document lets ``in_ready`` stay high for up to three
  fab cycles and records leave until ``core_rst`` asserts, up to
  4 Tf + 4 Tc after the port. The RTL does the latter, and the bench follows
  the ingest document.
* After a release with ``res_ready`` held high, the two read answers that
  waited in the pin and skid registers leave in the next two cycles, and the
  third of four held reads is answered four cycles after the second (stalls
  run, records at +1, +2 and +6 after the first edge with ``res_ready``
  high). The interface document gives no latency for a read answer, so the
  full-rate check counts only the two answers in the output registers. The
  directed fab reset case under Resets counts a third answer in the answer
  register. The ports do not show where the third answer waits, and that
  case still passes.
* The interface document leaves free the order between a read answer and the
  records of points behind the read. The bench takes every record seen
  before an answer to belong to points ahead of the read. This holds here,
  because a barrier acts only with the output empty and a later record takes
  at least the lane latency, but the bench would need to change if that
  order ever occurs.

Mutants
=======

The sign-off mutant check (``--only lock,design,bench,coverage,mutants``)
was last run with ``-j 4`` and the default draw on the RTL with the
one-cycle ready latency and the bench with the residual port patterns. Each draw also proved two mutants equivalent. The
counts and the survivors are the same as on the frozen RTL. The earlier
counts are those of the same draw before the block shift boundaries, small
voxels and held output capacity were added. The same run gave 99.8% of
lines and 99.1% of branches in the coverage check (90% needed).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Draw
     - Before
     - Now
   * - all (26 of 30 needed)
     - 24 caught
     - 26 caught
   * - control (14 of 20 needed)
     - 18 caught
     - 19 caught

The new checks catch these mutants:

* bit 1 of ``x & z`` in the carry row of the trace sum (``u_cov.u_trace``)
  stuck at 0, by the block shift boundaries, whose trace then lands one
  step lower
* bit 0 of ``x & y`` in the carry row of the yy sum of the first squaring
  stuck at 0, by the small voxels, where the lost carry reaches the normal
* ``finish_ahead`` inverted in the pause of the lane, by the held output
  capacity. The lane then stops as soon as both slots fill and takes no
  job while idle, so the port took 35 points behind busy lanes and 23
  behind idle ones, where the design takes 36 in both.

Each survivor left changes no output that any stimulus can reach:

* ``u_gate.zero_held`` stuck at 0. A zero column (``w = 0``) needs
  ``C = 0``, because the square of a non-zero symmetric matrix is non-zero
  and NORM keeps its largest diagonal entry non-zero. Then ``sigma2 = 0``,
  ``L = 0`` and ``R = 0``, and ``R > E`` fails the point without the flag.
* ``u_normal.scaled`` bit 0 of z stuck at 0. The bit reaches the normal only
  for ``w <= 3``. A NORM that shifts leaves a diagonal entry of at least
  2\ :sup:`14`, so ``w <= 3`` needs every step unshifted and ``C`` with
  entries of -1, 0 and 1 only. Then ``sigma2 <= 3 < E`` and the point fails
  planarity whatever its normal.
* The lane clock inverted at the clock gate of the divider steps in the
  gate stage (``u_gate.u_step_gate``). The step registers then load at the
  falling edge, half a cycle early, from inputs that change only at rising
  edges, and the quotient is taken after its last step either way. Only
  static timing can see this.
* The propagate term of ``generate_bits[1][3]`` in the xx adder of the third
  squaring stuck at 0. The term needs a generate at bit 2 of the compressed
  xx sum, whose operands are all squares. The Booth carry word of a square
  is 0 in bits 0 to 3, so that bit is never set. We checked every
  combination of the low four bits of the three squares with a short script,
  which is not kept.
* ``write_pending`` of bank 5 stuck at 1 (control draw). The bank then
  writes the word of its last write to the same index in every cycle
  without a read. The write register loads only with a new write and a read
  always takes the port first, so the SRAM contents stay those of the
  design. The bank port proof under the second draw below covers it.

A second draw (``--seed 2``, ``--only lock,design,bench,mutants``) was run
on the bench with the new handshake checks. Its four mutants in the output
unit and three in the register unit were caught. It first caught 26 of 30
in the all draw and 18 of 20 in control. One survivor, bit 18 of
``u_hash.shift_tag`` stuck at 0, lived because point tags counted up from 0
and never set their high bits in a run. The bench now steps the tags by an
odd stride, so every tag bit toggles, and the maint run catches it (27 of 30
in the all draw).

Five survivors were left. Four of them can change the ports, and the bench
now has a check for each, taken from the fold, lane and register documents:

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Mutant
     - Why it lived
     - Check that catches it
   * - ``slot_valid[6] && slot_writes[6]`` stuck at 0 in
       ``u_fold.stall_held``
     - The held-write stall is lost, so 0:2 of the held write group issues
       one cycle early. Its read holds the write of 0:0 a second time, which
       then reaches the SRAM one cycle later, before any later read of set
       0:0. Every record and entry stays right, and only the timing changes.
     - The held write group must wait 9 cycles at issue for 8 points. The
       mutant waits 8 (cases run).
   * - ``select_copy[1]`` inverted in ``u_fold.found_aged`` (control draw)
     - Every point that does not select shadow 1 then takes the aged flag
       of shadow 1, and a point that selects it loses it. The flag is set
       only behind a point that found an aged entry and wrote nothing, which
       is an associate-only point on an entry older than a lowered
       ``AGE_LIMIT``. No run sent one as the last access ahead of a miss on
       a young entry.
     - Aged copy ahead of a miss (maint run). The mutant replaces the young
       entry, and ``REPLACED`` reads one more than the model.
   * - ``!active`` stuck at 0 in the phase counter of the lane (control
       draw)
     - The counter of an idle lane keeps running instead of waiting at
       phase 7, so a job for an idle lane waits up to seven cycles. Records
       and counters keep their values, and no check measured a latency.
     - Idle lane start (stalls run). The mutant gives 116 to 123 cycles,
       one value for each phase of the release.
   * - bit 21 of ``magnitude`` stuck at 0 in the NORM of the first squaring
     - The bit matters only when it is the highest set bit of the first
       square, a shift of 7, and no job of the runs showed it in a record.
     - First squaring shifts (cases run).

The fifth, ``write_pending`` of bank 0 stuck at 1 in ``write_pending &
addr_valid``, changes no output that a legal stimulus can reach. With it,
the bank's write register turns pending after every read and writes its word
again in the next cycle without a read. The write register loads only with a
new write, and a pending write always reaches the SRAM before the register
falls idle, so the SRAM already holds that word at that index and the second
write changes nothing. This holds once the register has been loaded once.
After a core reset the map clear writes every index of every bank before
fold can issue a read, whatever the flops held at power-up.

The sign-off tool cuts the SRAM instances out of its proof, so it could not
decide this mutant. We proved it on the bank port with Yosys (``sat
-tempinduct -prove-asserts -set-init-zero``) in a scratch copy outside the
repository. The original and the mutated bank port run side by side on the
same inputs, with the two clock gates replaced by load enables (``scan_en``
at 0). Each SRAM is reduced to one word at a free constant address, because
the write path of the bank port does not depend on read data. Reads of
other addresses return one free value shared by both copies, and a cycle
in which a macro is not enabled returns a free value of each copy's own. From an all-zero
start, ``rd_data`` of the two copies and the tracked words are equal in every
cycle for every input sequence (induction of length 4, 36 s). A copy that
drops a held write (``write_pending <= wr_valid``) failed the base case, as
it should. The proof covers the bank port alone from a zero start. That the
map clear comes before the first read after a core reset is argued from the
fold and register documents above, not proved. The same proof on a copy with
``write_pending`` itself held at 1 passed too (29 s), which covers the bank
5 survivor of the default draw in the same way.

.. list-table:: Second draw, the seed-2 draw on the bench of commit 54be0cb
   :header-rows: 1
   :widths: 40 30 30

   * - Draw
     - Before
     - Now
   * - all (26 of 30 needed)
     - 27 caught
     - 29 caught
   * - control (14 of 20 needed)
     - 18 caught
     - 20 caught

The run (``--seed 2 --only lock,design,bench,coverage,mutants -j 3``) also
proved one mutant equivalent and set one aside in each draw, and its only
survivor is the bank 0 mutant above. Its mutants report names the runs that
caught the four: cases for the held-write stall and for bit 21, maint for
the aged flag and stalls for the lane phase. Bit 21 failed first in the tight
clusters, because the reads of the timed groups moved the random values of
the later cases. The first squaring shifts catch it on their own as well.
A copy with the fault applied by hand, outside the repository and on the
bench before the draw was moved into a function, failed in their segment too
(one record of a job with shift 7 differed and another was missing).

The default draw on the same bench (``--only
lock,design,bench,coverage,mutants -j 3``) still caught 26 of 30 and 19 of
20, with the same five survivors and two mutants proved equivalent in each
draw. Both runs gave 99.8% of lines (921 of 923) and 99.1% of branches (315
of 318) in the coverage check, and 6.9 s and 7.4 s of simulation for the
twelve runs.

Netlist simulations
===================

Two short simulations run on the final netlist in Icarus Verilog, with the
kit's RVT behavioural cell models renamed for LVT and SLVT and our own model
of ``fakeram_256x128``. Flop outputs are delayed by 10 ps, so that the
zero-delay clock tree cannot race the data. ``make netlist-checks`` runs both
and their bad cases, and ``NETLIST=`` names another netlist.

* Scan shift (``make scan-shift``). With ``test_mode`` and ``scan_en`` at 1
  and both clocks at the 10 ns shift period, each of the 16 chains shifts its
  own 64-bit pseudo-random signature followed by zeros. ``scan_out`` must
  return it after exactly the number of flops that the flow's chain list
  gives that chain, inverted when that number is odd, because SDFH has only
  QN. A swapped, broken, inverted or wrongly long chain fails, and the log
  names the input, length and polarity that the output does carry. The bad
  case (``tests/cases/scan_swap.py``) swaps chains 3 and 9,
  adds an inverter to chain 6, bypasses a flop of chain 12 and opens the
  scan input of chain 15, and exactly those five chains must fail.
* Four-state reset (``make four-state``). From an all-X start both port
  resets are held for 24 ``fab_clk`` and 32 ``core_clk`` cycles.
  Configuration writes, register reads and points follow, then each port
  reset alone at 12 and 16 cycles in mid-traffic. ``in_ready`` and
  ``res_valid`` are sampled in every cycle of their own clock from the first
  release on, and a single X or Z fails the run, which then names the
  unknown flops behind the output. The SRAM model gives unknown read data in
  every cycle except the one after a read. The bad case makes the flop
  behind ``res_valid`` load its own output, and the run must fail on
  ``res_valid`` alone and name that flop.

The four-state run found the unreset reset handshake of row D5 of the review
table. It also failed on the placed netlist of the mended registers
(``df32e00``): synthesis had merged the synchronous reset of the read
pointer bit ``u_ingest.rbin[2]`` into D = ~Q & (Q | x), which reset drives
to 0 for either value of Q but which a four-state simulator leaves unknown,
so the pointer, and behind it ``in_ready`` and ``res_valid``, stayed X after
reset. Synthesis now puts each synchronous reset that the RTL writes as a
library gate last before its flop (``flow/reset_gates.v``), and the run
passes on the globally placed netlist of the new synthesis (2,917 samples,
commit ``a99cc46``). Synthesis still merges the resets of 180 flop bits
whose constant loads it finds only after its own optimization (lane
datapath registers, ``u_regs.rsp_data`` and three bits of ``u_fold.job``);
the run watches only ``in_ready`` and ``res_valid``, so an unknown in those
registers that does not reach the two outputs would not show.

Revisions
=========

Each revision's bench is a patch on the base bench (``eco/eco1_bench.patch``),
applied by make to a copy together with the revision's RTL and model
patches. Revision 2 runs every base run at threshold 0, then again after a
core and fab reset with threshold 1 written after every core reset, and
adds the threshold cases: for T from 2 to 15 an entry of count T - 1 is
replaced and one of count T is kept, each both from the SRAM and from an
in-flight copy at issue distance 1 to 7, the distance being measured from
the issue counters. At T = 2, 3 and 15 the case also runs on counts T - 1,
T, 14 and 15 at distances 1 to 8, where at 8 the later point reads the SRAM
after the earlier point's write, and the measured distance must equal the
intended one (review row E8).

.. list-table:: Revision 2 on RTL (``signoff run signoff/pae_slice_eco1.toml --only lock,design,bench,coverage,mutants``)
   :header-rows: 1

   * - Check
     - Result
   * - bench
     - 16 of 16 items, fold 1.0 and lane 8.0
   * - coverage
     - 99.8% of lines, 99.1% of branches
   * - mutants
     - 26 of 30 in the draw over all modules, 19 of 20 in the control
       draw; the survivors are the base's

The threshold run failed, as it should, on a copy with only the revision's
package applied (IDENT, REPLACED and job counts). With the low-count flags
and the distance-8 cases (``fd03b0f``), both revisions gave the same figures
again (revision 2: mutants in 800 s; revision 3: 99.8% and 99.1%, mutants
26 of 30 and 19 of 20).

Revision 3's bench (``eco/eco2_bench.patch``) expects IDENT revision 3 and
keeps its own copy of MISS_DROPS in the reference model, apart from the
model's register read, with the drop rule of the interface document. Every
read of 0x16 is compared with that copy, and a run fails if the model's own
read differs from it or if a folding point is not exactly one hit, replace
or drop. The threshold edges also read MISS_DROPS, and the associate-only
case expects no drop. The drops run adds the revision 3 cases: flag stays
set, saturation (65,543 drops at the ports), the two streams of drops,
clears and reads, drops around a clear, and the drop sum. The drop sum
makes two replaces by threshold 2 on one set, back and forth, and then a
random stream on six sets, and the drops, replaces and model hits must add
up to its folding points. The random threshold writes of that stream (0 to
4) alone gave no replace, because its entries already held more points.
The same-cycle rules cannot be made at the ports, so the run also drives a
second ``pae_regs`` beside the slice, with a drop in the cycle in which a
write or read of MISS_DROPS is taken, below and at saturation.

The sign-off tool allows twelve runs. With the drops run as a thirteenth,
its design check (``--only lock,design``) failed on the revision 3
configuration with ``bench/runs: 13 runs (at most 12)``. The drops run
therefore shares the twelfth run with the cases and threshold runs
(``+test=cases,threshold,drops``), which passed in our own build of the copy
in 4.0 s of simulation before the sign-off run below.

.. list-table:: Revision 3 on RTL (``signoff run signoff/pae_slice_eco2.toml --only lock,design,bench,coverage,mutants -j 4``)
   :header-rows: 1

   * - Check
     - Result
   * - lock
     - not applicable, no lock to compare with
   * - design
     - 14 of 14 items, 12 runs
   * - bench
     - 16 of 16 items, fold 1.0 and lane 8.0, 13.5 s of simulation
   * - coverage
     - 99.8% of lines (942 of 944), 99.1% of branches (328 of 331)
   * - mutants
     - 26 of 30 in the draw over all modules, 19 of 20 in the control
       draw, two proved equivalent in each

After the fixed threshold replaces were added to the drop sum, the bench
check was run again (``--only design,bench -j 4``) and passed 16 of 16 items
with fold 1.0, lane 8.0 and 14.2 s of simulation. Coverage and mutants were
not run again on that bench.

In run r26 the revision's count was rewritten to form the count with the
drop first and select the clear last, so that the command decode no longer
leads the carry chain. Yosys (``equiv_make``, ``equiv_simple -seq 2``,
``equiv_induct -seq 2``) proved the register unit equal to the former form
(618 cells proven), and a copy that loads 1 on a clear failed that proof.
The whole sign-off of r26 ran the revision's bench, coverage and mutants on
the new form: bench 16 of 16 items, 99.8% of lines (960 of 962) and 99.1%
of branches (336 of 339), mutants 26 of 30 and 19 of 20, with the survivors
of the base. The sign-off of r28, on the same RTL and bench, passed bench,
coverage and mutants again, with the same five survivors. The faulty copies below were built on the former form and not
run again.

The bench item on the design instance passed (``pae_slice must stand once,
as dut; found: pae_slice_tb.dut``), so the second ``pae_regs`` of the drops
run needs no change. The five survivors are those of the base and revision
2, analysed under Mutants above. The only mutant that the draw put in the
revision's own logic, ``u_fold.evt_dropped`` stuck at 1, was caught by the
maint run.

The new checks were seen to fail on faulty copies of the revision 3
RTL, built outside the repository. A copy is the patched copy that make
builds in ``build/eco/eco2`` with one change to ``pae_regs.sv`` or
``pae_fold.sv``, and its design description names the changed RTL with the
copy's bench and model unchanged. Each copy has its own copy of
``signoff/pae_slice_eco2.toml`` that differs only in ``design``, and we ran
``signoff run COPY.toml --only design,bench -j 4`` on it with its own
output folder. A run took 5 to 8 minutes, of which Verilator took about 5
and the C++ compile about 1. The copy without saturation ran on the bench
before the fixed threshold replaces of the drop sum, and the others on the
bench with them.

.. list-table:: Faulty copies of the revision 3 RTL (``--only design,bench -j 4``)
   :header-rows: 1
   :widths: 34 26 40

   * - Fault in the copy
     - Failing runs
     - First error
   * - the count wraps to 0 after 65,535
     - cases,threshold,drops (9 errors)
     - register unit, 65,540 drops: MISS_DROPS reads 0x0001_0004 for
       0x0001_FFFF, and the same at the ports
   * - a write of bit 16 leaves the flag set
     - random seed 2 (1 error), cases,threshold,drops (16 errors)
     - read answer 0x0001_002B for 0x0000_002B, then associate-only
       misses read 0x0001_0000 after the clear
   * - a replace counted as a drop (``!replace`` left out of
       ``evt_dropped``)
     - random seeds 1 and 2, resets seeds 3 and 4, cases,threshold,drops
       (174 errors)
     - every MISS_DROPS read against the model, and threshold 2, count
       1, distance 0: MISS_DROPS went from 0x0001_0125 to 0x0001_0126
   * - a replace by the threshold counted as a drop
     - cases,threshold,drops (169 errors)
     - threshold 2, count 1, distance 0: MISS_DROPS went from 0x0001_0003
       to 0x0001_0004. The drop sum read 242 drops where the model gave 240.
   * - the clear of a write acts one cycle late, after the drop taken in
       the write's cycle
     - cases,threshold,drops (9 errors)
     - register unit, clear of both in the cycle of a drop: reads 0 for
       0x0001_0001. The ports did not show it.
   * - the count clear lost when a drop is added in the write's cycle
     - none, 16 of 16 items passed
     - not reachable, see below
   * - ``drop_held`` left out of the hold on commands
     - cases,threshold,drops (1 error)
     - register unit: ``cmd_ready`` high in the cycle after a drop. The
       ports did not show it.

The count clear that ignores a drop of its own cycle passed, and this is not
a weakness of the bench. A command is taken only with ``events_pending``
low, and that includes ``drop_held``, so a write of MISS_DROPS and a drop
being added never meet in one cycle. The order of clear and increment inside
the counter's process can therefore not be seen, and the same fault on the
flag (set before clear) was stopped unrun for that reason. The same-cycle
rule of the interface document is made by the one-cycle delay of
``drop_held`` instead, and the late clear above breaks it. Two of the faults
were seen only at the lone register unit, because the bench cannot put a
drop into the cycle in which a MISS_DROPS access is taken at the ports.

Two more copies were built but not run before we stopped: a hit counted as
a drop, and a drop counted for an associate-only point.

An earlier copy put six faults into the bench and the model instead. Its
Verilator build did not finish under our 4 GB budget, and it was dropped,
because a fault in the model cannot show the directed reads with fixed
expected values failing.

The bench and model hunks of the four patches are made against the current
base bench and apply in the order of ``eco.mk`` without fuzz or offset.
Revision 2's model hunk imports ``THRESHOLD_W``, the one width that the
revision adds to the RTL package.

Faults in the RTL package
=========================

The bench compares the design with the model's own packet kinds, register
addresses and count limit (section Reference model), so a fault in one of
these codes in the RTL package changes the design and not the model. The
fault below moves EPOCH to the address of COMMAND in ``rtl/pae_pkg.sv``::

    localparam logic [7:0] REG_EPOCH = 8'h08;   // 8'h09 in the register map

It was put into copies of the project outside its folder: the base in a
clone, and each revision in the patched copy that make builds in
``build/eco``. ``signoff run --only lock,design,bench -j 4`` (``-j 3`` for
the revisions) ran on each copy with its own output folder. The lock check
was not applicable outside the project's folder.

.. list-table:: EPOCH at 0x08 in the RTL package, bench of ``377471d`` (``--only lock,design,bench``)
   :header-rows: 1
   :widths: 30 30 40

   * - Copy
     - Bench items
     - Failing runs
   * - base
     - 8 of 16 passed
     - random seeds 1 and 2, banks, config, maint, resets seeds 3 and 4,
       cases (48 errors)
   * - revision 2
     - 8 of 16 passed
     - the same runs, with cases,threshold (103 errors)
   * - revision 3
     - 8 of 16 passed
     - the same runs, with cases,threshold,drops (103 errors)

With the fault a read of 0x09 answers 0 and a read of 0x08 answers the
epoch. The first error of each failing run is one of the two after an epoch
advance: in the config run a read of EPOCH answers 0 where the model gives
1, and in the random run with seed 1 a read of COMMAND answers 4 where the
model gives 0. The workload, geometry, stalls and transfer runs passed.

Not checked
===========

* The exact value of ``ISSUE_WAIT``, which only has a lower bound outside
  the held write, second write and supersede groups and the lone point
  after a reset.
* An epoch that wraps past 2\ :sup:`15`, which needs 32,768 sweeps.
* Which prefix a fab reset keeps, except in the directed case above.
* Scan shift in the RTL bench. Test mode is used there only for the reset
  release above, and the shift is simulated on the netlist.
* The revision 3 faults that were built but not run (a hit or an
  associate-only point counted as a drop).
* A fault in a width of the RTL package (for example ``STAMP_W``) or in the
  entry and lane job layouts, which the bench still takes from the package.
  No run was made with such a fault; where the model reads the same width it
  changes with the design, so such a fault is not certain to show.
