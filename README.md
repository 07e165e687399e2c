# pae_slice

`pae_slice` is the voxel-map plane-association slice of a lidar odometry SoC. Points arrive from the fabric over an asynchronous FIFO, are hashed into a 2,048-entry voxel map held in sixteen 256x128 SRAMs, and are folded into their voxel's moment sums by read-modify-write. A solver lane fits a plane to the voxel, gates it by planarity and distance, and sends a 96-bit residual record to the ICP accumulator. The block is implemented flat in ASAP7 with OpenROAD-flow-scripts and our own Tcl hooks, for a 1,066.7 MHz core clock, in an L outline whose notch holds the accumulator.

![routed layout of r18](runs/r18_final.png)

The design is **not signed off**, and no release has been made. The base was rebuilt from a clean checkout as run r18 (`runs/r18_base.rst`) and signed off in both modes with the machine's `signoff` command. Every check passes except slack, electrical and clocks, whose misses of 4 to 11 ps of timing, 19 slew pins and one port register stand in `signoff/pending`. The figures below come from r18: its layout is that of commit `c4aa58b` up to detailed routing, and its final stage, views and sign-off run are those of commit `2311511`. The two ECOs are specified, patched, tested on RTL (ECO1) and have their layout scripts, but neither has been routed or signed off.

## Targets and results

Sign-off figures are from the whole `signoff run` on r18 (`runs/signoff.rst`, `runs/signoff.csv`), the others from the named run. Times are at SS unless marked.

| Target | Specification | Base (r18) | ECO1 | ECO2 |
|---|---|---|---|---|
| Setup, func | 937.5 ps, 28 ps uncertainty, 5% OCV | -3.9 ps on 3 endpoints (SRAM read into `u_fold.aged`) | not routed; +60 ps needed in the fold loop, which keeps about 0 ps | not routed |
| Hold, both modes | 8 ps uncertainty, SS and FF | -11.1 ps at FF on 17 endpoints (SRAM read into the row merge registers, and `res_ready` into its pin register at -10.3 ps); `scan_en` in shift mode now passes | not routed | not routed |
| Setup, shift | 10 ns | passes | not routed | not routed |
| Slew | 320 ps | 19 pins over at SS (worst 729.6 ps), 9 at TT and FF | not routed | not routed |
| Clocks | port registers within 46.9 ps of the mean, 60 ps clock slew at TT | 1 of 110 port registers at 90.9 ps; 2 clock pins at 68.9 ps | | |
| Routing, DRC, LVS | no violation, M1 to M7 | 0 router violations (r18), LVS passes, DRC: see `runs/signoff.rst` | not routed | not routed |
| Static IR drop | 3% per rail | 1.42% (VDD), 0.75% (VSS) | | |
| Die area | 101,600 to 102,600 um2 | 102,207 um2 (361.206 x 282.96 um) | frozen | frozen |
| Starting utilization | 46% over the L | 46.2% at global placement, 48.1% routed (`make check-final`) | | |
| SLVT share | at most 32% | 0.4% routed | | |
| Cells | about 120,000 with one lane (ceiling 240,000) | 120,778 synthesized | patch of 119 gates and 4 flops against r18, proved by ABC cec | patch not found: 860 gates and not converged, measured against the base rather than ECO1 |
| ECO size | at most 300 cells added or moved | | 160 added, 94 removed, 3 moved, 25 resized in the placed edit (`runs/r19_eco1.rst`) | |
| Coverage, mutants | 90% lines and branches; mutants | 99.8% / 99.1%; mutants pass | 99.8% / 99.1%; mutants 26 of 30 and 19 of 20 | bench not written |
| Fold and lane throughput | 1.0 and 8.0 cycles a point | 1.0 and 8.0 | 1.0 and 8.0 | |
| Scan | 16 chains, core chains within 10% | 1,205 to 1,206 flops; shift simulation passes on the final netlist | | |
| Control outputs after reset | never unknown | four-state simulation passes on the final netlist | | |

## Closed and open

Closed:
- Specification and review table (`doc/design_review.rst`, rows R1 to R12, S1 to S3, D1 to D12 and E1 to E7). The planned size is corrected to about 120,000 cells with one lane (row D1).
- The one RTL change after the freeze: `res_ready` is registered at the pin and the residual port has a ready latency of one cycle (plan, section RTL freeze; row D9). The bench checks the new handshake with held, random and every-other-cycle `res_ready` and a full-rate check.
- Flop names are kept through synthesis, and the `rtl` and `equiv` checks pass (row D11). The bench's test-mode race on the synthesized netlist is fixed in the bench (row D12), and `gatesim` passes.
- Outline re-derived at 46% (plan, section Outline; r11). The lane fenced into the east arm was tried and was worse (r12).
- Clock tree: gated branches balanced and chain ends moved after the tree (r13). In r18 the register spread at SS is 138 ps at placement (r10: 242) but 177 ps on the extracted layout, close to r10's 174 ps, and the hold buffers fell from 7,015 to 4,768.
- `scan_en` gets one delay at the root of its tree, sized from shift-mode hold (r15), and every port that case analysis hid gets an input buffer.
- CI stops at global placement. `make -j2 ci` from a fresh clone passed in 1,073 s on this machine (commit `391830a`).
- Hand-off views (`make views`), pin order and integration notes; the committed LEF, Liberty and pin order are r18's and the `rebuilt` check passes.
- ECO machinery: the revision patches in `eco/`, `scripts/eco_patch.py` (netlist patch at an equivalence frontier, checked by simulation and ABC cec, with its own tests in `tests/eco.mk`), `flow/eco.tcl` and `flow/eco_route.tcl`, the configurations `signoff/pae_slice_eco1.toml` and `pae_slice_eco2.toml`, and `make signoff` over the three levels.

Open:
- Base sign-off misses in `signoff/pending`: setup (-3.9 ps), hold at FF (-11.1 ps), slew on 19 pins, one chain-end port register and two clock pins. The repair stage on the routed database (`make repair`, r14 and r18) mends most of them in its own timing view, but its detailed routing on r18 began with 3.4 million violations and was stopped, so the final stage starts from the unrepaired database (`FLOW_ROUTE_REPAIR=0`). The cause is not found.
- `res_ready`: the port window at 5% OCV on a 615 ps tree leaves no leaf and buffer count that meets both FF hold and SS setup of its pin register (about 6 ps short, r18).
- The fold loop keeps about 0 ps at SS (`u_fold.job` from `u_fold.select_copy`), not the 60 ps that ECO1's term needs.
- ECO1: patch found and placed on r18 (r19), not routed. A routed ECO costs a full detailed route here (about an hour and 40 GB), and there was no slot for it.
- ECO2: the bench patch is not written, the netlist patch did not converge and exceeds 300 cells, and nothing is placed or routed.
- `make signoff` has not run end to end over the three levels; the base stages were run one by one from a clean checkout.
- Detailed routing of this block needs about 40 GB, so only one runs at a time on this machine. At 12 threads the repair stage's timing session stopped once in OpenSTA (ORD-2018); at 8 it ran.

The design is flat, so flat timing across levels does not apply. The SDC sets no clock-path transition limit, so there is no own clock-slew script; the sign-off clocks check judges clock pins.

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, and, for `make model`, Debian's `rumur`.

## Commands

| Command | What it does |
|---|---|
| `make -j2 ci` | The test command, run by CI: `signoff run` on lock, design, bench, coverage and mutants, the flow through global placement, `signoff run --early` on the globally placed database, the target check, and the scan shift and four-state simulations of the placed netlist |
| `make bench` | Lock, design and bench checks only |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `repair`, `final`, `gds` | Flow stages in `build/flow`, each keyed on its inputs' content (variant `base` unless `FLOW_VARIANT` is given). `repair` mends slew and timing on the extracted routed database and routes the changed nets again; `final` starts from it only with `FLOW_ROUTE_REPAIR=1` |
| `make cts-report`, `make final-image` | Clock tree report at SS and FF, and the routed-design picture |
| `make views`, `make pin-order`, `make views-clock-report` | The hand-off views of the variant's final database (GDS, LEF, Liberty and SPEF at SS and FF, netlist, flat SDC of both modes, pin order) in `build/views/VARIANT` with their read-back check, the pin order alone, and the insertion delay under the views' constraints; `views/` holds the committed LEF, Liberty and pin order (see `doc/integration.rst`) |
| `make early`, `make check-targets`, `make check-final` | Early sign-off and the target check on the placed and on the final database |
| `make netlist-checks` | Scan shift and four-state simulations of the final netlist, with their bad cases |
| `make eco1`, `make eco2` | Patch a copy of the RTL and bench (`eco/`), synthesize it, find the netlist patch against the start's final netlist, edit and route the start's database, and write the revision's GDS |
| `make signoff` | The base, ECO1 and ECO2 in turn: layout, views, `signoff run` in both modes and the own checks, with a summary of every step (outside CI) |
| `make model` | Both Murphi models (outside CI, a few minutes each) |

`build/` should be a link to a folder outside the checkout (for example under `/var/cache`), and every result is rebuilt from the committed files.
