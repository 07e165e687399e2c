r18: the base from a clean checkout
===================================

This run rebuilt the base from a fresh clone of main in its own build
folder, with ``make grt`` on 8 threads, ``make route`` on 12 threads alone on
the machine, and then ``make gds``. It carries every change since r10: the
registered ``res_ready`` (the one RTL change after the freeze), flop names
kept through synthesis (r16), the outline at 46% (r11), the branch balance
and chain-end moves of the tree (r13), the ``scan_en`` delay and the port
buffers (r15), and the slew margin at global routing (r14). The layout
commit is ``c4aa58b`` up to detailed routing and ``2311511`` for the final
stage. Times are in ps at SS unless marked.

Synthesis and placement
-----------------------

* 120,778 cells after synthesis with 18,996 flops (r10: 120,430).
* Utilization over the L core 46.2% at global placement.
* 16 chains, 1,205 to 1,206 flops on ``core_clk`` and 887 on ``fab_clk``;
  48 spare gates in 12 clusters; 37 ports buffered that ``buffer_ports``
  had skipped.

Tree
----

``make cts-report`` on the tree database, placement parasitics:

::

   [INFO FLW-0961] Branches balanced to 613.7 ps: 12 delay buffers taken out, 60 BUFx4f put in.
   [INFO FLW-0957] Moved 4 of 15 chain ends to leaves near the mean arrival of 615.3 ps.
   [INFO FLW-0982] scan_en delay: 6 HB4xp67 stages and a BUFx4 driver.
   [INFO FLW-0980] scan_en after its delay: slow hold 201.4, fast hold 47.9, slow setup 5830.8 ps

.. list-table::
   :header-rows: 1

   * - Item
     - r10
     - r18
   * - ``core_clk`` insertion min / mean / max, SS
     - 475.6 / 615.3 / 717.3
     - 539.6 / 615.3 / 677.5
   * - ``core_clk`` insertion min / mean / max, FF
     - 296.2 / 390.9 / 480.3
     - 333.5 / 388.3 / 444.7
   * - register spread, SS / FF (placement)
     - 241.7 / 184.1
     - 137.9 / 111.2
   * - SRAM clock pins, SS
     - 24 to 140 ahead of the mean
     - 34 to 76 ahead of the mean
   * - chain ends, worst offset from the mean (placement)
     - +6.8 (sign-off: +108)
     - +15.0
   * - clock pins over 60 ps slew at SS (placement)
     - not measured
     - 18, worst 86.6 (SRAM clock pins)
   * - hold buffers at the tree / at global routing
     - 5,250 / 1,765
     - 3,149 / 1,619

On the extracted layout (``make views-clock-report``) the ``core_clk``
registers span 464.4 to 641.2 ps at SS (mean 533.9 ps, spread 176.8 ps) and
296.4 to 440.7 ps at FF, with 3,018 tree buffers and 4,768 hold buffers,
and the worst chain end sits 76.5 ps from the mean. The spread is close to
r10's 174 ps at sign-off, so most of the gain at placement is lost in
routing, where the gated leaf nets cross the SRAMs (r13).

Global and detailed routing
---------------------------

Global routing had no overflow (14.7% of the resources, M2 23.1%, M3
20.4%) and 1,027,956 um of wire (r10: 1,059,800). Its repair left setup at
+0.4 ps and hold at -14.6 ps on ``u_output.ready_pin`` (RSZ-0064), and
``repair_design -slew_margin 20`` buffered 296 nets.

Detailed routing took 57 min on 12 threads with 40.1 GB at the peak. The
violations after each pass were 35,858, 4,003, 2,661, 145, 8 and 0, with
847,061 um of wire and 1,102,801 vias.

The hold miss on ``res_ready``
------------------------------

The input delay counts from the mean arrival through a reference pin, and
the 5% derate then takes about 10% of the tree's latency out of each side
of the port window, since the reference path and the pin register's clock
share no credited path. On the tree database the pin register sat at the
mean (390.7 ps at FF against 388.3 ps), three hold buffers left hold at
-2.2 ps at FF, and setup was then -5.8 ps at SS. A register moved earlier
by D gains D of hold at FF and loses about 1.6 D of setup at SS, and a
buffer does the reverse, so no leaf and no buffer count meets both (review
row D14). In the sign-off of r18 the worst hold endpoints at FF are SRAM
read paths, with the pin register among the 17 that miss.

Repair on the routed database
-----------------------------

``make repair`` ran once on this database. Its first session, on 12
threads, stopped in OpenSTA (ORD-2018, "Pin is not ITerm or BTerm or
modITerm", in the arrival search of a reference-pin input delay); on 8
threads it ran through:

::

   [INFO FLW-0960] Routed: setup WNS -3.9 ps, hold WNS -11.1 ps, 19 pins over slew
   [INFO FLW-0960] After repair_timing: setup WNS 0.6 ps, hold WNS -10.4 ps, 2 pins over slew
   [INFO FLW-0961] Repair added 46 cells and resized 1.
   [INFO FLW-0962] 95 nets are routed again.

Its detailed routing then reported 3,399,759 violations at the end of its
first pass, where the routed base has none, and was stopped. The cause was
not found. The final stage therefore starts from the routed database
(``FLOW_ROUTE_REPAIR`` is 0), and the repair stays a target of its own.

Sign-off
--------

The whole ``signoff run`` on this database is summarized in
``signoff.rst``. The report lists one path per endpoint group, and the
worst ``core_clk`` paths at SS in the functional mode are all at the fold
loop or its bank read:

::

   -0.0039 g_bank[0].u_port.rd_data[225]$_DFF_P_ -> u_fold.aged[0]$_DFF_P_
   -0.0015 u_fold.select_copy[4]$_DFF_P_ -> u_fold.job[66]$_DFF_P_
   -0.0009 u_fold.select_copy[4]$_DFF_P_ -> u_fold.job[201]$_SDFF_PP0_
    0.0008 u_fold.select_copy[4]$_DFF_P_ -> u_fold.job[195]$_DFF_P_
    0.0013 u_fold.select_copy[4]$_DFF_P_ -> u_fold.job[87]$_DFF_P_

The loop from the copy select through the nine-way select and the decision
into the job and fold registers therefore keeps about 0 ps at SS, where the
plan keeps 60 ps for ECO1's threshold term. The select registers drive
about 250 entry bits each, through three levels of placement buffers
(about 200 ps in r10), which is where the margin goes.

Own checks on the final database: ``make check-final`` passes (48.1% of the
L core, SLVT 0.4%, nothing above M7, supplies once the final stage joined
the ``scan_en`` delay cells, which their dont_touch had kept from
``global_connect``), and ``make netlist-checks`` passes: the scan shift
simulation over 16 chains and 1,302 cycles, the four-state simulation in
3,789 samples, and both bad cases. The four-state bad case first failed to
plant its fault, since ``res_valid`` is now a gate of two flops, and was
fixed to follow it to the pin valid flop.
