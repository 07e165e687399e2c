=====================
pae_slice interface
=====================

The slice takes 96-bit packets from the fabric on ``fab_clk`` and returns
96-bit records to the ICP accumulator on ``core_clk``. A packet is a point, a
configuration write or a register read. A point is hashed to a voxel of the
map, folded into that voxel's moment sums when its fold bit is set, and handed
to a solver lane when its associate bit is set. A lane that passes its gates
sends one residual record. A register read is answered by a read response on
the same output.

This document gives what a testbench can see at the ports and in the
registers. The bit-exact arithmetic is that of the reference model, which
follows the lane and fold documents.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 14 8 7 22 30

   * - Port
     - Direction
     - Width
     - Clock
     - Pin edge
   * - ``core_clk``
     - in
     - 1
     -
     - south, gap in the middle of the bank row
   * - ``fab_clk``
     - in
     - 1
     -
     - south, west end (nearest the ingest)
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous, active low
     - south
   * - ``fab_rst_n``
     - in
     - 1
     - asynchronous, active low
     - south
   * - ``in_valid``
     - in
     - 1
     - ``fab_clk``
     - west, between the bank rows
   * - ``in_ready``
     - out
     - 1
     - ``fab_clk``
     - west, between the bank rows
   * - ``in_data``
     - in
     - 96
     - ``fab_clk``
     - west, between the bank rows
   * - ``res_valid``
     - out
     - 1
     - ``core_clk``
     - inner edges of the notch, near the inner corner
   * - ``res_ready``
     - in
     - 1
     - ``core_clk``
     - inner edges of the notch, near the inner corner
   * - ``res_data``
     - out
     - 96
     - ``core_clk``
     - inner edges of the notch, near the inner corner
   * - ``test_mode``
     - in
     - 1
     - static
     - south, under the lanes
   * - ``scan_en``
     - in
     - 1
     - ``core_clk``
     - south, under the lanes
   * - ``scan_in``
     - in
     - 16
     - chains 0 to 14 ``core_clk``, chain 15 ``fab_clk``
     - south, under the lanes
   * - ``scan_out``
     - out
     - 16
     - as ``scan_in``
     - south, under the lanes

``fab_clk`` (1.25 ns) is asynchronous to ``core_clk`` (0.9375 ns). In
functional operation ``test_mode`` and ``scan_en`` are held at 0. Port timing,
scan and the modes are given in the integration notes.

Every input is sampled by a register at its pins. ``res_data`` comes from
registers, and ``in_ready`` and ``res_valid`` are each a pin register ANDed
with other registers, so there is no combinational path through the slice
from any input to any output.

Handshakes
==========

The fabric stream uses valid and ready. A transfer happens at a rising edge
of ``fab_clk`` at which ``in_valid`` and ``in_ready`` are both high.

The residual stream uses valid and ready with a ready latency of one cycle,
because ``res_ready`` only feeds a register at the pin. A record is
transferred at every rising edge of ``core_clk`` at which ``res_valid`` is
high. ``res_valid`` can be high only in the cycle after a rising edge at
which ``res_ready`` was high. Nothing else moves data.

.. list-table:: Residual handshake, by rising edge of ``core_clk``
   :header-rows: 1
   :widths: 30 50

   * - At edge e
     - Then
   * - ``res_ready`` high
     - the slice may present a record with ``res_valid`` high from e to
       e+1, and the accumulator must take it at e+1
   * - ``res_ready`` low
     - ``res_valid`` is low from e to e+1
   * - ``res_valid`` high
     - the record on ``res_data`` is transferred at e

* The fabric can raise or drop ``in_valid`` and change ``in_data`` in any cycle
  without a transfer. The slice keeps no packet that was offered and not
  taken.
* The accumulator can change ``res_ready`` in any cycle. With ``res_ready``
  held high, the slice can send one record every cycle. After it drops
  ``res_ready``, the accumulator must still take the one record that can
  arrive in the next cycle. Records wait in the slice, in order, while
  ``res_ready`` is low.
* ``in_ready`` falls a few ``fab_clk`` cycles after either reset is
  asserted, and the logic behind the fabric port is reset only once it has
  fallen. The core domain is reset only after the fabric port and the FIFO
  have stopped, and ``res_valid`` is low from then until the release. No
  port therefore transfers into logic that is in reset. ``in_ready`` rises
  only after both resets are released and the map clear that follows a core
  reset has finished. The ingest document gives the cycle counts.
* ``res_ready`` can be held low for any time. Records back up into the lanes,
  the lane queue, fold and the FIFO, and ``in_ready`` falls. No packet or
  record is lost. A configuration write or register read waits behind
  earlier records, so it completes only once the accumulator takes them.

Packets
=======

The kind field sits in bits [95:94] of every packet. Bits not listed are
ignored.

.. list-table:: Input packet (``in_data``)
   :header-rows: 1
   :widths: 18 12 50

   * - Kind [95:94]
     - Bits
     - Field
   * - 0 point
     - [93]
     - fold: add the point to its voxel's entry
   * -
     - [92]
     - associate: send the voxel's entry with the point's offsets to a lane
   * -
     - [91:72]
     - point tag, returned in the residual record
   * -
     - [71:48]
     - z, signed
   * -
     - [47:24]
     - y, signed
   * -
     - [23:0]
     - x, signed
   * - 1 configuration write
     - [87:80]
     - register address
   * -
     - [31:0]
     - data
   * - 2 register read
     - [87:80]
     - register address
   * - 3 reserved
     -
     - dropped and counted in ``RESERVED_DROPS``

The fold and associate bits are independent. A point with fold set is added
to its entry on a tag hit. On a miss it replaces the entry when the entry is
invalid or older than ``AGE_LIMIT`` (counted in ``REPLACED``), and is dropped
otherwise. A point with associate set sends the entry with its own offsets to
a lane when the entry belongs to its voxel, which is on a hit or after its
own fold replaced the entry. When the point also folds, the lane sees the
entry with this point already added. An associating point that misses without
replacing sends nothing. A point with both bits clear leaves the map
unchanged and gives no record. The fold document gives these rules as a
table.

Records
=======

.. list-table:: Output record (``res_data``)
   :header-rows: 1
   :widths: 18 12 50

   * - Kind [95:94]
     - Bits
     - Field
   * - 0 residual
     - [93:92]
     - 0
   * -
     - [91:72]
     - point tag of the associated point
   * -
     - [71:48]
     - signed distance in offset units, 8 fraction bits (LSB = 1/256 offset)
   * -
     - [47:32]
     - normal x, signed Q1.15
   * -
     - [31:16]
     - normal y, signed Q1.15
   * -
     - [15:0]
     - normal z, signed Q1.15

A read response has kind 1 and is given under Read answers below. Kinds 2
and 3 are never sent.

An offset unit is one step of the 8-bit in-voxel offset, 2\ :sup:`k-8`
coordinate units for voxel shift k. Each normal component is saturated to the
Q1.15 range, and the distance is computed from the saturated normal. The lane
document gives the sign convention, the rounding and the gates. A point that
fails a gate gives no record and is counted in ``COUNT_FAILS``,
``PLANE_FAILS`` or ``DIST_FAILS``.

.. include:: registers.rst

.. include:: hash.rst

Resets
======

Each clock domain can be reset alone. A fab reset clears the FIFO and the
fabric side and leaves the map, configuration and counters as they were. A
core reset returns configuration and counters to their reset values, loses
every point and record in flight, clears the FIFO and then clears the map
before the first packet is taken. The ingest document gives the sequence, the
minimum length of each reset in cycles of both clocks, and the first cycle in
which each port can transfer again.

Where requests meet
===================

These are the cases in which two requests reach one address or one resource.
For each we give the outcome, or state that the order is free. The bench
checks each against the reference model.

Points on one set in flight
---------------------------

A point that issues at fold at most seven cycles after an earlier point on the
same bank and index, both with the fold or associate bit set, does not wait
for the SRAM. It takes the youngest in-flight copy of the entry. These seven
cycles are the in-flight window. It counts cycles at fold issue, with or
without an issue in them, and not points. A point that issues eight or more
cycles after the last such point on its set reads the SRAM, which by then
holds that point's write. The result is exactly that of processing the points one at a
time in arrival order. This holds for runs of one voxel (sums, count
saturation at 1,023, stamp), for different voxels on one set (a miss sees the
entry as the earlier point left it), and for a point that associates, whose
lane sees the entry after every earlier point of the run.

Read against a held write
-------------------------

A bank has a one-entry write buffer, and reads have priority over it. A read
of the set whose write is held never returns the old word, because a point on
that set within the in-flight window takes the in-flight copy instead. The
effect at the ports is only on timing (fold stalls at issue when the held
write is due on the point's bank).

Barrier against points
----------------------

A configuration write, a command or a register read waits at packet decode,
ahead of hash, until every earlier point has left fold, the lanes and the
output stage. It then acts, and later packets are hashed after it. So:

* every earlier point is hashed, folded and gated with the old configuration,
  and every later point with the new one
* no later point takes an in-flight copy of an earlier one, because the
  barrier acts only once no point that accesses the map has issued at fold
  for eight cycles, longer than the in-flight window, so every later point
  reads the map or a copy made behind the barrier
* every record of an earlier point leaves before the barrier acts, so a read
  response follows those records
* a counter read includes exactly the events of the packets ahead of it.

Barriers act one at a time in arrival order, so read responses leave in the
order of their reads. Records of points behind a read can leave before or
after its response. That order is free.

Clear or sweep against points
-----------------------------

A map clear and an epoch sweep start only at a barrier, so no point is in
flight when they start. At the start they also empty the issue history and
the valid bits of every in-flight copy. Points behind the command wait at
issue until the clear or sweep has written its last entry, and the first of
them reads the SRAM. Every point ahead of the command is folded
into the old map, and every point behind it sees the cleared or swept map.

Write to the voxel shift or the slice ID
----------------------------------------

A write to ``VOXEL_SHIFT`` or ``SLICE_ID`` runs the map clear, even when the
value is unchanged, before later packets enter hash. Without it an old entry
would hit for another place. For example, 100 points folded at k = 10 into
key (3, 0, 0) would leave an entry that a point at (6500, 100, 100) hits once
k = 11. With the clear, that point starts a fresh entry with a count of 1.

Reset against a FIFO transfer
-----------------------------

A packet is either processed whole or lost whole. Either reset loses a
suffix of the packets taken before it, namely those still in the FIFO when
its two sides are cleared (at most eight, which the pin register and the
FIFO hold together), including any taken in the cycles before
``in_ready`` falls. Every earlier packet is processed as if no reset had
come, up to the point at which a core reset stops the core domain. The
ingest document gives the cases cycle by cycle, including a transfer in the
same edge as the reset.

Order of records and read responses
-----------------------------------

Records leave in completion order, which need not be the order of the points.
The order between records is free, and each carries its point tag so that the
accumulator can match it. Tags are not checked for uniqueness. The order of
read responses and their place among records is given above under barriers.

Two voxels on one entry
-----------------------

Two voxels with the same slice, bank, index and tag share one entry. Their
points are folded together and associated as if they were one voxel, and the
slice does not detect it. The aliasing section of the hash description above
gives such a pair, and the reference model reproduces the result.

Two configuration writes
------------------------

Writes act in arrival order, and the last one written holds. A command with
both bits set advances the epoch and clears the map, with no sweep.

Revision 2 (ECO1): replace threshold
====================================

The first ECO lets a folding point that misses take over a resident entry
that holds few points, so that sparse voxels give way to new ones before they
age out. The threshold is the register REPLACE_THRESHOLD (0x06), written
and read in-band, with reset value 0. The register section gives its bits.

Replace rule
------------

The rule is that of the base design with one more reason to replace. Let T be
REPLACE_THRESHOLD. A point with the fold bit set looks at its entry as the
points ahead of it left it, as in the base design, and:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Entry seen by the folding point
     - Base design
     - Revision 2
   * - valid, same tag (hit), any count
     - point added
     - point added
   * - invalid
     - replaced
     - replaced
   * - valid, other tag, older than AGE_LIMIT
     - replaced
     - replaced
   * - valid, other tag, not older, count below T
     - dropped
     - replaced
   * - valid, other tag, not older, count T or more
     - dropped
     - dropped

The compare is unsigned, between the 10-bit count and T extended with
zeros. A replacing point writes a new entry as in the base design
(count 1, stamp set to the epoch, sums of the point alone) and is counted in
REPLACED. When it also associates, its lane job carries the new entry, whose
count of 1 fails the count gate unless MIN_POINTS is 1 or less. Nothing else
changes:

* A hit is never replaced, however low its count.
* A point with only the associate bit set never replaces, so on a miss it
  still sends nothing.
* The epoch sweep invalidates aged entries only. The threshold does not
  enter it.
* An entry at the saturated count of 1,023 is above every threshold.

A valid entry always holds at least one point. T = 0 and T = 1 therefore both
give the base design's results in every record, map entry and counter. Only
three reads differ from the base design: IDENT reads the revision, 0x06 reads
T, and in revision 3 0x16 reads MISS_DROPS. For T = t from 2 to 15, a miss
replaces an entry of count t - 1 or less and is dropped at count t or more.

Points in flight and threshold writes
-------------------------------------

The rule for points on one set in flight holds unchanged, so the count that
a miss compares with T is the count after every earlier point of the run.
With T = 3 and voxels A and B on one set, the stream A, A, B folds A twice
and then replaces it with B (count 2 is below 3). The stream A, A, A, B
drops B. Both hold with any spacing between the points, including one point
per cycle.

Two voxels that alternate on one set replace each other while T is 2 or
more. With T = 2 the stream A, B, A, B on an empty set gives four replaces
and leaves B with count 1. With T = 0 it gives A with count 2, and B is
dropped twice.

A write to REPLACE_THRESHOLD is a barrier like every configuration write.
Points ahead of it are folded with the old threshold and points behind it
with the new one. The write does not clear or sweep the map. Resident
entries are judged against the new threshold at their next miss, in the
same way as a lowered AGE_LIMIT acts at once.

Revision 3 (ECO2): dropped points
=================================

The second ECO is applied on the first, and every rule of revision 2 holds.
It adds a sticky flag (DROPPED) and a 16-bit saturating count (DROP_COUNT) of
the points dropped on an unreplaced miss. Both are read and cleared in-band
through MISS_DROPS (0x16). The register section gives the bit layout, the
saturation, the clears and the same-cycle rules of the register itself.

What counts as a drop
---------------------

A drop is a point with the fold bit set whose entry, as the points ahead of
it left it, is valid and holds another tag, and which does not replace it
under the rule of revision 2. That is, the entry is not older than
AGE_LIMIT and its count is REPLACE_THRESHOLD or more. It is the one outcome
of the fold decision in which a folding point leaves the map unchanged.
Each drop adds 1 to DROP_COUNT and sets DROPPED. Fold decides one point per
cycle, so there is at most one drop per cycle. A drop is counted in the same
cycle in which a replace of the same point would be counted in REPLACED, and
always before any barrier behind its point acts. The register section gives
that cycle for the register unit.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Point
     - Effect on MISS_DROPS
   * - fold set, associate clear, miss without replace
     - one drop
   * - fold set, associate set, miss without replace
     - one drop, and no lane job as in the base design
   * - fold set, miss that replaces (invalid, aged or count below the
       threshold)
     - none, counted in REPLACED
   * - fold set, hit, also at the saturated count of 1,023
     - none
   * - associate only, miss
     - none
   * - neither bit set
     - none
   * - dropped by hash for its slice
     - none, counted in SLICE_DROPS
   * - reserved packet kind
     - none, counted in RESERVED_DROPS
   * - job that fails a lane gate
     - none, counted in its gate counter
   * - packet lost in a reset
     - none

An associate-only point that misses is not a drop, because it asks for no
write. No replace decision is made for it, and its outcome does not depend
on the age limit or the threshold.

Each folding point that passes the slice check is thus either a hit, a
replace or a drop. Between two clears of DROP_COUNT, and while it is below
65,535, the increase of DROP_COUNT plus the increase of REPLACED plus the
number of hits equals the number of such points. No register counts hits or
folding points, so the bench checks this sum against the reference model's
own counts of both.

Reads and clears against drops
------------------------------

A read or a write of MISS_DROPS is a barrier, like every read and
configuration write. It acts only once every point ahead of it has left fold
and its drop has been counted, and no point behind it reaches fold before it
has acted. So:

* a read answers with exactly the drops of the points ahead of it and none
  of those behind it
* a write that clears a field removes the drops of the points ahead of it,
  and the points behind it count from the cleared value
* a drop never meets a read or a write of MISS_DROPS in one cycle at the
  ports
* reads and writes act one at a time in arrival order, so a read right
  after a clearing write sees the cleared value

For example, take P1 and P2 as points that are each a drop, with every
packet sent back to back. Each stream below starts with a write of
0x0003_0000 to MISS_DROPS, so that its answers do not depend on drops before
it.

* Write 0x0003_0000, P1, write 0x0003_0000, read MISS_DROPS, P2, read
  MISS_DROPS. The reads answer 0x0000_0000 and then 0x0001_0001.
* Write 0x0003_0000, P1, read, write 0x0001_0000, read. The reads answer
  0x0001_0001 and then 0x0000_0001.

Drops around a clear or sweep
-----------------------------

No point is in fold while a map clear or an epoch sweep runs, so nothing is
counted during either. The command that starts them is a barrier, so the
drops of every point ahead of it are counted before it acts. Entries that a
clear or sweep invalidates are not drops. After a clear every set is
invalid, and the first folding point on each set replaces the invalid
entry, so drops begin again only once sets hold entries. A clear, a sweep, an epoch advance
and the clear after a write of VOXEL_SHIFT or SLICE_ID leave MISS_DROPS as
it was. A core reset clears it, and a fab reset leaves it.

Cases to test for the revisions
===============================

These cases cover the two revisions. Each is checked against the reference
model with the rules above, and the sets are chosen with the hash document
so that two voxels share a slice, bank and index with different tags.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Case
     - Stimulus
     - Expected
   * - threshold 0
     - Every base regression run on revisions 2 and 3, once as it stands
       (T = 0) and once with a write of 1 to REPLACE_THRESHOLD after every
       core reset, because a core reset returns T to 0. A base run that
       writes 0x06 (0xFFFF_FFFF in the reserved-address check) sets T to
       15 from then on.
     - The records, map and counters of the base design, except three
       reads: IDENT reads 0x50AE_0201 in revision 2 and 0x50AE_0301 in
       revision 3 (one lane), 0x06 reads T, and 0x16 reads MISS_DROPS in
       revision 3. After a write to 0x06, the reference model's results
       with that T.
   * - threshold edges
     - For T from 2 to 15, fold T - 1 points of A, then one point of B on
       the same set. Repeat with T points of A. Read REPLACED and, in
       revision 3, MISS_DROPS before and after B.
     - At count T - 1, B replaces A: REPLACED is one higher and the entry
       holds B with count 1. At count T, B is dropped: REPLACED is
       unchanged, A keeps count T, and DROP_COUNT is one higher in
       revision 3.
   * - threshold in flight
     - The edge case with B issued at fold d cycles after the last point of
       A, for d from 1 to 8 (the in-flight window and the first read after
       it). Only d matters, so the
       earlier points of A can have any gaps. The fabric cannot place
       packets on exact core cycles, so the last points are queued first.
       With ``res_ready`` held low, register reads are sent until one
       waits at decode behind the answers held in the output stage. The
       last point of A, then d - 1 points of this slice with neither bit
       set on another bank, then B are sent behind it, eight packets at
       most, which the FIFO holds. When ``res_ready`` rises the read acts
       and the queued points issue one per cycle. At d = 8 the seventh
       packet is an associate-only read of a fresh set on A's bank, which
       holds A's write one cycle, so B issues one cycle later and reads
       the SRAM after that write. The case runs at T = 2, 3 and 15 on
       counts T - 1 and T and on 14 and 15, and the issue distance read
       from ISSUE_WAIT must equal d.
     - the outcome of the edge case
   * - threshold write
     - Write 0xFFFF_FFF7 to 0x06, read it back, then lower and raise it
       between points of the edge case.
     - reads 0x0000_0007, points on each side use their own threshold
   * - associate only
     - An associate-only point of B on an entry of A with count below T.
     - no replace, no job, no drop
   * - flag stays set
     - One drop, then hits, a map clear, an epoch advance with sweep, a
       threshold write and a fab reset, reading MISS_DROPS after each.
     - 0x0001_0001 throughout, 0 after a core reset
   * - saturation
     - 65,540 drops, with reads at 65,534, 65,535 and 65,540 drops. Then
       a write of 0x0002_0000, one drop and a read, and a write of
       0x0001_0000 and a read.
     - 0x0001_FFFE, 0x0001_FFFF, 0x0001_FFFF, then 0x0001_0001 and
       0x0000_0001
   * - drop, clear and read
     - The two streams under reads and clears against drops, each starting
       with its write of 0x0003_0000, back to back.
     - the answers given there
   * - same cycle in regs
     - On the register unit alone, a drop event in the cycle in which a
       write of 0x0003_0000 to MISS_DROPS is taken, and another in the
       cycle in which a read of it is taken.
     - 0x0001_0001 after the write, and the read answers the value before
       its drop
   * - drops around a clear
     - Drops in flight ahead of a map clear command, then folds of the
       same sets.
     - drops ahead counted, no drop after the clear until a set is filled
