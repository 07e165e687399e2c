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

  // A point stays 25 cycles in this stage, so a slot serves up to four points
  // at once. Every register is read before the point eight cycles behind
  // overwrites it.
  logic [7:0] hot;

  always_ff @(posedge clk) begin
    hot <= 8'd1 << (phase + 3'd1 - START);
  end

  // SLOT CLOCK GATES
  // Nothing loads in slot 2 alone. The length sum loads in slots 3 to 5.
  logic [7:0] slot_clk;
  logic       length_clk;

  for (genvar s = 0; s < 8; s++) begin : g_slot_gate
    if (s != 2) begin : g_used
      pae_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (hot[s]),
        .test_enable (scan_en),
        .gated_clk   (slot_clk[s])
      );
    end
  end

  pae_clock_gate u_length_gate (
    .clk         (clk),
    .enable      (hot[3] || hot[4] || hot[5]),
    .test_enable (scan_en),
    .gated_clk   (length_clk)
  );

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
  logic [2:0][15:0] vector_mid;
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

  always_ff @(posedge slot_clk[0]) begin
    vector <= column;
    vector_mid <= vector;
    vector_late <= vector_mid;
  end

  // OPERAND SELECT
  logic signed [15:0] m1_a;
  logic signed [16:0] m1_b;
  logic signed [16:0] m2_a;
  logic signed [16:0] m2_b;
  logic [31:0]        xn;
  logic [15:0]        seed;
  logic [15:0]        t1_high;
  logic [31:0]        t3;
  logic [15:0]        y1;

  // m1 squares the column in slots 1 to 3 and scales its z in slot 4.
  always_comb begin
    m1_a = '0;
    m1_b = '0;
    if (hot[1]) begin
      m1_a = $signed(vector[0]);
      m1_b = $signed(vector[0]);
    end
    if (hot[2]) begin
      m1_a = $signed(vector[1]);
      m1_b = $signed(vector[1]);
    end
    if (hot[3]) begin
      m1_a = $signed(vector[2]);
      m1_b = $signed(vector[2]);
    end
    if (hot[4]) begin
      m1_a = $signed(vector_late[2]);
      m1_b = $signed({1'b0, y1});
    end
  end

  // m2 runs the Newton step in slots 1, 4 and 7 and scales x and y in slots 2 and 3.
  always_comb begin
    m2_a = '0;
    m2_b = '0;
    if (hot[1]) begin
      m2_a = $signed({1'b0, seed});
      m2_b = $signed({1'b0, seed});
    end
    if (hot[2]) begin
      m2_a = $signed(vector_late[0]);
      m2_b = $signed({1'b0, y1});
    end
    if (hot[3]) begin
      m2_a = $signed(vector_late[1]);
      m2_b = $signed({1'b0, y1});
    end
    if (hot[4]) begin
      m2_a = $signed({1'b0, xn[31:16]});
      m2_b = $signed({1'b0, t1_high});
    end
    if (hot[7]) begin
      m2_a = $signed({1'b0, seed});
      m2_b = $signed({1'b0, t3[31:16]});
    end
  end

  // MULTIPLIERS
  logic [33:0]        m1_s;
  logic [33:0]        m1_c;
  logic [33:0]        m2_s;
  logic [33:0]        m2_c;
  logic [30:0]        m2_p;

  pae_lane_mul #(.AW(17), .BW(16), .PW(34)) u_m1 (
    .clk     (clk),
    .a       (m1_b),
    .b       (m1_a),
    .sum     (m1_s),
    .carry   (m1_c)
  );

  pae_lane_mul #(.AW(17), .BW(17)) u_m2 (
    .clk     (clk),
    .a       (m2_a),
    .b       (m2_b),
    .sum     (m2_s),
    .carry   (m2_c)
  );

  // Only bits 30 to 14 of the m2 product are used on their own.
  pae_lane_add #(.W(31)) u_m2_product (
    .x        (m2_s[30:0]),
    .y        (m2_c[30:0]),
    .carry_in (1'b0),
    .sum      (m2_p)
  );

  // LENGTH SQUARED
  logic [31:0] length2;
  logic [3:0]  half_shift;
  logic [3:0]  half_mid;
  logic [3:0]  half_late;
  logic        zero_early;
  logic        zero_mid;
  logic        zero_late;

  logic [31:0] length_s;
  logic [31:0] length_c;

  logic [31:0] length_base;
  logic [31:0] length_next;

  assign length_base = hot[3] ? '0 : length2;
  assign {length_s, length_c} = compress(length_base, m1_s[31:0], m1_c[31:0]);

  pae_lane_add #(.W(32)) u_length (
    .x        (length_s),
    .y        (length_c),
    .carry_in (1'b0),
    .sum      (length_next)
  );

  always_ff @(posedge length_clk) begin
    length2 <= length_next;
  end

  always_ff @(posedge slot_clk[6]) begin
    half_shift <= 4'((32 - bit_length(length2)) >> 1);
    zero_early <= (length2 == '0);
    half_mid <= half_shift;
    zero_mid <= zero_early;
  end

  always_ff @(posedge slot_clk[3]) begin
    half_late <= half_mid;
    zero_late <= zero_mid;
  end

  // RECIPROCAL SQUARE ROOT
  localparam logic [96*16-1:0] SEED_TABLE = seed_table();

  logic [6:0] seed_index;

  assign seed_index = xn[31:25];

  // 3 * 2^30 - m2 is taken as 3 * 2^30 + 2 + ~m2_s + ~m2_c.
  logic [31:0] newton_s;
  logic [31:0] newton_c;

  logic [31:0] newton;

  assign {newton_s, newton_c} = compress(32'hC000_0002, ~m2_s[31:0], ~m2_c[31:0]);

  pae_lane_add #(.W(32)) u_newton (
    .x        (newton_s),
    .y        (newton_c),
    .carry_in (1'b0),
    .sum      (newton)
  );

  always_ff @(posedge slot_clk[7]) begin
    xn <= length2 << {half_shift, 1'b0};
  end

  always_ff @(posedge slot_clk[0]) begin
    seed <= (seed_index >= 7'd32) ? SEED_TABLE[(seed_index - 7'd32) * 16 +: 16] : 16'd0;
  end

  always_ff @(posedge slot_clk[3]) begin
    t1_high <= m2_p[29:14];
  end

  always_ff @(posedge slot_clk[6]) begin
    t3 <= newton;
  end

  always_ff @(posedge slot_clk[1]) begin
    y1 <= m2_p[30:15];
  end

  // ROUND AND SATURATE
  logic signed [31:0] rounding;
  logic [2:0][31:0]   scaled;
  logic [3:0]         down;
  logic [2:0][15:0]   normal;

  assign rounding = (half_late == 4'd15) ? 32'sd0 : (32'sd1 <<< (4'd14 - half_late));
  assign down = 4'd15 - half_late;

  logic [31:0] round_x_s;
  logic [31:0] round_x_c;
  logic [31:0] round_z_s;
  logic [31:0] round_z_c;

  assign {round_x_s, round_x_c} = compress(m2_s[31:0], m2_c[31:0], rounding);
  logic [31:0] round_x;
  logic [31:0] round_z;

  assign {round_z_s, round_z_c} = compress(m1_s[31:0], m1_c[31:0], rounding);

  pae_lane_add #(.W(32), .COMPACT(1'b0)) u_round_x (
    .x        (round_x_s),
    .y        (round_x_c),
    .carry_in (1'b0),
    .sum      (round_x)
  );

  pae_lane_add #(.W(32), .COMPACT(1'b0)) u_round_z (
    .x        (round_z_s),
    .y        (round_z_c),
    .carry_in (1'b0),
    .sum      (round_z)
  );

  always_ff @(posedge slot_clk[4]) begin
    scaled[0] <= round_x;
  end

  always_ff @(posedge slot_clk[5]) begin
    scaled[1] <= round_x;
    normal[0] <= saturate($signed(scaled[0]) >>> down);
  end

  always_ff @(posedge slot_clk[6]) begin
    scaled[2] <= round_z;
    normal[1] <= saturate($signed(scaled[1]) >>> down);
  end

  always_ff @(posedge slot_clk[7]) begin
    normal[2] <= saturate($signed(scaled[2]) >>> down);
  end

  // OUTPUT
  always_ff @(posedge slot_clk[0]) begin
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

  // Three rows in, two out: the sum bits and the carries moved up one place.
  function automatic logic [2*32-1:0] compress(input logic [31:0] x, input logic [31:0] y, input logic [31:0] z);
    return {x ^ y ^ z, ((x & y) | (x & z) | (y & z)) << 1};
  endfunction

endmodule
