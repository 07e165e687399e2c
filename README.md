# pae_slice

`pae_slice` is the voxel-map plane-association slice of a lidar odometry SoC. Points arrive from the fabric over an asynchronous FIFO, are hashed into a 2,048-entry voxel map held in sixteen 256x128 SRAMs, and are folded into their voxel's moment sums by read-modify-write. A solver lane fits a plane to the voxel, gates it by planarity and distance, and sends a 96-bit residual record to the ICP accumulator. The block is implemented flat in ASAP7 with OpenROAD-flow-scripts and our own Tcl hooks, for a 1,066.7 MHz core clock, in an L outline whose notch holds the accumulator.

![routed layout of the base (r22; r29 rebuilt it with equal figures)](runs/r22_final.png)

The design is **not signed off**, and release 1.0 has not been made. Every level stays open in sign-off on one item, the hold at FF from `res_ready` into its pin register, and `make signoff` has not yet run end to end; both are listed under "Closed and open":

- **Base (r29, `make signoff-base` from a clean checkout at `e6ff86c`).** SIGNOFF OPEN: 29 checks pass, and slack is open only on hold at FF from `res_ready` into its pin register, 3.3 ps short (`signoff/pending`, four attempts). `rebuilt` and `record` pass: the clean build gives the committed views and r22's figures exactly. The own checks pass.
- **ECO1 (r30, `make signoff-eco1` on r29 at `38c7847`).** SIGNOFF OPEN: 30 checks pass, and slack is open on the same endpoint, 3.0 ps short (`signoff/pending`). Every figure equals that of r23, which built revision 2 stage by stage. The own checks pass.
- **ECO2 (r28).** SIGNOFF OPEN: 30 checks pass, and slack is open on the same endpoint, 3.4 ps short (`signoff/pending`). Setup (+0.7 ps), slew, routing and DRC, which failed in r26, pass. The patch is 160 gates and 19 registers, proved by ABC cec, and the ECO adds or moves 215 cells.

The base figures come from run r29 (`runs/r29_base_clean.rst`, `runs/signoff.rst`), the base level of `make signoff` run from an empty build folder at commit `e6ff86c`. They equal those of run r22 (`runs/r22_trim.rst`), which made the same layout stage by stage. The ECO1 figures come from run r30 (`runs/r30_eco1_clean.rst`), the ECO1 level of `make signoff` on r29's database at commit `38c7847`, which changes no input of the base. They equal those of run r23 (`runs/r23_eco1.rst`). The ECO2 figures come from run r28 (`runs/r28_eco2.rst`), made on r23's database with the scripts of `4fbd2f5`, and its sign-off with r28's views, committed here. Each figure below names its run.

## Targets and results

Times are at SS unless marked. "Sign-off" means the whole `signoff run` of the level; r29's, r22's, r26's and r28's are recorded in `runs/signoff.rst`, r23's and r30's in their run records, and the figures of all three in `runs/signoff.csv`.

| Target | Specification | Base (r29) | ECO1 (r30) | ECO2 (r28) |
|---|---|---|---|---|
| Setup, func | 937.5 ps, 28 ps uncertainty, 5% OCV | passes, +2.2 ps (sign-off) | passes, +0.9 ps (sign-off; r21 with the direct compare: -47.9 ps) | passes, +0.7 ps (sign-off; r26: -12.8 ps) |
| Hold, both modes | 8 ps uncertainty, SS and FF | -3.3 ps at FF on `res_ready` into its pin register (setup +4.0 ps on the same path); every other endpoint passes (sign-off) | -3.0 ps at FF on `res_ready`, 1 endpoint; every other endpoint passes (sign-off) | -3.4 ps at FF on `res_ready`, 1 endpoint; every other endpoint passes (sign-off) |
| Setup, shift | 10 ns | passes | passes | passes |
| Fold loop slack at SS | 60 ps kept for ECO1's term (plan, section Budgets) | +2.2 ps (`u_fold.select_copy` to `u_fold.job`) | +0.9 ps on the base's accumulate path; the term itself adds one input on the decision | +0.7 ps (`u_fold.job[168]`, the block's worst endpoint) |
| Slew, capacitance | 320 ps | passes | passes | passes (r26 failed on 1 pin, 327.1 ps) |
| Clocks | port registers within 46.9 ps of the mean, 60 ps clock slew at TT | passes | passes | passes |
| Routing, DRC, LVS | no violation, M1 to M7 | 0 router violations; routing, DRC and LVS pass | 0 router violations; routing, DRC and LVS pass | 0 router violations; routing, DRC and LVS pass |
| Static IR drop | 3% per rail | 1.42% VDD, 0.75% VSS | passes | passes |
| Power at TT | SRAMs and logic, estimate | 103.8 mW | passes (`power`) | 104.5 mW |
| Die area | 101,600 to 102,600 um2 | 102,207 um2 (361.206 x 282.96 um) | frozen, passes | frozen, passes |
| Utilization over the L | near 46% at the start | 46.2% at global placement (r18, equal in r29); 48.1% routed (r29) | 48.1% routed | 48.2% routed |
| SLVT share | at most 32% | 0.4% | 0.6% | 0.7% |
| Cells | about 120,000 with one lane (ceiling 240,000) | 120,762 synthesized | patch of 189 gates and 13 flops against r29, proved by ABC cec | patch of 160 gates and 19 flops against r23, 15 join gates merged into their readers, proved by ABC cec (r28; r24's search had failed at 702 gates) |
| ECO size | at most 300 cells added or moved | | 246 (243 added, 3 moved; 104 removed, 51 resized in the edit, 103 twins in the trim) | 215 (sign-off; 212 added, 3 moved, 53 removed, 10 resized in the edit, 33 twins in the trim) |
| Frozen layout, equivalence | pins, order, outline, clock tree; ECO netlist equals its RTL | | `frozen` and `equiv` pass | `frozen`, `equiv` and `rtl` pass |
| Coverage, mutants | 90% lines and branches; mutants | 99.8% / 99.1%; mutants 26 of 30 and 19 of 20 | 99.8% / 99.1%; mutants 26 of 30 and 19 of 20 | pass (r28 sign-off, revision 3 bench) |
| Fold and lane throughput | 1.0 and 8.0 cycles a point | 1.0 and 8.0 | 1.0 and 8.0 | 1.0 and 8.0 |
| Scan | 16 chains, core chains within 10% | 1,205 to 1,206 flops; shift simulation passes (r29) | 1,205 to 1,212 flops; shift simulation passes (r30) | 1,205 to 1,219 flops; shift simulation passes (r28) |
| Control outputs after reset | never unknown | four-state simulation passes (r29) | passes (r30) | passes (r28) |

## Closed and open

Closed:
- Specification and review table (`doc/design_review.rst`, rows R1 to R12, S1 to S3, D1 to D18 and E1 to E11). The planned size is about 120,000 cells with one lane (row D1).
- The one RTL change after the freeze: `res_ready` is registered at the pin and the residual port has a ready latency of one cycle (plan, section RTL freeze; row D9).
- Flop names are kept through synthesis, and `rtl` and `equiv` pass (row D11). `gatesim` passes (row D12).
- Outline re-derived at 46% (plan, section Outline; r11). The lane fenced into the east arm was tried and was worse (r12).
- Clock tree: gated branches balanced and chain ends moved after the tree (r13), and registers moved to nearer leaves of their own branch in the repair stage (r20, row D16). Port skew and clock slew pass.
- `scan_en` gets one delay at the root of its tree (r15), and every port that case analysis hid gets an input buffer.
- Routed repair (`make repair`): extraction in a session of its own (row D15), slew repair with `test_mode`'s case lifted (row D17), timing repair, the `res_ready` window rebuilt from SLVT buffers, and a full detailed route from the guides (row D18).
- Threshold-voltage trim on the routed database (`make trim`, r22): setup and hold misses are trimmed by swapping cells to twins of the same footprint on the extracted view, so no wire changes. It closed the merge-row and SI hold misses of the base and a 54.4 ps setup miss of ECO1's routed fold register.
- ECO1 in the flag form (rows E1, E3, E8, E9): specification, review, fold model, bench cases at distances 1 to 8, patch, edit, route, trim, views and sign-off. It passes everything but the base's `res_ready` hold (r23, and r30 from a clean checkout).
- ECO2's netlist patch (row E10, r26). The search pairs renamed pipeline stages to any depth, joins the held drop into the base's pending-event logic at one net proved by z3, keeps its counterexamples, and builds read-answer and count bits on their base twins. The patch is 160 gates and 19 registers, and ABC cec proves it against the resynthesized RTL. The RTL forms the drop count with the drop first and the clear last, which Yosys proves equal to the reviewed form.
- ECO2's layout (r28, row E11): the patch search merges 15 join gates into the gates that read them, which took a stage off the read-answer path that missed setup in r26, and the edit repairs slew with a 20% margin. Route with 0 router violations, trim, views (committed, `[[rebuilt]]` passes) and sign-off: setup, slew, routing and DRC pass. Only the base's `res_ready` hold is open.
- Hand-off views (`make views`) of the base, ECO1 and ECO2, and the integration notes (`doc/integration.rst`, whose outline and pin spans now follow the committed pin order).
- CI stops at global placement; `.ci/run` from a fresh clone with an empty HOME passed in 1,219 s on this machine at commit `5c01107`, with a sign-off run beside it (877 s alone at `f7f90d7`).

Open:
- Hold at FF on `res_ready`, base -3.3 ps, ECO1 -3.0 ps and ECO2 -3.4 ps (`signoff/pending` for all three levels, row D14). Four attempts: the pin register with leaf and buffer counts (r18), an SLVT chain with a leaf search (r20), and threshold-voltage twins on the extracted view (r22). The twins that add delay at FF add more at SS, so the best point is -3.3 ps of hold against +4.0 ps of setup. A shorter tree or a pin register on a leaf that shares its path with the mean arrival would widen the window; neither is built.
- The fold loop keeps +2.2 ps at SS in the base (+0.9 ps in ECO1, +0.7 ps in ECO2), not the 60 ps of the plan's budget. With the flag form ECO1's term no longer needs it.
- The clock nets of gated branches detour round the SRAMs in the route stage (row D16). Clock nets on M5 to M7 gave 21.9 ps more setup before repair and 385 fewer hold buffers at global routing (r25), but are not carried through routing, repair and the ECOs.
- `make signoff` has not yet run end to end over the three levels. The three take about nine hours of this machine, more than one working window, so each level is a target of its own (`make signoff-base`, `signoff-eco1`, `signoff-eco2`), run in turn in one clean clone. The base level has run from an empty build folder at `e6ff86c` (run r29) and the ECO1 level on its database at `38c7847` (run r30), and both gave SIGNOFF OPEN with every own check passing. The ECO2 level (run r31, `runs/r31_eco2_clean.rst`) was running when these figures were taken; its patch, edit and route had repeated r28's figures, but it had no sign-off yet, so the ECO2 figures still come from r28, built stage by stage. No release has been made. `signoff run --release`, which admits no pending row, gave SIGNOFF FAIL on the base (r29: 29 checks pass, slack fails on `res_ready`), on ECO1 (r23: 30 pass, the same) and on ECO2 (r28: 30 pass, the same), as recorded in `runs/signoff.rst`.
- Detailed routing of this block needs about 40 GB, so only one runs at a time on this machine.

The design is flat, so flat timing across levels does not apply. The SDC sets no clock-path transition limit, so there is no own clock-slew script; the sign-off clocks check judges clock pins.

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang` and `yosys-abc`, Verilator, Icarus Verilog, KLayout, z3 (the ECO patch search), and, for `make model`, Debian's `rumur`.

## Commands

| Command | What it does |
|---|---|
| `make -j2 ci` | The test command, run by CI: `signoff run` on lock, design, bench, coverage and mutants, the flow through global placement, `signoff run --early` on the globally placed database, the target check, and the scan shift and four-state simulations of the placed netlist |
| `make bench` | Lock, design and bench checks only |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `repair`, `trim`, `final`, `gds` | Flow stages in `build/flow`, each keyed on its inputs' content (variant `base` unless `FLOW_VARIANT` is given). `repair` mends slew, clock pins and timing on the extracted routed database and routes the block again from its guides; `trim` swaps cells to threshold-voltage twins of the same footprint against the remaining setup and hold misses; `final` starts from the trimmed database unless `FLOW_ROUTE_REPAIR=0` |
| `make cts-report`, `make final-image` | Clock tree report at SS and FF, and the routed-design picture |
| `make views`, `make pin-order`, `make views-clock-report`, `make port-arcs` | The hand-off views of the variant's final database (GDS, LEF, Liberty and SPEF at SS and FF, netlist, flat SDC of both modes, pin order) in `build/views/VARIANT` with their read-back check, the pin order alone, the insertion delay under the views' constraints, and the port-arc tables of the integration notes from the committed Liberty views; `views/` holds the committed LEF, Liberty and pin order (see `doc/integration.rst`) |
| `make early`, `make check-targets`, `make check-final` | Early sign-off and the target check on the placed and on the final database |
| `make netlist-checks` | Scan shift and four-state simulations of the final netlist, with their bad cases |
| `make eco1`, `make eco2` | Patch a copy of the RTL and bench (`eco/`), synthesize it, find the netlist patch against the start's final netlist, edit and route the start's database, trim it, and write the revision's GDS |
| `make signoff` | The base, ECO1 and ECO2 in turn (`make signoff-base`, `signoff-eco1`, `signoff-eco2`): layout, views, `signoff run` in both modes and the own checks, with a summary of every step in `build/signoff/` (outside CI; about nine hours of this machine in all) |
| `make model` | Both Murphi models (outside CI, a few minutes each) |

`build/` should be a link to a folder outside the checkout (for example under `/var/cache`), and every result is rebuilt from the committed files.
