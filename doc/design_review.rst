=============
Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and read only the requirements and the plan. Each finding below came with a
failing case, and the plan now carries its fix. Findings from later reviews
of architecture changes are added as rows.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Ten offsets (10i, 100, 100) on one line give A = diag(82,500, 0, 0),
       so lambda_min = 0 passes any planarity gate with an arbitrary normal.
       Five equal offsets give A = 0. A ramp x + z = 256 crossed by two rings
       converges so slowly that the normal ends 23 degrees off.
     - high
     - Iterate on the adjugate of A with three squarings. Gate on
       lambda_min (tr(A) - lambda_min) <= g_plane (sigma2 -
       lambda_min (tr(A) - lambda_min)) with the right side above zero.
     - Bench run ``geometry`` (a line, a repeated offset, the ramp, a tilted
       plane) against the reference model.
   * - R2
     - A write of the voxel shift from 10 to 12 followed by two points. The
       points pass hash with k = 10 while the write waits at fold issue.
     - medium
     - Hold every barrier at packet decode, ahead of hash, until fold and the
       lanes are empty.
     - Bench run ``config``, which changes the voxel shift, the slice ID and
       each gate in mid-stream.
   * - R3
     - Point P in voxel V (count 50), a map clear, then Q in V. Q matches P in
       the issue history, skips the read and writes back a valid entry with
       count 51.
     - high
     - A clear or sweep empties the issue history and the valid bits of the
       fold register and shadows when it starts.
     - Fold model with a clear and a sweep in mid-stream. Bench run
       ``maint`` (point, clear, point in the same voxel).
   * - R4
     - Two busy lanes, seven jobs queued, and associating points on distinct
       banks every cycle. Four more points are already past issue, so the
       queue needs ten places and loses points.
     - high
     - Issue keeps a credit count of free queue entries less the associating
       points in flight.
     - Fold model with credits. Bench run ``stalls`` (associating bursts
       with ``res_ready`` held low, losing no record).
   * - R5
     - A ground plane has the normal (0, 0, 1.0), which wraps to -1.0 in
       Q1.15 while the distance keeps its sign.
     - low
     - Saturate each component to 0x7FFF and take the distance from the
       saturated normal.
     - Bench run ``geometry`` (planes on the x, y and z axes).
   * - R6
     - The fabric brings at most 0.75 packet a core cycle, so a port-fed
       stream reads 1.33 cycles a point at fold. With a quarter of points
       failing a gate the lane figure reads 10.7.
     - medium
     - Take fold's figure from the ``ISSUE_WAIT`` and ``ISSUED`` counters,
       and the lane figure between records in the middle of a burst that
       passes every gate.
     - Bench run ``workload``, its two figures and their goals.
   * - R7
     - ``core_rst_n`` falls with ``in_valid`` high and ``in_ready`` stays high
       for two or three fab edges, losing packets. A fab reset moves the
       write pointer from Gray 0111 to 0000 at once, and the core reads stale
       slots before it sees the reset.
     - high
     - Each domain has its own copy of both port resets. ``in_ready`` is
       ANDed with both fab-side copies, and the read side is held empty while
       the core-side copy of the fab reset is asserted.
     - Bench runs ``resets`` (each reset alone and both, at the minimum
       length in mixed traffic, with a read in the first cycle after) and
       ``transfer`` (each reset in each cycle of a FIFO transfer). Packets
       model with both resets.
   * - R8
     - An entry stamped at epoch 0 and untouched for 32,768 advances reads
       age 0 and blocks its set for another age-limit span.
     - high
     - Every epoch advance sweeps the map and invalidates entries older than
       the limit. Every read is still aged against the limit, so a lowered
       limit acts on the next point.
     - Fold model with a narrow stamp. Bench run ``maint`` (sweep, miss,
       replace).
   * - R9
     - ``scan_en`` held by case analysis in both modes is timed in neither.
     - medium
     - Shift mode holds only ``test_mode`` and leaves ``scan_en`` free.
     - Sign-off timing in both modes (sdc, constrained, slack).
   * - R10
     - One squaring of the 3 x 3 matrix takes about 1,300 ps at SS against
       909 ps available, so five squarings need ten or more cycles and miss
       the eight-cycle lane rate.
     - high
     - The adjugate needs three squarings. A stage may hold two points, and
       each stage's multipliers and latency are budgeted before ``LANES`` is
       set.
     - Placed timing at SS of the first netlist, and the lane figure of
       the ``workload`` run.
   * - R11
     - The SRAM needs 50 ps of hold against about 38 ps of clock to output at
       FF, and two 25 fF clock pins on one leaf give about 65 ps of slew at
       TT. Delay cells would cost 4,400 to 11,000 cells.
     - medium
     - Each bank's SRAM clocks get their own buffer one level above the bank
       port's leaves, so the SRAMs are clocked about 40 ps early. Row D7
       moves the buffer's source to the bank's write-gate clock.
     - Hold at FF and clock slew at TT in sign-off after the tree. The hold
       buffer count is recorded in runs/.
   * - R12
     - ASAP7 has no flop with a synchronous reset. Resetting capture,
       write-data, shadow, queue and FIFO words takes 8,352 AND gates and
       forces ``LANES`` to 1.
     - medium
     - Reset only control state. Data storage is qualified by valid bits.
     - Cell count by unit after the first synthesis. Four-state simulation
       in which no control output is unknown after reset.
   * - S1
     - A port reset asserted asynchronously reaches logic that still runs in
       the other domain. A config write at the FIFO output meets
       ``fab_rst_n`` falling just before a ``core_clk`` edge, and
       ``core_rst_n`` drops ``in_ready`` in the middle of a fab cycle.
     - high
     - Cross-domain reset copies assert synchronously. Internal resets and
       pointer clears wait until the ports and the other side of the FIFO
       have stopped, and the minimum reset lengths grow to cover that, as
       the ingest document gives.
     - Bench runs ``resets`` and ``transfer``, and the packets model.
   * - S2
     - 100 points folded at k = 10 into key (3, 0, 0), then k = 11. A point at
       (6500, 100, 100) hits the same entry.
     - high
     - A write to ``VOXEL_SHIFT`` or ``SLICE_ID`` runs the map clear before
       later packets enter hash.
     - Bench run ``config``, which folds, changes k from 10 to 11 and checks
       that the point at (6500, 100, 100) starts a fresh entry.
   * - S3
     - 500 points at (0, 0, 0) and 500 at (254, 252, 0) lie on a line but pass
       the planarity gate after the block floating-point shift.
     - high
     - Planarity also requires sigma2 - lambda_min (tr(A) - lambda_min)
       above 2 tr(A) + 8, a bound on what the truncation in the shift can add
       to sigma2. Every voxel whose exact sigma2 is zero then fails, and a
       zero eigenvector fails directly.
     - Bench run ``geometry`` (the case above and exact lines of 1,023
       points).
   * - D1
     - The lane arithmetic at the widths of the lane document needs sixteen
       multipliers with their pipeline registers and about 2,100 flops of
       carried data. One lane synthesises to about 49,000 cells against the
       15,000 to 18,000 budgeted, so the slice cannot be the 50,000 cells
       first planned.
     - medium
     - ``LANES`` is 1, which still meets eight cycles a point. The planned
       size is corrected to about 120,000 cells with one lane, under a
       ceiling of 240,000 in the limits. Closed.
     - First synthesis and the lane's own synthesis, recorded in runs/ and in
       the lane document.
   * - D2
     - The FIFO words are written on ``fab_clk`` and read on ``core_clk``.
       Without an exception they are timed as if the clocks were related.
     - medium
     - The FIFO words get the same one-period bound with no hold check as the
       Gray pointers. They are read only after the pointer that covers them
       has passed its synchronizer.
     - Early sign-off (constrained and exceptions) in both modes, and the
       crossings check on the synthesized netlist.
   * - D3
     - ``res_ready`` arrives 690 ps into a 937.5 ps cycle and drove an
       enable mux on each of the 96 output data flops, 57 ps short at
       placement.
     - medium
     - The output data flops load through a clock gate, and ``res_ready``
       reaches only its enable.
     - Placement timing at SS, recorded in runs/.
   * - D4
     - Repair buffers and spare gates added after the grid stage had no
       supply connection (1,978 pins), since the connection rules do not
       carry over between flow stages and dont_touch cells are skipped.
     - high
     - A global connect before detailed placement, and an explicit join for
       the spare gates.
     - The supplies target of ``scripts/check_targets.tcl``.
   * - D5
     - The reset handshake in ``pae_resets`` had no reset, since any
       two-state start converges. From an all-X start the four-state netlist
       simulation kept ``res_valid`` and ``in_ready`` unknown after reset.
       A preset from each domain's own reset then broke two invariants of
       the packets model: a core reset behind an open port, and a stale
       acknowledge clearing the write side while the core read.
     - high
     - Both port resets together preset the sequence on both sides and the
       request and acknowledge synchronizers, through a reset synchronizer
       of their own in each domain. Either reset alone runs the handshake
       as before.
     - The packets model, the four-state netlist simulation and the bench's
       reset runs.
   * - D6
     - The port resets had an input delay at the mean clock arrival, and
       their one-period bound counted from it. After the tree, 690 ps
       outside and about 600 ps of insertion left the bound 566 ps short.
     - high
     - The resets are asynchronous inputs and take no input delay, so the
       bound counts from the port.
     - Sign-off timing in both modes.
   * - D7
     - The first SRAM clock buffer, fed from the tree level above the bank
       port's ungated leaves, clocked the SRAMs 160 ps late at FF (hold
       -161 ps at ``wd_in``), because that node of the tree lies far from
       the bank.
     - high
     - The buffer is fed from the net that clocks the bank's write gate,
       a gate and a subtree ahead of the write-data registers.
     - Hold at FF after the tree, recorded in runs/.
   * - D8
     - Chains stitched by location alone mixed the branches of 111 gated
       clock nets. Before repair 4,480 scan inputs missed hold, and repair
       added 15,429 hold buffers.
     - medium
     - Each chain keeps the flops of one clock branch together along its
       path, so it changes branch only where a group ends.
     - Hold buffer count after the tree, recorded in runs/.
   * - D9
     - With the tree built, the output pin gate's clock pin sits a gate and a
       subtree (about 160 ps) ahead of the registers. ``res_ready`` reaches
       its enable with the 247.5 ps that the port budget leaves, and misses
       setup by 59.9 ps at SS in sign-off (r10).
     - high
     - ``res_ready`` is registered at the pin and the residual port has a
       ready latency of one cycle, so no port path reaches the pin gate or
       ``res_valid``. A registered ready cannot serve a same-edge handshake
       with any depth of skid buffer, so the handshake changed (interface
       document, section Handshakes). RTL change after the freeze, recorded
       in the plan.
     - Bench stall runs with random, every-other-cycle and held
       ``res_ready``, with a full-rate check; sign-off slack of the next
       routed run.
   * - D10
     - The flow repairs timing against the functional SDC, which holds
       ``scan_en`` at 0, so the hold of ``scan_en`` into the SE pins is
       never repaired; shift mode misses it by up to 381 ps on about 1,100
       endpoints.
     - high
     - Open. The flow needs a shift-mode view for hold repair after the
       tree, as global routing now has for the scan inputs.
     - Sign-off slack of r10 in shift mode.
   * - D11
     - Synthesis merged registers that the RTL holds once per bank or twice
       on purpose. One ``addr_index`` register drove all 16 SRAM address
       inputs across the die instead of one per bank channel, and the fold's
       source select, read as a memory, came out as one register named after
       its element 0. The comparison with the RTL failed on 1,225 registers
       and 112 SRAM inputs, one register named as differing (r10).
     - medium
     - Map the constant-index arrays word by word and keep the per-bank
       address registers, the ``slot_reads`` and ``slot_source`` copies and
       the Gray pointers out of ``opt_merge`` (``flow/synth_names.tcl``).
     - Sign-off ``rtl`` and ``equiv`` of r16.
   * - D12
     - The testbench set ``test_mode`` on a ``core_clk`` edge. In the
       zero-delay synthesized netlist a reset synchronizer's bypass mux
       glitched into a core reset request, so a later fab reset in test mode
       also cleared the map and ``in_ready`` rose after 204 fab cycles
       instead of 9 (r10).
     - low
     - The testbench changes ``test_mode`` off the clock edges. The design
       is unchanged, since ``test_mode`` is static in silicon.
     - Sign-off ``gatesim`` of r16, runs ``resets``.
   * - D13
     - The ``scan_en`` delay cells are marked dont_touch so that functional
       repair leaves them alone, and ``global_connect`` passes over
       dont_touch cells. The final database of r18 had 14 supply pins of
       the delay cells unconnected.
     - high
     - The final stage joins the supply pins of any dont_touch cell left
       without them. The delay script itself still marks the cells before
       the supplies are joined, and is left as r18 built it.
     - ``make check-final`` supplies target on r18's final database (failed,
       then passed); sign-off ``grid`` and ``lvs`` of r18.
   * - D14
     - ``res_ready``'s input delay counts from the mean clock arrival through
       a reference pin, and the 5% derate then takes about 10% of the
       615 ps tree from each side of the port window, with no common path
       credited. On r18's tree, three hold buffers left the pin register at
       -2.2 ps of hold at FF and -5.8 ps of setup at SS. A leaf or buffer
       change trades hold at FF against about 1.6 times as much setup at
       SS, so none meets both.
     - medium
     - Open. The repair stage of r20 rebuilds the path from SLVT buffers,
       whose delay grows less from FF to SS, and picks the pin register's
       leaf, which left hold at -5.7 ps against setup at +9.2 ps: the
       window is about 3.5 ps wide. The trim of r22 swaps the chain and
       the pin register to other threshold-voltage twins on the extracted
       view and reaches -3.3 ps of hold against +4.0 ps of setup, the best
       point that the twins give. A shorter tree, or a pin register on a
       leaf whose path to the root is shared with the mean, would widen it.
       The shorter tree of r33 was routed in r35, where the same window step
       left hold at 12.3 ps and setup at 12.1 ps in the repair session's
       view. Sign-off of that layout (r36) reads +12.1 ps of hold at FF and
       +10.6 ps of setup at SS: the shorter tree and the window step
       together close the window. Closed for the base; the ECO levels on
       the new base are still to be signed off.
     - Sign-off slack of r18, r20, r22, r23 and r36; repair stage of r35.
   * - D15
     - The repair stage saved its database after ``extract_parasitics``,
       which orders every wire again. The router that read it found 13,534
       broken nets and began with 3.4 million violations (r18).
     - high
     - Extraction runs in a session of its own that saves no database, and
       the repair session reads the SPEF into an untouched copy.
     - Repair stage of r20, whose router found no broken net.
   * - D16
     - The clock nets of gated branches with leaves on both sides of an
       SRAM were routed round the SRAMs' ends on M4 and M5 (up to 305 um of
       wire and 82 ps at SS). They gave r18's setup and hold misses, the
       port skew of ``u_fold.g_merge[0].word[182]`` and the clock slew of
       ``g_bank[0].u_port.rd_data[255]``.
     - high
     - The repair stage moves a register whose leaf wire is over 15 ps to
       the nearest leaf of its branch, and a port register more than 30 ps
       from the mean to the leaf of its branch nearest the mean. Routing
       those clock nets again on M5 and above was tried and dropped,
       because the incremental global route reroutes only nets whose pins
       change. Clock layers M5 to M7 from the global route on (r25) gave
       21.9 ps more setup before repair and 385 fewer hold buffers, and are
       not yet carried through detailed routing.
     - Sign-off clocks and slack of r20; global routing of r25.
   * - D17
     - ``test_mode`` is held by case analysis in both modes, so the flow's
       repair never saw its port net (nine loads at 729.6 ps at SS, r18).
     - medium
     - The repair stage lifts the case for ``repair_design`` only.
     - Sign-off electrical of r20.
   * - D18
     - Detailed routing on a routed database, keeping the wires of unchanged
       nets, stopped with DRT-1231 on pins that no change had come near,
       three times in a row (r20).
     - medium
     - The repair and ECO routing sessions remove every signal wire and
       route the block again from its guides.
     - Repair stage of r20.
   * - E1
     - The fold loop does not keep the 60 ps at SS that the plan keeps for
       the replace-threshold term. In r10 the fold register stamp keeps
       +16.6 ps, its tag +34.1 ps and the write flag at e4 +59.3 ps, and
       the fold register sums miss by 19.8 ps in the base design.
     - high
     - ECO1 first used the direct compare (``count[9:4]`` zero and
       ``count[3:0]`` below the threshold). Routed on r20 (r21) it missed
       setup at SS by 47.9 ps on 92 fold register endpoints, so the fallback
       is taken: registered low-count flags, selected like the age flags.
       Plan, section Threshold term in the fold loop.
     - ECO1 sign-off timing at SS in the functional mode, on the endpoints
       listed in the plan.
   * - E2
     - A write of the threshold or of ``AGE_LIMIT`` leaves copies in the
       shadows, and a later point takes their age flag or count made under
       the old value.
     - high
     - No fault. The issue history shifts every cycle, so it is a window of
       seven cycles, and a copy is taken only through it. A barrier acts
       only once no point has issued for eight cycles, so it finds the
       history empty, and every later point reads the SRAM or a copy made
       behind the barrier. The plan and the interface document now say so.
     - ECO1's fold model, with a threshold change at a barrier between
       points. Bench case threshold write.
   * - E3
     - The registered low-count flag has no rule for a copy whose count a
       fold changes.
     - medium
     - The flag form is taken. The rule for the flag of the loop result
       (replace, added point, anything else) is written in the plan, section
       Low-count flags, and was reviewed from the plan and the revision's
       specification alone, with no fault found in the rule.
     - ECO1's fold model, which carries the flags and asserts that a
       selected flag equals valid and count below the threshold. Bench case
       threshold in flight.
   * - E4
     - The case "threshold 0 gives the base results" cannot pass. IDENT, a
       read of 0x06 and in revision 3 a read of 0x16 differ, a base check
       that writes 0xFFFF_FFFF to the reserved 0x06 sets T to 15, and a
       core reset returns T to 0 in the middle of the T = 1 run.
     - medium
     - The case expects the base results except those three reads, follows
       the reference model after a write to 0x06, and writes T = 1 again
       after every core reset. The register section says that writes to
       0x06 now set T.
     - Bench case threshold 0 on revisions 2 and 3.
   * - E5
     - The second example stream of reads and clears assumes MISS_DROPS at
       0. Run back to back after the first, which leaves 0x0001_0001, its
       first read answers 0x0001_0002.
     - low
     - Each stream starts with a write of 0x0003_0000.
     - Bench case drop, clear and read.
   * - E6
     - The case "threshold in flight" asks for gaps of exact core cycles,
       which packets from ``fab_clk`` through the asynchronous FIFO cannot
       give, and the window was given both as seven issues and as seven
       cycles.
     - medium
     - Only the distance at fold issue between the last point of A and B
       matters. The points are queued behind a register read that waits
       at decode while ``res_ready`` is held low with answers in the output
       stage, and points with neither bit set on another bank set the
       distance.
       The interface document defines the window once, as seven cycles at
       fold issue.
     - Bench case threshold in flight, at distances 1 to 7.
   * - E7
     - A new ECO flop on a leaf below a clock gate (a copy, merge or
       write-bus gate) is clocked only when that gate opens, and misses
       threshold writes and drops in the other cycles.
     - medium
     - The plan gives each new flop its clock: an ungated ``core_clk`` leaf
       beside the configuration registers, the event register or the
       counters in regs, or beside ``evt_replaced`` in fold. Each loads in
       every cycle, with its writes and events as data.
     - Equivalence of each ECO database to its patched RTL, and the
       revision cases of the bench on the ECO netlists.
   * - E8
     - The ECO1 figures of the plan (4 new flops, the fold unit 18 cells
       smaller, the lint, the bench runs on the patched copy) and the fold
       model's replace rule are those of the direct compare. The flag form
       needs 13 flops, and its update rule was covered by no model and no
       case at a distance of 8.
     - medium
     - ECO1 is synthesized and run again in the flag form. The fold model
       carries the flags. The case threshold in flight also runs at T = 2,
       3 and 15 on entries at counts T - 1, T, 14 and 15.
     - ECO1's fold model (``make model``) and the bench on the ECO1 RTL and
       netlist.
   * - E9
     - The first reason given for ``row_low`` having no reset, that a flag is
       selected only through the issue history, does not hold for the row
       flags, which a point that reads the SRAM selects. The late-changes
       summary and rows E1 and E3 also still described the direct compare.
     - low
     - The row flag is defined because it reloads in every cycle from
       capture registers that are zero after reset and without a read. The
       text and rows are brought in line with the flag form.
     - Four-state reset simulation of the ECO1 netlist.
   * - E10
     - ECO2's netlist patch against revision 2's routed netlist is not found:
       after 60 counterexample rounds the search holds 702 gates and 26
       registers and still differs on configuration registers (r24). The
       held drop event changes the write enable of every configuration
       register, and synthesis of the new RTL merged seven registers of
       revision 2 away.
     - high
     - Fixed in the patch search (r26). Register pairing by next state now
       runs until no pair is found, so the fourth stage of the renamed
       pipeline (``u_fold.slot_index[3]``, named ``slot_point[3][146:140]``
       by revision 3's synthesis) is paired. The held drop is first joined
       into the base's pending-event logic at one net, an AND found by
       simulation and proved by z3 on 127 endpoints. The counterexample
       rounds keep the last 16 counterexamples, and a read-answer or count
       bit is built as an AND or OR of its base twin and a small new term
       where that is cheaper than a copy. The count's clear was moved behind
       its increment in the RTL, an equivalent form proved by Yosys, since
       the copied cone put the command decode ahead of the carry chain
       (105.8 ps short at the edit). The patch is 160 gates and 19
       registers, and ABC cec proves it.
     - Runs r24 and r26; ``scripts/eco_patch.py`` report in the run record.
   * - E11
     - Revision 3's routed layout (r26) misses three sign-off checks. Setup
       at SS is 12.8 ps short at ``u_regs.rsp_data[0]``: the patch search
       joined the 0x16 term with an AND2 between the last two read-answer
       gates of revision 2, on the path from the command decode. The net
       into ``u_regs.drop_held``'s D pin, driven by a patch gate without a
       buffer, has 327.1 ps of slew against 320 ps (293 ps at the edit). One
       M3 corner-to-corner spacing that the router did not report.
     - high
     - Fixed (r28). The patch search now merges each join gate into the
       one gate that reads it where one allowed cell has the merged function
       (``--absorb-joins``): 15 of 32 joins, among them the AND2 into
       revision 2's AOI21 on ``rsp_data[0]``, which became one AOI22. The
       edit's design repair has a 20% slew margin and buffers the drop
       event's net. The route of r28 left 0 violations; its sign-off passes
       setup (+0.7 ps), slew, routing and DRC. The corner spacing of r26 did
       not recur; no change aimed at it, so a like marker in a later route
       would show in the routing and DRC checks again.
     - Sign-off of r26 (fails) and r28 (``runs/signoff.rst``).
   * - E12
     - On the base of release 1.1, revision 2 misses slew twice. In its first
       build an INVx1 of the patch sits 93 um from its one load, 303 ps at the
       edit's estimate and 327.8 ps routed. In its second build, with the
       edit's 20% margin, the 109-load ``net13888``, which no change touches,
       reads 320.8 ps at SS and 338.6 ps at FF against 280.4 and 289.7 ps in
       the base, with the same driver and loads: the ECO route clears and
       routes every net again, and this one came out with a worse topology.
       A faster or larger driver leaves it at 328.6 ps or more (r39).
     - high
     - The margin mends the first case (``eco.mk``). For the second, the edit
       now splits the start's nets that lie within 12% of the limit at SS or
       FF on the start's own extraction, the nearest first, within the
       revision's 300 cells less a reserve of 10, with a buffer halfway to
       the group of the farthest loads and every load of under 60 ps of hold
       slack behind it (``flow/eco_slew_guard.tcl``, SLEW GUARD in
       ``flow/eco.tcl``). The 12% is the 99th percentile of the rise in a
       net's worst slew from the base to r39's ECO1 (+12.9%; ``net13888``
       rose 14.4%). On ECO1 (r41) it split 23 of 35 listed nets, and slew
       passed with 314.7 ps at worst, on a net that the budget left out
       (282.4 ps at SS in the base). Within 300 cells the guard reaches only
       the nets from about 288 ps up, so a net just below that is still left
       to the route. An ECO route of only the cleared nets stopped with
       DRT-1231 on untouched scan-enable pins in two attempts (r40), so the
       route still clears every net.
     - Slew in sign-off of both revisions on the new base (r39: fails; r41:
       ECO1 passes at 314.7 ps; r42: ECO2 passes at 288.2 ps).
   * - D19
     - The routed-repair stage died with signal 11 in one session of three
       (r18, the first restart of r29, and a clean build of ``874ffbc``),
       inside OpenSTA's arrival search at
       ``ArrivalVisitor::enqueueRefPinInputDelays``. The session read the
       SDC that ORFS had written with the routed database, whose port delays
       carry ``-reference_pin`` and ``-add_delay``, and then sourced the
       flow's SDC. Its ``scan_en`` delay against ``core_clk`` has no
       ``-add_delay``, so OpenSTA deleted the port's ``fab_clk`` delay, which
       stayed in its index of reference pins. The search then read the freed
       delay at the ``fab_clk`` reference register. Under valgrind, a
       five-flop netlist with the same two reads shows the invalid read in
       ``enqueueRefPinInputDelays`` of a block freed by
       ``Sdc::deleteInputDelay``.
     - high
     - The repair and trim sessions load their database without the written
       SDC and read the flow's SDC once, after the extraction, so the
       set_input_delay wrapper of the sign-off helper sees every reference
       pin (``flow/load_database.tcl``). The constraints do not change.
     - The five-flop case under valgrind (old order one invalid read, new
       order none), and ``make repair-start-check`` on r35's routed
       database: ten starts on 8 threads without a fault (r34). The repair
       and trim stages of r36 ran through with the loader.
   * - T1
     - The SRAM clock buffer must be fed from the net that clocks the bank's
       write gate and stand beside that gate (row D7). Fed from the level
       above the write-data leaves instead, the early clock is near zero and
       hold at FF is about -23 ps on every ``wd_in`` pin.
     - high
     - The buffer is fed from the write gate's clock net. It stands between
       the bank's two SRAM clock pins, not beside the gate: placed beside the
       gate, which now stands at the centre of its registers up to 60 um from
       the pins, it gave 261.6 ps of slew at the SRAM clock pins and 8,814
       hold buffers (r33, trial v3), and a write gate moved to the pins was
       pushed back by legalization (trial v4).
     - Hold at FF at the SRAM inputs after global routing, at least +11.8 ps
       on every bank (r33); sign-off of the base on the new tree (r36)
       passes hold at every endpoint, the SRAM inputs among them.
   * - T2
     - With the 5% derate on the unshared clock paths, an SRAM needs an
       early clock of at least about 25 ps at FF (about 38 ps at SS) against
       its own bank's write-data registers, not the 20 ps of the plan.
       Release 1.0's SRAMs were only 34 ps ahead of the mean at SS.
     - medium
     - The early clock of each bank is measured against its own write-data
       registers at FF and SS on every new tree, and the tree is routed only
       if each bank keeps at least 25 ps at FF.
     - Early clock of each bank in the global-route record of r33: 36.8 to
       61.5 ps at FF and 44.1 to 69.2 ps at SS.
   * - T3
     - Clock nets on M5 to M7 made ``res_ready`` 7.4 ps worse at global
       routing in r25, which would eat most of what a shorter tree gives.
     - high
     - Cause found on the new tree (r33): the 7.4 ps of r25 is the hold that
       global routing's repair left, which stops where the path's setup runs
       out. The window itself, hold at FF plus setup at SS, is 5.8 ps with
       the level nets on M4 to M7 and 11.1 ps with M5 to M7. Open: the base
       of r35 was routed with M4 to M7, and its window after the repair
       stage (12.3 and 12.1 ps) did not need the upper layers. If they are
       taken, the clock layer range is set in the database at the tree stage,
       and the ECO session, which sources the platform's routing-layer
       script, must set it again.
     - The ``res_ready`` window at global routing (r33), in the repair
       stage (r35) and in sign-off of the base (r36: +12.1 ps of hold at FF,
       +10.6 ps of setup at SS, clocks on M4 to M7).
   * - T4
     - ECO2 raised the worst clock-pin slew at TT from 41.6 to 57.3 ps on a
       frozen tree, so a base leaf above about 44 ps that an ECO loads the
       same way fails ``clocks`` at 60 ps.
     - medium
     - Closed. Cause found on ECO1 of the new base (r39): the ECO route
       clears the wires of every signal net, clock nets included, and
       routes the block again from its guides (``flow/route_clear.tcl``),
       so each leaf gets new wires in each revision. Leaf 16 of
       ``u_fold.g_merge[1]``, which takes no ECO flop, went from 11.60 to
       13.02 fF of wire and to 38.6 ps at TT; bank 1's capture leaf 7 went
       from 41.6 to 40.3 ps. The six leaves that take ECO1's 13 flops went
       from 14.9 to 17.2 ps (r37) to 15.3 to 21.1 ps, below 45 ps, and the
       worst register clock pin was 40.3 ps in sign-off. The same full
       re-route put a data net over the slew limit on ECO1 (r39). Keeping
       the wires of the nets that no change touches would bound both; an
       incremental ECO route stopped with DRT-1231 on untouched pins in r17
       and twice more on this base (r40). On ECO1 with the slew guard (r41)
       the six leaves that take its flops read 15.4 to 21.1 ps at TT and the
       worst register clock pin 40.1 ps. On ECO2 (r42) its three leaves
       read 22.8, 31.7 and 23.1 ps and the worst register clock pin 40.4 ps
       (release 1.0: 57.3 ps). Which leaf of release 1.0's ECO2 rose is not
       shown, since that database no longer exists.
     - The ``clocks`` check of both ECO levels on the new base (r41: 40.1 ps,
       r42: 40.4 ps at TT).
   * - C1
     - The balance pass can only take a branch off a delay buffer or add a
       BUFx4f ahead of it. The lane gate hangs from the trunk with no delay
       buffer, so a lane branch left 40 ps late after the builder stays late:
       every path from the fold or the queue into the lane then needs about
       28 ps more hold delay at FF. The target is computed once, before up
       to six passes, and from the late SS arrival only, where sign-off takes
       the midpoint of early and late at each corner.
     - medium
     - Open. Feed the lane gate from the earliest trunk level, bound the lane
       branch's lateness, and compute the target again in each pass.
     - Branch means at SS and FF after the tree and at global routing; hold
       buffers in runs/.
   * - C2
     - A leaf beyond an SRAM detour is about 43 ps late at SS (r10: 58 ps
       routed against 14.5 ps estimated), and neither the balance nor the
       chain-end moves see it, since both run on placement parasitics. A gate
       placed at the centre of loads split by an SRAM lands on the SRAM, and
       legalization picks its side.
     - medium
     - Open. Build the tree obstruction-aware and split clusters by SRAM side,
       or balance on a global route of the clock nets.
     - Clock report on a global route against placement, leaf by leaf.
   * - C3
     - A chain end is scored at 1 ps per ps off the mean plus 1 ps per um, so
       a leaf 45 ps off the mean and adjacent beats a leaf on the mean 46 um
       away, and nothing compares the result with 46.9 ps or checks FF. The
       scan-in first flops and the ``res_*`` registers are not looked at.
     - medium
     - Open in the tree stage. The case happened in the repair stage
       instead: on r36 its clock-pin step moved the end of chain 1 to the
       nearest leaf of its branch, 69.3 ps after the mean at SS, and
       sign-off failed port skew. That step now gives a port register only
       a leaf whose output lies within 30 ps of the mean (run r37).
     - Sign-off port skew at SS, TT and FF (r36 fails, r37).
   * - C4
     - With the pin register and the reference register diverging near the
       root, the derate takes a tenth of the unshared path out of the
       ``res_ready`` window: 61.5 ps at SS and 38.8 ps at FF for release
       1.0's placement estimate, 50.3 and 34.5 ps for this tree. FF falls only
       43 ps for 112 ps at SS, so the window gains about 11 ps of setup at SS
       but only about 4 ps of hold at FF. The plan's Ports section says the
       insertion delay cancels, which the derate does not allow.
     - high
     - Closed. The 4 ps on each side were required at global routing
       before the base was routed (r33). On the base the window step of the
       repair stage leaves the pin register with +12.5 ps of hold at FF and
       +10.7 ps of setup at SS in sign-off (r37), ECO1 +13.3 and +9.0 ps
       (r41) and ECO2 +14.7 and +6.3 ps (r42). The plan's Ports section
       budgets the derate loss (about 50 ps at SS and 35 ps at FF).
     - Setup at SS and hold at FF on ``res_ready`` at global routing and in
       sign-off on all three levels (base: r36 and r37).
   * - C5
     - ECO2 raised one leaf by 15.7 ps at TT (row T4). A base leaf at 45 ps
       would reach 60.7 ps, over the 60 ps limit, and chain-end moves add
       load to leaves after they were sized.
     - medium
     - Closed by the runs named. The edit joins each ECO flop to the leaf of
       a chained flop beside it, away from the port registers; on the new
       base the leaves that take ECO flops read 15.4 to 21.1 ps at TT before
       and after ECO1 and up to 31.7 ps after ECO2, and the worst register
       clock pin 40.1 and 40.4 ps (r41, r42).
     - The ``clocks`` check of both ECO levels.
   * - C6
     - The plan's SRAM paths section still asks for an early clock above
       about 20 ps at FF. With the derate, 20 ps gives about -4.4 ps of hold
       at the SRAM inputs.
     - low
     - The SRAM paths section takes the 25 ps at FF and 38 ps at SS of row T2.
     - Hold at FF on the SRAM data and address pins, bank by bank.
