// Two-stage signed multiplier that leaves its product in carry-save form.
module pae_lane_mul #(
  parameter int AW = 17,
  parameter int BW = 17,
  parameter int PW = AW + BW               // product width, at least AW + BW
) (
  input  logic                 clk,
  input  logic signed [AW-1:0] a,
  input  logic signed [BW-1:0] b,
  output logic [PW-1:0]        sum,
  output logic [PW-1:0]        carry
);
  localparam int DIGITS = (BW + 1) / 2;
  localparam int ROWS = DIGITS + 2;
  localparam int LEVELS = tree_levels(ROWS);
  localparam logic [PW-1:0] OFFSET = sign_offset();

  // OPERAND REGISTERS
  logic signed [AW-1:0] a_held;
  logic signed [BW-1:0] b_held;

  always_ff @(posedge clk) begin
    a_held <= a;
    b_held <= b;
  end

  // BOOTH RADIX-4 ROWS
  // A row is its multiple (or the complement) in AW + 1 bits with the sign
  // bit inverted. The sign extensions all fold into the constant OFFSET row,
  // and each negative digit adds its missing one in the negate row.
  logic [2*DIGITS:0]                 b_ext;
  logic [LEVELS:0][ROWS-1:0][PW-1:0] level;
  logic [PW-1:0]                     negate;

  assign b_ext = {(2*DIGITS)'(b_held), 1'b0};

  for (genvar k = 0; k < DIGITS; k++) begin : g_digit
    logic [2:0]  triple;
    logic        one;
    logic        two;
    logic [AW:0] multiple;
    logic [AW:0] row;

    assign triple = b_ext[2*k +: 3];
    assign one = triple[0] ^ triple[1];
    assign two = (triple == 3'b011) || (triple == 3'b100);
    assign multiple = one ? {a_held[AW-1], a_held} : (two ? {a_held, 1'b0} : '0);
    assign row = triple[2] ? ~multiple : multiple;
    assign level[0][k] = PW'({~row[AW], row[AW-1:0]}) << (2 * k);
    assign negate[2*k] = triple[2];
    if (2 * k + 1 < PW) begin : g_gap
      assign negate[2*k+1] = 1'b0;
    end
  end

  if (2 * DIGITS < PW) begin : g_negate_top
    assign negate[PW-1:2*DIGITS] = '0;
  end

  assign level[0][DIGITS] = negate;
  assign level[0][DIGITS+1] = OFFSET;

  // CARRY-SAVE TREE
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int N = rows_at(ROWS, l);
    localparam int GROUPS = N / 3;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [PW-1:0] x;
      logic [PW-1:0] y;
      logic [PW-1:0] z;

      assign x = level[l][3*g];
      assign y = level[l][3*g+1];
      assign z = level[l][3*g+2];
      assign level[l+1][2*g] = x ^ y ^ z;
      assign level[l+1][2*g+1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    for (genvar j = 0; j < N - 3 * GROUPS; j++) begin : g_pass
      assign level[l+1][2*GROUPS+j] = level[l][3*GROUPS+j];
    end

    for (genvar u = 2 * GROUPS + N - 3 * GROUPS; u < ROWS; u++) begin : g_unused
      assign level[l+1][u] = '0;
    end
  end

  // SUM AND CARRY
  // Consumers compress sum and carry with their own operands and resolve them
  // in one adder. Both words wrap at PW bits and must never be extended apart.
  always_ff @(posedge clk) begin
    sum <= level[LEVELS][0];
    carry <= level[LEVELS][1];
  end

  function automatic logic [PW-1:0] sign_offset();
    logic [PW-1:0] total;
    total = '0;
    for (int k = 0; k < DIGITS; k++) begin
      total = total - (PW'(1) << (AW + 2 * k));
    end
    return total;
  endfunction

  function automatic int rows_at(input int rows, input int depth);
    int n;
    n = rows;
    for (int i = 0; i < depth; i++) begin
      n = 2 * (n / 3) + n % 3;
    end
    return n;
  endfunction

  function automatic int tree_levels(input int rows);
    int n;
    int depth;
    n = rows;
    depth = 0;
    while (n > 2) begin
      n = 2 * (n / 3) + n % 3;
      depth++;
    end
    return depth;
  endfunction

endmodule
