Hash
====

The hash unit turns a point packet into a map address, a voxel tag and the
in-voxel moments that fold adds to the entry. It reads the voxel shift ``k``
and the slice ID from the registers. Both change only while the unit is
empty, because every configuration write is a barrier.

Keys and offsets
----------------

Coordinates are signed 24-bit integers. On each axis we shift the coordinate
arithmetically right by ``k - 8`` and split the result ``t``:

* the offset is ``t[7:0]``, which equals ``coord[k-1:k-8]`` as an unsigned
  8-bit value
* the voxel key is ``t[23:8]``, which equals ``coord >>> k`` taken as a 16-bit
  two's complement pattern

With ``k`` between 8 and 16 the key ``coord >>> k`` lies in
[-32,768, 32,767], so the 16-bit key holds it without loss. The key is used as
an unsigned 16-bit pattern in the multiply below (``-1`` is ``0xFFFF``).

Hash function
-------------

Each key is multiplied by an odd constant, the three products are truncated
to 34 bits and combined by XOR::

   h = (kx * CX  XOR  ky * CY  XOR  kz * CZ) mod 2^34

The constants are written in canonical signed digits, so each multiplier is
three shifted adds or subtracts of the key, and digits at or above bit 18
need only a narrow adder.

.. list-table::
   :header-rows: 1

   * - Axis
     - Constant (mod 2^34)
     - Signed digits
   * - x
     - ``CX = 0x2_2100_0001``
     - 2^33 + 2^29 + 2^24 + 1
   * - y
     - ``CY = 0x3_BFF7_0001``
     - -2^30 - 2^19 - 2^16 + 1
   * - z
     - ``CZ = 0x3_0400_1001``
     - -2^32 + 2^26 + 2^12 + 1

The high bits of a product mix every key bit, so they carry the set.

.. list-table::
   :header-rows: 1

   * - Field
     - Hash bits
     - Width
   * - slice
     - ``h[33:31]``
     - 3
   * - bank
     - ``h[30:28]``
     - 3
   * - index
     - ``h[27:20]``
     - 8
   * - tag
     - ``h[19:0]``
     - 20

A point whose slice field differs from ``SLICE_ID`` is dropped in the hash
unit and pulses ``evt_slice_drop`` once. It never reaches fold or the lanes.

Two voxels that are neighbours along one axis always differ in slice or bank.
A step of one key adds the constant to that product, which adds 34 or 35 (x),
59 or 60 (y) and 48 or 49 (z) to ``h[33:28]`` modulo 64, and never 0. A
constant that is odd is invertible modulo 2^34, so voxels that differ on one
axis only never share a hash. Over the cube of keys from -48 to 47 on every
axis no two voxels share a hash, and a ground plane of 256 by 256 voxels (x
and y keys -128 to 127, z key 0) puts at most 9 voxels in one set.

Aliasing
--------

The map holds 48 bits of key in 34 bits of hash, so different voxels can share
slice, bank, index and tag. Fold then treats them as one voxel and adds their
points to one entry. For example, with ``k = 8`` the voxels with keys
(0x21E6, 0x47C4, 0x7CDE) and (0x6B4A, 0x7C54, 0x0DE2) both hash to
``0x3_A3D2_3AFC`` (slice 7, bank 2, index 0x3D, tag 0x23AFC). The
coordinates (0x21E600, 0x47C400, 0x7CDE00) and (0x6B4A00, 0x7C5400,
0x0DE200) therefore land in one entry. The distance between aliased voxels
is large compared with a lidar scan of one voxel size, so we accept it.

Moments
-------

The unit also forms the six products of the offsets that fold adds to the
second moments. Each is an unsigned 8 by 8 multiply with a 16-bit result:
``xx = ox*ox``, ``yy = oy*oy``, ``zz = oz*oz``, ``xy = ox*oy``,
``xz = ox*oz`` and ``yz = oy*oz``.

Examples
--------

Coordinates are given as 24-bit hexadecimal patterns. Products are listed in
the order xx, yy, zz, xy, xz, yz.

.. list-table::
   :header-rows: 1

   * - x, y, z
     - k
     - keys
     - h
     - slice, bank, index, tag
     - offsets
     - products
   * - 0x001234, 0xFFFA99, 0x0000A0
     - 10
     - 0x0004, 0xFFFE, 0x0000
     - 0x3_0412_FFFA
     - 6, 0, 0x41, 0x2FFFA
     - 0x8D, 0xA6, 0x28
     - 0x4DA9, 0x6BA4, 0x0640, 0x5B6E, 0x1608, 0x19F0
   * - 0xFFFFFF, 0xFFFFFF, 0xFFFFFF
     - 8
     - 0xFFFF, 0xFFFF, 0xFFFF
     - 0x3_9309_EFFF
     - 7, 1, 0x30, 0x9EFFF
     - 0xFF, 0xFF, 0xFF
     - 0xFE01 for all six
   * - 0x7FFFFF, 0x800000, 0x012345
     - 16
     - 0x007F, 0xFF80, 0x0001
     - 0x2_5F80_EFFE
     - 4, 5, 0xF8, 0x0EFFE
     - 0xFF, 0x00, 0x23
     - 0xFE01, 0x0000, 0x04C9, 0x0000, 0x22DD, 0x0000
   * - 0x00ABCD, 0x001234, 0xFFFFB0
     - 12
     - 0x000A, 0x0001, 0xFFFF
     - 0x3_F9F7_EFF4
     - 7, 7, 0x9F, 0x7EFF4
     - 0xBC, 0x23, 0xFB
     - 0x8A10, 0x04C9, 0xF619, 0x19B4, 0xB854, 0x2251

Pipeline
--------

The unit has two register stages with valid and ready:

* the shift stage registers the three shifted coordinates, the point tag and
  the fold and associate bits
* the hash stage registers the hashed point (``pae_pkg::hashed_point_t``)
  together with a drop flag, set when the slice field differs from
  ``SLICE_ID``

A point can be taken every cycle while ``hashed_ready`` is high. When it is
low both stages hold and ``point_ready`` falls once the shift stage is full.
A dropped point leaves the hash stage in the cycle after it enters, whatever
``hashed_ready`` is, and ``evt_slice_drop`` is high in that cycle. ``busy`` is
high while either stage holds a point, kept or dropped.
