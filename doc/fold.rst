Fold unit and bank ports
========================

Fold adds each point's moments to its voxel entry by read-modify-write. The
entry is read from one of the eight banks, updated in a single-cycle loop and
written back to the same bank. Up to seven points are between read and write
at any time, so a point whose set was issued in the last seven cycles takes
the newest in-flight copy instead of the SRAM word. Same-voxel runs and points
on distinct banks then issue at one per cycle.

Fold (``pae_fold``) sits at the centre of the L with the row merge and row
write-bus registers beside it. Each bank has a bank port (``pae_bank_port``)
in the channel between its two macros. Banks 0 to 3 form the south row and
banks 4 to 7 the north row.

Fold loop
---------

A point is issued when it is accepted on the ``hashed`` interface. The edges
below are counted from the edge at which its address is loaded (e0).

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - edge
     - register
     - event
   * - e0
     - bank port address register
     - Bank and index are loaded. In the same cycle the set (bank and index)
       was compared with the seven previous issue slots, and a one-hot source
       select travels with the point.
   * - e1
     - SRAM
     - Both macros of the bank sample the address.
   * - e2
     - bank port capture register
     - The 256-bit word is captured. The age of the word is tested against
       ``age_limit`` between e2 and e3.
   * - e3
     - row merge register, age flags
     - The four capture registers of a row are merged into the row register.
   * - e4
     - fold register
     - The loop result: the selected copy with the point folded in, or a new
       entry, or the copy unchanged.
   * - e5
     - row write-bus register
     - The result goes to the row of its bank, with index and bank valid bits.
   * - e6
     - bank port write register
     - The write is loaded into the bank port.
   * - e7
     - SRAM
     - The macros sample the write, or at e8 when it was held once.

The loop is the cycle from e3 to e4. It contains the select among nine
sources (the two row merge registers, the fold register and six shadows),
the tag compare, the replace decision, the count saturation test and the
26-bit accumulates. Everything else on the loop path was moved out of it to
keep slack for the replace-threshold term of the first ECO:

- The select is decoded at issue and registered, so the loop sees a one-hot
  select.
- The age test (epoch minus stamp, modulo 2^15, above ``age_limit``) of the
  SRAM word is made between e2 and e3 on each bank's captured word, and the
  loop selects a registered flag. Every copy in the fold register and shadows
  carries its own flag. A copy that was written by its point has age 0.
- This retiming is exact because ``epoch`` and ``age_limit`` change only by
  barrier commands, which reach fold while it is empty.

Sources and shadows
~~~~~~~~~~~~~~~~~~~

The fold register and the six shadows hold the loop results of the last
seven issue slots. Their valid bits shift every cycle, including cycles
without an issue, so the result of the point issued d cycles before a given
point is found at a fixed place when that point reaches the loop.

.. list-table::
   :header-rows: 1

   * - distance of the matching issue (cycles)
     - source in the loop
   * - no match
     - row merge register of the point's row (the SRAM word)
   * - 1
     - fold register
   * - 2 to 7
     - shadow 1 to shadow 6

The youngest match wins. A point that matched does not read the SRAM, so its
bank port stays free for writes. Every point that accessed the map leaves a
copy, including a point that was dropped or only associated, whose copy is the
entry as it found it. A point with neither bit set leaves no history entry.

Each issue slot has a history valid bit, used by the compare at issue. The
fold register and each shadow have a valid bit of their own, which follows the
history bit of the slot that produced the copy. A copy loads only when its
valid bit is set, through a clock gate.

Tag and replace rules
~~~~~~~~~~~~~~~~~~~~~

A point hits when the selected copy is valid and its tag equals the point's
voxel tag. An entry is aged when it is valid and its age exceeds
``age_limit``.

.. list-table::
   :header-rows: 1
   :widths: 16 12 36 12 24

   * - fold, associate
     - copy
     - new entry
     - written
     - lane job
   * - 1, x
     - hit
     - count + 1, sums + point, stamp = epoch
     - yes
     - if associate
   * - 1, x
     - invalid or aged
     - valid, new tag, stamp = epoch, count 1, S1 = offsets, S2 = products
     - yes
     - if associate
   * - 1, x
     - valid, not aged, other tag
     - unchanged, the point is dropped
     - no
     - no
   * - 0, 1
     - hit
     - unchanged
     - no
     - yes
   * - 0, 1
     - miss
     - unchanged, no job
     - no
     - no
   * - 0, 0
     - none
     - the point is discarded at issue
     - no
     - no

Notes on these rules:

- A count of 1,023 stays at 1,023 and the sums are not added, but a hit still
  refreshes the stamp and is written.
- A point that folds and associates sends the entry after its own fold. When
  such a point misses an entry that is not aged, the resident entry belongs to
  another voxel, so no job is sent and the point is simply dropped.
- A point with neither bit is accepted under the same bank and maintenance
  stalls as any other point (it needs no credit), counts as issued and makes
  no bank access.
- ``evt_replaced`` is pulsed for every miss that writes a new entry, whether
  the old entry was invalid or aged.

Issue stalls
------------

A waiting point is issued unless one of these holds. There are no other
stalls.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - stall
     - condition
   * - held write
     - The point issued seven cycles ago writes the point's bank, and the
       point issued one cycle ago read that bank from the SRAM. That write is
       held at this edge and takes the port at the next one.
   * - second write
     - The points issued six and five cycles ago both write the point's bank,
       to different sets. A read now would hold the first while the second
       loads the write register.
   * - credit
     - The point associates and the credit count is 0.
   * - maintenance
     - ``map_ready`` is low, or a clear or sweep is requested or running
       (``maint_busy``).

Both bank stalls apply to every point on that bank, also to one that would be
forwarded and not read the SRAM. This keeps the stall independent of the
history compare, at the cost of a rare lost cycle. The credit test is made
only for associating points.

Bank port
---------

.. list-table::
   :header-rows: 1

   * - register
     - width
     - loads
   * - address
     - 1 + 8
     - every cycle from ``rd_valid`` and ``rd_index``
   * - read done
     - 1
     - the address valid bit, one cycle later
   * - capture
     - 256
     - SRAM data at the edge after a read (clock gated)
   * - captured
     - 1
     - the read done bit, one cycle later
   * - write
     - 1 + 8 + 256
     - ``wr_valid``, ``wr_index`` and ``wr_data`` when ``wr_valid`` is high
       (data clock gated)

``rd_data`` is the capture register ANDed with the captured bit, so a bank
that did not read drives 0 and fold merges a row with an OR of its four banks.
These AND gates are the read merge of the bank port. The low 128 bits of the
word are in the first macro.

The write register is the one-entry write buffer:

- A read has priority. A pending write is sampled by the macros only in a
  cycle with no read, so a write that meets a read of its bank is held for
  one cycle.
- The held write takes the port at the next edge, because issue stalls any
  read of that bank (the held-write stall).
- A newer write to the same set loads the write register over a held write.
  Its entry was computed from the held one (it took the fold register copy),
  so the held write is superseded and never reaches the SRAM.
- A newer write to a different set cannot meet a held write, because of the
  second-write stall.

A write therefore reaches the SRAM at e7, or at e8 after one hold, which is
at most seven cycles after its read at e1.

The bank port has no reset. Its valid bits (address, read done, captured and
write pending) follow fold's outputs, and fold drives ``rd_valid`` and
``wr_valid`` low during reset, so they are clean after three cycles of
reset. The core reset must therefore
last at least three ``core_clk`` cycles, and the post-reset clear rewrites
any word that a stale write could have touched.

Clear and sweep
---------------

Both operations write the SRAM through the bank ports while issue is stopped.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - operation
     - sequence
     - length
   * - clear
     - Index i of all eight banks is written invalid in cycle i.
     - ``maint_busy`` high for 260 cycles
   * - sweep
     - Index i of all eight banks is read in cycle 2i. Each bank's word is
       aged as in the loop, and every aged entry is written invalid. Entries
       that are kept are not written.
     - ``maint_busy`` high for 521 cycles

The lengths hold when fold is empty at the pulse, and a clear after reset
takes the same 260 cycles from the end of reset to ``map_ready``.

A sweep write meets the read of index i + 3 and is held once, which the write
register absorbs because the next sweep write arrives at the edge where the
held one is written. The sweep uses ``epoch`` as it is during the sweep,
which must already be the advanced value in the cycle after ``sweep_start``.
An invalid word written by either operation has only its valid bit defined.

Start and order:

- ``clear_start`` and ``sweep_start`` set a request, and ``maint_busy`` is
  high from the next cycle until the last write has been sampled.
- A request stops issue at once. Points issued before it complete, write back
  and push their jobs first. The operation starts when fold is empty
  (``busy`` low). With the barrier this is the cycle after the pulse.
- At the start the history valid bits and the valid bits of the fold register
  and shadows are cleared, so the first point afterwards reads the SRAM.
- When both requests are pending the clear runs and the sweep request is
  dropped, since a cleared map has nothing to sweep. A request that arrives
  while an operation runs is kept and runs after it.
- ``map_ready`` is low from reset. Reset requests the clear: the clear
  request is set during reset, and it is the only request for the clear
  after reset, so the clear starts in the first cycle after ``rst`` falls
  and ``map_ready`` rises when it ends.

Lane credits
------------

Fold keeps a credit count, 8 at reset. An associating point takes a credit
at issue. The credit comes back one cycle after the loop if the point sends
no job, and otherwise when the lane queue pulses ``job_pop`` as the job
leaves. At every cycle the credit count plus the queue occupancy plus the
associating points between issue and the queue push equals 8, so the queue
cannot overflow. The job is pushed from the cycle after e4.

Outputs and counters
--------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - signal
     - meaning
   * - ``busy``
     - A point is between issue and its write-back to the SRAM or its job
       push, whichever is later. Maintenance is not included.
   * - ``maint_busy``
     - A clear or sweep is requested or running.
   * - ``map_ready``
     - 0 from reset until the post-reset clear has finished, then 1.
   * - ``evt_issue_wait``
     - A point was waiting at issue in this cycle, issued or not.
   * - ``evt_issued``
     - A point was issued in this cycle.
   * - ``evt_replaced``
     - A miss wrote a new entry.

The bench figure ``fold_cycles_per_point`` is the ISSUE_WAIT counter over the
ISSUED counter. It is exactly 1.0 when issue never stalls, for example on a
fold-only stream on distinct banks.

``hashed_ready`` depends on the waiting point's bank and associate bit, so
the hash unit must hold the point unchanged while ``hashed_valid`` is high.

Interface contract with the register unit:

- ``epoch`` and ``age_limit`` change only while fold is empty and no point is
  waiting, which the barrier gives.
- With both command bits set, ``clear_start`` alone is pulsed.

``bank_rd_index`` carries the same index to every bank.

Fold registers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - register
     - width
     - notes
   * - point pipeline, e0 to e3
     - 4 x 165
     - the hashed point and its one-hot source
   * - issue slots, e0 to e7
     - 8 x (bank, index, flags)
     - valid and history bits reset
   * - row merge, e3
     - 2 x 256
     - clock gated, loaded when the row read
   * - age flags, e3
     - 8
     - one per bank
   * - fold register and six shadows
     - 7 x 257
     - entry and age flag, clock gated by their valid bits
   * - row write bus, e5
     - 2 x (255 + 1 + 8), 8 valid bits
     - data clock gated, loaded on a point write to the row
   * - credits
     - 4
     - reset to 8
   * - maintenance
     - 2 state, 10 counter, 2 requests, ``map_ready``
     - reset requests the clear

Fold-loop model
---------------

``model/fold.m`` is a Murphi model of the loop, cycle by cycle. It contains
the issue stage with its stalls, the history compare, the SRAM read path with
the capture and merge registers, the loop, the fold register and six shadows,
the write bus, the bank ports with their write registers, the lane credits
and queue, and the clear and sweep. A reference map is updated atomically at
issue, in issue order.

Run it with:

.. code-block:: sh

   rumur --deadlock-detection off --threads 2 --pack-state off --output build/fold/model_generated.c model/fold.m
   cc -O2 -mcx16 -o build/fold/fold_model build/fold/model_generated.c -lpthread
   build/fold/fold_model

The last lines must say ``No error found``. The run explores about 7.6
million states in about four minutes on two threads and needs about 1 GB.

Size of the model:

.. list-table::
   :header-rows: 1

   * - item
     - model
     - design
   * - banks
     - 2
     - 8
   * - sets per bank
     - 3
     - 256
   * - tags
     - 2
     - 2^20
   * - stamp and epoch
     - 2 bits
     - 15 bits
   * - count
     - saturates at 2
     - saturates at 1,023
   * - lane queue and credits
     - 1
     - 8
   * - pipeline, history, shadows
     - e0 to e8, 7, 6
     - e0 to e8, 7, 6

Three sets per bank is the smallest size at which the bank stalls matter,
because with two a third point on the bank always matches the history and
does not read. The sums are represented by the count, so a wrong source shows
as a wrong count or stamp.

What it checks:

- Data. The loop result of every point equals the reference entry after that
  point, and the SRAM equals the reference whenever fold is empty.
- Ownership. A held write is never overwritten by a write to another set, a
  write is never held twice, and only one bank captures for a point.
- Order. Both follow from the data checks, since the reference is updated in
  issue order.
- Credits. The conservation rule above holds in every state and the queue
  never overflows.
- Deadlock. A point never loses three cycles in a row to bank stalls. A credit
  stall ends when the queue pops, which the conservation rule guarantees can
  happen, and maintenance ends by its counter.
- Clear and sweep. A clear may be requested in mid-stream, with points in
  flight and a point waiting, and a sweep at a barrier with points following
  it. After each the SRAM equals the reference map cleared or swept at its
  start. Instead of the sweep, the age limit may be lowered once between
  points.

What it leaves out:

- Each run has at most three points, one clear request besides the post-reset
  clear, and either one sweep or one lowering of the age limit. Longer
  streams and both barrier commands in one run were cut to keep the run under
  five minutes.
- Points and the clear request arrive only after ``map_ready``, as ingest
  holds them until then.
- The two rows are one merge register, and the nine-way select is a choice of
  the merge register or a copy.
- Data widths, the sums themselves and the saturation of the sums.
- Changes of ``epoch`` and ``age_limit`` with points in flight, which the
  barrier rules out.
- Reset in mid-stream, and the bank port's self-clearing valid bits.

Cases to test
-------------

The first five cases are the counterexamples that the model gave when one
rule was removed (the rule is named in the first column). The others cover
rules that the model does not reach. Sets are written as bank:index, and
every case ends by comparing the jobs and the whole map with a reference.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - case
     - stimulus
     - expected
   * - forwarding
     - Fold one voxel with gaps of 0 to 7 cycles between points, then
       associate it.
     - count and sums of all points, one point per cycle with no gap
   * - credit stall
     - Hold ``job_pop`` low and send nine associating points that hit.
     - eight jobs, the ninth waits until a pop
   * - held-write stall
     - Fold 1:0, wait five cycles, fold 1:1, then fold 1:2 in the next cycle.
     - 1:2 waits one cycle, all three entries correct
   * - second-write stall
     - Fold 0:0 and 0:1 in consecutive cycles, then fold 0:2 six cycles after
       0:0.
     - 0:2 waits, both writes reach the SRAM
   * - drain before maintenance
     - Fold one voxel twice in consecutive cycles and pulse ``clear_start``
       two cycles after the second.
     - both folds complete before the clear, the map is empty after it
   * - supersede
     - Fold 0:0, four other points, then 0:1 and 0:0 in consecutive cycles.
     - one write of 0:0 is superseded, the entry holds both folds
   * - distinct banks
     - A fold-only stream on banks 0 to 7 in turn.
     - ISSUE_WAIT equals ISSUED
   * - saturation
     - 1,100 folds of one voxel.
     - count 1,023, sums of the first 1,023 points, stamp refreshed
   * - replace and drop
     - Fill a set, fold another tag into it before and after the entry ages,
       with and without associate.
     - dropped without a job, then replaced with count 1
   * - associate only
     - Associate-only points on a resident voxel and on an empty set.
     - a job without a write, then no job
   * - neither bit
     - Points with both bits clear between folds of one voxel.
     - counted as issued, no bank access, no effect on forwarding
   * - lowered limit
     - Lower ``age_limit`` at a barrier, then miss on an entry older than
       the new limit.
     - replaced at once, without a sweep
   * - clear in mid-stream
     - Pulse ``clear_start`` with points in flight and one waiting, then fold
       the same voxels.
     - earlier points complete, later ones see an empty map
   * - sweep
     - Advance the epoch past the stamps of part of the map, sweep, then fold
       the swept sets.
     - aged entries invalid, others kept, ``maint_busy`` for 521 cycles
   * - clear during sweep
     - Pulse ``clear_start`` while a sweep runs.
     - the clear runs after the sweep, the map is empty
   * - reset
     - Apply reset for three cycles in mid-stream.
     - ``map_ready`` rises 260 cycles after reset, the map is empty
