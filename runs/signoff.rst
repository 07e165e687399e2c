Sign-off of r18
===============

``signoff run signoff/pae_slice.toml -j 10 --record --out build/signoff/full``
on the final database, GDS and netlists of run r18, built from a clean
checkout (layout of commit ``c4aa58b`` to detailed routing, final stage of
commit ``2311511``). The verdict was FAIL on the ``rebuilt`` check alone,
because the views of r18 had not yet been built when the run started. They
were then built and committed, and ``signoff run ... --only rebuilt`` passed
4 of 4. Every other failure stands under a row of ``signoff/pending``. The
design is not signed off.

Setup slack in the functional mode is -3.9 ps at SS (3 endpoints, -6.4 ps in
all), and hold slack is -11.1 ps at FF in both modes (17 endpoints). Shift
mode has no setup miss, and ``scan_en`` into the SE pins no longer misses
hold. The power on the workload run at TT is 103.8 mW.

.. list-table::
   :header-rows: 1
   :widths: 14 10 60

   * - Check
     - Result
     - Detail
   * - lock, size, design, bench, coverage, mutants
     - pass
     - 120,762 synthesized cells of the 240,000 ceiling; coverage 99.8% of
       lines and 99.1% of branches; mutants 26 of 30 and 19 of 20
   * - equiv, rtl, gatesim
     - pass
     - ``rtl`` matches every register by name; one lane register rests on
       the random runs (r16)
   * - structure, crossings, sdc, constrained, exceptions, corners,
       parasitics
     - pass
     -
   * - placement, macros, grid, routing, drc, lvs
     - pass
     - 847,061 um of wire; the DRC deck ran on 215 of 1,073 windows and
       judged the rules that stock blocks meet
   * - power, ir
     - pass
     - 103.8 mW at TT; static drop 1.42% on VDD and 0.75% on VSS against 3%
       (estimates, since the SRAM power is the specification's 1.5 mW)
   * - goals
     - pass
     - fold 1.0 and lane 8.0 cycles a point; die area 102,207 um2
   * - slack
     - open
     - setup -3.9 ps at SS, ``g_bank[0]`` read data into ``u_fold.aged[0]``;
       the fold loop from ``u_fold.select_copy`` keeps -1.5 to +1.3 ps;
       hold -11.1 ps at FF, bank read data into the fold row merge
       registers, and -10.3 ps on ``res_ready`` (review row D14)
   * - electrical
     - open
     - slew over 320 ps on 19 pins at SS (worst 729.6 ps), 9 at TT and FF
   * - clocks
     - open
     - port skew 90.9 ps against 46.9 ps at 1 of 110 port registers (chain
       7's end ``u_fold.g_merge[0].word[182]``); clock slew 68.9 ps against
       60 ps at TT on 2 bank-port clock pins
   * - rebuilt
     - fail, then pass
     - the views were built after the run started; 4 of 4 in the run with
       ``--only rebuilt``
   * - frozen, antenna, levels, faults
     - not applicable
     - the kit has no antenna rules; no level below the block
