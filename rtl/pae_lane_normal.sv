// Lane normal stage: eigenvector column, reciprocal square root and Q1.15 normal.
module pae_lane_normal #(
  parameter logic [2:0] START = 3'd4       // phase of the first slot
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic [2:0]       phase,
  input  logic [5:0][15:0] m_in,             // C^8 up to scale: xx, yy, zz, xy, xz, yz
  output logic [2:0][15:0] normal_out,
  output logic             zero_out           // the column was zero
);

  // Slots run over 19 cycles, so each slot is the step number modulo 8 and
  // the late steps are told apart by their own slot value.
  logic [2:0] slot;

  assign slot = phase - START;

  logic signed [15:0] mxx;
  logic signed [15:0] myy;
  logic signed [15:0] mzz;
  logic signed [15:0] mxy;
  logic signed [15:0] mxz;
  logic signed [15:0] myz;

  assign mxx = m_in[0];
  assign myy = m_in[1];
  assign mzz = m_in[2];
  assign mxy = m_in[3];
  assign mxz = m_in[4];
  assign myz = m_in[5];

  // COLUMN SELECT
  logic [2:0][15:0] column;
  logic [2:0][15:0] vector;
  logic [2:0][15:0] vector_late;

  always_comb begin
    if (mxx >= myy && mxx >= mzz) begin
      column = {mxz, mxy, mxx};
    end else if (myy >= mzz) begin
      column = {myz, myy, mxy};
    end else begin
      column = {mzz, myz, mxz};
    end
  end

  always_ff @(posedge clk) begin
    if (slot == 3'd0) begin
      vector <= column;
      vector_late <= vector;
    end
  end

  // MULTIPLIERS
  logic signed [16:0] m1_a;
  logic signed [16:0] m1_b;
  logic signed [16:0] m2_a;
  logic signed [16:0] m2_b;
  logic signed [33:0] m1_p;
  logic signed [33:0] m2_p;
  logic [31:0]        xn;
  logic [15:0]        seed;
  logic [15:0]        t1_high;
  logic [31:0]        t3;
  logic [15:0]        y1;

  // Slots 1 to 3 square the column, slots 6, 7 and 0 (steps 14 to 16) scale it.
  always_comb begin
    m1_a = $signed(vector[0]);
    m1_b = $signed(vector[0]);
    case (slot)
      3'd2: begin
        m1_a = $signed(vector[1]);
        m1_b = $signed(vector[1]);
      end
      3'd3: begin
        m1_a = $signed(vector[2]);
        m1_b = $signed(vector[2]);
      end
      3'd6: begin
        m1_a = $signed(vector_late[0]);
        m1_b = $signed({1'b0, y1});
      end
      3'd7: begin
        m1_a = $signed(vector_late[1]);
        m1_b = $signed({1'b0, y1});
      end
      3'd0: begin
        m1_a = $signed(vector_late[2]);
        m1_b = $signed({1'b0, y1});
      end
      default: begin
      end
    endcase
  end

  // Steps 8, 10 and 12 are the Newton step, on slots 0, 2 and 4.
  always_comb begin
    m2_a = $signed({1'b0, seed});
    m2_b = $signed({1'b0, t3[31:16]});
    case (slot)
      3'd0: begin
        m2_b = $signed({1'b0, seed});
      end
      3'd2: begin
        m2_a = $signed({1'b0, xn[31:16]});
        m2_b = $signed({1'b0, t1_high});
      end
      default: begin
      end
    endcase
  end

  pae_lane_mul #(.AW(17), .BW(17), .LW(9)) u_m1 (
    .clk     (clk),
    .a       (m1_a),
    .b       (m1_b),
    .product (m1_p)
  );

  pae_lane_mul #(.AW(17), .BW(17), .LW(9)) u_m2 (
    .clk     (clk),
    .a       (m2_a),
    .b       (m2_b),
    .product (m2_p)
  );

  // LENGTH SQUARED
  logic [31:0] length2;
  logic [3:0]  half_shift;
  logic [3:0]  half_shift_late;
  logic        zero_early;
  logic        zero_late;

  always_ff @(posedge clk) begin
    case (slot)
      3'd2: length2 <= 32'(m1_p);
      3'd3: length2 <= length2 + 32'(m1_p);
      3'd4: length2 <= length2 + 32'(m1_p);
      default: begin
      end
    endcase
    if (slot == 3'd5) begin
      half_shift <= 4'((32 - bit_length(length2)) >> 1);
      zero_early <= (length2 == '0);
      half_shift_late <= half_shift;
      zero_late <= zero_early;
    end
  end

  // RECIPROCAL SQUARE ROOT
  localparam logic [96*16-1:0] SEED_TABLE = seed_table();

  logic [6:0] seed_index;

  assign seed_index = xn[31:25];

  always_ff @(posedge clk) begin
    if (slot == 3'd6) begin
      xn <= length2 << {half_shift, 1'b0};
    end
    if (slot == 3'd7) begin
      seed <= (seed_index >= 7'd32) ? SEED_TABLE[(seed_index - 7'd32) * 16 +: 16] : 16'd0;
    end
    if (slot == 3'd1) begin
      t1_high <= m2_p[29:14];
    end
    if (slot == 3'd3) begin
      t3 <= 32'(34'sd3221225472 - m2_p);
    end
    if (slot == 3'd5) begin
      y1 <= m2_p[30:15];
    end
  end

  // ROUND AND SATURATE
  logic signed [31:0] rounding;
  logic signed [31:0] scaled [3];
  logic [3:0]         down;
  logic [2:0][15:0]   normal;

  assign rounding = (half_shift_late == 4'd15) ? 32'sd0 : (32'sd1 <<< (4'd14 - half_shift_late));
  assign down = 4'd15 - half_shift_late;

  always_ff @(posedge clk) begin
    case (slot)
      3'd7: scaled[0] <= 32'(m1_p) + rounding;
      3'd0: scaled[1] <= 32'(m1_p) + rounding;
      3'd1: scaled[2] <= 32'(m1_p) + rounding;
      default: begin
      end
    endcase
    case (slot)
      3'd0: normal[0] <= saturate(scaled[0] >>> down);
      3'd1: normal[1] <= saturate(scaled[1] >>> down);
      3'd2: normal[2] <= saturate(scaled[2] >>> down);
      default: begin
      end
    endcase
  end

  // OUTPUT
  logic out_clk;

  pae_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (slot == 3'd3),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    normal_out <= normal;
    zero_out <= zero_late;
  end

  function automatic logic [15:0] saturate(input logic signed [31:0] value);
    if (value > 32'sd32767) begin
      return 16'h7FFF;
    end
    if (value < -32'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  function automatic int bit_length(input logic [31:0] value);
    int length;
    length = 0;
    for (int i = 0; i < 32; i++) begin
      if (value[i]) begin
        length = i + 1;
      end
    end
    return length;
  endfunction

  // Entry idx - 32 holds isqrt(floor(2^36 / (2 idx + 1))) for idx 32 to 127.
  function automatic logic [96*16-1:0] seed_table();
    logic [96*16-1:0] table_bits;
    longint           target;
    longint           root;
    longint           trial;
    for (int idx = 32; idx < 128; idx++) begin
      target = (64'd1 << 36) / longint'(2 * idx + 1);
      root = 0;
      for (int b = 15; b >= 0; b--) begin
        trial = root | (64'd1 << b);
        if (trial * trial <= target) begin
          root = trial;
        end
      end
      table_bits[(idx - 32) * 16 +: 16] = 16'(root);
    end
    return table_bits;
  endfunction

endmodule
