# pae_slice

`pae_slice` is the voxel-map plane-association slice of a lidar odometry SoC. Points arrive from the fabric over an asynchronous FIFO, are hashed into a 2,048-entry voxel map held in sixteen 256x128 SRAMs, and are folded into their voxel's moment sums by read-modify-write. A solver lane fits a plane to the voxel, gates it by planarity and distance, and sends a 96-bit residual record to the ICP accumulator. The block is implemented flat in ASAP7 with OpenROAD-flow-scripts and our own Tcl hooks, for a 1,066.7 MHz core clock.

![placed layout](runs/r07_place.png)

The design is **not signed off**. This revision holds the specification, both Murphi models, the whole RTL with one lane, a passing testbench, the constraints, and a flow through placement on the L outline. Clock tree, routing, GDS and the two functional ECOs are not built yet.

## Targets and results

Layout figures come from run r07 on commit `99ad1a3`; the bench figures from `make bench` on the commit that carries this README. Placement timing is at SS with ideal clocks, the uncertainty, 5% OCV and 10% on the SRAM.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk setup at SS | 0.9375 ns, 28 ps uncertainty | -16.9 ps WNS, -31.8 ps TNS, 4 endpoints, at placement before repair | r07 |
| fab_clk setup at SS | 1.25 ns, 25 ps uncertainty | +160.8 ps at placement | r07 |
| Hold at SS and FF | 8 ps uncertainty | not measured (no clock tree yet) | |
| Fold throughput | 1.0 cycle a point | 1.0 (`bench_fold_cycles_per_point`) | `make bench` |
| Lane throughput | 8.0 cycles a point | 8.0 (`bench_lane_cycles_per_point`) | `make bench` |
| Cells | about 50,000 (ceiling 100,000) | 120,763 cells after synthesis, 98,369 logic cells placed, one lane | r07 |
| Starting utilization | 46% over the L | 47.2% of the L core at placement | r07 |
| SLVT share | at most 32% of cells | 0% at placement (no repair yet) | r07 |
| Signal layers | M1 to M7 | M7 set as the top routing layer; not routed yet | |
| Static IR drop | 3% per rail | not measured (no routed grid yet) | |
| ECO size | at most 300 cells each | ECOs not started | |

## Closed and open

Closed in this revision:
- Specification (`doc/plan.rst`, `doc/interface.rst` and the documents they include) and the review table (`doc/design_review.rst`).
- Murphi models of the packets with both resets (1.67 million states) and of the fold loop (7.6 million states), both with no error (`make model`, outside CI).
- RTL of every unit with `LANES` = 1, and a testbench of eleven runs against a bit-accurate reference model. All runs pass.
- Constraints for the `func` and `shift` modes, the sign-off configuration, and a target check of the placed design.

Open (also in `signoff/pending`):
- Cell count. One lane is about 49,000 cells against its budget of 15,000 to 18,000, so the slice has one lane (`LANES` = 1) and 120,763 cells after synthesis, over twice the 50,000 planned and above the 100,000 that the limits call a ceiling. The sign-off size check passes, because its bar is 1.5 times that figure for logic cells. See the lane document, section Stages, and the review table, row D1.
- Mutants: 24 of 30 caught in the draw over all modules, against 26 needed (the control draw passes). The survivors sit in the lane arithmetic and are listed with reasons in the verification document. The bench takes about 27 s of Verilator time, over the 20 s aimed at.
- Placement timing is taken before any setup repair, which the flow runs only after the clock tree. Run r05 showed that sizing and Vt swaps close such paths to within 6 ps.
- Clock tree, routing, GDS, hand-off views, the four-state reset simulation, the scan shift simulation, the SLVT and IR scripts, the whole sign-off run, RTL freeze and both ECOs.
- CI is expected to take 40 to 50 minutes against an aim of 20, most of it synthesis and placement of about 120,000 cells. A run of `.ci/run` from a fresh clone passed its sign-off part (design, bench and coverage pass, mutants open as listed) and was still in synthesis when this revision was written, so its flow part was not seen to finish from a clean clone; the same targets ran in the working tree for run r07.

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`, Verilator, and, for `make model`, Debian's `rumur`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command, run by CI: `signoff run` on lock, design, bench and mutants, the flow through placement, `signoff run --early` on the placed database, and the target check |
| `make bench` | Lock, design and bench checks only |
| `make synth`, `make floorplan`, `make place` | Flow stages, each keyed on its inputs' content, in `build/flow` |
| `make early`, `make check-targets` | Early sign-off and the floorplan and scan target check on the placed database |
| `make model` | Both Murphi models (outside CI, a few minutes each) |

`build/` should be a link to a folder outside the checkout (for example under `/var/cache`), and every result is rebuilt from the committed files.
