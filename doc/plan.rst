==============
pae_slice plan
==============

The slice is one of eight plane-association units of the lidar odometry SoC.
Each slice owns an eighth of a hashed voxel map. Points come from the fabric
on ``fab_clk`` and cross into ``core_clk`` through an asynchronous FIFO. Each
point is hashed to a voxel and folded into that voxel's first and second
moment sums by read-modify-write. When asked, the slice hands the voxel's sums
with the point to a solver lane, which fits a plane, gates it and sends a
96-bit residual record (normal, distance, point tag) to the ICP accumulator.

The map holds 2,048 direct-mapped entries in eight banks of 256. A bank is two
``fakeram_256x128`` macros addressed together, so one 256-bit word is one
entry. The design is implemented flat as the single level ``pae_slice`` in
ASAP7, with OpenROAD-flow-scripts and our own Tcl hooks, at 1,066.7 MHz
(``core_clk`` period 0.9375 ns).

This document and the interface document, with the files they include, form
the specification. The interface document gives the ports, packets, records,
registers and ordering rules in full.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 14 18 60

   * - Unit
     - Clock
     - Contents
   * - ingest
     - ``fab_clk``, ``core_clk``
     - pin registers, asynchronous FIFO of 8 x 96 bits with Gray pointers,
       packet decode, barrier hold
   * - resets
     - ``fab_clk``, ``core_clk``
     - reset synchronizers and the copies of each port reset in the other
       domain
   * - hash
     - ``core_clk``
     - voxel key, slice, bank, index and tag, 8-bit offsets, the six offset
       products
   * - fold
     - ``core_clk``
     - set lookup, bank issue, in-flight select, tag and age test,
       accumulate, write-back, shadows, lane credits, map clear and sweep
   * - bank port (8)
     - ``core_clk``
     - address, write-data and read-capture registers in the bank's channel,
       read merge
   * - lane queue
     - ``core_clk``
     - 8 jobs, dispatch to the next free lane
   * - lane (``LANES``)
     - ``core_clk``
     - covariance, eigen solve, gates, residual
   * - regs
     - ``core_clk``
     - configuration, commands, epoch, counters, read responses
   * - output
     - ``core_clk``
     - merge of lane records and read responses, skid buffer at the pins

``LANES`` is the sizing parameter, in the range 1 to 3, set after the first
synthesis.

The first synthesis (run r01 in runs/) gave 115,286 logic cells with one
lane, of which one lane took about 56,000 (about 49,000 in the lane's own
synthesis). A lane built to the arithmetic of the lane document needs
sixteen multipliers with their pipeline registers and about 2,100 flops of
carried data, three times the 15,000 to 18,000 cells first budgeted for it.
``LANES`` is therefore 1, which still associates a point every eight cycles,
and the planned size of the slice is about 120,000 cells with one lane. The
limits hold the slice to a ceiling of 240,000 cells, twice that size.

Voxel entry
===========

An entry is one 256-bit word (``pae_pkg::entry_t``), packed MSB first.

.. list-table::
   :header-rows: 1
   :widths: 30 14 10

   * - Field
     - Bits
     - Width
   * - valid
     - [255]
     - 1
   * - tag
     - [254:235]
     - 20
   * - stamp (epoch of last update)
     - [234:220]
     - 15
   * - count, saturating at 1,023
     - [219:210]
     - 10
   * - s1x, s1y, s1z
     - [209:156]
     - 3 x 18
   * - sxx, syy, szz, sxy, sxz, syz
     - [155:0]
     - 6 x 26

The sums hold unsigned 8-bit in-voxel offsets and their products, so every
field is unsigned. Count stops at 1,023 and the sums stop growing with it. The
widths follow from that limit:

* S1 is at most 1,023 x 255 = 260,865, below 2\ :sup:`18` = 262,144.
* S2 is at most 1,023 x 255\ :sup:`2` = 66,520,575, below
  2\ :sup:`26` = 67,108,864.

Coordinates are signed 24-bit. The voxel shift k (8 to 16) gives the offset
``coord[k-1:k-8]`` and the key ``coord >> k`` on each axis. The hash document
gives the function that maps the three keys to slice, bank, index and tag.

The age of an entry is the epoch less its stamp, modulo 2\ :sup:`15`. On a tag
hit the point is added and the stamp refreshed. On a miss the point replaces
the entry when the entry is invalid or older than the age limit, and is
dropped otherwise. Every epoch advance sweeps the map and invalidates entries
older than the limit, so, unless AGE_LIMIT is 0x7FFF, no valid entry lives
long enough for its age to wrap.

Fold loop
=========

Fold takes one point a cycle with no stall, while points wait and successive
points hit distinct banks or one voxel. By clock edge:

.. list-table::
   :header-rows: 1
   :widths: 8 70

   * - Edge
     - Event
   * - e0
     - Issue loads bank and index into the bank port's address register.
       The set is compared with the sets issued in the seven cycles before,
       and a one-hot source select travels with the point.
   * - e1
     - The bank's two SRAMs sample the address.
   * - e2
     - The bank port captures the 256-bit word.
   * - e3
     - The row merge register beside fold holds the word.
   * - e4
     - The fold register holds the updated entry.
   * - e5
     - The row write-bus register holds it.
   * - e6
     - The bank port's write register holds it.
   * - e7
     - The SRAMs sample the write (e8 when it was held once).

The loop is the cycle from e3 to e4. It contains the one-hot select among
nine sources (the two row merge registers, the fold register and six
shadows), the tag compare, the replace decision and the 26-bit accumulates.
The age test is made a cycle earlier on each captured word, and every copy
carries its own age flag, which keeps the loop short. A point whose set was
issued in the seven cycles before it skips the read and takes the youngest
matching copy, so runs on one voxel never stall. A write is at most seven
cycles after its read. The fold document gives the issue rules, the write
buffers, the stalls and the credit count that protects the lane queue.

The issue history is a window of seven cycles, not of seven points, because
its valid bits shift in every cycle, with or without an issue. A copy is
taken only through a match in that window. A barrier acts only once no point
that accesses the map (fold or associate bit set) has issued for eight
cycles, because fold is busy while any of its eight issue slots is valid. It
therefore always finds the history empty, and every point behind it reads
the SRAM or takes a copy made behind the barrier. The last copies made ahead
of it may still be shifting through the shadows, but nothing selects them,
so no point sees an age flag, count or replace decision made under an older
age limit or threshold.

Solver lane
===========

A lane is a chain of stages, each accepting a point every eight cycles and
sharing its own multipliers over those cycles. There is no multicycle path. A
stage whose dependent products take longer than eight cycles holds two points.
The lane forms A = n S2 - S1 S1\ :sup:`T` with a block floating-point shift,
iterates on the adjugate of A with three squarings, takes the normal and
distance, and applies the count, planarity and distance gates. The lane
document gives the arithmetic, the widths, the rounding and the gate
inequalities, and each stage's multipliers and latency.

Packets and records
===================

A packet is a point, a configuration write, a register read or a reserved
kind that is dropped and counted. Records are residuals and read responses.
The interface document gives their formats bit by bit.

Configuration writes, commands and register reads are barriers. A barrier
waits at packet decode, ahead of hash, until every earlier point has left
fold, the lanes and the output stage. It then acts, and later packets enter
hash after it, so no point is hashed or gated with stale configuration. A map
clear writes every entry invalid in 256 cycles. An epoch sweep reads and
rewrites every entry in about 512 cycles. A write to the voxel shift or the
slice ID also runs the map clear, and the clear runs after every core reset
before the first packet is taken.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 12 36 12

   * - Clock
     - func
     - shift
   * - ``core_clk``
     - 0.9375 ns (1,066.7 MHz, the LPDDR5-8533 command clock)
     - 10 ns
   * - ``fab_clk``
     - 1.25 ns, asynchronous to ``core_clk``
     - 10 ns

Setup uncertainty is 28 ps on ``core_clk`` and 25 ps on ``fab_clk``, and hold
uncertainty is 8 ps on both.

``core_rst_n`` and ``fab_rst_n`` are active low. The reset synchronizers
and the reset handshake hold the only flops with an asynchronous reset or
preset, because ASAP7 has no scan flop with one. Both port resets together
preset the handshake on both sides, so that a power-up reset leaves it in a
known state. Control state (valid bits, pointers, counters, state machines,
configuration, handshakes) is reset synchronously from the synchronizer
outputs. Data storage has no reset and is qualified by its valid bits, because
ASAP7 has no flop with a synchronous reset and every reset costs a gate.

Either domain can be reset alone. The copies of each port reset that the other
domain sees are asserted synchronously, and internal resets and pointer
clears wait until the ports and the other side of the FIFO have stopped. The
ingest document gives the sequence and each reset's minimum length in cycles
of both clocks.

There are two modes:

* ``func``, with ``test_mode`` and ``scan_en`` at 0 by case analysis.
* ``shift``, with ``test_mode`` at 1 by case analysis and ``scan_en`` left
  free, so that its paths are timed.

Every clock gate is ``pae_clock_gate``, an ICG whose SE pin is driven by
``scan_en``. In test mode the reset synchronizers pass the port reset straight
through, so scan controls every reset. There are 16 scan chains. Chain 15
holds the ``fab_clk`` flops and chains 0 to 14 the ``core_clk`` flops,
balanced within 10%. No chain crosses a clock or ends on a synchronizer's
first stage.

The only timing exceptions are the FIFO's Gray pointers and words, the
reset inputs (``set_max_delay`` of 0.9375 ns with ``-ignore_clock_latency``,
and a hold false path) and the case analysis of the modes. The port resets
are asynchronous inputs with no input delay, so their bound counts from the
port.

Floorplan
=========

Outline
-------

The die is an L. The ICP accumulator fills the north-east notch, which is 40%
of the width and 45% of the height, so the L covers 1 - 0.40 x 0.45 = 0.82 of
its bounding box. The L's area is the cell area plus the macro area over the
starting utilization of 0.46.

* Macros: 16 x (16.72 x 84.0 um) = 16 x 1,404.5 = 22,472 um\ :sup:`2`.
* Cells: about 7,500 um\ :sup:`2` for 50,000 cells (planning figure).
* L: (7,500 + 22,472) / 0.46 = 65,200 um\ :sup:`2`.
* Bounding box: 65,200 / 0.82 = 79,500 um\ :sup:`2`, taken as 320 x 250 um.
* Notch: 128 x 112.5 um, from x = 192 and y = 137.5 to the corner.

These sizes were provisional. The first full synthesis (run r01 in runs/)
gave a first outline, and the frozen netlist fixes the outline that the flow
uses at RTL freeze:

* The frozen netlist (commit ``e5a4a78``) has 100,269 instances with scan
  flops and places 37,247 um\ :sup:`2` of cells, taps and SRAMs at the
  floorplan, so the L core at 46% is 37,247 / 0.46 = 80,972 um\ :sup:`2`.
* With a core margin m = 2.16 um, and the notch taking 0.40 x 0.45 = 0.18 of
  the die's bounding box W x H, the L core is (W - 2m)(H - 2m) - 0.18 W H.
  At the aspect ratio of 1.28 this gives a box of about 361.2 x 282.7 um
  (102,114 um\ :sup:`2`).
* The height is snapped up to a multiple of 2.16 um, the common multiple of
  the 0.27 um row and the 0.048 um M4 pitch, so that both core edges lie on
  a row boundary and an M4 track: 282.96 um (131 x 2.16 um). The width is
  snapped to the 0.054 um site: 361.206 um (6,689 sites).
* The notch corner lies at 60% of the width and 55% of the height, rounded
  to the nearest site and row: (216.702, 155.52) um, which is 4,013 sites
  and 576 rows and also on the M4 grid. The notch is 144.504 x 127.44 um,
  40.0% of the width and 45.0% of the height.
* The core is 2.16 um inside the die on every edge, from (2.16, 2.16) to
  (359.046, 280.8) um with its notch corner at (214.542, 153.36) um. The L
  core is 356.886 x 278.64 - 144.504 x 127.44 = 99,443 - 18,416 =
  81,027 um\ :sup:`2`, so the starting utilization is 46.0%.
* The die's bounding box is 102,207 um\ :sup:`2`, inside the
  specification's die area goal of 101,600 to 102,600 um\ :sup:`2`.

::

   250 +-------------------------+
       | B4    B5    B6    B7    |        notch
   166 |                         |
       | ingest hash fold regs   |
   137 |                         +--------------+
       |     central band          out  lanes   |
    84 |                                        |
       | B0    B1  clk  B2    B3      scan      |
     0 +----------------------------------------+
       0                        192            320

Placement
---------

* A bank is a facing pair: the left macro in MY and the right in R0, so that
  both pin edges face the channel between them. The bank port sits in that
  channel. A bank is 2 x 16.72 = 33.4 um of macro plus a 14 um channel, so
  the four banks of the north row take 4 x 47.5 = 190 um of the west arm's
  192 um. The south row adds a 16 um gap for the clock pin and ends near
  x = 206, under the lanes.
* Banks 0 to 3 stand on the south edge, flush with it, and banks 4 to 7 on the
  north edge of the west arm. Both rows are 84 um high, which leaves the
  central band from y = 84 to y = 166 on the west arm.
* Fold and regs sit at the centroid of the L, near (139, 110), between the two
  rows.
* Ingest sits at the west end of the central band, with the input pins on the
  west edge between the rows.
* The lanes fill the block under the notch, east of x = 192. The output stage
  sits at the inner corner (192, 137.5), and the residual pins lie on both
  inner edges of the notch near that corner.
* ``core_clk`` enters in a gap in the middle of the south row, ``fab_clk``
  on the south edge near the west end, closest to the ingest, and the scan
  pins on the south edge under the lanes.

Each row carries one 256-bit read merge bus and one 256-bit write bus with
the address, over the macros on M5 to M7. The macros block M1 to M4, and the
row runs east to west, so the buses use the horizontal M6 over the macros.
An 84 um row has 84 / 0.064 = 1,312 M6 tracks, and the buses with address and
control need about 530 of them, which leaves more than half for the mesh and
other nets.

Power grid
----------

* M1 and M2 rails on the standard-cell rows.
* An M5 and M6 mesh. The M5 straps cross every SRAM's M4 supply pins, which
  run horizontally across the macro every 0.768 um.
* M7 and M8 straps, with the supply pins on M8.
* No signal runs above M7.

Clock tree
==========

``core_clk`` enters in the clock gap of the south row, and its first buffer
stands about 85 um north of the pin, at the foot of the central band. The
tree builder makes a tree for each clock net from there, and its root levels,
which are the trunk to the centre of the core, carry the non-default rule
(double spacing). ``core_clk`` has 111 clock nets below it: the 40
first-level clock gates, the 58 gates nested below the lane gate, and the
ungated registers. Clock nets are routed on M4 to M7, so the tree stage
estimates their wires at M5's resistance rather than the platform's signal
average. ASAP7's Liberty sets no fanout limit, only a 320 ps transition, so
the clusters are sized by the builder (up to 30 sinks within 50 um) and the
clock-pin slew limit of 60 ps at TT binds instead.

The latency of the tree is set by its deepest branch, the lane's two levels
of gating: the root levels to the lane gate, the gate, the lane gate's own
tree to the 58 nested gates, a nested gate and its tree. Every other branch
is padded to that latency by delay buffers. The tree is therefore built so
that this branch is short:

* Each clock gate is placed at the centre of its loads before the tree is
  built, nested gates first, so that its own tree spans only its sinks. At
  placement the lane gate stood 33 um from the centre of its 1,631 loads and
  the queue-entry gates 50 um from theirs.
* Each gate is sized to an SLVT ICGx3. An ICGx1 took about 60 ps at SS to
  drive the first buffer of its tree, an ICGx3 about 30 ps.
* The tree is built from SLVT buffers (BUFx4f to BUFx24), whose delay is
  lower and varies less from FF to SS than LVT's. This matters for the
  ``res_ready`` window (Ports, below), whose loss grows with the clock path.

The builder balances the gated branches against each other and against the
ungated register tree with delay buffers, in whole BUFx24 stages of about
23 ps at SS and from its own latency estimate. After the builder the flow
balances every branch towards the mean arrival of all ``core_clk``
registers, in passes:

* A branch point (a gate, or a buffer fed from a delay buffer) whose gates
  and register trees are all more than 15 ps late is moved to the input of
  that delay buffer, which goes once it has no load.
* A gate or register tree more than 12 ps early gets a BUFx4f ahead of its
  clock pin.

In the placement estimate the mean insertion delay at SS falls from 615 ps
in release 1.0 to 503 ps, and the spread of the clock pins, SRAMs included,
from 138 to 111 ps (run r33). A top that balances to the block uses the
insertion delays of the integration notes.

A register that drives a ``scan_out`` port is a port register and must be
clocked within 5% of the period (46.9 ps) of the mean arrival. After the
balance, each chain end is moved to the leaf of its own gate's branch that
lies near it, is clocked nearest the mean and has a fast edge at its buffer.
A register that the builder left on a trunk net rather than on a leaf is
moved to a leaf in the same way. Level nets that cross an SRAM are routed
around or over it and were up to four times slower in r10 than the
placement estimate, so the clock report can also time the tree on a global
route of its own (``PAE_PARASITICS=global_route``).

Each bank's two SRAM clock pins are taken off the tree before it is built
and hang on one SLVT BUFx6f fed from the net that clocks the bank's write
gate (review rows R11, D7 and T1). The buffer stands between the two SRAM
clock pins, which face each other across the bank's channel, because the
write gate now stands at the centre of its registers, up to 25 um from the
pins, and the two pins load the buffer with 50 fF. The SRAMs are then
clocked a gate and a subtree ahead of the write-data registers. With the 5%
derate on the unshared clock paths, the macro's 50 ps hold needs this early
clock to be at least about 25 ps at FF and 38 ps at SS (row T2), and every
new tree is judged on it at global routing.

The scan chains keep the flops of one clock branch together along their
path, so consecutive flops share a subtree and scan-in hold needs few
buffers (row D8). The ``fab_clk`` tree is small and local to the ingest.

The measured insertion delay, skew, clock-pin slew and hold buffers of each
run are in runs/ (r09, r10, r13 and r33).

Timing budgets
==============

The figures below are planning budgets at SS (0.63 V, 100 C). The ones that
rest on the SRAM's typical-only Liberty view are estimates. Measured slacks
go into runs/ as each stage of the flow is run.

Fold loop
---------

.. list-table::
   :header-rows: 1
   :widths: 50 12

   * - Item
     - ps
   * - ``core_clk`` period
     - 937.5
   * - setup uncertainty
     - -28
   * - flop clock to output and setup (allowance)
     - -80
   * - 5% OCV on the remaining 829.5 ps
     - -41.5
   * - kept for the replace-threshold term
     - -60
   * - left for the loop logic
     - 728

The loop logic is the one-hot select, the tag compare, the replace decision
and the 26-bit add. The age flag arrives registered, so the age subtract and
compare are outside this budget. The 60 ps kept for the replace-threshold
term is slack that we must see at SS in the base design, not only at RTL
freeze.

SRAM paths
----------

* Read (e1 to e2). The SRAM's clock to output is 218 ps in its typical view,
  240 ps with the 10% derate for a typical-only macro. The SRAM clock is
  40 ps early, so the word reaches the channel about 200 ps after the capture
  register's own edge, and a short wire leads to that register. The path
  keeps about 600 ps of slack (estimate).
* Address and write data (e0 to e1, e6 to e7). The register launches on its
  own leaf and the SRAM captures 40 ps early with 50 ps of setup:
  937.5 - 28 - 40 - 50 = 819.5 ps for clock to output and a short wire. These
  paths keep several hundred picoseconds of slack, which pays for the early
  clock.
* Hold at the SRAM. The data must stay 50 - 40 = 10 ps after the register's
  edge, 18 ps with the hold uncertainty, against about 38 ps of clock to
  output at FF (estimate). Without derate the early clock would need about
  20 ps at FF. The 5% derate on the unshared clock paths of the SRAM and of
  the write-data register raises this to about 25 ps at FF and 38 ps at SS
  (review row T2).

Ports
-----

Port delays count from the mean clock arrival at the registers, through a
reference register near the mean, so the tree's insertion delay cancels to
first order. The 5% derate does not cancel: it takes about a tenth of the
unshared clock paths of the reference and the pin register out of each port
window, about 50 ps at SS and 35 ps at FF for a tree of 503 ps and 345 ps
(review row C4).

* Input. 690 ps of input delay on the 1.25 ns ``fab_clk`` leaves 560 ps. Less
  25 ps of uncertainty and 5% derate, about 510 ps remain for the input
  buffer, the wire from the west pins and the pin register's setup.
* ``res_ready`` is an input on ``core_clk``. 937.5 - 690 = 247.5 ps, less
  28 ps and derate, leaves about 210 ps, which is enough for one register
  at the pin and nothing else. The residual port therefore has a ready
  latency of one cycle (interface document, section Handshakes).
* Output. 330 ps of output delay on ``core_clk`` leaves about 600 ps from a
  flop to the pin, 550 ps after uncertainty and derate, for the skid-buffer
  register, the wire and the output buffer.

Throughput
==========

* Fold takes one point a cycle (1,066.7 M points/s) while points wait in the
  FIFO and successive points hit distinct banks or one voxel.
* A lane takes one point every eight cycles, so the slice associates
  ``LANES`` / 8 points a cycle (0.25 with two lanes).
* The fabric brings at most one packet every 1.25 ns, which is 0.75 packet a
  core cycle. A stream fed from the port therefore cannot show fold's rate.

The workload run of the testbench measures both rates. The goals are at
most 1.0 for ``bench_fold_cycles_per_point`` and at most 8.0 for
``bench_lane_cycles_per_point``, and the verification document gives how each
figure is taken.

Budgets by unit
===============

.. list-table::
   :header-rows: 1
   :widths: 30 40

   * - Unit
     - Cells
   * - ingest and hash
     - 3k
   * - fold
     - 6k
   * - bank ports
     - 8k (4,200 flops and the merge gates)
   * - regs and output
     - 2k
   * - each lane
     - 15k to 18k
   * - total with two lanes
     - near 50k

The lane's trial synthesis, recorded in the lane document, comes to more
than three times its budget. The outline above assumes the budget, so it must
be derived again from the first full synthesis.

At TT the SRAMs take 16 x 1.5 mW = 24 mW, and we estimate the logic at 40 to
60 mW. The static IR drop must stay within 3% of each rail. The cell count by
unit after the first synthesis and the measured drop go into runs/.

RTL freeze
==========

The RTL is frozen at commit ``e5a4a78``. The last changes before the freeze,
each with its reason:

* The reset handshake is preset when both port resets are asserted, with
  its request and acknowledge synchronizers (``rtl/pae_resets.sv`` and the
  new wrapper ``rtl/pae_sync_set.sv``). The four-state netlist simulation
  showed ``in_ready`` and ``res_valid`` unknown after reset. Review table,
  row D5.

The constraints changed at the same time (the port resets take no input
delay, row D6), and so did the flow's tree and scan stitching (rows D7 and
D8), which leave the RTL as it is. From the freeze on, an RTL change needs a
reason from a report, a review finding or a failing test, and is recorded
here.

Changes after the freeze:

* ``res_ready`` is registered at the pin, and the residual port takes a
  ready latency of one cycle (``rtl/pae_output.sv``). The reason is the
  sign-off of run r10: ``res_ready`` reached the enable of the output pin
  gate, whose clock pin sits a subtree ahead of the registers, and missed
  setup by 59.9 ps at SS on 15 endpoints, and its path into ``res_valid``
  missed hold by 29.3 ps. A registered ready cannot tell the pin register
  whether the record on the pin is being taken at the same edge, so the
  handshake itself had to change. ``res_valid`` is now the pin register's
  valid bit ANDed with the registered ready, and every cycle with
  ``res_valid`` high is a transfer. The skid register stays one entry deep,
  because the pin register never holds a record that the accumulator can
  refuse. With ``res_ready`` held high, one record leaves every cycle.
  Review table, row D9.

Late changes
============

Two functional ECOs go onto the routed database after netlist freeze. The base
design tapes out without them, and both revisions are delivered. Floorplan,
macros, pins, power grid and clock tree stay frozen, and each ECO adds or
moves at most 300 cells.

* ECO1 adds a 4-bit replace threshold. A miss then also replaces an entry
  whose count is below the threshold. The extra term of the decision sits
  in the fold loop, which is why the loop keeps 60 ps at SS.
* ECO2 is applied on ECO1's database. It adds a sticky flag and a 16-bit
  saturating counter of points dropped on an unreplaced miss, readable
  in-band.

The base design provisions for both:

* ``REPLACE_THRESHOLD`` (0x06) and ``MISS_DROPS`` (0x16) are reserved and read
  0.
* Spare gates are scattered around fold and regs after global placement.
* New flops join existing ungated ``core_clk`` leaves and the nearest scan
  chain, as given below under Clocks of the new flops.

Each ECO is proved equivalent to its patched RTL and signed off again.

The interface document gives both revisions as the ports and registers see
them, in its sections on revision 2 and revision 3, with the cases that the
bench must add.

Threshold term in the fold loop
-------------------------------

ECO1's term enters the replace decision in the loop cycle from e3 to e4, as a
flag beside the age flag:

.. code-block:: text

   replace = fold and not hit and (not valid or aged or low)

The flag ``low`` stands for ``valid and count < threshold`` of the entry
that the point sees. It is made ahead of the select, like the age flag, so
the decision only selects one more flag and keeps its base depth. The
threshold comes from a register that changes only at a barrier, while fold
is empty, so the flags can use it directly, as the age flags use ``epoch``
and ``age_limit``.

Our first patch compared the selected count with the threshold inside the
loop (``count[9:4]`` all zero and ``count[3:0]`` below it). On the routed
revision of r21 that compare missed setup at SS by 47.9 ps on 92 endpoints
of the fold register, because the loop has no margin left (review rows E1
and E3). The flag form takes the compare out of the loop.

Low-count flags
~~~~~~~~~~~~~~~

There is one flag per row of banks and one per copy:

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Flag
     - Bits
     - Next value, on an ungated ``core_clk`` leaf
   * - ``row_low``
     - 2
     - from the row's merged read word (the OR of its four capture
       registers, which the merge register also takes), ``valid`` and count
       below the threshold, in every cycle
   * - ``copy_low[0]``
     - 1
     - the flag of the loop result when the fold register loads, else held
   * - ``copy_low[j]``, j = 1 to 6
     - 6
     - ``copy_low[j-1]`` when shadow j loads, else held

A point that reads row r at e2 finds at e3 the flag made from the word that
it read, since the flag and the merge register load in the same cycle. The
flag is qualified by ``valid``, because the capture registers of banks that
did not read hold zeros, and so does an invalid entry.

The flag of the loop result follows the fold that made it:

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Loop outcome
     - Count of the result
     - Flag of the result
   * - replace
     - 1
     - threshold above 1
   * - point added below the saturated count
     - count + 1
     - ``low`` and ``count[3:0]`` not equal to threshold - 1
   * - anything else (hit at 1,023, a drop, no fold bit)
     - unchanged
     - ``low``

In the second row the entry was valid and below the threshold, so its count
is at most 14, and count + 1 stays below the threshold unless it reaches it.
Every flag therefore equals ``valid and count < threshold`` of its entry, as
long as the threshold is the one it was made under. A copy made under an
older threshold is never selected, because a barrier finds the issue history
empty (row E2). The flags have no reset, like the age flags. A copy flag is
selected only through the history, which reset empties. A row flag loads in
every cycle from capture registers that reset and every cycle without a read
leave at zero, and is selected only in the cycle after a read of its row.

Timing and cost
~~~~~~~~~~~~~~~

In the loop the term costs one more input on the gate that forms the last
term of the decision, and the wire to it. The compare sits between the
capture registers and the row flags, beside the age test, which is deeper.
The next value of ``copy_low[0]`` is one endpoint, made from ``low``, the
count's four low bits and the outcome, beside the next age flag. The flags
add 9 flops and, as estimated before synthesis, about 40 gates, and the
direct compare goes.

ECO2 adds a drop event at e4 beside ``evt_replaced``, and in regs the flag,
the 16-bit count with its increment and saturation, the clears and the read
path. None of it is in the loop. The drop decision (fold, not hit and not
replace) adds one load on the ``hit`` and ``replace`` nets, which ECO2's
timing run checks.

Clocks of the new flops
-----------------------

Every new flop is clocked by an ungated ``core_clk`` leaf and loads in every
cycle, so its writes and events enter as data and no clock gate can hide one.
None may join a leaf below a ``pae_clock_gate``, because those gates open
only for their own loads (a copy, a row merge word, a write-bus word), and a
flop there would miss the writes and drops of every other cycle. Each new
flop joins the nearest ``core_clk`` scan chain (0 to 14).

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 8 28 28

   * - Flop
     - ECO
     - Unit
     - Bits
     - Clock leaf
     - Next value
   * - ``replace_threshold``
     - 1
     - regs
     - 4
     - ungated, with the other configuration registers
     - data bits [3:0] on a write of 0x06, else held, 0 in reset
   * - ``row_low``
     - 1
     - fold
     - 2
     - ungated, beside the age flags
     - as given under Low-count flags, no reset
   * - ``copy_low``
     - 1
     - fold
     - 7
     - ungated, beside ``evt_replaced``
     - as given under Low-count flags, no reset
   * - ``evt_dropped``
     - 2
     - fold
     - 1
     - ungated, with ``evt_replaced``
     - the drop decision of the point in the loop, 0 in reset
   * - ``drop_held``
     - 2
     - regs
     - 1
     - ungated, with the event register
     - ``evt_dropped``, 0 in reset
   * - ``dropped``, ``drop_count``
     - 2
     - regs
     - 17
     - ungated, with the event counters
     - the write's clears, then the held drop, 0 in reset

RTL patches
-----------

The frozen RTL stays as it is. Each ECO's RTL is a patch, applied with
``patch -p1`` at the root of a copy of the repository: ``eco/eco1_rtl.patch``
to the base and ``eco/eco2_rtl.patch`` to the result of the first. Both change rtl/ and the reference model
(``tb/pae_ref_model.sv``), and the first also extends the fold model. The
bench cases of each revision are patches of their own, applied after these.

* ECO1: the ``REPLACE_THRESHOLD`` register in regs (write, read, reset),
  IDENT revision 2, the threshold input of fold, its low-count flags and
  their term in the replace decision. The reference model replaces on a count below the threshold.
* ECO2: ``evt_dropped`` in fold, and in regs the held drop event, which also
  holds commands back like the other events, ``DROPPED`` and ``DROP_COUNT``
  with saturation and the write's clears, the read of 0x16 and IDENT
  revision 3. The reference model keeps both fields, and also counts folding
  points and their hits, which no register shows.

Each patched copy was synthesized once with the base's settings (flow
variants ``eco1rtl`` and ``eco2rtl``), against a synthesis of the unpatched
RTL with the same settings (``ecobase``):

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 36

   * - RTL
     - Cells
     - Flops
     - Change
   * - base
     - 120,402
     - 18,915
     -
   * - ECO1
     - 120,818
     - 18,919
     - +416 cells and +4 flops against the base
   * - ECO2
     - 120,688
     - 18,938
     - -130 cells and +19 flops against ECO1

A flat synthesis maps the whole netlist again, so its cell count moves by a
few hundred for any change and does not measure the patch. The flop counts
are exact. A hierarchical synthesis with the same settings (``unitsbase``,
``unitseco1``, ``unitseco2``) keeps the units apart. In it every unit other
than fold and regs is unchanged:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14

   * - Unit
     - base
     - ECO1
     - ECO2
   * - fold
     - 17,650
     - 17,632
     - 17,688
   * - regs
     - 2,755
     - 2,782
     - 2,821
   * - slice
     - 128,765
     - 128,774
     - 128,869

These ECO1 figures are those of the first patch, with the compare in the
loop. The flag form adds 9 flops more (13 against the base), and its
synthesis is given in the run record of ECO1.

So ECO1 adds about 10 to 30 cells and ECO2 about 100, within the 300 cells
that each may add or move. The fold figure of ECO1 falls, because the
remapping of the loop outweighs the compare. The count that the limit holds
is that of each ECO's layout run.

A Verilator lint (``-Wall``) of each patched copy gives the warnings of the
base RTL and no new one. Only the unused-parameter warnings of the two
reserved addresses go away.

The revision cases of the bench are separate patches, and none has been run
on these patches yet. As a check on the patched copies only, the base bench
passed all twelve runs on each, with two local changes: its IDENT check set
to the revision, and its result monitor taking every cycle with
``res_valid`` high as a transfer, since the bench does not yet follow the
ready latency of one cycle (row D9). It also passed on ECO2's copy with a
random threshold written in each phase of the random runs, and those runs
failed once the threshold term was taken out of the decision.

ECO1's patch also extends the fold model (``model/fold.m``), because the
threshold changes which entries are replaced. The reference replaces a valid
entry whose count is below the threshold. The loop carries the low-count
flags of the section Low-count flags beside its copies and the SRAM word,
takes its decision from the selected flag, and asserts at every decision
that the flag equals valid and count below the threshold of the entry
selected. The data assert then compares the two forms. The threshold is 0
after reset, and one barrier command may set it to the model's saturated
count of 2, so that an entry of count 1 is replaced and a saturated one is
not, as 1,023 is above every threshold in the design. The command takes the
place of the base model's lowering of the age limit, which ECO1 does not
change and the base model still checks. A first run that kept the lowering
as well explored 10.0 million states in 315 s, past the five-minute bound,
so the lowering was taken out.

With the flags, the fold model of the patched copy explored 7,722,950 states
(20,846,421 rules fired) in 221 s on two threads with no error, and the base
fold model 7,629,633 states in 207 s. A copy whose rule for an added point
left out the test against threshold - 1 failed the flag assert after 729,228
states: three points on one entry back to back with the threshold at 2, the
second taking the first's copy at count 2 with its flag still set. The model
has one bank per row, so the OR of four capture registers is not modelled,
and only thresholds 0 and 2 and counts up to 2 are reached. The bench cases
of the revision cover thresholds up to 15 and counts up to 15.

Verification
============

The specification and a bit-accurate reference model come before the RTL.
The testbench and its runs are described in the verification document.

Two Murphi models in ``model/`` are checked before the RTL of the parts they
cover. ``packets.m`` follows points, writes, reads and commands across the
FIFO with both resets, and flags any message that a state does not expect.
``fold.m`` follows the fold loop cycle by cycle with its history, shadows,
write buffers, credits and stalls, with a clear and a sweep in mid-stream, at
two banks, two sets and two tags. ``make model`` runs them outside CI. The
fold and ingest documents record what the models found and what they leave
out.
