# pae_slice

`pae_slice` is the voxel-map plane-association slice of a lidar odometry SoC. Points arrive from the fabric over an asynchronous FIFO, are hashed into a 2,048-entry voxel map held in sixteen 256x128 SRAMs, and are folded into their voxel's moment sums by read-modify-write. A solver lane fits a plane to the voxel, gates it by planarity and distance, and sends a 96-bit residual record to the ICP accumulator. The block is implemented flat in ASAP7 with OpenROAD-flow-scripts and our own Tcl hooks, for a 1,066.7 MHz core clock.

![routed layout](runs/r10_final.png)

The design is **not signed off**. The RTL is frozen at commit `e5a4a78` (see the plan, section RTL freeze). Run r10 takes the frozen netlist through the clock tree and routing to a GDS with no router or DRC violation, and a whole `signoff run` in both modes was made on it (`runs/signoff.rst`). Its misses, led by setup on `res_ready` and shift-mode hold on `scan_en`, stand in `signoff/pending`. The two functional ECOs are not started.

## Targets and results

Figures name their run (records in `runs/`). Sign-off figures come from the whole `signoff run` on the layout of r10 (commit `0232212`, RTL `e5a4a78`), the others from the flow's own reports.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, func | 0.9375 ns, 28 ps uncertainty, 5% OCV | -59.9 ps at SS on `res_ready` into the output pin gate (15 endpoints), +12.5 ps at TT, +51.2 ps at FF | sign-off of r10 |
| Hold | 8 ps uncertainty | func -29.3 ps (SS, `res_ready` into `res_valid`, 3 to 62 endpoints); shift -380.9 ps (`scan_en` into SE pins, about 1,100 to 1,300 endpoints) | sign-off of r10 |
| Setup, shift | 10 ns | +531 ps or more at every corner | sign-off of r10 |
| Routing and DRC | no violation, M1 to M7 | 0 router and 0 DRC violations, LVS passes, no antenna violation in the flow's check, nothing above M7 | sign-off of r10, `make check-final` |
| Static IR drop | 3% per rail | 1.18% (8.3 mV) at 103.6 mW on the workload run | sign-off of r10 |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.1% of branches | sign-off of r10 |
| Fold throughput | 1.0 cycle a point | 1.0 (`bench_fold_cycles_per_point`) | `make bench` |
| Lane throughput | 8.0 cycles a point | 8.0 (`bench_lane_cycles_per_point`) | `make bench` |
| Cells | about 120,000 with one lane (ceiling 240,000) | 120,430 cells synthesized, 100,269 instances at the floorplan once synthesis buffers are removed, one lane | r10 |
| Starting utilization | 46% over the L | 46.6% of the L core (37,247 of 79,855 um2) at the floorplan, 49.2% routed | r10 |
| SLVT share | at most 32% of cells | 0.8% routed (own check, `make check-final`) | r10 |
| Scan | 16 chains, 15 on core_clk within 10% | 1,201 to 1,202 flops on core_clk, 887 on fab_clk; the shift simulation of the final netlist passes over 1,298 cycles | r10, `make scan-shift` |
| Control outputs after reset | never unknown | no X in 3,791 samples from an all-X start, on the final netlist (`make four-state`) | r10 |
| Clock tree | balanced, SRAMs early, port registers near the mean | mean core_clk arrival 555 ps at SS, skew 174 ps; SRAMs 24 to 140 ps ahead of the mean; port skew 108 ps at 6 of 111 port registers against 46.9 ps; 133 ps clock slew at 3 registers against 60 ps at TT; 5,250 hold buffers at the tree | sign-off of r10, r09 |
| ECO size | at most 300 cells each | ECOs not started | |

## Closed and open

Closed:
- Specification (`doc/plan.rst`, `doc/interface.rst` and the documents they include) and the review table (`doc/design_review.rst`, rows R1 to R12, S1 to S3 and D1 to D8).
- Murphi models of the packets with both resets (1,943,346 states) and of the fold loop (7,629,633 states), both with no error (`make model`, outside CI).
- RTL of every unit with `LANES` = 1, frozen. The last change presets the reset handshake when both port resets are asserted, which the four-state simulation called for (row D5).
- Testbench of twelve runs against a bit-accurate reference model, 6.4 s of Verilator time. Coverage passes, and the mutant check passes: 26 of 30 in the draw over all modules and 19 of 20 in the control draw. Both are in CI.
- Own checks, each seen to fail once on a bad input: the floorplan and scan target check with the utilization over the L and the SLVT share (`scripts/check_targets.tcl`), the scan shift simulation and the four-state reset simulation of a netlist (`tests/netlist.mk`).
- Flow stages for the clock tree (SRAM clocks on their own buffers, review rows R11 and D7), global and detailed routing, fill, the final report, GDS and hand-off views, each keyed on its inputs' content. Run r10 routes with no violation in one hour on 14 threads.
- Sign-off checks that pass on r10: size, design, bench, coverage, mutants, equiv, structure, crossings, placement, macros, grid, routing, power, IR, DRC, LVS, corners, parasitics, SDC, constrained, exceptions and goals. The antenna check does not apply (the kit has no antenna rules; the flow's own check found no violation). `runs/signoff.csv` holds the recorded figures.

Open:
- Sign-off misses of r10, each in `signoff/pending` with its figure (details in `runs/signoff.rst`):
  - `res_ready` into the enable of the output pin gate misses setup by 59.9 ps at SS, and into `res_valid` misses hold by 29.3 ps. The gate's clock pin sits a gate and a subtree ahead of the registers, and the port leaves 247.5 ps. It needs an RTL change after the freeze (`res_ready` registered at the pin behind a skid buffer, or the pin gate split).
  - Shift-mode hold on `scan_en` (-380.9 ps): the flow repairs against the functional SDC, which holds `scan_en` at 0.
  - Slew over 320 ps on 179 pins at SS after routing, and `scan_en` and five `scan_in` ports without an input buffer: no ECO stage repairs the routed design yet.
  - Port skew at the scan-chain ends and clock slew at three ungated bank-port registers.
  - The bench's test-mode reset check failed on the synthesized netlist, and the RTL comparison on 1,225 registers and 112 SRAM inputs. Both are fixed since r10 (a testbench race on `test_mode`, and registers merged or renamed by synthesis) and pass on the floorplan of r16 (`runs/r16_names.rst`); a full run has not yet confirmed them.
- Detailed routing of this block takes about 40 GB, so only one runs at a time on this machine.
- The clock tree's skew is large (174 ps at SS in sign-off), from branches that the tree builder balances by whole delay buffers.
- The outline was not grown to exactly 46% at the freeze; it gives 46.6% (plan, section Outline).
- Both ECOs.
- CI now runs `make -j2 ci`, the sign-off checks beside the flow; its time on a fresh machine has not been seen since (the last landing took 1,946 s against an aim of about 20 minutes).

The design is flat, so flat timing across levels does not apply. The SDC sets no clock-path transition limit, so there is no own clock-slew script; the sign-off electrical check judges clock pins against Liberty's limits.

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, and, for `make model`, Debian's `rumur`.

## Commands

| Command | What it does |
|---|---|
| `make -j2 ci` | The test command, run by CI: `signoff run` on lock, design, bench, coverage and mutants, the flow through global placement, `signoff run --early` on the globally placed database, the target check, and the scan shift and four-state simulations of the placed netlist |
| `make bench` | Lock, design and bench checks only |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `repair`, `final`, `gds` | Flow stages in `build/flow`, each keyed on its inputs' content (variant `base` unless `FLOW_VARIANT` is given). `repair` mends slew and timing on the extracted routed database and routes the changed nets again, ahead of `final` |
| `make cts-report`, `make final-image` | Clock tree report at SS and FF, and the routed-design picture |
| `make views`, `make pin-order`, `make views-clock-report` | The hand-off views of the variant's final database (GDS, LEF, Liberty and SPEF at SS and FF, netlist, flat SDC of both modes, pin order) in `build/views/VARIANT` with their read-back check, the pin order alone, and the insertion delay under the views' constraints; `views/` holds the committed LEF, Liberty and pin order (see `doc/integration.rst`) |
| `make early`, `make check-targets`, `make check-final` | Early sign-off and the target check on the placed and on the final database |
| `make netlist-checks` | Scan shift and four-state simulations of the final netlist, with their bad cases |
| `make signoff` | Everything to GDS and the views, then `signoff run` in both modes and the own checks (outside CI) |
| `make model` | Both Murphi models (outside CI, a few minutes each) |

`build/` should be a link to a folder outside the checkout (for example under `/var/cache`), and every result is rebuilt from the committed files.
