// Channel registers and SRAM pair of one map bank.
module pae_bank_port
  import pae_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               rd_valid,
  input  logic [INDEX_W-1:0] rd_index,
  input  logic               wr_valid,
  input  logic [INDEX_W-1:0] wr_index,
  input  logic [ENTRY_W-1:0] wr_data,
  output logic [ENTRY_W-1:0] rd_data
);

  // ADDRESS REGISTER
  logic               addr_valid;
  logic [INDEX_W-1:0] addr_index;

  always_ff @(posedge clk) begin
    addr_valid <= rd_valid;
    addr_index <= rd_index;
  end

  // WRITE REGISTER
  // The valid bits carry no reset: fold holds rd_valid and wr_valid low in
  // reset, so they are clean after two cycles.
  logic               write_pending;
  logic [INDEX_W-1:0] write_index;
  logic [ENTRY_W-1:0] write_data;
  logic               write_clk;

  pae_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wr_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge clk) begin
    write_pending <= wr_valid | (write_pending & addr_valid);
  end

  always_ff @(posedge write_clk) begin
    write_index <= wr_index;
    write_data <= wr_data;
  end

  // SRAM PAIR
  // A read wins the port, and a pending write waits in the write register.
  logic               sram_ce;
  logic               sram_we;
  logic [INDEX_W-1:0] sram_addr;
  logic [ENTRY_W-1:0] sram_rdata;

  assign sram_ce = addr_valid | write_pending;
  assign sram_we = write_pending & !addr_valid;
  assign sram_addr = addr_valid ? addr_index : write_index;

  pae_sram u_low (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (write_data[127:0]),
    .rdata (sram_rdata[127:0])
  );

  pae_sram u_high (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (write_data[255:128]),
    .rdata (sram_rdata[255:128])
  );

  // CAPTURE REGISTER
  logic               read_done;
  logic               captured;
  logic [ENTRY_W-1:0] capture;
  logic               capture_clk;

  always_ff @(posedge clk) begin
    read_done <= addr_valid;
    captured <= read_done;
  end

  // The capture register is zero unless it holds the word just read, so the
  // row merge in fold is a plain OR. Gating the word at the channel keeps a
  // 256-load select off the long wire to fold.
  pae_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_done | captured | rst),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture <= sram_rdata & {ENTRY_W{read_done}};
  end

  assign rd_data = capture;

endmodule
