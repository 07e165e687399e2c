r22: threshold-voltage trim of the repaired base
================================================

The routed and repaired base of r20 left three hold misses at FF in sign-off:
``res_ready`` into its pin register (-5.7 ps), the pin register's SI from
``u_output.skid_data[7]`` (-1.8 ps) and ``u_fold.g_merge[0].word[201]``
(-0.02 ps). Another repair run would have cost an hour of detailed routing
and would again have judged new and moved nets without extracted parasitics,
which is how r20's view put ``res_ready`` 7 ps away from sign-off.

ASAP7's SLVT, LVT and RVT twins of a cell share its footprint, pins and
blockages (the LEF macros differ only in the implant layer), so a swap
between them keeps every wire. The new trim stage (``make trim``, between
repair and final) extracts the repaired database in a session of its own
(``flow/route_extract.tcl``), reads the SPEF at both corners and swaps cells
on the worst paths to their twins (``flow/vt_trim.tcl``):

* setup first: for each endpoint below 1 ps of setup, the cells on its worst
  path may take a faster twin while hold through the cell stays above the
  smaller of its old value and 1 ps (no endpoint on this base);
* then hold: for each endpoint below 1 ps of hold, the cells on its worst
  hold path, and its launching and capturing registers, may take the twin
  that best raises the smaller of the endpoint's hold and setup, while setup
  through the cell stays above the smaller of its old value and 1 ps;
* in shift mode only SI paths are trimmed, and a register's functional setup
  is carried over from the functional view.

Trim session
------------

The trim ran on r20's ``5_4_route_repair.odb`` with the scripts of
``409e146``. ``a7001c0`` added the setup pass, which finds no endpoint here,
and ``84c0261`` dropped a summary line that printed a stale worst slack
(-1,422 ps) between the passes.

::

   [INFO FLW-0991] Functional mode: setup WNS 2.23 ps, hold WNS -5.81 ps.
   [INFO FLW-0992] 6 functional endpoints below 1.0 ps of hold.
   [INFO FLW-0990] res_ready_delay_221129: BUFx2_ASAP7_75t_SL to BUFx2_ASAP7_75t_L, ... hold -4.75 ps, setup through the cell 4.92 ps.
   [INFO FLW-0990] res_ready_delay_121128: BUFx2_ASAP7_75t_SL to BUFx2_ASAP7_75t_L, ... hold -3.73 ps, setup through the cell 1.02 ps.
   [INFO FLW-0990] u_output.ready_pin$_DFF_P_: SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL, ... hold -3.44 ps
   [INFO FLW-0990] u_output.skid_data[7]$_DFFE_PP_: SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, u_output.ready_pin$_DFF_P_/SI hold 4.92 ps
   [INFO FLW-0990] _121339_: AND4x1_ASAP7_75t_L to AND4x1_ASAP7_75t_R, u_fold.g_merge[0].word[201]$_DFF_P_/D hold 4.65 ps
   (three more merge-row AND4 gates likewise)
   [INFO FLW-0991] Functional mode at the end: setup WNS 2.23 ps, hold WNS -3.44 ps.
   [INFO FLW-0993] 8 cells took another threshold voltage.

The final stage, the GDS and the views followed from the trimmed database.

Sign-off
--------

``signoff run signoff/pae_slice.toml -j 8 --record --out build/signoff/r22``,
started in a clean clone at ``c8f9c0c``:

.. list-table::
   :header-rows: 1

   * - Item (sign-off)
     - r20
     - r22
   * - setup, worst, func SS
     - +2.2
     - +2.2
   * - hold, worst, FF
     - -5.7 (3 endpoints)
     - -3.3 (1 endpoint, ``res_ready``, both modes)
   * - ``res_ready`` hold FF / setup SS
     - -5.7 / +9.2
     - -3.3 / +4.0
   * - SI of the pin register, hold FF
     - -1.8
     - passes
   * - merge row, hold FF
     - -0.02
     - passes
   * - IR drop VDD / VSS
     - 1.42% / 0.75%
     - 1.42% / 0.75%
   * - power at TT
     - 103.8 mW
     - 103.8 mW

27 checks passed. ``rebuilt`` failed because the committed Liberty views
were still r20's (``res_ready`` and ``res_valid`` arcs a few ps apart); they
are now taken from r22 (``a7001c0``). ``slack`` stays open on ``res_ready``
alone.

The trim's view and sign-off agree on ``res_ready`` within 0.1 ps, since no
net lacks extracted parasitics. The window itself got narrower: the twins
that delay the path at FF slow it more at SS, so the best point the twins
reach is -3.3 ps of hold with +4.0 ps of setup. This is the fourth attempt
on review row D14 (pin register, leaf and buffer counts in r18, SLVT chain
and leaf search in r20, twins on the extracted view here), and the row stays
in the pending list with this figure.

Own checks
----------

On r22's final database and netlist, ``make check-final`` passes every
target (48.1% of the L core, 0.4% SLVT, 16 chains of 1,205 to 1,206 flops on
``core_clk``, supplies, layers), and ``make netlist-checks`` passes the scan
shift (16 chains over 1,302 shift cycles) and four-state simulations (no
control output unknown in 3,789 samples), and its damaged copies fail as
planted.
