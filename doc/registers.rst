Registers and output
====================

The register unit holds the configuration, carries out commands, keeps the
epoch and the event counters, and answers register reads. Config writes and
register reads arrive from ingest as commands after the barrier has drained
every earlier point, so each one acts on an idle pipeline. A read answer
leaves through the output unit with the residual records.

Register map
------------

Every register is 32 bits wide. Bits not listed read 0 and ignore writes.
Addresses not listed read 0, and writes to them are ignored.

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 12 8 46

   * - Address
     - Name
     - Bits
     - Reset
     - Access
     - Meaning
   * - 0x00
     - VOXEL_SHIFT
     - [4:0]
     - 10
     - RW
     - Voxel shift ``k``. A written value of bits [4:0] below 8 is stored
       as 8 and one above 16 as 16. A write starts a map clear.
   * - 0x01
     - SLICE_ID
     - [2:0]
     - 0
     - RW
     - Slice kept by the hash unit. A write starts a map clear.
   * - 0x02
     - MIN_POINTS
     - [9:0]
     - 5
     - RW
     - Smallest entry count that may give a record.
   * - 0x03
     - PLANE_GATE
     - [15:0]
     - 0x0100
     - RW
     - Planarity gate g_plane, unsigned Q4.12 (0x0100 is 0.0625).
   * - 0x04
     - DIST_GATE
     - [23:0]
     - 0x000400
     - RW
     - Distance gate g_dist in offset units with 8 fraction bits
       (0x000400 is 4.0).
   * - 0x05
     - AGE_LIMIT
     - [14:0]
     - 16
     - RW
     - Age in epochs above which an entry may be replaced or swept.
   * - 0x06
     - REPLACE_THRESHOLD
     - none
     - 0
     - RO
     - Reserved for a later revision. Reads 0.
   * - 0x08
     - COMMAND
     - [1:0]
     - 0
     - WO
     - Bit 0 map clear, bit 1 epoch advance. Reads 0.
   * - 0x09
     - EPOCH
     - [14:0]
     - 0
     - RO
     - Current epoch, wrapping modulo 2^15.
   * - 0x0A
     - IDENT
     - [31:0]
     - 0x50AE_0100 + LANES
     - RO
     - Design code 0x50AE in [31:16], revision 1 in [15:8] and the number
       of lanes in [3:0].
   * - 0x10
     - POINTS_IN
     - [31:0]
     - 0
     - RO
     - Point packets passed from ingest to hash.
   * - 0x11
     - SLICE_DROPS
     - [31:0]
     - 0
     - RO
     - Points dropped by hash because their slice differs from SLICE_ID.
   * - 0x12
     - RESERVED_DROPS
     - [31:0]
     - 0
     - RO
     - Packets of the reserved kind (3) dropped by ingest.
   * - 0x13
     - ISSUE_WAIT
     - [31:0]
     - 0
     - RO
     - Cycles in which a hashed point is present at fold issue, counting the
       cycle in which it issues.
   * - 0x14
     - ISSUED
     - [31:0]
     - 0
     - RO
     - Points issued by fold.
   * - 0x15
     - REPLACED
     - [31:0]
     - 0
     - RO
     - Folding points that missed and took over their entry, because it was
       invalid or older than AGE_LIMIT.
   * - 0x16
     - MISS_DROPS
     - none
     - 0
     - RO
     - Reserved for a later revision. Reads 0.
   * - 0x17
     - COUNT_FAILS
     - [31:0]
     - 0
     - RO
     - Lane jobs whose entry count is below MIN_POINTS, summed over lanes.
   * - 0x18
     - PLANE_FAILS
     - [31:0]
     - 0
     - RO
     - Lane jobs that pass the count gate and fail planarity.
   * - 0x19
     - DIST_FAILS
     - [31:0]
     - 0
     - RO
     - Lane jobs that pass count and planarity and fail the distance gate.
   * - 0x1A
     - RECORDS
     - [31:0]
     - 0
     - RO
     - Residual records sent, one for each rising edge with ``res_valid``
       high. Read answers are not counted.

The slice is built with LANES = 1, so IDENT reads 0x50AE_0101.

The counters are 32 bits wide and wrap. Every counter adds the number of its
events in a cycle, so two lanes that fail a gate in the same cycle add 2.
A core reset clears the counters, the epoch and the configuration. A read
returns the value before any event of the same cycle is added.

Commands
--------

A write to COMMAND acts on its two low bits:

.. list-table::
   :header-rows: 1

   * - Bit 1
     - Bit 0
     - Effect
   * - 0
     - 0
     - None.
   * - 0
     - 1
     - Map clear.
   * - 1
     - 0
     - The epoch advances by 1, then a sweep invalidates every valid entry
       whose age (epoch minus stamp, modulo 2^15) exceeds AGE_LIMIT.
   * - 1
     - 1
     - The epoch advances by 1 and the map is cleared. No sweep runs.

A map clear writes every entry invalid in 256 cycles and a sweep takes about
512 cycles. A map clear starts on:

* a write to COMMAND with bit 0 set
* a write to VOXEL_SHIFT or SLICE_ID, because entries made with the old
  values would hit for other places
* the end of a core reset: fold's clear request is set during reset, so
  the clear starts in the first cycle after ``rst`` falls. The registers
  send no ``clear_start`` pulse for it.

The new epoch is in force in the cycle in which the sweep starts, so the
sweep ages entries against it.

Command handshake
-----------------

A command is taken when ``cmd_valid`` and ``cmd_ready`` are both high.
``cmd_ready`` is low:

* while a map clear or sweep runs (``maint_busy``)
* in the cycle in which ``clear_start`` or ``sweep_start`` is high
* while a read answer waits for the output unit (``rsp_valid``)
* while ``rst`` is high

A command or read that arrives during a clear or sweep therefore waits until
it has finished. ``clear_start`` and ``sweep_start`` are one-cycle pulses from
flops, in the cycle after the write is taken. Fold must raise ``maint_busy``
in the next cycle and hold it until the map is written, so no command slips
in between.

Read answers
------------

A read is answered by one output record of kind 1. A read of a write-only,
reserved or unused address answers 0.

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - [95:94]
     - 1 (read response)
   * - [93:88]
     - 0
   * - [87:80]
     - Address of the read
   * - [79:32]
     - 0
   * - [31:0]
     - Register value

The answer is loaded into ``rsp_data`` in the cycle after the read is taken
and held until ``rsp_ready``.

Output
------

The output unit merges the record streams of the lanes and the read answers
onto ``res_valid``, ``res_ready`` and ``res_data``. ``res_valid`` and
``res_data`` come straight from the pin register.

We place a two-entry skid buffer at the pins. The pin register holds the
record on the pins and a skid register catches one more record. The ready
returned to the lanes and to the register unit is the inverted valid bit of
the skid register, so ``res_ready`` never reaches the lanes in the same cycle.
``res_ready`` only drives the load of the pin and skid registers. A
handshake source cannot do with less, because its next pin value depends on
whether the record on the pins was taken at that edge.

The rules for order are:

* a read answer leaves after every record of the points before the read,
  because the read is a barrier and waits until the output unit is empty
* records of different lanes leave in completion order, and the order
  between points is free
* when several sources are ready in one cycle, a read answer goes first, and
  the lanes then take turns in round-robin order starting after the lane
  that was served last

A record is never lost or sent twice, under any pattern of ``res_ready``. At
one record per cycle with ``res_ready`` held high, the pins carry a new record
in every cycle. ``evt_record`` is high for one cycle for every residual record
accepted at the pins, in the cycle after the handshake. ``busy`` is high while the pin or skid register holds a
record and in the cycle of ``evt_record``, so a read behind the barrier sees
every record in RECORDS.

Revision 2 (ECO1): replace threshold
------------------------------------

The first ECO gives the reserved address 0x06 a register and changes two
other rows. Every other row and every rule above hold as in the base design.

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 12 8 46

   * - Address
     - Name
     - Bits
     - Reset
     - Access
     - Meaning
   * - 0x06
     - REPLACE_THRESHOLD
     - [3:0]
     - 0
     - RW
     - A folding point that misses also replaces a resident entry whose
       count is below this value. A write stores data bits [3:0] and
       ignores the rest. It does not start a map clear.
   * - 0x0A
     - IDENT
     - [31:0]
     - 0x50AE_0200 + LANES
     - RO
     - Revision 2 in [15:8], the other fields as in the base design
       (0x50AE_0201 with one lane).
   * - 0x15
     - REPLACED
     - [31:0]
     - 0
     - RO
     - Folding points that missed and took over their entry, because it was
       invalid, older than AGE_LIMIT or held fewer points than
       REPLACE_THRESHOLD.

A read of 0x06 returns the threshold in bits [3:0] and 0 in bits [31:4]. A
write to 0x06, which the base design ignores, now sets the threshold, so a
write of 0xFFFF_FFFF stores 15. A core reset returns it to 0, and a fab reset
leaves it as it was. The replace rule that uses it is given in the interface
document under the revision 2 section.

Revision 3 (ECO2): dropped points
---------------------------------

The second ECO is applied on the first. It gives the reserved read address
0x16 a register of its own, holding a sticky flag and a 16-bit saturating
count of the points dropped on an unreplaced miss. Which points count as
dropped is given in the interface document under the revision 3 section.
Every row of revision 2 holds, except IDENT.

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 12 8 46

   * - Address
     - Name
     - Bits
     - Reset
     - Access
     - Meaning
   * - 0x0A
     - IDENT
     - [31:0]
     - 0x50AE_0300 + LANES
     - RO
     - Revision 3 in [15:8], the other fields as in the base design
       (0x50AE_0301 with one lane).
   * - 0x16
     - MISS_DROPS
     - [17:0]
     - 0
     - RW
     - Dropped-point flag and count, with the fields below.

.. list-table:: MISS_DROPS fields
   :header-rows: 1
   :widths: 10 16 8 30 30

   * - Bits
     - Field
     - Reset
     - Read
     - Write
   * - [31:18]
     -
     - 0
     - 0
     - ignored
   * - [17]
     - CLEAR_COUNT
     - 0
     - 0
     - 1 clears DROP_COUNT, 0 leaves it
   * - [16]
     - DROPPED
     - 0
     - 1 once a point has been dropped
     - 1 clears DROPPED, 0 leaves it
   * - [15:0]
     - DROP_COUNT
     - 0
     - points dropped, saturating at 0xFFFF
     - ignored

Every dropped point adds 1 to DROP_COUNT and sets DROPPED. Unlike the other
counters, DROP_COUNT does not wrap. It stops at 65,535 and stays there, so
after 65,535 drops or more the register reads 0x0001_FFFF, or 0x0000_FFFF
when DROPPED was cleared since the last drop. DROPPED stays at 1 until it is
cleared, whatever the count does.

The two fields are cleared only by:

* a core reset, which clears both
* a write to MISS_DROPS with bit 16 set, which clears DROPPED
* a write to MISS_DROPS with bit 17 set, which clears DROP_COUNT

A write of 0x0003_0000 therefore clears both, and writing back a value that
was read clears only the flag, because bit 17 reads 0. A fab reset, a map
clear, an epoch advance and writes to other addresses leave both fields as
they were. Before revision 3 the address reads 0 and writes to it are
ignored.

A drop arrives from fold on ``evt_dropped``, high for one cycle. That is the
cycle after the fold loop decides, in which ``evt_replaced`` would be high
had the point replaced its entry. Like the other events, the drop is held
for one cycle and then added, so a read sees it from the second cycle after
``evt_dropped`` was high, and ``cmd_ready`` is low in the cycle between. A
drop in the same cycle as a write or read below means ``evt_dropped`` high in
the cycle in which the write or read is taken.

The register acts on a drop and a write in the same cycle in this order.
The write clears the fields it selects from their value before the cycle,
and the drop is then added to the result. A drop is therefore never lost,
and clearing both in the cycle of a drop leaves the register reading
0x0001_0001. A read in the cycle of a drop returns the value before that
drop, as for every counter. These same-cycle cases are a rule of the
register unit alone. At the ports a read or write of MISS_DROPS is a
barrier and never meets a drop in one cycle, as the interface document
states.

Because the held drop keeps ``cmd_ready`` low like the other held events, a
read behind a barrier sees every drop of the points ahead of it.
