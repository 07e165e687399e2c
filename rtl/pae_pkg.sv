// Shared widths, entry layout and register addresses of the plane-association slice.
package pae_pkg;

  // PACKETS AND RECORDS
  localparam int PACKET_W = 96;
  localparam int COORD_W = 24;
  localparam int PTAG_W = 20;                     // point tag carried to the record

  localparam logic [1:0] KIND_POINT = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_READ = 2'd2;
  localparam logic [1:0] KIND_RESERVED = 2'd3;

  localparam logic [1:0] KIND_RESIDUAL = 2'd0;
  localparam logic [1:0] KIND_RESPONSE = 2'd1;

  // MAP GEOMETRY
  localparam int BANKS = 8;
  localparam int BANK_W = 3;
  localparam int INDEX_W = 8;
  localparam int SLICE_W = 3;
  localparam int VTAG_W = 20;                     // voxel tag stored in the entry
  localparam int ENTRY_W = 256;

  // ENTRY FIELDS
  localparam int OFFSET_W = 8;
  localparam int PROD_W = 16;                     // product of two offsets
  localparam int STAMP_W = 15;
  localparam int COUNT_W = 10;
  localparam int S1_W = 18;
  localparam int S2_W = 26;
  localparam logic [COUNT_W-1:0] COUNT_MAX = 10'd1023;

  typedef struct packed {
    logic              valid;
    logic [VTAG_W-1:0] tag;
    logic [STAMP_W-1:0] stamp;
    logic [COUNT_W-1:0] count;
    logic [S1_W-1:0]   s1x;
    logic [S1_W-1:0]   s1y;
    logic [S1_W-1:0]   s1z;
    logic [S2_W-1:0]   sxx;
    logic [S2_W-1:0]   syy;
    logic [S2_W-1:0]   szz;
    logic [S2_W-1:0]   sxy;
    logic [S2_W-1:0]   sxz;
    logic [S2_W-1:0]   syz;
  } entry_t;

  // POINT AFTER HASH
  typedef struct packed {
    logic               fold;
    logic               associate;
    logic [PTAG_W-1:0]  point_tag;
    logic [BANK_W-1:0]  bank;
    logic [INDEX_W-1:0] index;
    logic [VTAG_W-1:0]  vtag;
    logic [OFFSET_W-1:0] ox;
    logic [OFFSET_W-1:0] oy;
    logic [OFFSET_W-1:0] oz;
    logic [PROD_W-1:0]  pxx;
    logic [PROD_W-1:0]  pyy;
    logic [PROD_W-1:0]  pzz;
    logic [PROD_W-1:0]  pxy;
    logic [PROD_W-1:0]  pxz;
    logic [PROD_W-1:0]  pyz;
  } hashed_point_t;

  // LANE JOB
  typedef struct packed {
    logic [PTAG_W-1:0]  point_tag;
    logic [OFFSET_W-1:0] ox;
    logic [OFFSET_W-1:0] oy;
    logic [OFFSET_W-1:0] oz;
    logic [COUNT_W-1:0] count;
    logic [S1_W-1:0]    s1x;
    logic [S1_W-1:0]    s1y;
    logic [S1_W-1:0]    s1z;
    logic [S2_W-1:0]    sxx;
    logic [S2_W-1:0]    syy;
    logic [S2_W-1:0]    szz;
    logic [S2_W-1:0]    sxy;
    logic [S2_W-1:0]    sxz;
    logic [S2_W-1:0]    syz;
  } lane_job_t;

  localparam int LANE_QUEUE_DEPTH = 8;

  // REGISTER MAP
  localparam logic [7:0] REG_VOXEL_SHIFT = 8'h00;
  localparam logic [7:0] REG_SLICE_ID = 8'h01;
  localparam logic [7:0] REG_MIN_POINTS = 8'h02;
  localparam logic [7:0] REG_PLANE_GATE = 8'h03;
  localparam logic [7:0] REG_DIST_GATE = 8'h04;
  localparam logic [7:0] REG_AGE_LIMIT = 8'h05;
  localparam logic [7:0] REG_REPLACE_THRESHOLD = 8'h06;   // reads 0 in the base design
  localparam logic [7:0] REG_COMMAND = 8'h08;
  localparam logic [7:0] REG_EPOCH = 8'h09;
  localparam logic [7:0] REG_IDENT = 8'h0A;
  localparam logic [7:0] REG_POINTS_IN = 8'h10;
  localparam logic [7:0] REG_SLICE_DROPS = 8'h11;
  localparam logic [7:0] REG_RESERVED_DROPS = 8'h12;
  localparam logic [7:0] REG_ISSUE_WAIT = 8'h13;
  localparam logic [7:0] REG_ISSUED = 8'h14;
  localparam logic [7:0] REG_REPLACED = 8'h15;
  localparam logic [7:0] REG_MISS_DROPS = 8'h16;          // reads 0 in the base design
  localparam logic [7:0] REG_COUNT_FAILS = 8'h17;
  localparam logic [7:0] REG_PLANE_FAILS = 8'h18;
  localparam logic [7:0] REG_DIST_FAILS = 8'h19;
  localparam logic [7:0] REG_RECORDS = 8'h1A;

endpackage
