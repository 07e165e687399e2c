Sign-off of r20
===============

``signoff run signoff/pae_slice.toml -j 10 --record --out build/signoff/r20``
on the final database, GDS and netlists of run r20 (r18's routed database
after the repair stage of commit ``2dcb03b``; final stage, views and this
run at commit ``c9b9cdb``), with the views rebuilt
from it and in place before the run. The verdict was FAIL: 26 checks passed,
slack stayed open under its pending row, and electrical and clocks failed
only because their pending rows, written for r18, had nothing left under
them. The rows were removed and ``signoff run signoff/pae_slice.toml --only
electrical,clocks -j 6 --out build/signoff/r20_rows`` on the same layout
passed both (13 of 13 and 16 of 16 items). The design is not signed off.

Setup passes in both modes at every corner (worst +2.2 ps in the whole
run). Hold misses at FF in both modes on three endpoints: ``res_ready`` into
its pin register by 5.7 ps (setup on the same path +9.2 ps at SS), that
register's SI from ``u_output.skid_data[7]`` by 1.8 ps, and
``u_fold.g_merge[0].word[201]`` by 0.02 ps. The power on the workload run at
TT is 103.8 mW.

.. list-table::
   :header-rows: 1
   :widths: 14 10 60

   * - Check
     - Result
     - Detail
   * - lock, size, design, bench, coverage, mutants
     - pass
     - 95,368 logic cells of the 360,000 bar, 120,762 synthesized; coverage
       99.8% of lines and 99.1% of branches; mutants 26 of 30 and 19 of 20
   * - equiv, rtl, gatesim
     - pass
     - ``gatesim`` 24 of 24 items
   * - structure, crossings, sdc, constrained, exceptions, corners,
       parasitics
     - pass
     - 
   * - placement, macros, grid, routing, drc, lvs
     - pass
     - 0 of 107,259 signal nets open, 0 shorts, 0 router violations;
       846,418 um of wire; the deck ran 258 rules
   * - ir, power
     - pass
     - 1.42% on VDD, 0.75% on VSS; 103.8 mW at TT
   * - slack
     - open
     - hold FF -5.7 ps (3 endpoints, 7.5 ps in all), in both modes
   * - electrical
     - fail in the whole run, pass alone
     - every pin within slew and capacitance limits (r18: 19 pins over);
       the only failing item was the stale pending row
   * - clocks
     - fail in the whole run, pass alone
     - port skew and clock slew within their limits at every corner
       (r18: 90.9 ps and 68.9 ps); the only failing item was the stale
       pending row
   * - rebuilt, goals
     - pass
     - the committed LEF, Liberty and pin order equal a fresh build
   * - frozen, antenna, levels, faults, record
     - n/a
     - no frozen table, no antenna rules in the kit, one level, no listed
       fault; 15 figures written to ``runs/signoff.csv``

The own checks on r20: ``make check-final`` passes every target (48.1% of
the L core, 0.4% SLVT, 16 chains of 1,205 to 1,206 flops on ``core_clk``,
supplies), and ``make netlist-checks`` on r20's final netlist passes the
scan shift and four-state simulations and sees both planted faults.
