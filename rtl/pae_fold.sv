// Map lookup, single-cycle fold loop and write-back of the voxel entries.
module pae_fold
  import pae_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  input  logic [STAMP_W-1:0]            age_limit,
  input  logic [STAMP_W-1:0]            epoch,
  input  logic                          clear_start,
  input  logic                          sweep_start,
  output logic                          maint_busy,
  output logic                          map_ready,

  input  logic                          hashed_valid,
  output logic                          hashed_ready,
  input  hashed_point_t                 hashed,
  output logic                          busy,

  output logic                          job_valid,
  output lane_job_t                     job,
  input  logic                          job_pop,

  output logic                          evt_issue_wait,
  output logic                          evt_issued,
  output logic                          evt_replaced,

  output logic [BANKS-1:0]              bank_rd_valid,
  output logic [BANKS-1:0][INDEX_W-1:0] bank_rd_index,
  output logic [BANKS-1:0]              bank_wr_valid,
  output logic [BANKS-1:0][INDEX_W-1:0] bank_wr_index,
  output logic [BANKS-1:0][ENTRY_W-1:0] bank_wr_data,
  input  logic [BANKS-1:0][ENTRY_W-1:0] bank_rd_data
);

  localparam int DEPTH = 7;                    // issue history and in-flight copies
  localparam int SLOTS = 8;                    // issue slots tracked, e0 to e7
  localparam int ROWS = 2;
  localparam int CREDIT_W = 4;
  localparam int COUNT_MAINT_W = 10;
  localparam logic [COUNT_MAINT_W-1:0] CLEAR_LAST = 10'd258;
  localparam logic [COUNT_MAINT_W-1:0] SWEEP_LAST_READ = 10'd510;
  localparam logic [COUNT_MAINT_W-1:0] SWEEP_LAST = 10'd519;

  typedef enum logic [1:0] {
    MAINT_IDLE,
    MAINT_CLEAR,
    MAINT_SWEEP
  } maint_state_t;

  // ISSUE SLOTS
  // Slot k holds the point issued k + 1 cycles ago.
  logic [SLOTS-1:0]   slot_valid;
  logic [DEPTH-1:0]   slot_history;
  logic [BANK_W-1:0]  slot_bank [DEPTH];
  logic [INDEX_W-1:0] slot_index [DEPTH];
  logic [2:0]         slot_reads;
  logic [4:0]         slot_associate;
  logic [6:4]         slot_writes;
  logic               slot_job;
  hashed_point_t      slot_point [4];
  logic [DEPTH:0]     slot_source [3];         // bit 0 the SRAM word, bit d the copy d back

  // MAINTENANCE STATE
  maint_state_t              maint_state;
  logic [COUNT_MAINT_W-1:0]  maint_count;
  logic                      clear_request;
  logic                      sweep_request;
  logic                      maint_start;
  logic                      clear_write;
  logic                      sweep_read;
  logic [INDEX_W-1:0]        sweep_index;

  // ISSUE STALLS
  logic [CREDIT_W-1:0] credits;
  logic                stall_held;
  logic                stall_second;
  logic                stall_credit;
  logic                issue;
  logic                access;

  assign stall_held = slot_valid[6] && slot_writes[6] && slot_bank[6] == hashed.bank
                   && slot_valid[0] && slot_reads[0] && slot_bank[0] == hashed.bank;
  assign stall_second = slot_valid[5] && slot_writes[5] && slot_bank[5] == hashed.bank
                     && slot_valid[4] && slot_writes[4] && slot_bank[4] == hashed.bank
                     && slot_index[5] != slot_index[4];
  assign stall_credit = hashed.associate && credits == '0;

  assign hashed_ready = map_ready && !maint_busy && !stall_held && !stall_second && !stall_credit;
  assign issue = hashed_valid && hashed_ready;
  assign access = issue && (hashed.fold || hashed.associate);

  // HISTORY COMPARE
  logic [DEPTH:1] match;
  logic [DEPTH:0] source;

  always_comb begin
    for (int d = 1; d <= DEPTH; d++) begin
      match[d] = slot_history[d-1] && slot_bank[d-1] == hashed.bank && slot_index[d-1] == hashed.index;
    end
  end

  always_comb begin
    source = '0;
    source[0] = 1'b1;
    for (int d = DEPTH; d >= 1; d--) begin
      if (match[d]) begin
        source = '0;
        source[d] = 1'b1;
      end
    end
  end

  // BANK READS
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_rd_valid[b] = sweep_read || (access && source[0] && hashed.bank == BANK_W'(b));
      bank_rd_index[b] = maint_state == MAINT_SWEEP ? sweep_index : hashed.index;
    end
  end

  // SLOT SHIFT
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
      slot_history <= '0;
    end else begin
      slot_valid <= {slot_valid[SLOTS-2:0], access};
      slot_history <= {slot_history[DEPTH-2:0], access};
      if (maint_start) begin
        slot_history <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    slot_bank[0] <= hashed.bank;
    slot_index[0] <= hashed.index;
    for (int k = 1; k < DEPTH; k++) begin
      slot_bank[k] <= slot_bank[k-1];
      slot_index[k] <= slot_index[k-1];
    end

    slot_reads <= {slot_reads[1:0], source[0]};
    slot_associate <= {slot_associate[3:0], hashed.associate};

    slot_point[0] <= hashed;
    slot_source[0] <= source;
    for (int k = 1; k < 4; k++) begin
      slot_point[k] <= slot_point[k-1];
    end
    slot_source[1] <= slot_source[0];
    slot_source[2] <= slot_source[1];
  end

  // ROW MERGE AND AGE FLAGS, E2 TO E3
  entry_t           merge [ROWS];
  logic [BANKS-1:0] bank_aged;
  logic [BANKS-1:0] aged;
  logic             merge_row;
  logic [ROWS-1:0]  merge_load;
  logic [ROWS-1:0]  merge_clk;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      entry_t word;
      logic [STAMP_W-1:0] age;
      word = entry_t'(bank_rd_data[b]);
      age = epoch - word.stamp;
      bank_aged[b] = word.valid && age > age_limit;
    end
  end

  assign merge_row = slot_bank[2][BANK_W-1];

  for (genvar r = 0; r < ROWS; r++) begin : g_merge
    assign merge_load[r] = slot_valid[2] && slot_reads[2] && merge_row == 1'(r);

    pae_clock_gate u_gate (
      .clk         (clk),
      .enable      (merge_load[r]),
      .test_enable (scan_en),
      .gated_clk   (merge_clk[r])
    );

    entry_t word;

    always_ff @(posedge merge_clk[r]) begin
      word <= entry_t'(bank_rd_data[4*r] | bank_rd_data[4*r+1] | bank_rd_data[4*r+2] | bank_rd_data[4*r+3]);
    end

    assign merge[r] = word;
  end

  // Row of the SRAM word folds into the one-hot select here, so the loop
  // sees nine plain enables.
  logic [DEPTH-1:0] select_copy;
  logic [ROWS-1:0]  select_row;

  always_ff @(posedge clk) begin
    aged <= bank_aged;
    select_copy <= slot_source[2][DEPTH:1];
    select_row[0] <= slot_source[2][0] && !merge_row;
    select_row[1] <= slot_source[2][0] && merge_row;
  end

  // FOLD LOOP, E3 TO E4
  entry_t           copy [DEPTH];              // 0 the fold register, j shadow j
  logic [DEPTH-1:0] copy_aged;
  logic [DEPTH-1:0] copy_valid;
  hashed_point_t    point;
  entry_t           found;
  logic             found_aged;
  logic             hit;
  logic             saturated;
  logic             update;
  logic             replace;
  logic             grow;
  entry_t           folded;

  assign point = slot_point[3];

  always_comb begin
    found = entry_t'(({ENTRY_W{select_row[0]}} & merge[0]) | ({ENTRY_W{select_row[1]}} & merge[1]));
    found_aged = (|select_row) && (|aged);
    for (int j = 0; j < DEPTH; j++) begin
      found = entry_t'(found | ({ENTRY_W{select_copy[j]}} & copy[j]));
      found_aged = found_aged || (select_copy[j] && copy_aged[j]);
    end
  end

  assign hit = found.valid && found.tag == point.vtag;
  assign saturated = found.count == COUNT_MAX;
  assign update = point.fold && hit;
  assign replace = point.fold && !hit && (!found.valid || found_aged);
  assign grow = update && !saturated;

  // ACCUMULATES
  // Parallel-prefix adders, because a mapped ripple carry does not fit the
  // loop together with the nine-way select.
  logic [COUNT_W-1:0]     count_sum;
  logic [2:0][S1_W-1:0]   s1_sum;
  logic [5:0][S2_W-1:0]   s2_sum;
  logic [2:0][OFFSET_W-1:0] offsets;
  logic [2:0][S1_W-1:0]   s1_found;
  logic [5:0][PROD_W-1:0] products;
  logic [5:0][S2_W-1:0]   s2_found;

  assign offsets = {point.ox, point.oy, point.oz};
  assign s1_found = {found.s1x, found.s1y, found.s1z};
  assign products = {point.pxx, point.pyy, point.pzz, point.pxy, point.pxz, point.pyz};
  assign s2_found = {found.sxx, found.syy, found.szz, found.sxy, found.sxz, found.syz};

  pae_lane_add #(
    .W       (COUNT_W),
    .COMPACT (1'b0)
  ) u_count_add (
    .x        (found.count),
    .y        ('0),
    .carry_in (1'b1),
    .sum      (count_sum)
  );

  for (genvar a = 0; a < 3; a++) begin : g_s1_add
    pae_lane_add #(
      .W       (S1_W),
      .COMPACT (1'b0)
    ) u_add (
      .x        (s1_found[a]),
      .y        (S1_W'(offsets[a])),
      .carry_in (1'b0),
      .sum      (s1_sum[a])
    );
  end

  for (genvar a = 0; a < 6; a++) begin : g_s2_add
    pae_lane_add #(
      .W       (S2_W),
      .COMPACT (1'b0)
    ) u_add (
      .x        (s2_found[a]),
      .y        (S2_W'(products[a])),
      .carry_in (1'b0),
      .sum      (s2_sum[a])
    );
  end

  always_comb begin
    folded = found;
    if (update) begin
      folded.stamp = epoch;
    end
    if (grow) begin
      folded.count = count_sum;
      {folded.s1x, folded.s1y, folded.s1z} = s1_sum;
      {folded.sxx, folded.syy, folded.szz, folded.sxy, folded.sxz, folded.syz} = s2_sum;
    end
    if (replace) begin
      folded.valid = 1'b1;
      folded.tag = point.vtag;
      folded.stamp = epoch;
      folded.count = COUNT_W'(1);
      folded.s1x = S1_W'(point.ox);
      folded.s1y = S1_W'(point.oy);
      folded.s1z = S1_W'(point.oz);
      folded.sxx = S2_W'(point.pxx);
      folded.syy = S2_W'(point.pyy);
      folded.szz = S2_W'(point.pzz);
      folded.sxy = S2_W'(point.pxy);
      folded.sxz = S2_W'(point.pxz);
      folded.syz = S2_W'(point.pyz);
    end
  end

  // FOLD REGISTER AND SHADOWS
  logic [DEPTH-1:0] copy_clk;
  logic [DEPTH-1:0] copy_load;

  assign copy_load = {copy_valid[DEPTH-2:0], slot_valid[3]};

  for (genvar j = 0; j < DEPTH; j++) begin : g_copy
    pae_clock_gate u_gate (
      .clk         (clk),
      .enable      (copy_load[j]),
      .test_enable (scan_en),
      .gated_clk   (copy_clk[j])
    );

    entry_t value;
    logic   value_aged;

    if (j == 0) begin : g_fold
      always_ff @(posedge copy_clk[j]) begin
        value <= folded;
        value_aged <= found_aged && !update && !replace;
      end
    end else begin : g_shadow
      always_ff @(posedge copy_clk[j]) begin
        value <= copy[j-1];
        value_aged <= copy_aged[j-1];
      end
    end

    assign copy[j] = value;
    assign copy_aged[j] = value_aged;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      copy_valid <= '0;
    end else begin
      copy_valid <= {copy_valid[DEPTH-2:0], slot_valid[3] && slot_history[3]};
      if (maint_start) begin
        copy_valid <= '0;
      end
    end
  end

  // LOOP OUTCOME, E4
  logic [PTAG_W-1:0]   job_tag;
  logic [OFFSET_W-1:0] job_ox;
  logic [OFFSET_W-1:0] job_oy;
  logic [OFFSET_W-1:0] job_oz;

  always_ff @(posedge clk) begin
    slot_writes[4] <= update || replace;
    slot_writes[5] <= slot_writes[4];
    slot_writes[6] <= slot_writes[5];
    slot_job <= point.associate && (hit || replace);
    job_tag <= point.point_tag;
    job_ox <= point.ox;
    job_oy <= point.oy;
    job_oz <= point.oz;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      evt_replaced <= 1'b0;
    end else begin
      evt_replaced <= slot_valid[3] && replace;
    end
  end

  // LANE JOB
  entry_t fold_entry;

  assign fold_entry = copy[0];
  assign job_valid = slot_valid[4] && slot_job;

  always_comb begin
    job.point_tag = job_tag;
    job.ox = job_ox;
    job.oy = job_oy;
    job.oz = job_oz;
    job.count = fold_entry.count;
    job.s1x = fold_entry.s1x;
    job.s1y = fold_entry.s1y;
    job.s1z = fold_entry.s1z;
    job.sxx = fold_entry.sxx;
    job.syy = fold_entry.syy;
    job.szz = fold_entry.szz;
    job.sxy = fold_entry.sxy;
    job.sxz = fold_entry.sxz;
    job.syz = fold_entry.syz;
  end

  // CREDITS
  logic take;
  logic refund;

  assign take = access && hashed.associate;
  assign refund = slot_valid[4] && slot_associate[4] && !slot_job;

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= CREDIT_W'(LANE_QUEUE_DEPTH);
    end else begin
      credits <= credits + CREDIT_W'(job_pop) + CREDIT_W'(refund) - CREDIT_W'(take);
    end
  end

  // MAINTENANCE
  logic [3:0]         sweep_pipe;              // sweep read at e0 to e3
  logic [INDEX_W-1:0] sweep_pipe_index [4];
  logic               kill_valid;
  logic [BANKS-1:0]   kill;
  logic [INDEX_W-1:0] kill_index;

  assign maint_start = maint_state == MAINT_IDLE && (clear_request || sweep_request) && !busy;
  assign clear_write = maint_state == MAINT_CLEAR && maint_count < COUNT_MAINT_W'(256);
  assign sweep_read = maint_state == MAINT_SWEEP && !maint_count[0] && maint_count <= SWEEP_LAST_READ;
  assign sweep_index = maint_count[INDEX_W:1];

  always_ff @(posedge clk) begin
    if (rst) begin
      maint_state <= MAINT_IDLE;
      maint_count <= '0;
      clear_request <= 1'b1;
      sweep_request <= 1'b0;
      map_ready <= 1'b0;
    end else begin
      if (maint_state == MAINT_CLEAR && maint_count == CLEAR_LAST) begin
        maint_state <= MAINT_IDLE;
        map_ready <= 1'b1;
      end else if (maint_state == MAINT_SWEEP && maint_count == SWEEP_LAST) begin
        maint_state <= MAINT_IDLE;
      end else if (maint_state != MAINT_IDLE) begin
        maint_count <= maint_count + 1'b1;
      end

      if (maint_start) begin
        maint_count <= '0;
        maint_state <= clear_request ? MAINT_CLEAR : MAINT_SWEEP;
        clear_request <= 1'b0;
        sweep_request <= 1'b0;
      end

      if (clear_start) begin
        clear_request <= 1'b1;
      end
      if (sweep_start) begin
        sweep_request <= 1'b1;
      end
    end
  end

  assign maint_busy = clear_request || sweep_request || maint_state != MAINT_IDLE;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_pipe <= '0;
      kill_valid <= 1'b0;
    end else begin
      sweep_pipe <= {sweep_pipe[2:0], sweep_read};
      kill_valid <= sweep_pipe[3];
    end
  end

  always_ff @(posedge clk) begin
    sweep_pipe_index[0] <= sweep_index;
    for (int k = 1; k < 4; k++) begin
      sweep_pipe_index[k] <= sweep_pipe_index[k-1];
    end
    kill <= aged;
    kill_index <= sweep_pipe_index[3];
  end

  // WRITE BUS, E5
  logic [BANKS-1:0]      bus_valid;
  logic [INDEX_W-1:0]    bus_index [ROWS];
  logic [ROWS-1:0]       bus_keep;             // valid bit of the written word
  logic [ENTRY_W-2:0]    bus_data [ROWS];
  logic [ROWS-1:0]       bus_load;
  logic [ROWS-1:0]       bus_data_load;
  logic [ROWS-1:0]       bus_clk;
  logic                  write_row;
  logic                  point_write;

  assign point_write = slot_valid[4] && slot_writes[4];
  assign write_row = slot_bank[4][BANK_W-1];

  always_ff @(posedge clk) begin
    if (rst) begin
      bus_valid <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        bus_valid[b] <= (point_write && slot_bank[4] == BANK_W'(b)) || clear_write || (kill_valid && kill[b]);
      end
    end
  end

  for (genvar r = 0; r < ROWS; r++) begin : g_bus
    assign bus_data_load[r] = point_write && write_row == 1'(r);
    assign bus_load[r] = bus_data_load[r] || clear_write || kill_valid;

    always_ff @(posedge clk) begin
      if (bus_load[r]) begin
        bus_keep[r] <= bus_data_load[r];
        bus_index[r] <= clear_write ? maint_count[INDEX_W-1:0] : kill_valid ? kill_index : slot_index[4];
      end
    end

    pae_clock_gate u_gate (
      .clk         (clk),
      .enable      (bus_data_load[r]),
      .test_enable (scan_en),
      .gated_clk   (bus_clk[r])
    );

    logic [ENTRY_W-2:0] data;

    always_ff @(posedge bus_clk[r]) begin
      data <= fold_entry[ENTRY_W-2:0];
    end

    assign bus_data[r] = data;
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_wr_valid[b] = bus_valid[b];
      bank_wr_index[b] = bus_index[b / 4];
      bank_wr_data[b] = {bus_keep[b / 4], bus_data[b / 4]};
    end
  end

  // STATUS AND EVENTS
  assign busy = |slot_valid;
  assign evt_issue_wait = hashed_valid;
  assign evt_issued = issue;

endmodule
