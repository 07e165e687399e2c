# pae_slice

`pae_slice` is the voxel-map plane-association slice of a lidar odometry SoC. Points arrive from the fabric over an asynchronous FIFO, are hashed into a 2,048-entry voxel map held in sixteen 256x128 SRAMs, and are folded into their voxel's moment sums by read-modify-write. A solver lane fits a plane to the voxel, gates it by planarity and distance, and sends a 96-bit residual record to the ICP accumulator. The block is implemented flat in ASAP7 with OpenROAD-flow-scripts and our own Tcl hooks, for a 1,066.7 MHz core clock, in an L outline whose notch holds the accumulator. Three revisions are delivered: the base, ECO1 (replace threshold) and ECO2 (dropped-point flag and counter), each made on the routed database of the one before.

![routed layout of the base on the mended registers, run r47](runs/r47_final.png)

## State of main

| Level | Layout run | `signoff run --record` | Own checks |
|---|---|---|---|
| Base | r47 (r46's layout, trimmed again) | SIGNOFF PASS at `ebd9ca8`, 30 checks pass | pass |
| ECO1 | r48, on r47 | SIGNOFF PASS at `ef7747a`, 30 checks pass | pass |
| ECO2 | r49, on r48 | SIGNOFF PASS at `12ab69f`, 30 checks pass | pass |

The figures in this README and in `runs/signoff.csv` come from these three runs. These runs used the bench as it was before `377471d`, which gives the bench its own packet kinds, register addresses and count limit; on the current bench `signoff run --only lock,design,bench,coverage,mutants` passed on all three levels with the same coverage and mutant figures, and the full sign-off runs were not repeated, since no RTL, constraint or layout input changed (the patched RTL of both revisions is byte for byte the same). The levels were built by their stage targets (`make gds`, the trim, `make eco1`, `make eco2`) in one build clone and signed off one by one; `make signoff` from a clean checkout and `signoff run --release` were not run on them. Run records: `runs/r45_base.rst` to `runs/r49_eco2.rst`.

What main holds beyond release 1.1 (`v1.1`):

- A core reset starts one map clear, fold's own reset request; the registers no longer pulse `clear_start` after it (`df32e00`). The bench checks that a read taken in the first cycle in which `in_ready` is high is answered within 16 core cycles, and that a lone point then reads `ISSUE_WAIT` 1, after a core reset alone, both resets and the power-up reset (`acdc369`). These cases fail on the registers of release 1.1 (first read answered after 258 core cycles, `ISSUE_WAIT` 250) and pass on main. Both revisions' patches carry the same registers.
- Synthesis puts each synchronous reset that the RTL writes as a library gate last before its flop (`flow/reset_gates.v`, `a99cc46`), so that the four-state simulation of the netlist leaves reset with known control outputs.
- The routed repair buffers every net with a pin above the slew limit less 15% (`2f97d6a`).
- The trim may slow the leaf buffer that clocks the launching register of a hold path that its own cells cannot close, on the base only (LAUNCH CLOCK TRIM in `flow/vt_trim.tcl`, `e47715e`).
- ECO1's patch search keeps its last 16 counterexamples, as ECO2's does, and ECO2's draws its words from seed 2 (`eco.mk`); the ECO edit gives the D pins of a revision's new flops a hold margin of 30 ps (`flow/eco.tcl`, `48ccb18`).
- ECO2's RTL patch keeps the count with the drop (`drop_next`) as a net through synthesis, so that the command decode enters two gates before the count flops, and ECO2's edit takes no slew margin, so that it fits the 300 cells (`12ab69f`).
- `make final-image` draws the final database that is there and builds nothing.
- The bench takes only widths and the entry and lane job layouts from the RTL package; the packet kinds, the register addresses and the count limit are the reference model's own, from the interface, register and fold documents (`377471d`). A fault that moves `EPOCH` to 0x08 in the RTL package fails 8 of the 16 bench items on the base and on both revisions (Verification, section Faults in the RTL package).

No script or patch of an earlier ECO or metal change is left unused by the current layouts.

## Targets and results

Times are at SS unless marked. "Sign-off" is the level's `signoff run --record` in the table above.

| Target | Specification | Base (r47) | ECO1 (r48) | ECO2 (r49) |
|---|---|---|---|---|
| Setup, func | 937.5 ps, 28 ps uncertainty, 5% OCV | passes, +1.7 ps (the fold loop) | passes, +0.96 ps (the fold loop) | passes, +1.39 ps (the fold loop) |
| Hold, both modes | 8 ps uncertainty, SS and FF | passes, +1.8 ps at FF (`in_data[91]` into its pin register) | passes, +1.5 ps at FF (`u_normal_late.q[23]` to `record[23]` in the lane) | passes, +1.5 ps at FF (`g_bank[2].u_port.rd_data[59]` to `u_fold.g_merge[0].word[59]`) |
| Setup, shift | 10 ns | passes, +606 ps | passes, +608 ps | passes, +608 ps |
| Fold loop slack at SS | 60 ps kept for ECO1's term (plan, section Budgets) | **missed, +1.7 ps** (`u_fold.select_copy[0]` to `u_fold.job[155]`); release 1.1's base kept +10.6 ps | **missed, +0.96 ps** (`u_fold.select_copy[0]` to `u_fold.job[172]`); release 1.1: +1.8 ps | **missed, +1.39 ps** (`u_fold.select_copy[0]` to `u_fold.job[146]`); release 1.1: +1.6 ps |
| Slew, capacitance | 320 ps | passes, worst 283.6 ps at SS | passes, worst 292.1 ps at SS | passes, worst 295.8 ps at SS |
| Clocks | port registers within 46.9 ps of the mean, 60 ps clock slew at TT | passes, 27.1 ps and 40.9 ps | passes, 26.3 ps and 41.1 ps | passes, 25.9 ps and 49.2 ps |
| Routing, DRC, LVS | no violation, M1 to M7 | pass, 0 router violations, 853,776 um | pass, 0 router violations, 861,397 um | pass, 0 router violations, 871,359 um |
| Static IR drop | 3% per rail | 1.71% VDD, 0.84% VSS | 1.71% VDD, 0.85% VSS | 1.71% VDD, 0.85% VSS |
| Power at TT | SRAMs and logic, estimate | 107.3 mW (13.6 mW in the clock network) | 107.6 mW (13.7 mW) | 107.7 mW (13.7 mW) |
| Die area | 101,600 to 102,600 um2 | 102,207 um2 (361.206 x 282.96 um) | frozen, passes | frozen, passes |
| Utilization over the L | near 46% at the start | 48.2% routed | 48.2% routed | 48.2% routed |
| SLVT share | at most 32% | 2.4% | 2.5% | 2.7% |
| Cells | about 120,000 with one lane (ceiling 240,000) | 120,295 synthesized | patch of 171 gates and 13 flops against r47, proved by ABC cec | patch of 248 gates and 19 flops against r48, proved by ABC cec |
| ECO size | at most 300 cells added or moved | | 234 (233 added, 1 moved; 97 removed and 8 resized in the edit, 139 twins in the trim) | 298 (292 added, 6 moved; 107 removed and 79 resized in the edit, 27 twins in the trim) |
| Frozen layout, equivalence | pins, order, outline, clock tree; ECO netlist equals its RTL | `frozen`, `equiv` and `rtl` pass | `frozen`, `equiv` and `rtl` pass | `frozen`, `equiv` and `rtl` pass |
| Coverage, mutants | 90% of lines and branches; mutants | 99.8% and 99.1%; mutants 26 of 30 and 19 of 20 | 99.8% and 99.1%; mutants 26 of 30 and 19 of 20 | 99.8% and 99.1%; mutants 26 of 30 and 19 of 20 |
| Fold and lane throughput | 1.0 and 8.0 cycles a point | 1.0 and 8.0 | 1.0 and 8.0 | 1.0 and 8.0 |
| Scan | 16 chains, core chains within 10% | 1,205 to 1,206 flops; shift simulation passes | 1,205 to 1,212 flops; shift simulation passes | 1,205 to 1,223 flops; shift simulation passes |
| Control outputs after reset | never unknown | four-state simulation passes (2,917 samples) | four-state simulation passes | four-state simulation passes |
| Hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC | written; LEF and pin order equal the committed ones, Liberty committed (`rebuilt` passes) | the same | the same |
| `core_clk` tree: mean insertion at SS | aim at most 440 ps (plan, section Clock tree) | met, 431.4 ps | met, 432.4 ps | met, 432.9 ps |
| `core_clk` tree: spread at SS, registers and SRAM clock pins | aim at most 110 ps | **missed, 139.5 ps** (387.0 to 526.5 ps); release 1.1's base: 123.7 ps | **missed, 139.7 ps** | **missed, 140.2 ps** |
| `core_clk` tree: hold buffers | aim at most 3,000 | **missed, 4,013**; release 1.1's base: 3,306 | **missed, 4,017** | **missed, 4,017** |
| Register clock-pin slew at TT | aim at most 45 ps | met, 40.9 ps | met, 41.1 ps | **missed, 49.2 ps** at `u_regs.drop_count[0]` (limit 60 ps passes) |

The tree rows come from `make views-clock-report` on the base's final database and views, and from its command run by hand on ECO1's and ECO2's; the clock-pin slew row is the sign-off clocks check's. The misses in bold are listed under "Open" with their causes; the fold loop, the spread and the hold buffers are larger than release 1.1's.

## Closed and open

Closed:
- Specification and review table (Design review, rows R1 to R12, S1 to S3, D1 to D19, E1 to E12, T1 to T4 and C1 to C6; the rows still open are listed below). The planned size is about 120,000 cells with one lane (row D1).
- One map clear after every core reset, with its bench cases, in the base and both revisions.
- The base (r47), ECO1 (r48) and ECO2 (r49) give SIGNOFF PASS with `--record`, with the own checks passing: the target check on the final database, and scan shift and four-state simulation of the final netlist, each with its bad case failing.
- The ECO flow: patch search against the start's final netlist, proved by ABC cec; edit with the slew guard (row E12) and the new flops' hold margin; full ECO route with 0 router violations; trim; views. Each revision keeps its start's clock tree (`frozen` passes).
- Hand-off views of the three levels: LEF, Liberty and pin order committed (`views/`), and the Integration notes.
- Release 1.1 (`v1.1`, `0717834`), on the registers before the mend: SIGNOFF PASS on all three levels in `make signoff` from a clean checkout and in `signoff run --release`.
- CI stops at global placement; `.ci/run` from a fresh clone of `aa1e7e8` with an empty HOME and environment passed on this machine in 989 s.

Open:
- **Fold loop budget, a larger miss.** The plan keeps 60 ps of slack in the fold loop at SS for ECO1's term. The loop is the block's worst setup path on the base (+1.7 ps), on ECO1 (+0.96 ps) and on ECO2 (+1.39 ps), against +10.6 ps, +1.8 ps and +1.6 ps in release 1.1. Cause: the routed repair and the trim close setup to a margin of 0 ps (`repair_timing -setup_margin 0`) and stop, so the loop keeps what the last layout happens to leave; on r47, a new layout from an empty build folder of the reset-gated synthesis, the loop came out as the worst path. The fold register has no reset, so no reset gate lies on the loop, and which change of the layout cost it the slack was not isolated. In its flag form ECO1's term closed at the same clock without that margin.
- **`core_clk` spread, a larger miss.** 139.5 ps at SS on the base (aim 110 ps; release 1.1: 123.7 ps), 139.7 ps on ECO1 and 140.2 ps on ECO2. The latest sinks are the read registers of bank 1's capture branch (521.7 to 526.5 ps, 95 ps after the mean) and the earliest the SRAM clock pins of banks 2 and 6 (387.0 to 393.6 ps); over the registers alone the spread is 124.5 ps (402.0 to 526.5 ps; release 1.1: 100.8 ps). Cause: the capture branches of the bank ports and the fold's merge rows are routed round the SRAMs (row C2), and in the new layout bank 1's capture branch ends 21 ps later than release 1.1's latest register (505.4 ps). Which placement change moved it was not isolated. These figures come from a timing session by hand on r47's final database and SS extraction.
- **Hold buffers, a larger miss.** 4,013 on the base (aim 3,000; release 1.1: 3,306), 4,017 on ECO1 and 4,017 on ECO2. Cause: the same new layout; the hold repair pays for the skew between early launches and late capture leaves. Counted by the register that each chain of hold buffers ends at (a session by hand on r47's final database): 1,792 end at a gate rather than a register pin, and the largest groups at a register are the queue entries (187) and the write data of banks 0 and 4 (172 and 134). The cause of the growth was not isolated.
- **Register clock-pin slew on ECO2, an aim missed.** 49.2 ps at TT at `u_regs.drop_count[0]` (aim 45 ps, limit 60 ps, which passes): 17 of ECO2's 19 new flops sit on one leaf, `clknet_leaf_56_core_clk_regs`, and a revision keeps its start's tree (`frozen`).
- ECO2 adds 292 cells and moves 6, 2 under the specification's 300, so its edit has no slew margin and its slew guard no budget: the three start nets within 12% of the limit were not split, and passed after the route (worst pin 295.8 ps at SS).
- The capture-branch gate and buffer clock pins see up to 89.9 ps of slew at SS on r47 (`g_bank[3].u_port.u_capture_gate`); the sign-off clocks check reads register clock pins only (40.9 ps at TT). Review rows C1, C2 and T3's layer choice are open.
- The hold repair at global routing stalled in r45 and r46 for hundreds of iterations on one scan input before it went on; the cause is not known (run records of r45 and r46).
- Synthesis keeps a merged synchronous reset on 180 flop bits (lane datapath registers, `u_regs.rsp_data`, three bits of `u_fold.job`); the four-state simulation watches only `in_ready` and `res_valid`, so an unknown in those registers that does not reach the two outputs would not show.
- The ECO route clears every net and routes the block again from its guides, so a net near the slew limit in the start can come out over it (row E12); the slew guard splits the start's nets within 12% of the limit only as far as the 300-cell limit allows (all 3 on ECO1, none on ECO2). Every clock leaf gets new wires in each revision (row T4).
- The `rtl` check of every level proves the next state of every register but one (`g_lane[0].u_lane.u_normal.seed[15]`), which rests on 20,000 random cycles.
- A fault in a width or in the entry and lane job layouts of the RTL package, which the bench still shares, is not certain to show at the ports; no run was made with one (Verification, section Not checked).
- Of the five surviving mutants of the default draw, four are argued unreachable and not proved (Verification, section Mutants); the fifth, `write_pending` of bank 5 held at 1, is proved harmless on the bank port alone.
- `make signoff` from an empty build folder takes about nine hours of this machine, more than one working window; it was not run on the current levels, nor `signoff run --release`.
- Detailed routing of this block needs about 40 GB, so only one runs at a time on this machine.

The design is flat, so flat timing across levels does not apply. The SDC sets no clock-path transition limit, so there is no own clock-slew script; the sign-off clocks check judges register clock pins.

## Releases

Release 1.1 is tagged `v1.1` (`0717834`). On the registers before the one-clear mend, it gives SIGNOFF PASS on the base (r37), ECO1 (r41) and ECO2 (r42) in each level of `make signoff` from a clean checkout (r38, r43, r44) and in `signoff run --release`, with the own checks passing. Its base picture is `runs/r37_final.png`, and `runs/signoff.rst` compares its figures with release 1.0's.

Release 1.0 is tagged `v1.0` (`8f91ef7`). It is not signed off: hold at FF from `res_ready` into its pin register missed by 3.3 ps on the base, 3.0 ps on ECO1 and 3.4 ps on ECO2 (r29 to r32), so the `signoff` command gave SIGNOFF OPEN and `signoff run --release` SIGNOFF FAIL on every level. Release 1.1 closed it with a shorter `core_clk` tree (review row D14).

The run records of both releases are under `runs/`, with the layout runs' table.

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
