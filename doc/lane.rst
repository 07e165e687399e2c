===========
Solver lane
===========

A lane takes one job from the lane queue: a voxel's count and moment sums
with the offsets and tag of one point. It fits a plane to the voxel, gates
the fit and sends one residual record when every gate passes. The lane is a
chain of seven stages. Every stage takes a new point every eight cycles and
time-shares its own multipliers over those eight cycles, so a lane holds up
to thirteen points in flight and delivers one record every eight cycles.

All arithmetic is on integers. This document fixes every width, shift,
rounding and tie-break, and the reference model follows it bit for bit. The
notation is:

* ``x >>> k`` is an arithmetic right shift, which is ``floor(x / 2^k)``
* ``bitlen(x)`` is the number of bits of an unsigned value (``bitlen(0) = 0``)
* ``mag(x)`` is ``x`` for ``x >= 0`` and ``-x - 1`` (the bitwise complement)
  for ``x < 0``
* axis indices ``i`` and ``j`` run over ``x``, ``y``, ``z`` in that order

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst``, ``scan_en``
     - in
     - 1
     - core clock, synchronous reset (active high), clock gate test enable
   * - ``min_points``
     - in
     - 10
     - count gate
   * - ``plane_gate``
     - in
     - 16
     - ``g_plane``, unsigned Q4.12
   * - ``dist_gate``
     - in
     - 24
     - ``g_dist``, unsigned, 8 fraction bits of an offset unit
   * - ``start``
     - in
     - 1
     - takes ``job`` in this cycle, given only while ``free`` is 1
   * - ``job``
     - in
     - 264
     - ``pae_pkg::lane_job_t``
   * - ``free``
     - out
     - 1
     - the first stage can take a job in this cycle
   * - ``busy``
     - out
     - 1
     - a stage or the record register holds a point
   * - ``rec_valid``, ``rec_ready``, ``rec_data``
     - out, in, out
     - 1, 1, 96
     - residual record, held until taken
   * - ``evt_count_fail``, ``evt_plane_fail``, ``evt_dist_fail``
     - out
     - 1
     - one-cycle pulse for a failing point, at its first failing gate only

Arithmetic
==========

The job gives the count ``n`` (10 bits), the first moments ``s_i`` (18 bits
unsigned), the second moments ``s_ij`` (26 bits unsigned) and the point's
offsets ``o_i`` (8 bits unsigned). Steps 1 to 7 below are exact unless a
shift is written.

Step 1, covariance
------------------

The covariance scaled by ``n^2`` is formed exactly, then the whole matrix is
shifted by one amount so that its trace fits 15 bits::

   a_ij = n * s_ij - s_i * s_j          signed, |a_ij| < 2^34, a_ii >= 0
   c_i  = n * o_i - s_i                 signed 19 bits
   T    = a_xx + a_yy + a_zz            unsigned, < 2^36
   s    = max(0, bitlen(T) - 15)        0 to 21
   A_ij = a_ij >>> s                    signed 16 bits
   tr   = A_xx + A_yy + A_zz            unsigned, < 2^15

Because ``|a_ij| <= (a_ii + a_jj) / 2 <= T``, every ``A_ij`` lies in
[-2^15, 2^15). ``c`` is the point's offset from the voxel mean, scaled by
``n``. Later steps use ``A``, ``tr`` and ``c`` and never the unshifted
``a``.

Step 2, adjugate
----------------

The adjugate of ``A`` is symmetric. Its six entries and its trace are exact::

   C_xx = A_yy * A_zz - A_yz^2        C_xy = A_xz * A_yz - A_xy * A_zz
   C_yy = A_xx * A_zz - A_xz^2        C_xz = A_xy * A_yz - A_xz * A_yy
   C_zz = A_xx * A_yy - A_xy^2        C_yz = A_xy * A_xz - A_xx * A_yz

   sigma2 = C_xx + C_yy + C_zz        signed, |sigma2| < 2^33
   E      = 2 * tr + 8                rounding bound of sigma2, see below
   M0     = NORM(C)

Each ``C`` entry fits 33 bits signed. ``NORM`` brings a symmetric matrix to
16-bit entries with one shift for all six::

   K     = OR over the six entries of mag(entry)
   t     = max(0, bitlen(K) - 15)
   NORM  = every entry >>> t          each in [-2^15, 2^15)

Step 3, three squarings
-----------------------

``M1 = NORM(M0^2)``, ``M2 = NORM(M1^2)`` and ``M3 = NORM(M2^2)``, so ``M3``
is ``C^8`` up to a positive scale. The square of a symmetric ``m`` is
computed exactly with twelve products::

   P_xx = m_xy^2 + m_xz^2 + m_xx^2
   P_yy = m_xy^2 + m_yz^2 + m_yy^2
   P_zz = m_xz^2 + m_yz^2 + m_zz^2
   P_xy = m_xy * (m_xx + m_yy) + m_xz * m_yz
   P_xz = m_xz * (m_xx + m_zz) + m_xy * m_yz
   P_yz = m_yz * (m_yy + m_zz) + m_xy * m_xz

The sums ``m_xx + m_yy`` are 17 bits signed and every ``P`` fits 34 bits
signed. The eigenvalues of ``C`` are ``lambda_mid lambda_max``,
``lambda_min lambda_max`` and ``lambda_min lambda_mid`` of ``A``, so the
iteration converges to the eigenvector of ``lambda_min`` at the rate
``(lambda_min / lambda_mid)^8``.

Step 4, eigenvector
-------------------

``v`` is the column ``j`` of ``M3`` with the largest diagonal entry, by
signed compare. Ties go to the lower axis: ``j = x`` when
``m_xx >= m_yy`` and ``m_xx >= m_zz``, else ``j = y`` when ``m_yy >= m_zz``,
else ``j = z``::

   v = (m_xj, m_yj, m_zj)             each in [-2^15, 2^15)
   w = v_x^2 + v_y^2 + v_z^2          unsigned, < 2^32

The sign of ``v`` is that of the column, so ``v_j`` is the diagonal entry and
is not negative. When ``w = 0`` the normal is ``(0, 0, 0)`` and the point
fails the planarity gate.

Step 5, normal
--------------

For ``w > 0`` the reciprocal square root comes from a 96-entry table and one
Newton step. ``w`` is shifted left by an even amount into [2^30, 2^32)::

   e    = bitlen(w)                   1 to 32
   r    = (32 - e) >> 1               0 to 15
   xn   = w << (2 * r)                32 bits, xn[31:30] != 0
   idx  = xn >> 25                    32 to 127
   y0   = isqrt(floor(2^36 / (2 * idx + 1)))
   t1   = y0 * y0
   t2   = (xn >> 16) * (t1 >> 14)
   t3   = 3 * 2^30 - t2
   y1   = (y0 * (t3 >> 16)) >> 15

``isqrt`` is the integer square root (the floor of the real root). ``y0``
lies between 16,416 and 32,514, and ``y1`` is ``2^14 / sqrt(xn / 2^32)``
within -0.013% and +0.004%, so ``y1 <= 2^15``. Each component of the
normal is rounded half up and saturated::

   p_i  = v_i * y1                    signed, |p_i| < 2^30
   h    = 14 - r
   u_i  = sat16((p_i + (2^h if h >= 0 else 0)) >>> (h + 1))

``sat16`` clamps to [-32,768, 32,767], so a component of +1.0 is sent as
0x7FFF (just below 1.0). Everything after this step uses the saturated
normal ``u``, never ``v``.

Step 6, smallest eigenvalue and distance
----------------------------------------

The smallest eigenvalue is the Rayleigh quotient of ``A`` at ``u``. Because
``u`` is a unit vector in Q1.15 no division is needed::

   g_i  = A_ix * u_x + A_iy * u_y + A_iz * u_z       signed 34 bits
   k_i  = g_i >>> 15                                 signed 18 bits
   Lr   = (u_x * k_x + u_y * k_y + u_z * k_z) >>> 15
   L    = min(max(Lr, 0), tr)                        unsigned 15 bits
   q    = L * (tr - L)                               unsigned, < 2^28
   R    = sigma2 - q                                 signed 35 bits

The distance is the point's offset from the mean along the normal, in offset
units with 8 fraction bits, rounded half away from zero::

   D    = u_x * c_x + u_y * c_y + u_z * c_z          signed 36 bits
   N    = (|D| + 64 * n) >> 7
   Q    = floor(N / n)                               unsigned 18 bits
   dist = Q if D >= 0 else -Q                        signed 24 bits

``Q`` is at most 113,075 (441.7 offsets, the diagonal of the voxel), so the
24-bit field never saturates. For ``n = 0`` the value of ``Q`` is not
defined, and such a point never passes the planarity gate.

Step 7, gates and record
------------------------

The gates are taken in order, and a point that fails one is counted at that
gate only:

#. Count: ``n >= min_points``.
#. Planarity: ``w > 0``, ``R > E`` and ``4096 * q <= g_plane * R``, with
   ``g_plane`` the register value (Q4.12).
#. Distance: ``Q <= g_dist``.

A point that passes all three sends the record:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [95:92]
     - 0 (kind residual)
   * - [91:72]
     - point tag
   * - [71:48]
     - ``dist``
   * - [47:32], [31:16], [15:0]
     - ``u_x``, ``u_y``, ``u_z``

Degenerate voxels
=================

A line, a single repeated offset and a voxel with fewer than three distinct
offsets have a true ``sigma2`` of zero (``lambda_mid = lambda_min = 0``).
The gate must fail them whatever the rounding in step 1 does to ``A``.

Truncation in step 1 takes ``0 <= a_ij / 2^s - A_ij < 1`` from every entry.
Writing ``e_ij`` for that error, a diagonal minor changes by::

   C_xx - c_xx = -a_yy e_zz - a_zz e_yy + e_yy e_zz + 2 a_yz e_yz - e_yz^2

where ``c_xx`` is the exact minor of ``a / 2^s``. The terms that can raise
it are below ``1 + 2 |a_yz| <= 1 + a_yy + a_zz``. Summed over the three
minors, the computed ``sigma2`` exceeds the exact one by less than
``3 + 2 T / 2^s``, and ``T / 2^s < tr + 3``. For any voxel whose exact
``sigma2`` is zero the computed value is therefore at most ``2 tr + 8 = E``.
Because ``q >= 0``, ``R > E`` fails every such voxel, and for
``A = 0`` (``tr = 0``, ``E = 8``) as well. The bound costs little on a real
plane, where ``sigma2`` is near ``tr^2 / 4``: a voxel is refused only when
``lambda_mid lambda_max`` is below about ``2^-13`` of ``tr^2``.

Without the bound, the case of 500 points at (0, 0, 0) and 500 at
(254, 252, 0) passes. Here ``T = 32,005,000,000``, ``s = 20``, and
``A_xx = 15,381``, ``A_yy = 15,140``, ``A_xy = 15,260``. The exact minor
``C_zz`` is zero but the computed one is 740, ``v`` is the z axis and
``L = 0``, so the old gate passed with a meaningless normal. With the bound,
``R = 740`` against ``E = 61,050`` and the point fails at planarity.

Two more rules close the remaining holes. A zero ``w`` (for example when
``C`` is zero) fails the gate directly, and a normal component of +1.0 is
saturated before the distance is computed, so the sign of the distance
always agrees with the normal in the record.

Worked cases
============

These cases are computed by the lane's own model and are run as directed
cases by the testbench. Offsets are (x, y, z) and every case has
``min_points = 3``, ``g_plane = 0x0100`` (1/16) and ``g_dist = 0x000800``
(8 offsets).

.. list-table::
   :header-rows: 1
   :widths: 30 8 12 14 8 22 8 10

   * - Points
     - n
     - sigma2
     - E
     - L
     - u
     - dist
     - Outcome
   * - plane z = 100, 8 x 8 grid of step 32; point (128, 128, 110)
     - 64
     - 115,605,504
     - 43,016
     - 0
     - (0, 0, 32766)
     - 2,560
     - distance
   * - tilted plane z = (x + y) / 2 + 20 (floor), same grid; point (100, 60, 104)
     - 64
     - 173,408,256
     - 53,768
     - 0
     - (-13378, -13378, 26752)
     - 837
     - record
   * - line (10i, 100, 100), i = 0 to 9
     - 10
     - 0
     - 41,258
     - 0
     - (0, 0, 0)
     - none
     - planarity
   * - five times (7, 9, 11)
     - 5
     - 0
     - 8
     - 0
     - (0, 0, 0)
     - none
     - planarity
   * - 500 times (0, 0, 0) and 500 times (254, 252, 0)
     - 1000
     - 740
     - 61,050
     - 0
     - (0, 0, 32767)
     - none
     - planarity
   * - line (i, i, i) for i = 0 to 1,022 (offsets i mod 256)
     - 1023
     - 0
     - 65,288
     - 0
     - (0, 0, 0)
     - none
     - planarity
   * - ramp x + z = 256, x = 1 to 241 step 16, y = 100 and 140; point (128, 120, 132)
     - 32
     - 17,408,000
     - 45,128
     - 0
     - (23171, 0, 23171)
     - 724
     - record
   * - plane x = 200, 4 x 4 grid of step 64; point (203, 10, 10)
     - 16
     - 104,857,600
     - 40,968
     - 0
     - (32767, 0, 0)
     - 768
     - record

Stages
======

A point enters at cycle 0, the cycle after ``start``. The lane runs on a
phase counter of eight steps, and every register is written at a fixed
cycle of the point's schedule, so a register is never rewritten before the
point that owns it has used it. Each stage decodes its slot one cycle ahead
into a registered one-hot word, so an operand select is a multiplexer
between registers. A product takes three cycles from its select to its
consumer:

#. the selected operands are registered at the multiplier,
#. the Booth radix-4 rows are compressed to a sum word and a carry word,
   which are registered,
#. the consumer compresses the two words with its own operands and resolves
   the result in one prefix adder (``pae_lane_add``).

The adder is a Brent-Kung tree, which needs about 15% fewer cells than a
Han-Carlson tree but four more levels at 34 bits. The three-product sum of
the gate stage and the two rounding adders of the normal stage keep the
Han-Carlson tree because they are the longest cones of the lane.

Each group of registers that loads in one slot sits behind its own
``pae_clock_gate``, enabled by the registered slot bit, so no flip-flop
needs a load multiplexer. Groups of fewer than eight flip-flops (the shift
of the adjugate stage) keep a load enable instead, because a gate costs
more than their multiplexers. A multiplier is as wide as its operands can
be, and the narrower operand is the Booth-coded one.

.. list-table::
   :header-rows: 1
   :widths: 16 22 10 14 10 12

   * - Stage
     - Multipliers
     - Products
     - Cycles
     - First phase
     - Cells
   * - covariance
     - 27 x 11, 19 x 19, 11 x 9
     - 15
     - 0 to 8
     - 0
     - 6,872
   * - adjugate
     - 2 of 16 x 16
     - 12
     - 9 to 18
     - 1
     - 5,263
   * - squaring (three)
     - 17 x 16 and 16 x 16 each
     - 12 each
     - 19 to 28, 29 to 38, 39 to 48
     - 3, 5, 7
     - 3 x 6,803
   * - normal
     - 17 x 16, 17 x 17
     - 9
     - 49 to 73
     - 1
     - 5,885
   * - gates
     - 3 of 19 x 17
     - 18
     - 74 to 98
     - 2
     - 8,123
   * - carried data, control, record
     - none
     - none
     - 0 to 98
     -
     - about 2,820

A multiplier is written as the width of its row operand by the width of its
Booth-coded operand.

A stage loads its output register in the last cycle of its row, and the
next stage selects its first operands in the cycle after. A point finishes
in cycle 98 (phase 2 of beat 12). A passing point is written into the record
buffer at the end of that cycle and the events pulse in cycle 99, so the
latency from ``start`` to ``rec_valid`` is 100 cycles.

The normal and gate stages keep a point for 25 cycles, so each of their
multipliers serves up to four points. The slots are chosen so that no two
points use one multiplier in the same slot:

.. list-table::
   :header-rows: 1
   :widths: 12 10 40

   * - Stage
     - Multiplier
     - Operand select, in cycles from the first cycle of the stage
   * - normal
     - m1
     - column squares in 1, 2, 3, scaling of z in 20
   * - normal
     - m2
     - Newton step in 9, 12, 15, scaling of x and y in 18, 19
   * - gates
     - m0, m1, m2
     - ``A u`` in 0, 1, 2, ``u . c`` in 3, ``u . (A u)`` in 5
   * - gates
     - m0
     - ``L (tr - L)`` in 12
   * - gates
     - m1, m2
     - ``g_plane R`` in 20

The carried data travel in chains of registers that all load in phase 7,
once per eight cycles. Each chain sits behind one ``pae_clock_gate``.

.. list-table::
   :header-rows: 1
   :widths: 18 10 10 30

   * - Data
     - Bits
     - Depth
     - Used in cycle
   * - tag, count
     - 30
     - 10, then 2
     - 80 (count), 98 (record)
   * - ``c``
     - 57
     - 9
     - 77
   * - ``A``
     - 96
     - 8
     - 74 to 76, and ``tr`` is formed from it in 74
   * - ``sigma2``
     - 35
     - 10
     - 89
   * - normal
     - 48
     - 3
     - 98

The cell counts come from a synthesis of each stage alone with the same
script as the whole lane (below). The whole lane synthesises to 49,373
cells, of which 6,890 are flip-flops and 61 are clock gates.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12

   * - Version
     - Cells
     - Flip-flops
     - Worst arrival (ps)
   * - retimed stages, load multiplexers
     - 55,885
     - 6,897
     - 675
   * - clock gate per slot group
     - 51,435
     - 6,897
     - 626
   * - multipliers narrowed to their operands
     - 50,390
     - 6,890
     - 648
   * - Brent-Kung adders off the longest cones
     - 49,373
     - 6,890
     - 663

Sixteen multipliers remain. Every multiplier is busy in six of its eight
slots, except the 11 x 9 one of the covariance stage and the two of the
normal stage (four and five slots), whose nine products cannot share one.
The multipliers with their operand and carry-save registers, the prefix
adders and the carried data set the size. A lane therefore stays about
three times the budget of 15,000 to 18,000 cells and the slice is built
with one lane.

Timing
======

We measure the lane alone. Yosys reads it with ``read_slang`` and runs
``synth -flatten`` with the Han-Carlson adder mapping of the project flow,
then ``dfflibmap`` and ``abc -D 750`` on the ASAP7 SS LVT and RVT
libraries. OpenROAD reads the netlist with the SS libraries, sets a
937.5 ps clock with 28 ps of uncertainty, limits fan-out to 16 with
``repair_design`` and reports the worst paths. There is no placement and no
wire load. Every register-to-register path must arrive within 700 ps so
that placement keeps a margin.

Technology mapping for area turns any wide adder into a ripple carry of
about 20 ps a bit, whatever the delay target given to ABC. A 34-bit sum
between two registers then arrives at about 750 ps. The prefix levels of ``pae_lane_add`` are
therefore kept as nets, which holds a 34-bit add near 300 ps.

The worst arrival is 663 ps, with 208 ps of slack at 937.5 ps. The worst
paths, by end register:

.. list-table::
   :header-rows: 1
   :widths: 34 30 10

   * - Start
     - End
     - Slack (ps)
   * - ``u_cov.u_ma.sum``
     - ``u_cov.cov``
     - 208
   * - ``u_adj.u_m1.sum``
     - ``u_adj.minor``
     - 220
   * - normal stage
     - ``length2``
     - 227
   * - ``u_gate.u_m0.carry``
     - ``u_gate.numerator``, ``u_gate.lambda_raw``
     - 231
   * - ``u_gate.u_m2.sum``
     - ``u_gate.image``
     - 233

Flow control
============

``free`` is asserted in phase 7 of the lane's counter, and a job taken then
starts its schedule in the next cycle. An idle lane parks its counter at
phase 7, so it takes a job in the first cycle that one is offered.

A passing point is written into a record buffer of two slots, which are
written and read in turn. ``rec_valid`` is asserted while a slot is full and
``rec_data`` shows the older record. When a point would finish while both
slots are full, the lane pauses: its clock gate stays closed and every stage
holds its state until a slot is taken, and ``free`` stays low meanwhile. The
pause is a register set one cycle ahead from ``rec_ready``, so ``rec_ready``
reaches only the buffer pointers and that register, never a clock gate
enable. With ``rec_ready`` high the lane sends one record every eight cycles
and never pauses, so ``LANES`` lanes give a record every ``8 / LANES``
cycles on average.

Lane queue
==========

The lane queue holds up to eight jobs (``LANE_QUEUE_DEPTH``) in a plain
register array, one clock gate per entry, with read and write pointers.
Fold keeps a credit per free entry, so the queue never receives a job while
full. An assertion checks this.

In each cycle the queue starts at most one lane: the first free lane at or
after the one following the lane it started last. The head job is on the
shared ``lane_job`` bus in the same cycle as ``lane_start``, and ``job_pop``
pulses in that cycle, which returns one credit to fold. A lane that becomes
free is started in the same cycle when the queue holds a job. A job pushed
into an empty queue is written at the clock edge and can start a lane in the
next cycle.

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``job_valid``, ``job``
     - in
     - 1, 264
     - push from fold
   * - ``job_pop``
     - out
     - 1
     - one entry left the queue
   * - ``lane_free``
     - in
     - ``LANES``
     - the lanes that can take a job
   * - ``lane_start``
     - out
     - ``LANES``
     - at most one bit set
   * - ``lane_job``
     - out
     - 264
     - head entry, shared by every lane
   * - ``busy``
     - out
     - 1
     - the queue is not empty
