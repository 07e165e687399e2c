# pae_slice

`pae_slice` is the voxel-map plane-association slice of a lidar odometry SoC. Points arrive from the fabric over an asynchronous FIFO, are hashed into a 2,048-entry voxel map held in sixteen 256x128 SRAMs, and are folded into their voxel's moment sums by read-modify-write. A solver lane fits a plane to the voxel, gates it by planarity and distance, and sends a 96-bit residual record to the ICP accumulator. The block is implemented flat in ASAP7 with OpenROAD-flow-scripts and our own Tcl hooks, for a 1,066.7 MHz core clock, in an L outline whose notch holds the accumulator.

![routed layout of r20](runs/r20_final.png)

The design is **not signed off**, and no release has been made. The base was rebuilt from a clean checkout as run r18 (`runs/r18_base.rst`), and its routed database then went through the repair stage as run r20 (`runs/r20_route_repair.rst`). The whole `signoff run` on r20 (`runs/signoff.rst`) passes every check but slack, which misses hold at FF by 5.7 ps on `res_ready` and by 1.8 and 0.02 ps on two more endpoints, and two checks (electrical and clocks) that failed only because their `signoff/pending` rows had nothing left under them; with the rows removed both pass on their own. The figures below come from r20: layout of commit `c4aa58b` up to detailed routing (r18), repair stage of commit `2dcb03b`, and final stage, views and sign-off of commit `c9b9cdb`, which changed nothing in the flow. The two ECOs are specified, patched and tested on RTL (ECO1 and ECO2, each with its bench passing the sign-off bench, coverage and mutants checks). ECO1 is routed on r20 (run r21) and misses setup in the fold loop; ECO2 has no layout. Neither is signed off.

## Targets and results

Sign-off figures are from the whole `signoff run` on r20 (`runs/signoff.rst`, `runs/signoff.csv`), the others from the named run. Times are at SS unless marked.

| Target | Specification | Base (r20) | ECO1 | ECO2 |
|---|---|---|---|---|
| Setup, func | 937.5 ps, 28 ps uncertainty, 5% OCV | passes (r18: -3.9 ps) | -47.9 ps on 92 endpoints, the threshold compare in the fold loop (r21, partial sign-off) | not routed |
| Hold, both modes | 8 ps uncertainty, SS and FF | -5.7 ps at FF on `res_ready` into its pin register (setup +9.2 ps on the same path), -1.8 ps on that register's SI, -0.02 ps on one fold merge register; every other endpoint passes | -6.1 ps at FF on `res_ready`, 4 endpoints (r21) | not routed |
| Setup, shift | 10 ns | passes | not routed | not routed |
| Slew, capacitance | 320 ps | passes (r18: 19 pins over) | passes (r21) | not routed |
| Clocks | port registers within 46.9 ps of the mean, 60 ps clock slew at TT | passes (r18: one port register at 90.9 ps, two clock pins at 68.9 ps) | passes (r21) | |
| Routing, DRC, LVS | no violation, M1 to M7 | 0 router violations, routing and LVS pass, DRC: see `runs/signoff.rst` | 0 router violations; sign-off not run | not routed |
| Static IR drop | 3% per rail | passes (`runs/signoff.rst`) | | |
| Die area | 101,600 to 102,600 um2 | 102,207 um2 (361.206 x 282.96 um) | frozen | frozen |
| Starting utilization | 46% over the L | 46.2% at global placement (r18) | | |
| SLVT share | at most 32% | passes (`size`, `structure`) | | |
| Cells | about 120,000 with one lane (ceiling 240,000) | 120,778 synthesized | patch of 119 gates and 4 flops against r20, proved by ABC cec (34 counterexample rounds) | patch not found against ECO1 |
| ECO size | at most 300 cells added or moved | | 160 added, 94 removed, 3 moved, 25 resized on r20; sign-off's goal counts 163 (`runs/r21_eco1.rst`); frozen and equiv pass | |
| Coverage, mutants | 90% lines and branches; mutants | pass | 99.8% / 99.1%; mutants 26 of 30 and 19 of 20 | 99.8% / 99.1%; mutants 26 of 30 and 19 of 20; six of seven RTL faults caught, the seventh unreachable |
| Fold and lane throughput | 1.0 and 8.0 cycles a point | 1.0 and 8.0 | 1.0 and 8.0 | 1.0 and 8.0 |
| Scan | 16 chains, core chains within 10% | 1,205 to 1,206 flops; shift simulation passes on r18's final netlist | | |
| Control outputs after reset | never unknown | four-state simulation passes on r18's final netlist | | |

## Closed and open

Closed:
- Specification and review table (`doc/design_review.rst`, rows R1 to R12, S1 to S3, D1 to D18 and E1 to E7). The planned size is corrected to about 120,000 cells with one lane (row D1).
- The one RTL change after the freeze: `res_ready` is registered at the pin and the residual port has a ready latency of one cycle (plan, section RTL freeze; row D9). The bench checks the new handshake with held, random and every-other-cycle `res_ready` and a full-rate check.
- Flop names are kept through synthesis, and the `rtl` and `equiv` checks pass (row D11). The bench's test-mode race on the synthesized netlist is fixed in the bench (row D12), and `gatesim` passes.
- Outline re-derived at 46% (plan, section Outline; r11). The lane fenced into the east arm was tried and was worse (r12).
- Clock tree: gated branches balanced and chain ends moved after the tree (r13), and in the repair stage registers moved to nearer leaves of their own branch (r20, row D16). Port skew and clock slew now pass.
- `scan_en` gets one delay at the root of its tree, sized from shift-mode hold (r15), and every port that case analysis hid gets an input buffer.
- The repair stage on the routed database (`make repair`, now on by default): extraction in a session of its own (row D15), slew repair with `test_mode`'s case lifted (row D17), timing repair, the `res_ready` window rebuilt from SLVT buffers, and a full detailed route from the guides (row D18). Setup, slew and clocks now pass.
- CI stops at global placement. `make -j2 ci` from a fresh clone passed in 1,073 s on this machine (commit `391830a`).
- Hand-off views (`make views`), pin order and integration notes; the committed Liberty is r20's, and the LEF and pin order, which r20 left unchanged, pass the `rebuilt` check.
- ECO machinery: the revision patches in `eco/` (RTL, reference model and bench for both revisions), `scripts/eco_patch.py` (netlist patch at an equivalence frontier, checked by simulation and ABC cec, with its own tests in `tests/eco.mk`), `flow/eco.tcl` and `flow/eco_route.tcl`, the configurations `signoff/pae_slice_eco1.toml` and `pae_slice_eco2.toml`, and `make signoff` over the three levels.

Open:
- Base hold at FF (`signoff/pending`): `res_ready` at -5.7 ps. Its port window under 5% OCV on both clock paths is about 3.5 ps wide on r20 (row D14), after the pin register at the pin (r15 to r18), leaf and buffer counts (r18) and the SLVT chain with a leaf search (r20). The SI of the same register (-1.8 ps) lost its hold when its leaf was chosen after shift-mode hold repair, and one merge register misses by 0.02 ps. Each needs another repair run with its hour-long detailed route.
- The clock nets of gated branches still detour round the SRAMs in the route stage (row D16); raising the clock layers there is not yet run.
- The fold loop keeps about 0 ps at SS (`u_fold.job` from `u_fold.select_copy`), not the 60 ps that ECO1's term needs.
- ECO1 on r20 (r21): patch of 119 gates and 4 flops proved by ABC cec, edit, full route (0 violations) and a partial sign-off, in which frozen, equiv, electrical and clocks pass and slack fails with setup -47.9 ps in the fold loop (the threshold compare, rows E1 and E3) and the base's `res_ready` hold. The registered low-count flag, the plan's fallback, is not built. The other checks were not run. A routed ECO costs a full detailed route here (about an hour and 38 GB).
- ECO2: the netlist patch against ECO1's database is not found, and nothing is placed or routed.
- `make signoff` has not run end to end over the three levels; the base stages were run one by one from a clean checkout, and the shift and four-state simulations have not been run on r20's final netlist.
- Detailed routing of this block needs about 38 GB, so only one runs at a time on this machine.

The design is flat, so flat timing across levels does not apply. The SDC sets no clock-path transition limit, so there is no own clock-slew script; the sign-off clocks check judges clock pins.

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, and, for `make model`, Debian's `rumur`.

## Commands

| Command | What it does |
|---|---|
| `make -j2 ci` | The test command, run by CI: `signoff run` on lock, design, bench, coverage and mutants, the flow through global placement, `signoff run --early` on the globally placed database, the target check, and the scan shift and four-state simulations of the placed netlist |
| `make bench` | Lock, design and bench checks only |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `repair`, `final`, `gds` | Flow stages in `build/flow`, each keyed on its inputs' content (variant `base` unless `FLOW_VARIANT` is given). `repair` mends slew, clock pins and timing on the extracted routed database and routes the block again from its guides; `final` starts from it unless `FLOW_ROUTE_REPAIR=0` |
| `make cts-report`, `make final-image` | Clock tree report at SS and FF, and the routed-design picture |
| `make views`, `make pin-order`, `make views-clock-report` | The hand-off views of the variant's final database (GDS, LEF, Liberty and SPEF at SS and FF, netlist, flat SDC of both modes, pin order) in `build/views/VARIANT` with their read-back check, the pin order alone, and the insertion delay under the views' constraints; `views/` holds the committed LEF, Liberty and pin order (see `doc/integration.rst`) |
| `make early`, `make check-targets`, `make check-final` | Early sign-off and the target check on the placed and on the final database |
| `make netlist-checks` | Scan shift and four-state simulations of the final netlist, with their bad cases |
| `make eco1`, `make eco2` | Patch a copy of the RTL and bench (`eco/`), synthesize it, find the netlist patch against the start's final netlist, edit and route the start's database, and write the revision's GDS |
| `make signoff` | The base, ECO1 and ECO2 in turn: layout, views, `signoff run` in both modes and the own checks, with a summary of every step (outside CI) |
| `make model` | Both Murphi models (outside CI, a few minutes each) |

`build/` should be a link to a folder outside the checkout (for example under `/var/cache`), and every result is rebuilt from the committed files.
