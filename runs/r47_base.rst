r47: the base with the launch-clock trim, third attempt on the mended registers
===============================================================================

r47 is r46's routed and repaired database with the trim stage run again
after ``e47715e``, which lets the trim slow the leaf buffer that clocks the
launching register of a hold path that its own cells cannot close (LAUNCH
CLOCK TRIM in ``flow/vt_trim.tcl``). No stage before the trim ran again:
``make gds FLOW_CORES=8 FLOW_LOCK=/var/cache/drt.lock`` in the clone of
r46 at ``e47715e`` found synthesis to the repair stage current by their
content keys and ran the trim, the final report and the GDS, from 04:38 to
05:00 UTC on 29 December. ``make views FLOW_VARIANT=base FLOW_CORES=4``
then wrote the Liberty views, committed in ``fec88ab`` (clock-to-output of
the ``g_bank[2]`` read arcs moved by 0.1 ps; LEF, pin order and port-arc
tables unchanged).

Why a clock buffer
------------------

r46 ended with one endpoint 2.08 ps short of hold at FF,
``g_bank[2].u_port.rd_data[59]`` to ``u_fold.g_merge[0].word[59]``. The
trim had swapped every cell of the path to RVT (the bank register, the
repair's BUFx12f, the AND4) and had no slower twin left. The path itself
has 763 ps of setup. A session run by hand on r46's final database with
sign-off's FF extraction showed the cause: the capture register sits on
the far leaf of merge row 0's gated tree, whose feed runs 77 ps of wire
(230 ps of slew at its end) round an SRAM, so its clock comes about 100 ps
after the launching register's. A delay cell before the D pin would need a
new route, and the repair stage's route from guides takes about an hour
and moved this path's hold by 19 ps in r46. The launching register's leaf,
``clkbuf_leaf_10_g_bank[2].u_port.capture_clk`` (17 registers of bank 2's
read port), was an SLVT BUFx24; its RVT twin has the same footprint, so no
wire changes. In that hand session the RVT twin gave the endpoint +2.92 ps
at FF, and the leaf's registers kept +19.8 ps of input hold at SS and
+532 ps of setup on what they launch.

The trim's lines::

   [INFO FLW-0991] Functional mode: setup WNS -7.70 ps, hold WNS -16.97 ps.
   [INFO FLW-0990] g_bank[2].u_port.rd_data[59]$_DFF_P_: SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, u_fold.g_merge[0].word[59]$_DFF_P_/D hold -2.08 ps, setup through the cell 704.18 ps.
   [INFO FLW-0997] clkbuf_leaf_10_g_bank[2].u_port.capture_clk as BUFx24_ASAP7_75t_L: u_fold.g_merge[0].word[59]$_DFF_P_/D hold -0.62 ps; leaf registers: hold 8.94 ps, setup 542.26 ps, clock slew 19.6 ps.
   [INFO FLW-0997] clkbuf_leaf_10_g_bank[2].u_port.capture_clk as BUFx24_ASAP7_75t_R: u_fold.g_merge[0].word[59]$_DFF_P_/D hold 2.92 ps; leaf registers: hold 4.65 ps, setup 532.28 ps, clock slew 21.8 ps.
   [INFO FLW-0998] clkbuf_leaf_10_g_bank[2].u_port.capture_clk: BUFx24_ASAP7_75t_SL to BUFx24_ASAP7_75t_R, u_fold.g_merge[0].word[59]$_DFF_P_/D hold 2.92 ps.
   [INFO FLW-0991] Shift mode after the trim: setup WNS 606.13 ps, hold WNS 1.32 ps.
   [INFO FLW-0991] Functional mode at the end: setup WNS 1.68 ps, hold WNS 1.32 ps.
   [INFO FLW-0993] 17 cells took another threshold voltage.

The leaf registers' hold figure is the worse of SS and FF over their data
and scan inputs.

Sign-off
--------

The first ``signoff run --record`` (``build/signoff/base-record47``) was
stopped at 649 s, after ``slack`` had failed only with "nothing fails under
the pending row pae_slice:slack: remove the row"; the row was removed in
``ebd9ca8``. ``signoff run signoff/pae_slice.toml --record --out
build/signoff/base-record47b`` then ran at ``ebd9ca8`` under the lock, from
05:19 to 05:49 UTC::

   PASS  slack        45 of 45 items passed, 536 s
   PASS  electrical   13 of 13 items passed, 523 s
   PASS  clocks       16 of 16 items passed, 1179 s
   PASS  drc          3 of 3 items passed, 1638 s
   PASS  routing      5 of 5 items passed, 1710 s
   PASS  rtl          7 of 7 items passed, 1815 s
   figures: synth_cells=1.203e+05 cell_area_um2=16219 wire_length_um=8.5378e+05 power_mw=107.27 setup_slack_ns=0.001678 hold_slack_ns=0.001788 timed_endpoints=99872
   SIGNOFF PASS pae_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record

Worst items: setup +1.68 ps at SS (``u_fold.select_copy[0]`` to
``u_fold.job[155]``), hold +1.79 ps at FF in both modes (``in_data[91]`` to
``u_ingest.pin_data[91]``), data slew 283.6 ps at SS (at most 320), port
skew 27.1 ps at SS (at most 46.9), register clock-pin slew 40.9 ps at TT
(at most 60), 853,776 um of wire, 107.27 mW at TT. The figures are in
``runs/signoff.csv``.

Own checks on r47 (in the same clone, at ``fec88ab``): ``make check-final`` passes every line (utilization
48.2%, SLVT 2.4%, 16 chains of 1,205 to 1,206 core flops, layers M7);
``make -k netlist-checks`` passes scan shift on 16 chains over 1,302 shift
cycles and four-state on the final netlist (2,917 samples), and both bad
cases fail as planted. ``make views-clock-report FLOW_CORES=4``:
``core_clk`` 387.0 / 431.4 / 526.5 ps at SS and 272.9 / 311.4 / 404.1 ps at
FF (minimum / mean / maximum), ``fab_clk`` 134.0 / 153.6 / 162.3 and
102.1 / 114.3 / 121.6 ps; tree buffers 2,951, hold buffers 4,013, worst
chain end offset 24.2 ps.

The base has now been attempted three times on the mended registers: r45
(slew), r46 (hold) and r47, which is signed off.
