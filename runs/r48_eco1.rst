r48: ECO1 on the signed-off base of the mended registers (r47)
===============================================================

ECO1 is made again on r47, the base that passed sign-off after the
register mend. ``make eco1 FLOW_CORES=8 FLOW_LOCK=/var/cache/drt.lock`` ran
in the clone of r46 and r47; ECO1's synthesis of the patched RTL was
current by its content key (made in the r46 window with the reset gates).

Patch search
------------

With ECO1's settings of release 1.1 (only the latest counterexample kept),
the search against r47's final netlist went from one ABC cec round to the
next between ``u_regs.rsp_data[8]`` and ``[9]`` for eight rounds without an
end, and was stopped. The same command with ``--cec-keep 16`` added, as
ECO2 has had since r26, was run by hand into a scratch folder beside a
second trial with ECO2's join flags as well; both ended at ABC cec round
12 and 10 with 171 gates and 13 flops, and the endpoint check and ABC cec
passed. ``eco.mk`` took ``--cec-keep 16`` for ECO1 (``39fa087``), and the first trial's output, made by
the exact command of the new setting, was put in place as
``build/eco/eco1/PATCH.json`` with its report, after the stage's content
key had been renewed by ``make``; the search was not run a second time
through ``make``.

First build (attempt 1)
-----------------------

The edit: 229 cells added, 97 removed, 1 moved, 8 resized, 10 spares
reused, wires cleared on 298 nets; the slew guard split 3 nets; the hold
repair (10 ps margin, the tree stage's) added 4 hold buffers. The ECO route
left 0 violations in 1:03:04 at 39.5 GB peak. The trim::

   [INFO FLW-0991] Functional mode: setup WNS -27.39 ps, hold WNS -17.15 ps.
   [INFO FLW-0995] 98 endpoints below 1.0 ps of setup.
   [INFO FLW-0990] _121630_: AND4x1_ASAP7_75t_L to AND4x1_ASAP7_75t_R, u_fold.row_low[1]$_DFF_P_/D hold -12.67 ps, setup through the cell 444.93 ps.
   [INFO FLW-0990] u_fold.row_low[1]$_DFF_P_: SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL, u_fold.row_low[1]$_DFF_P_/D hold -12.42 ps, setup through the cell 54.11 ps.
   [INFO FLW-0990] g_bank[6].u_port.rd_data[218]$_DFF_P_: SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, u_fold.row_low[1]$_DFF_P_/D hold -4.83 ps, setup through the cell 591.78 ps.
   [INFO FLW-0990] _121632_: AND4x1_ASAP7_75t_L to AND4x1_ASAP7_75t_R, u_fold.row_low[1]$_DFF_P_/D hold -4.10 ps, setup through the cell 380.53 ps.
   [INFO FLW-0991] Functional mode at the end: setup WNS -0.03 ps, hold WNS -4.10 ps.
   [INFO FLW-0993] 141 cells took another threshold voltage.

A timing session by hand on the final database with the final report's
extraction, one corner a session, read the same: hold -4.10 ps at FF at
``u_fold.row_low[1]`` (new in the revision), from
``g_bank[6].u_port.rd_data[218]`` through an AND4, the revision's AND5
``eco1_g97`` and the edit's hold buffer ``hold22560``, and setup -0.03 ps
at SS at ``u_fold.job[148]``. The sign-off run was not made on this build,
since both misses were already known; its views were not committed.

The launch-clock step of the base's trim is left out in a revision. A
check of that choice: the final database with the launching leaf
``clkbuf_leaf_10_g_bank[6].u_port.capture_clk`` swapped from SLVT to RVT
in a scratch copy, under ``signoff run signoff/pae_slice_eco1.toml --only
frozen``, failed ``clock_tree`` on that one change, so a revision may not
change a leaf buffer's master.

Second build (attempt 2)
------------------------

The edit's hold repair now takes a margin of its own for each revision,
30 ps, since the route took about 27 ps off the edit's placement view of
this path (``9ffa863``). ``make eco1`` then ran the edit, route, trim,
final report and GDS again; its results follow below.
