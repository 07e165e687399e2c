Ingest and resets
=================

Ingest takes 96-bit packets from the fabric on ``fab_clk``, carries them into
``core_clk`` through an asynchronous FIFO and decodes them. Points go to hash.
Config writes and register reads go to the registers as barriers. The reset
sequencer ``pae_resets`` stops both sides of the FIFO before either clock
domain is reset. The RTL is ``rtl/pae_ingest.sv``, ``rtl/pae_resets.sv`` and
``rtl/pae_sync_bus.sv``, and the packet model is ``model/packets.m``.

Ports
-----

.. list-table:: pae_ingest ports
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Use
   * - in_valid, in_ready, in_data[95:0]
     - in, out, in
     - fab_clk
     - fabric packets
   * - map_ready
     - in
     - core_clk
     - the post-reset map clear has finished
   * - points_idle
     - in
     - core_clk
     - no point in hash, fold, the lane queue, the lanes or the output
   * - point_valid, point_ready
     - out, in
     - core_clk
     - point handshake to hash
   * - point_fold, point_associate, point_tag, point_x, point_y, point_z
     - out
     - core_clk
     - point fields, bits [93], [92], [91:72], [23:0], [47:24], [71:48]
   * - cmd_valid, cmd_ready
     - out, in
     - core_clk
     - barrier handshake to the registers
   * - cmd_write, cmd_addr[7:0], cmd_data[31:0]
     - out
     - core_clk
     - 1 for a config write, 0 for a register read, bits [87:80] and [31:0]
   * - evt_point_in, evt_reserved
     - out
     - core_clk
     - one-cycle pulses for the counters
   * - core_rst, fab_rst, core_fab_rst, fab_core_rst
     - in
     - both
     - from pae_resets, see below

Pin timing
----------

Every fabric input is registered at the west pins on ``fab_clk``. The pin
register captures ``in_data`` in every cycle and ``in_valid AND in_ready``
as the valid bit, so the only logic between a pin and its flop is one AND
gate. ``in_ready`` is a flop ANDed with two reset flops of the sequencer. With
690 ps of input delay the inputs keep about 500 ps of the 1.25 ns period, and
``in_ready`` leaves about 900 ps before its 330 ps output delay.

FIFO
----

The FIFO holds eight 96-bit slots in flops on ``fab_clk``. Each slot has its
own ``pae_clock_gate`` and loads only when the pin register writes it, one
cycle after the transfer. The pointers are 4 bits (slot index and wrap bit).
Each side keeps a binary counter and a registered Gray copy, and only the Gray
copy crosses, through ``pae_sync_bus`` (one ``pae_sync`` per bit).

The write side raises ``in_ready`` for the next cycle when

    (wptr - rptr_seen) + pin_valid + in_ready < 8

where ``rptr_seen`` is the synchronized read pointer. Counting the present
``in_ready`` as a transfer keeps ``in_ready`` registered without looking at
``in_valid``. It costs one slot only while the fabric idles with ``in_ready``
high. ``in_ready`` also needs ``open`` (below) to be high.

The read side is empty when its Gray pointer equals the synchronized write
pointer, or while ``core_rst`` or ``core_fab_rst`` is asserted. A slot is read
through an 8:1 multiplexer straight into the decode register. The slot flops
are clocked by ``fab_clk`` and the decode register by ``core_clk``. The slot
is written at least two ``core_clk`` edges before its pointer can be seen,
so this path needs the same maximum delay as the Gray pointers (one
``core_clk`` period) and no more.

The core side sends ``open`` back to ``fab_clk`` through a ``pae_sync``. It is
a flop set to ``map_ready AND NOT core_fab_rst`` and cleared by ``core_rst``.
Because ``open`` falls in the first cycle of every reset handshake and rises
only after the handshake has ended in ``core_clk``, the fab side never sees a
stale ``open`` when it reopens.

We assert in the RTL that the write side never counts more than eight packets
and that each Gray pointer changes one bit at each step. These assertions are
disabled while the resets are asserted. They hold from a zero start. From a
random start of every flop they can fire in the first two edges, before the
reset synchronizers have set, so a bench that starts from random values
should not enable assertions before the first edge of ``fab_clk`` with
``fab_core_rst`` high.

Decode and the barrier
----------------------

The decode register holds one packet. It is reloaded from the FIFO in the
cycle it empties, so decode passes one packet per cycle. The kind field
``[95:94]`` selects what happens.

.. list-table:: Decode
   :header-rows: 1

   * - Kind
     - Action
   * - 0 point
     - offered on ``point_valid``, and ``evt_point_in`` pulses one cycle
       after ``point_ready`` takes it
   * - 1 config write
     - barrier, offered on ``cmd_valid`` with ``cmd_write`` = 1
   * - 2 register read
     - barrier, offered on ``cmd_valid`` with ``cmd_write`` = 0
   * - 3 reserved
     - dropped in one cycle, and ``evt_reserved`` pulses one cycle later

A barrier is held at decode, ahead of hash. ``cmd_valid`` rises only once
``points_idle`` has been seen high in a cycle in which the barrier was
already in the decode register. A point handed to hash in the cycle before
the barrier arrived shows in ``points_idle`` one cycle later, and sampling
with the barrier in place avoids a one-cycle window in which the barrier
could pass that point. Nothing behind the barrier leaves decode until
``cmd_ready`` takes it, so every later point is hashed with the new
configuration. A barrier therefore waits at least two cycles. A write to
COMMAND is a config write like any other at decode, and fold holds later
points at issue while the map clear or sweep runs.

A read response follows every record of the points before its read. The order
between a response and the records of points after its read is free.

Resets
------

Both clocks must run during any reset. Outside a reset either clock may stop
and resume, and nothing is lost. Every flop outside ``pae_reset_sync``
has a synchronous reset or none, and no reset reaches running logic in the
other domain, or ``in_ready``, without passing a synchronizer of that domain.

Sequence
~~~~~~~~

Each domain sees both port resets. A ``pae_reset_sync`` catches the port reset
asynchronously, so a short pulse is never missed, and a ``pae_sync`` behind
it turns it into a level that changes only on the domain's own clock. We call
these levels the requests. The two domains then run a four-phase handshake.
The fab side stops first, the core side stops and acknowledges, and only then
is the write pointer cleared.

.. list-table:: Fab sequence (pae_resets, fab_clk)
   :header-rows: 1

   * - State
     - Request to core
     - fab_rst
     - Leaves when
   * - RUN
     - 0
     - 0
     - either request is seen
   * - STOP
     - 1
     - 0
     - the core acknowledges
   * - CLEAR
     - 1
     - 1
     - next cycle (the write pointer and pin register clear)
   * - HOLD
     - 1
     - 1
     - both requests have gone
   * - RELEASE
     - 0
     - 1
     - the acknowledge has gone, to STOP if a request is back, else RUN

``fab_core_rst`` is asserted in every state but RUN and whenever either
request is seen, so ``in_ready`` falls in the cycle the first request arrives.
In ``core_clk`` the sequencer holds ``core_fab_rst`` (the acknowledge) from
the cycle it sees the fab request until the request has gone and neither
port reset is seen. ``core_fab_rst`` stops the read side and clears the read
pointer. ``core_rst`` is asserted with it when the core port reset was seen,
and that is latched, so a core reset is never lost to a short pulse.

.. list-table:: Reset outputs
   :header-rows: 1

   * - Signal
     - Clock
     - Asserted
   * - fab_core_rst
     - fab_clk
     - any reset pending, ``in_ready`` held low
   * - fab_rst
     - fab_clk
     - CLEAR, HOLD and RELEASE, write side cleared
   * - core_fab_rst
     - core_clk
     - from the fab request until the end of the handshake, read side
       stopped and cleared
   * - core_rst
     - core_clk
     - as ``core_fab_rst``, and only when the core port reset was seen

This ordering gives the rules that the design needs:

- ``in_ready`` is low before the core side is reset, because the core acts
  only on the fab request, which follows the fall of ``in_ready``.
- The write pointer jumps only while the read side is stopped.
- The read pointer is cleared only while the write side is stopped, and the
  read side resumes only after the fab request falls. That is at least one
  ``fab_clk`` cycle after the write pointer was cleared, and the core adds a
  register after its synchronizer, so the cleared pointer has always arrived.
- The write side resumes only after the acknowledge falls, long after the
  read pointer was cleared.

Timing
~~~~~~

With Tf = 1.25 ns and Tc = 0.9375 ns, and a synchronizer that shows a change
after its second or third destination edge, the bounds are these. At other
periods the sequence is the same, and its length in cycles is not specified.
The port reset asserts at t0 and the later port reset releases at t1.

.. list-table:: Reset timing
   :header-rows: 1

   * - Event
     - Bound
     - At nominal clocks
     - Unit bench, worst seen
   * - ``in_ready`` falls
     - t0 + 3 Tf
     - 3.75 ns
     - 2.51 ns
   * - ``core_rst`` or ``core_fab_rst`` asserts
     - t0 + 4 Tf + 4 Tc
     - 8.75 ns
     - 6.55 ns
   * - write pointer cleared
     - t0 + 9 Tf + 4 Tc
     - 15.0 ns
     - 10.0 ns
   * - ``core_rst`` falls
     - t1 + 6 Tf + 4 Tc
     - 11.25 ns
     -
   * - ``in_ready`` rises, fab reset alone
     - t1 + 11 Tf + 5 Tc
     - 18.4 ns
     - 13.7 ns
   * - ``in_ready`` rises, with a core reset
     - ``map_ready`` + Tc + 4 Tf
     - 5.9 ns after ``map_ready``
     -

Minimum lengths
~~~~~~~~~~~~~~~

A reset is long enough when both domains are in reset before the port
releases, which is 9 Tf + 4 Tc = 15 ns. A shorter pulse that sets the
synchronizers still runs the whole sequence, but only the minimum is
specified.

.. list-table:: Minimum reset length
   :header-rows: 1

   * - Reset
     - fab_clk cycles
     - core_clk cycles
   * - fab_rst_n alone
     - 12
     - 16
   * - core_rst_n alone
     - 12
     - 16
   * - both together
     - 12
     - 16
   * - power-up, both together
     - 24
     - 32

Both counts must be met, and at the nominal periods they are the same time.
The power-up reset must assert both ports. Both resets together preset the
handshake on both sides (``F_STOP``, and a core reset in progress) and its
request and acknowledge synchronizers, through a reset synchronizer of their
own in each domain, so the handshake leaves a power-up reset from a known
state. The other synchronizers and the Gray pointers still start at any
value, and the power-up minimum stays at twice the length to flush them.

Ports during a reset
~~~~~~~~~~~~~~~~~~~~

.. list-table:: What each reset does
   :header-rows: 1

   * - Item
     - fab_rst_n alone
     - core_rst_n alone, or both
   * - in_ready
     - falls within 3 fab cycles, rises by t1 + 11 Tf + 5 Tc at the nominal
       periods (Reset timing)
     - falls within 3 fab cycles, rises after the map clear
   * - res_valid and res_data
     - unchanged, the core keeps working
     - records and responses leave until ``core_rst`` asserts, then
       ``res_valid`` is low until new records
   * - configuration, epoch, map, counters
     - kept
     - reset values, the map is cleared
   * - packet in decode, points in flight, a held barrier
     - kept and finished normally
     - lost

Packets in flight
~~~~~~~~~~~~~~~~~

A fab reset alone keeps every packet that the core read before its read side
stopped and loses the rest, including the pin register and the FIFO. Which of
the packets accepted in the last cycles before ``in_ready`` fell were read is
free. The packets kept are always a prefix of the accepted stream, with no
gap, repeat or reordering. A response shows that its read and every packet
ahead of it were kept, and the counters and configuration read after the
reset show the exact cut.

A core reset, alone or with a fab reset, loses every packet accepted before
``in_ready`` fell, apart from records and responses that left ``res_*``
before ``core_rst`` asserted. The FIFO is cleared, so no packet accepted
during the reset is read afterwards.

First access
~~~~~~~~~~~~

After any reset the FIFO is empty and both pointers are zero. The first
packet accepted when ``in_ready`` rises is the first one read and goes
through decode like any other. After a fab reset alone it sees the
configuration and map from before the reset. After a core reset it sees the
reset configuration and a cleared map, and it may be a config write.

Packet model
------------

``model/packets.m`` is a Murphi model of the packet path, checked with rumur
outside CI:

.. code-block:: sh

   rumur --threads 2 model/packets.m -o build/model/packets.c
   cc -O2 -mcx16 -o build/model/packets build/model/packets.c -lpthread
   build/model/packets

Both clocks are separate events in any interleaving, and the port resets
assert and release between any two edges. The model has the pin register,
a FIFO of two slots with Gray pointers through two-flop synchronizers, the
handshake above, decode with the barrier, the registers' response slot, one
slot standing for hash, fold, the lane queue and the lanes, and the output
slot. A Gray bit or the fab request that changed at the latest edge of its own
clock may be sampled late by the next edge of the other clock. Two packets
are sent over a whole run (points, reads and commands). At power-up both
resets preset the handshake and its synchronizers as in the RTL, and a later
overlap of the two resets presets them again.

It checks these properties:

- No packet is read twice, out of order, from an empty slot or from before a
  FIFO clear, and the packets read are a prefix of those accepted.
- No transfer is accepted while the core or the write side is in reset, and
  ``core_rst`` is only asserted with ``in_ready`` low.
- The write side clears only while the core holds its read side.
- A barrier acts only after the earlier points have drained, every read gets
  one response in order, and no record of an earlier point leaves after a
  later read response.
- The FIFO never overflows, and an acknowledge the fab side did not request
  is an error.
- From every state the design can return to idle (rumur liveness).

The run explores 1,943,346 states in 154 s on two threads with no error.

What it leaves out, to stay under five minutes:

- Config writes and reserved packets. A command is the only write, and the
  map clear and sweep that it starts are covered by the fold model.
- Two of the four flops in each reset chain. The extra flops only add delay.
- Late sampling of the acknowledge and of ``open``. These are single levels
  that change once in a handshake, so lateness only adds a cycle.
- More than two packets and two slots, and the detail of the fold loop.

Decisions and counterexamples
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- From a random power-up state with the ports released before any edge, the
  core was in reset while the fab side was in RUN. We therefore give the
  power-up reset its own minimum length and require both ports.
- From a power-up state with a stale acknowledge in the synchronizer, the fab
  side left RELEASE and raised ``in_ready`` while the core was in reset. The
  power-up length covers the synchronizer flush.
- A version in which the fab side cleared its pointer without waiting for the
  acknowledge broke "write side cleared only while the core does not read".
  This is the check that the handshake order matters.
- Responses and later records may pass each other at the output, and we
  leave that order free.
- A preset of the handshake from each domain's own reset, added so that a
  four-state netlist leaves reset known, broke "core reset only behind a
  closed port" (a core reset alone asserted before the fab side closed the
  port) and then "write side cleared only while the core does not read" (a
  short overlap of the two resets left a stale request in the core's
  synchronizer). The preset therefore needs both resets and covers the
  request and acknowledge synchronizers.

Directed cases
~~~~~~~~~~~~~~

Each case runs with random clock phases.

.. list-table:: Directed cases for the top-level bench
   :header-rows: 1

   * - Case
     - Check
   * - power-up from random flop values, both resets at the power-up minimum
     - no transfer before ``map_ready``, the first packet is processed
   * - fab_rst_n alone at 12 fab cycles while a barrier waits at decode
     - the barrier is kept and answered, configuration kept
   * - fab_rst_n alone with the FIFO full, asserted at offsets spread over
       the four fab cycles after a transfer
     - kept packets form a prefix, nothing read twice or stale
   * - core_rst_n alone in mid-traffic with ``in_valid`` held high
     - no transfer after ``in_ready`` falls, nothing from before the reset
       is processed afterwards
   * - both together at 12 fab and 16 core cycles in mid-traffic
     - as a core reset
   * - an access in the first cycle ``in_ready`` is high after each reset
     - the packet is processed with the right configuration
   * - a register read behind a burst of associating points
     - the response follows every record of those points

Unit bench
~~~~~~~~~~

We ran a Verilator bench of ``pae_resets`` and ``pae_ingest`` with stand-ins
for hash, the registers and the map clear. Each run has random clock phases,
random ready rates and about 100 resets: each reset alone and both together
in mid-traffic, 60 of them at random lengths from the 15 ns minimum upwards,
and a sweep of resets at 97 ps steps across four fab cycles after a
transfer. It checks the prefix rule, that no transfer is accepted with any
reset output asserted, that the core side is reset only after ``in_ready``
fell, that both domains are in reset before a 15 ns reset releases, and the
first packet after each reset. Ten seeds passed with assertions from a zero
start and ten without assertions from random flop values. A 7 ns reset fails
the length check, as it should.
