// Voxel hash, slice filter and offset products for incoming points.
module pae_hash
  import pae_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  input  logic [4:0]          voxel_shift,
  input  logic [SLICE_W-1:0]  slice_id,

  input  logic                point_valid,
  output logic                point_ready,
  input  logic                point_fold,
  input  logic                point_associate,
  input  logic [PTAG_W-1:0]   point_tag,
  input  logic [COORD_W-1:0]  point_x,
  input  logic [COORD_W-1:0]  point_y,
  input  logic [COORD_W-1:0]  point_z,

  output logic                hashed_valid,
  input  logic                hashed_ready,
  output hashed_point_t       hashed,
  output logic                busy,
  output logic                evt_slice_drop
);

  localparam int KEY_W = 16;
  localparam int HASH_W = 34;

  // SHIFT STAGE
  logic               shift_valid;
  logic               shift_advance;
  logic               shift_fold;
  logic               shift_associate;
  logic [PTAG_W-1:0]  shift_tag;
  logic [COORD_W-1:0] shift_x;                // coord >>> (k - 8)
  logic [COORD_W-1:0] shift_y;
  logic [COORD_W-1:0] shift_z;
  logic [3:0]         shift_amount;

  // HASH STAGE
  logic               hash_valid;
  logic               hash_drop;
  logic               hash_free;

  assign shift_amount = 4'(voxel_shift - 5'd8);

  assign hash_free = !hash_valid || hash_drop || hashed_ready;
  assign shift_advance = shift_valid && hash_free;
  assign point_ready = !shift_valid || hash_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      shift_valid <= 1'b0;
    end else if (point_ready) begin
      shift_valid <= point_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (point_valid && point_ready) begin
      shift_fold <= point_fold;
      shift_associate <= point_associate;
      shift_tag <= point_tag;
      shift_x <= $signed(point_x) >>> shift_amount;
      shift_y <= $signed(point_y) >>> shift_amount;
      shift_z <= $signed(point_z) >>> shift_amount;
    end
  end

  // KEYS AND OFFSETS
  logic [KEY_W-1:0]    key_x;
  logic [KEY_W-1:0]    key_y;
  logic [KEY_W-1:0]    key_z;
  logic [OFFSET_W-1:0] offset_x;
  logic [OFFSET_W-1:0] offset_y;
  logic [OFFSET_W-1:0] offset_z;

  assign key_x = shift_x[COORD_W-1:OFFSET_W];
  assign key_y = shift_y[COORD_W-1:OFFSET_W];
  assign key_z = shift_z[COORD_W-1:OFFSET_W];
  assign offset_x = shift_x[OFFSET_W-1:0];
  assign offset_y = shift_y[OFFSET_W-1:0];
  assign offset_z = shift_z[OFFSET_W-1:0];

  // MULTIPLY-XOR HASH
  // The constants are written as signed digits so that each product is
  // three adds; CX = 2^33 + 2^29 + 2^24 + 1, CY = -2^30 - 2^19 - 2^16 + 1,
  // CZ = -2^32 + 2^26 + 2^12 + 1, all modulo 2^34.
  logic [HASH_W-1:0] wide_x;
  logic [HASH_W-1:0] wide_y;
  logic [HASH_W-1:0] wide_z;
  logic [HASH_W-1:0] product_x;
  logic [HASH_W-1:0] product_y;
  logic [HASH_W-1:0] product_z;
  logic [HASH_W-1:0] hash_value;

  assign wide_x = HASH_W'(key_x);
  assign wide_y = HASH_W'(key_y);
  assign wide_z = HASH_W'(key_z);

  assign product_x = (wide_x << 33) + (wide_x << 29) + (wide_x << 24) + wide_x;
  assign product_y = wide_y - (wide_y << 30) - (wide_y << 19) - (wide_y << 16);
  assign product_z = wide_z - (wide_z << 32) + (wide_z << 26) + (wide_z << 12);

  assign hash_value = product_x ^ product_y ^ product_z;

  // OUTPUT REGISTER
  hashed_point_t next_point;

  always_comb begin
    next_point.fold = shift_fold;
    next_point.associate = shift_associate;
    next_point.point_tag = shift_tag;
    next_point.bank = hash_value[30:28];
    next_point.index = hash_value[27:20];
    next_point.vtag = hash_value[19:0];
    next_point.ox = offset_x;
    next_point.oy = offset_y;
    next_point.oz = offset_z;
    next_point.pxx = offset_x * offset_x;
    next_point.pyy = offset_y * offset_y;
    next_point.pzz = offset_z * offset_z;
    next_point.pxy = offset_x * offset_y;
    next_point.pxz = offset_x * offset_z;
    next_point.pyz = offset_y * offset_z;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hash_valid <= 1'b0;
    end else if (hash_free) begin
      hash_valid <= shift_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (shift_advance) begin
      hashed <= next_point;
      hash_drop <= hash_value[33:31] != slice_id;
    end
  end

  assign hashed_valid = hash_valid && !hash_drop;
  assign evt_slice_drop = hash_valid && hash_drop;
  assign busy = shift_valid || hash_valid;

endmodule
