# pae_slice

`pae_slice` is the voxel-map plane-association slice of a lidar odometry SoC. Points arrive from the fabric over an asynchronous FIFO, are hashed into a 2,048-entry voxel map held in sixteen 256x128 SRAMs, and are folded into their voxel's moment sums by read-modify-write. A solver lane fits a plane to the voxel, gates it by planarity and distance, and sends a 96-bit residual record to the ICP accumulator. The block is implemented flat in ASAP7 with OpenROAD-flow-scripts and our own Tcl hooks, for a 1,066.7 MHz core clock, in an L outline whose notch holds the accumulator. Three revisions are delivered: the base, ECO1 (replace threshold) and ECO2 (dropped-point flag and counter), each made on the routed database of the one before.

![routed layout of the base on the mended registers, run r47](runs/r47_final.png)

Release 1.1's base layout (r37) is `runs/r37_final.png`.

## State of main after release 1.1

Main is **not signed off**. After release 1.1 the registers stopped pulsing `clear_start` after a core reset, so that fold's own reset request is the one map clear after reset (`df32e00`). Before, the pulse asked for a second 260-cycle clear after `map_ready` had risen, and the first packets after every core reset waited about 255 core cycles more. The bench now checks that a read taken in the first cycle in which `in_ready` is high is answered within 16 core cycles, and that a lone point then reads `ISSUE_WAIT` 1, after a core reset alone, both resets and the power-up reset (`acdc369`). The new cases fail on the old registers (first read answered after 258 core cycles, `ISSUE_WAIT` 250) and pass on the mended ones, with the bench check at 16 of 16, coverage 3 of 3 and mutants 26 of 30 and 19 of 20 (`signoff run --only lock,design,bench,coverage,mutants`, at `acdc369`). The ECO bench patches were regenerated with the same changes, and both revisions' benches pass all 12 runs.

The base was laid out twice on the mended RTL, each time from an empty build folder. The first layout (r45, `df32e00`) failed sign-off on slew at SS (2 pins, 335.1 ps), and the project's four-state simulation failed on its netlists: synthesis had merged the synchronous reset of the read pointer bit `u_ingest.rbin[2]` into D = ~Q & (Q | x), which reset drives to 0 for either value of Q but which four-state simulation leaves unknown. Two flow changes followed. Synthesis now puts each synchronous reset that the RTL writes as a library gate last before its flop (`a99cc46`, `flow/reset_gates.v`; 692 gates, and 180 flop bits whose constant loads synthesis finds later keep a merged reset). The routed repair session buffers every net with a pin above the slew limit less 15%, after `repair_design` and again after `repair_timing`, since its extraction read r45's two failing pins 13% below sign-off (`2f97d6a`).

The second layout (r46, `make gds` at `2f97d6a`) failed sign-off on hold alone: one endpoint at FF missed by 2.08 ps (`g_bank[2].u_port.rd_data[59]` to `u_fold.g_merge[0].word[59]`, both modes), with every cell of the path already at its slowest threshold voltage. The trim stage may now slow the leaf buffer that clocks the launching register of such a path, where no register on that leaf loses its hold or setup floor (`e47715e`, LAUNCH CLOCK TRIM in `flow/vt_trim.tcl`; on the base only, since a revision keeps its start's clock tree). r47 is r46's repaired database with the trim run again: one leaf buffer went from SLVT to RVT, with no wire changed. **The base is signed off**: `signoff run signoff/pae_slice.toml --record` at `ebd9ca8` gives SIGNOFF PASS, with setup +1.7 ps at SS, hold +1.8 ps at FF, 107.3 mW and 853,776 um of wire (`runs/signoff.csv`). Its Liberty views are committed (`fec88ab`), and the own checks pass on it: the target check, scan shift and four-state simulation on the final netlist (2,917 samples), with both bad cases failing as planted. Run records: `runs/r46_base.rst`, `runs/r47_base.rst`.

Still open: ECO1 and ECO2 have not yet been made again on r47. Their rows stand in `signoff/pending`, and the levels of release 1.1 below, the targets table and ECO1's and ECO2's views rest on the registers before the mend. The ECO1 patch search needs to keep its last 16 counterexamples against the new base, as ECO2's does (`eco.mk`).

`.ci/run` from a fresh clone of `2f97d6a` with an empty HOME and environment passed on this machine in 19 min 9 s, with the r46 layout running beside it; the four-state simulation of the placed netlist passes there (2,917 samples). The commits after it change views, documents and records only.

## Release 1.1

Release 1.1 is tagged `v1.1` (`0717834`), on the registers before the mend above. It is **signed off**: on the base, ECO1 and ECO2, the machine's `signoff` command gives SIGNOFF PASS in each level of `make signoff` from a clean checkout, and `signoff run --release` gives SIGNOFF PASS on each level, with the own checks passing. `signoff/pending` is empty. Release 1.0's one open item, hold at FF from `res_ready` into its pin register, is closed on every level by a shorter `core_clk` tree carried through the base and both ECOs (review row D14).

| Level | Layout run | `make signoff` level from a clean checkout | `signoff run --release` | Own checks |
|---|---|---|---|---|
| Base | r37 | r38 at `545bc8e`: SIGNOFF PASS, 30 checks pass | SIGNOFF PASS (r38) | pass |
| ECO1 | r41, on r37 | r43 at `fbad39e`: SIGNOFF PASS, 31 checks pass | SIGNOFF PASS (r43) | pass |
| ECO2 | r42, on r41 | r44 at `cc07346`: SIGNOFF PASS, 31 checks pass | SIGNOFF PASS (r44) | pass |

The three levels ran in turn in one clean clone on one build folder, and no layout stage ran again in any of them, since each was current by its content key. The commits between the levels change the ECO stages (the slew guard, before ECO1's and ECO2's layouts were made), the committed figures and views, records and documents, and no input of the base. The figures below come from those runs; `runs/signoff.rst` compares them with release 1.0's. What changed from release 1.0 (`8f91ef7`), with the runs that made its figures:

- ECO2 on r41 (r42, commit `4dea36d`): SIGNOFF PASS with `--record`. Setup +1.0 ps at SS, the fold loop +1.6 ps, hold +1.3 ps at FF, `res_ready` +14.7 ps of hold at FF and +6.3 ps of setup at SS, worst data slew 288.2 ps, register clock-pin slew 40.4 ps at TT (release 1.0's ECO2: 57.3 ps, review row T4), port skew 22.4 ps at worst, 275 cells added or moved, 0 router violations, 864,240 um of wire, 107.2 mW at TT, IR drop 1.94% on VDD. Its pending row was removed before the run, since a timing session by hand read +13.9 ps on the path.
- ECO1 on the new base with the slew guard (r41, commit `4dea36d`): SIGNOFF PASS with `--record`. Setup +1.8 ps at SS (the fold loop), hold +1.1 ps at FF, `res_ready` +13.3 ps of hold at FF and +9.0 ps of setup at SS, worst data slew 314.7 ps (at most 320), register clock-pin slew 40.1 ps at TT, port skew 22.8 ps at worst, 292 cells added or moved (at most 300), 0 router violations, 856,560 um of wire, 107.2 mW at TT, IR drop 1.92% on VDD. The guard (`flow/eco_slew_guard.tcl`, review row E12) splits the start's nets within 12% of the slew limit on the start's own extraction, within the revision's cell limit; its first build failed hold at FF by 0.61 ps on a load that a split left beside its driver, and hold-critical loads now go behind the buffer.
- The base on the new tree (r37): setup +4.8 ps at SS, hold +1.7 ps at FF, and `res_ready` into its pin register +12.5 ps of hold at FF and +10.7 ps of setup at SS (release 1.0: -3.3 and +4.0 ps). The window is closed by the shorter tree with the repair stage's window step (review row D14), and the base's pending row is gone. Port skew is 23.1 ps at worst (at most 46.9) and register clock-pin slew 41.6 ps at TT; 0 router violations, 848,805 um of wire, 106.5 mW at TT, IR drop 1.93% on VDD.
- The first sign-off of that layout (r36) failed on two items, both made in the repair session: it had moved the end of scan chain 1 to a leaf 69.3 ps after the mean, and its last slew step had put a BUFx4 on a 59-pin scan-enable net (339 ps at the far pin). The session now gives a port register only a leaf within 30 ps of the mean and buffers with a BUFx12f (commit `34de223`).
- The routed-repair stage died with signal 11 in one session of three. The cause is a freed port delay that OpenSTA keeps in its index of reference pins after the flow's SDC is sourced over the SDC that ORFS wrote with the routed database (review row D19, run record r34; shown under valgrind on a five-flop netlist outside the repository). The repair and trim stages now load their database without the written SDC and read ours once; the constraints do not change. `make repair-start-check` ran the repair session's start ten times on 8 threads on r35's routed database with no fault (r34), and fails on a cut-off extraction. The repair and trim stages of r36 and r37 ran through.
- The tree (r33, commit `66a41df`): every clock gate is placed at the centre of its loads and sized to an SLVT ICGx3, and the tree is built from SLVT buffers. On the extracted layout of r37 the mean insertion at SS is 433.7 ps against 533.1 ps in r29, the spread 123.7 ps against 177.5 ps, and the hold buffers 3,306 against 4,768.
- Review rows T1 to T4 of the tree plan, and rows C1 to C6 from a review of the rewritten Clock tree section of the plan. T1, T2 and T3 are covered by r36's and r37's sign-off on the base. C6 is fixed in the plan's text, and C3's case was mended in the repair stage (not in the tree stage). T4, C4 and C5 are covered by the sign-off of ECO1 and ECO2 on the new base (r41, r42). T3's choice of clock layers, C1 and C2 are open.
- The testbench is locked (`signoff run --only lock` passes), and nothing under `tb/` changed.
- `.ci/run` from a fresh clone of `6848456` with an empty HOME and an empty environment passed on this machine in 1,053 s, with ECO1's level sign-off beside it (r43); at `b51e880` it passed in 763 s alone.

The tree's aims from the extracted layout of r37 (`make views-clock-report`): mean at SS 433.7 ps (aim at most 440: met); spread at SS 123.7 ps over the registers and the SRAM clock pins, as the report counts it and as r29's 177.5 ps was counted (aim at most 110: missed), and 100.8 ps over the 18,098 register clock pins alone (404.6 to 505.4 ps, from a timing session run by hand on the same extraction; 96.8 ps at FF); hold buffers 3,306 (aim at most 3,000: missed); register clock-pin slew at TT 41.6 ps (aim at most 45: met). The spread and the hold buffers are limited by the capture branches of the bank ports and the fold's merge rows, whose level nets the router takes round the SRAMs (row C2): their latest leaves are about 70 ps after the mean at SS, and the gate and buffer pins on those level nets see up to 145 ps of slew at SS (the write gates of banks 6 and 7), which the sign-off clocks check does not read.

## Release 1.0

Release 1.0 is commit `8f91ef7`, tagged `v1.0`. The commits after it are listed under "After release 1.0". It is a hand-off with one open sign-off item, and it is **not signed off**: the machine's `signoff` command gives SIGNOFF OPEN on every level, and `signoff run --release` gives SIGNOFF FAIL on every level, both for the same endpoint.

| Level | Run | `signoff run` | `signoff run --release` | Own checks |
|---|---|---|---|---|
| Base | r29, `make signoff-base` from an empty build folder at `e6ff86c` | SIGNOFF OPEN, 29 checks pass, slack open under its pending row | SIGNOFF FAIL, 29 checks pass, slack fails | pass |
| ECO1 | r30, `make signoff-eco1` on r29's database at `38c7847` | SIGNOFF OPEN, 30 checks pass, slack open under its pending row | SIGNOFF FAIL, 30 checks pass, slack fails | pass |
| ECO2 | r31, `make signoff-eco2` on r30's database at `38c7847` | SIGNOFF OPEN, 30 checks pass, slack open under its pending row | SIGNOFF FAIL, 30 checks pass, slack fails | pass |

The three levels are the three steps of `make signoff`, run in turn in one clean clone. The commit moved from `e6ff86c` to `38c7847` between the base and ECO1 levels. That change touches no input of the base (it adds the port-arc tables of the integration notes, ECO2's committed views and pending row, and records), and the ECO levels found every base stage current by its content key. Later commits up to the release change documents, run records, the reason text of the pending rows and the picture step of `make final-image`, none of which is read by a layout stage or changes a check's verdict. `make signoff` then ran once more, as one command, at `8f91ef7` itself in the same clone (r32, 1 h 50 min). Every layout stage was current, so it built no layout, and the views, sign-off runs and own checks of all three levels gave the same verdicts and figures, with `rebuilt` passing on each. The run records of r29 to r32 and the sign-off runs are under `runs/`, with the layout runs' table.

The one open item is hold at FF from the `res_ready` input into its pin register: 3.3 ps short in the base, 3.0 ps in ECO1 and 3.4 ps in ECO2. It stands in `signoff/pending` for each level (review row D14) after four attempts, described under "Closed and open". Every other check of the command passes on every level.

## After release 1.0

- The bench checks four more behaviours from the specification: the issue wait of the held-write, second-write and supersede groups, a fixed record latency from an idle lane at every release phase of `res_ready`, a folding miss on a young entry behind an associate-only point on an aged one, and the first squaring's NORM at each shift from 1 to 17. They catch four of the five survivors that a second draw of mutants (`--seed 2`) had left, which now catches 29 of 30 and 20 of 20. The fifth, `write_pending` of bank 0 held at 1, is proved harmless on the bank port alone with Yosys, from a zero start and with each SRAM reduced to one tracked word (Verification, section Mutants). The second draw was run on the base only. The default draw still catches 26 of 30 and 19 of 20, and coverage stays at 99.8% of lines and 99.1% of branches on the base, ECO1 and ECO2 (`signoff run --only lock,design,bench,coverage,mutants` on each configuration, with the bench of `54be0cb`, which `bc3f42b` merged). `gatesim` passes 24 of 24 items on each level with that bench (`signoff run --only lock,design,gatesim` on r32's netlists). The full sign-off runs of the levels were not repeated with it.
- The ECO stages are keyed on their inputs' content, as the base stages are. Synthesis of a revision reads only the patched RTL and the synthesis settings, so a change to the bench or the model renews the revision's patched copy for sign-off and reruns no layout stage, and a script that is only touched reruns nothing. This was tried on a scratch clone with stand-in stage files (a bench edit, an RTL edit, a route-script edit and touched scripts); no layout was built with it.

## Targets and results

Times are at SS unless marked. "Sign-off" is the level's whole `signoff run`: in its `make signoff` step for release 1.0, and the `--record` runs at `d7495a7` for the base on the new tree (r37) and at `4dea36d` for ECO1 (r41) and ECO2 (r42) on it. `runs/signoff.csv` holds r37's figures for the base, r41's for ECO1 and r42's for ECO2.

| Target | Specification | Base 1.1 (r37) | ECO1 1.1 (r41) | ECO2 1.1 (r42) | Base 1.0 (r29) | ECO1 1.0 (r30) | ECO2 1.0 (r31) |
|---|---|---|---|---|---|---|---|
| Setup, func | 937.5 ps, 28 ps uncertainty, 5% OCV | passes, +4.8 ps | passes, +1.8 ps | passes, +1.0 ps | passes, +2.2 ps | passes, +0.9 ps | passes, +0.7 ps |
| Hold, both modes | 8 ps uncertainty, SS and FF | passes, +1.7 ps at FF (`in_data[91]`); `res_ready` +12.5 ps at FF with +10.7 ps of setup at SS | passes, +1.1 ps at FF; `res_ready` +13.3 ps at FF with +9.0 ps of setup at SS | passes, +1.3 ps at FF; `res_ready` +14.7 ps at FF with +6.3 ps of setup at SS | -3.3 ps at FF on `res_ready` into its pin register (setup +4.0 ps on the same path), 1 endpoint; every other endpoint passes | -3.0 ps at FF on `res_ready`, 1 endpoint; every other endpoint passes | -3.4 ps at FF on `res_ready`, 1 endpoint; every other endpoint passes |
| Setup, shift | 10 ns | passes | passes | passes | passes | passes | passes |
| Fold loop slack at SS | 60 ps kept for ECO1's term (plan, section Budgets) | +10.6 ps (`u_fold.select_copy[4]` to `u_fold.job[41]`) | +1.8 ps (`u_fold.select_copy[4]` to `u_fold.job[188]`, the block's worst endpoint) | +1.6 ps (`u_fold.select_copy[6]` to `u_fold.job[39]`) | +2.2 ps (`u_fold.select_copy` to `u_fold.job`) | +0.9 ps (`u_fold.select_copy` to `u_fold.job`); the term adds one input on the decision | +0.7 ps (`u_fold.job[168]`, the block's worst endpoint) |
| Slew, capacitance | 320 ps | passes, worst 317.9 ps | passes, worst 314.7 ps at FF | passes, worst 288.2 ps at FF | passes, worst 311.5 ps | passes, worst 314.5 ps | passes, worst 314.8 ps |
| Clocks | port registers within 46.9 ps of the mean, 60 ps clock slew at TT | passes, 23.1 ps and 41.6 ps | passes, 22.8 ps and 40.1 ps | passes, 22.4 ps and 40.4 ps | passes, 30.4 ps and 41.6 ps | passes, 30.0 ps and 41.2 ps | passes, 29.1 ps and 57.3 ps |
| Routing, DRC, LVS | no violation, M1 to M7 | pass, 0 router violations, 848,805 um | pass, 0 router violations, 856,560 um | pass, 0 router violations, 864,240 um | pass, 0 router violations, 846,418 um | pass, 0 router violations, 855,199 um | pass, 0 router violations, 861,987 um |
| Static IR drop | 3% per rail | 1.93% VDD, 0.80% VSS | 1.92% VDD, 0.80% VSS | 1.94% VDD, 0.80% VSS | 1.42% VDD, 0.75% VSS | 1.41% VDD, 0.75% VSS | 1.41% VDD, 0.75% VSS |
| Power at TT | SRAMs and logic, estimate | 106.5 mW (13.6 mW in the clock network) | 107.2 mW | 107.2 mW | 103.8 mW | 104.4 mW | 104.5 mW |
| Die area | 101,600 to 102,600 um2 | 102,207 um2 | frozen, passes | frozen, passes | 102,207 um2 (361.206 x 282.96 um) | frozen, passes | frozen, passes |
| Utilization over the L | near 46% at the start | 48.0% routed | not read | not read | 46.2% at global placement (r18's database, which r29 repeated byte for byte), 48.1% routed | 48.1% routed | 48.2% routed |
| SLVT share | at most 32% | 2.3% | not read | not read | 0.4% | 0.6% | 0.7% |
| Cells | about 120,000 with one lane (ceiling 240,000) | 120,762 synthesized | patch of 189 gates and 13 flops against r37, proved by ABC cec | patch of 190 gates and 19 flops against r41, proved by ABC cec | 120,762 synthesized | patch of 189 gates and 13 flops against r29, proved by ABC cec | patch of 160 gates and 19 flops against r30, proved by ABC cec |
| ECO size | at most 300 cells added or moved | | 292 (290 added, 2 moved; 105 removed and 38 resized in the edit, 72 twins in the trim) | 275 (271 added, 4 moved; 105 removed and 11 resized in the edit, 14 twins in the trim) | | 246 (243 added, 3 moved; 104 removed and 51 resized in the edit, 103 twins in the trim) | 215 (212 added, 3 moved; 53 removed and 10 resized in the edit, 33 twins in the trim) |
| Frozen layout, equivalence | pins, order, outline, clock tree; ECO netlist equals its RTL | | `frozen`, `equiv` and `rtl` pass | `frozen`, `equiv` and `rtl` pass | | `frozen`, `equiv` and `rtl` pass | `frozen`, `equiv` and `rtl` pass |
| Coverage, mutants | 90% of lines and branches; mutants | 99.8% and 99.1%; mutants 26 of 30 and 19 of 20 | 99.8% of lines; `coverage` and `mutants` pass | `coverage` and `mutants` pass | 99.8% and 99.1%; mutants 26 of 30 and 19 of 20 | 99.8% and 99.1%; mutants 26 of 30 and 19 of 20 | 99.8% and 99.1%; mutants 26 of 30 and 19 of 20 |
| Fold and lane throughput | 1.0 and 8.0 cycles a point | 1.0 and 8.0 | 1.0 and 8.0 | 1.0 and 8.0 | 1.0 and 8.0 | 1.0 and 8.0 | 1.0 and 8.0 |
| Scan | 16 chains, core chains within 10% | 1,205 to 1,206 flops; shift simulation passes | 1,205 to 1,212 flops; shift simulation passes (r43) | 1,205 to 1,219 flops; shift simulation passes (r44) | 1,205 to 1,206 flops; shift simulation passes | 1,205 to 1,212 flops; shift simulation passes | 1,205 to 1,219 flops; shift simulation passes |
| Control outputs after reset | never unknown | four-state simulation passes | four-state simulation passes (r43) | four-state simulation passes (r44) | four-state simulation passes | passes | passes |
| Hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC | written; LEF and pin order equal the committed ones, Liberty committed (`rebuilt` passes) | written; LEF and pin order equal the committed ones, Liberty committed (`rebuilt` passes) | written; LEF and pin order equal the committed ones, Liberty committed (`rebuilt` passes) | written; LEF, Liberty and pin order equal the committed ones (`rebuilt`) | the same | the same |

## Closed and open

Closed:
- Specification and review table (Design review, rows R1 to R12, S1 to S3, D1 to D19, E1 to E12, T1 to T4 and C1 to C6; the rows still open are listed below). The planned size is about 120,000 cells with one lane (row D1).
- The one RTL change after the freeze: `res_ready` is registered at the pin and the residual port has a ready latency of one cycle (plan, section RTL freeze; row D9).
- Flop names are kept through synthesis, and `rtl` and `equiv` pass (row D11). `gatesim` passes (row D12).
- Outline re-derived at 46% (plan, section Outline; r11). The lane fenced into the east arm was tried and was worse (r12).
- Clock tree: gated branches balanced and chain ends moved after the tree (r13), and registers moved to nearer leaves of their own branch in the repair stage (r20, row D16). Port skew and clock slew pass.
- `scan_en` gets one delay at the root of its tree (r15), and every port that case analysis hid gets an input buffer.
- Routed repair (`make repair`): extraction in a session of its own (row D15), slew repair with `test_mode`'s case lifted (row D17), timing repair, the `res_ready` window rebuilt from SLVT buffers, and a full detailed route from the guides (row D18).
- Threshold-voltage trim on the routed database (`make trim`, r22): setup and hold misses are trimmed by swapping cells to twins of the same footprint on the extracted view, so no wire changes. On the base, a hold path that its own cells cannot close may also slow the leaf buffer of its launching register (r47).
- The base on the mended registers (r45 to r47): SIGNOFF PASS with `--record` on r47, the third attempt, with the own checks passing.
- ECO1 in the flag form (rows E1, E3, E8, E9): specification, review, fold model, bench cases at distances 1 to 8, patch, edit, route, trim, views and sign-off (r23, and r30 in `make signoff`).
- ECO2 (rows E10 and E11): the netlist patch search pairs renamed pipeline stages, joins the held drop into the base's pending-event logic at one net proved by z3, and merges join gates into their readers; the edit repairs slew with a 20% margin. Route with 0 router violations, trim, views and sign-off (r28, and r31 in `make signoff`).
- `make signoff` over the three levels from a clean checkout (r29 to r31), with every own check passing, and `signoff run --release` on each level.
- Hand-off views (`make views`) of the base, ECO1 and ECO2, rebuilt equal to the committed LEF, Liberty and pin order, and the Integration notes.
- Release 1.1 (tag `v1.1`): the three levels of `make signoff` from a clean checkout and `signoff run --release` on each give SIGNOFF PASS (r38, r43, r44), with ECO1 and ECO2 remade on the new base (r41, r42).
- The base on the new `core_clk` tree (r33 to r38): SIGNOFF PASS in both modes at SS, TT and FF, with `res_ready` closed (row D14), the repair stage's signal 11 found and mended (row D19), `make signoff-base` from a clean checkout passing every step and `signoff run --release` passing (r38), and its records under `runs/`.
- CI stops at global placement. `.ci/run` from a fresh clone with an empty HOME passed on this machine at the release `8f91ef7` (1,430 s) and at `bc3f42b`, which adds the bench checks (1,102 s), each with the r32 sign-off running beside it. CI on a fresh machine passed in 859 s at `4e5730d`.

Open:
- ECO1 and ECO2 are not yet made again on the signed-off base of the mended registers (r47); see "State of main after release 1.1". r47's tree: 2,951 tree buffers and 4,013 hold buffers.
- The hold repair at global routing stalled in r45 (about 950 iterations at -86.4 ps on one scan input) and again in r46 (from the 10th to the 1,220th iteration at -57.6 ps on `g_bank[1].u_port.rd_data[0]`'s scan input) before it went on; the cause is not known (run records of r45 and r46).
- Synthesis keeps a merged synchronous reset on 180 flop bits (lane datapath registers, `u_regs.rsp_data`, three bits of `u_fold.job`); the four-state simulation watches only `in_ready` and `res_valid`, so an unknown in those registers that does not reach the two outputs would not show.
- The ECO route clears every net and routes the block again from its guides, so a net near the slew limit in the start can come out over it (review row E12): ECO1 on the new base failed slew that way (r39, `net13888`, 280.4 ps in the base, 320.8 ps at SS and 338.6 ps at FF in the revision). An ECO route of only the nets the edit cleared stopped with DRT-1231 on untouched pins (r40), as in r17. The edit's slew guard now splits the start's nets within 12% of the limit, and ECO1 passes slew with it (r41, 314.7 ps at worst), but within the 300-cell limit it reaches only the nets from about 288 ps up, so the nets just below are still left to the route; on r41 the worst pin is on such a net (282.4 ps at SS in the base). The same full re-route is the cause found for review row T4: every clock leaf gets new wires in each revision; on the new base the worst register clock pin is 40.1 ps at TT on ECO1 and 40.4 ps on ECO2 (r41, r42), and the leaves that take ECO flops read 15.4 to 31.7 ps.
- The tree's aims from the extracted layout (r37): the spread at SS is 123.7 ps with the SRAM clock pins (100.8 ps over the registers alone) against an aim of 110 ps, and the hold buffers 3,306 against 3,000. The level nets of the bank ports' capture branches and of the fold's merge rows are routed round the SRAMs (row C2), which leaves their latest leaves about 70 ps after the mean at SS and their gate and buffer clock pins at up to 145 ps of slew at SS (the write gates of banks 6 and 7). The sign-off clocks check reads register clock pins only (41.6 ps at TT), so these pins are not judged by it. Review rows C1, C2 and T3's layer choice are open.
- The fold loop keeps +10.6 ps at SS on the new base (r37), +1.8 ps on ECO1 (r41) and +1.6 ps on ECO2 (r42) (release 1.0: +2.2, +0.9 and +0.7 ps), not the 60 ps of the plan's budget. In its flag form ECO1's term no longer needs that margin, and it closed at the same clock.
- The clock nets of gated branches detour round the SRAMs in the route stage (row D16). Clock nets on M5 to M7 gave 21.9 ps more setup before repair and 385 fewer hold buffers at global routing on release 1.0's tree (r25). On the new tree they widen the `res_ready` window from 5.8 to 11.1 ps at global routing but cost 765 more hold buffers (r33). They are not carried through routing, repair and the ECOs; the new base closed without them (r37).
- The `rtl` check of every level proves the next state of every register but one (`g_lane[0].u_lane.u_normal.seed[15]`), which rests on 20,000 random cycles and is not proved.
- Of the default draw's five surviving mutants, four are argued unreachable and not proved (Verification, section Mutants). The fifth, `write_pending` of bank 5 held at 1, is proved harmless on the bank port alone, and that the map clear comes before the first read after a core reset is argued, not proved.
- `make signoff` from an empty build folder takes about nine hours of this machine, more than one working window, so its three levels are targets of their own. From empty they ran in turn, the base at `e6ff86c` and both ECOs at `38c7847`, with no change to any base input in between. The one-command run at the release (r32) rebuilt no layout.
- Detailed routing of this block needs about 40 GB, so only one runs at a time on this machine.

The design is flat, so flat timing across levels does not apply. The SDC sets no clock-path transition limit, so there is no own clock-slew script; the sign-off clocks check judges register clock pins.

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang` and `yosys-abc`, Verilator, Icarus Verilog, KLayout, z3 (the ECO patch search), ImageMagick's `convert` (the small layout picture), and, for `make model`, Debian's `rumur`.

## Commands

| Command | What it does |
|---|---|
| `make -j2 ci` | The test command, run by CI: `signoff run` on lock, design, bench, coverage and mutants, the flow through global placement, `signoff run --early` on the globally placed database, the target check, and the scan shift and four-state simulations of the placed netlist |
| `make bench` | Lock, design and bench checks only |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `repair`, `trim`, `final`, `gds` | Flow stages in `build/flow`, each keyed on its inputs' content (variant `base` unless `FLOW_VARIANT` is given). `repair` mends slew, clock pins and timing on the extracted routed database and routes the block again from its guides; `trim` swaps cells to threshold-voltage twins of the same footprint against the remaining setup and hold misses; `final` starts from the trimmed database unless `FLOW_ROUTE_REPAIR=0` |
| `make cts-report`, `make final-image` | Clock tree report at SS and FF, and the routed-design picture with a small copy for the run records |
| `make views`, `make pin-order`, `make views-clock-report`, `make port-arcs` | The hand-off views of the variant's final database (GDS, LEF, Liberty and SPEF at SS and FF, netlist, flat SDC of both modes, pin order) in `build/views/VARIANT` with their read-back check, the pin order alone, the insertion delay under the views' constraints, and the port-arc tables of the integration notes from the committed Liberty views; `views/` holds the committed LEF, Liberty and pin order (see `doc/integration.rst`) |
| `make early`, `make check-targets`, `make check-final` | Early sign-off and the target check on the placed and on the final database |
| `make netlist-checks` | Scan shift and four-state simulations of the final netlist, with their bad cases |
| `make eco1`, `make eco2` | Patch a copy of the RTL and bench (`eco/`), synthesize it, find the netlist patch against the start's final netlist, edit and route the start's database, trim it, and write the revision's GDS |
| `make signoff` | The base, ECO1 and ECO2 in turn (`make signoff-base`, `signoff-eco1`, `signoff-eco2`): layout, views, `signoff run` in both modes and the own checks, with a summary of every step in `build/signoff/` (outside CI; about nine hours of this machine in all) |
| `make model` | Both Murphi models (outside CI, a few minutes each) |

`build/` should be a link to a folder outside the checkout (for example under `/var/cache`), and every result is rebuilt from the committed files.
