// Merge of lane records and read responses onto the residual pins.
module pae_output
  import pae_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            scan_en,

  input  logic [LANES-1:0]                rec_valid,
  output logic [LANES-1:0]                rec_ready,
  input  logic [LANES-1:0][PACKET_W-1:0]  rec_data,

  input  logic                            rsp_valid,
  output logic                            rsp_ready,
  input  logic [PACKET_W-1:0]             rsp_data,

  output logic                            res_valid,
  input  logic                            res_ready,
  output logic [PACKET_W-1:0]             res_data,

  output logic                            busy,
  output logic                            evt_record
);

  localparam int LANE_W = (LANES > 1) ? $clog2(LANES) : 1;

  // SKID BUFFER STATE
  logic                pin_valid;
  logic                skid_valid;
  logic [PACKET_W-1:0] skid_data;
  logic                pin_load;
  logic                record_sent;

  // ROUND-ROBIN SELECT
  logic [LANE_W-1:0] last_lane;
  logic [LANE_W-1:0] pick;
  logic              any_record;

  always_comb begin
    pick = last_lane;
    any_record = 1'b0;
    for (int offset = LANES; offset >= 1; offset--) begin
      if (rec_valid[(int'(last_lane) + offset) % LANES]) begin
        pick = LANE_W'((int'(last_lane) + offset) % LANES);
        any_record = 1'b1;
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      rec_ready[l] = !skid_valid && !rsp_valid && any_record && pick == LANE_W'(l);
    end
  end

  assign rsp_ready = !skid_valid;

  // ACCEPTED RECORD
  logic                incoming_valid;
  logic [PACKET_W-1:0] incoming_data;

  assign incoming_valid = !skid_valid && (rsp_valid || any_record);
  assign incoming_data = rsp_valid ? rsp_data : rec_data[pick];

  always_ff @(posedge clk) begin
    if (rst) begin
      last_lane <= '0;
    end else if (incoming_valid && !rsp_valid) begin
      last_lane <= pick;
    end
  end

  // READY AT THE PIN
  // res_ready is only registered here. A record on the pin is offered in the
  // cycle after res_ready was sampled high, so every cycle with res_valid
  // high is a transfer (ready latency of one cycle).
  logic ready_pin;

  always_ff @(posedge clk) begin
    ready_pin <= res_ready;
  end

  // PIN AND SKID REGISTERS
  // The lanes and the register unit see only the skid register's valid bit.
  assign pin_load = !pin_valid || ready_pin;

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_valid <= 1'b0;
      skid_valid <= 1'b0;
      record_sent <= 1'b0;
    end else begin
      if (pin_load) begin
        pin_valid <= skid_valid || incoming_valid;
      end
      skid_valid <= !pin_load && (skid_valid || incoming_valid);
      record_sent <= pin_valid && ready_pin && res_data[95:94] == KIND_RESIDUAL;
    end
  end

  always_ff @(posedge clk) begin
    if (incoming_valid) begin
      skid_data <= incoming_data;
    end
  end

  // The pin data loads through a clock gate rather than a 96-bit hold mux.
  logic pin_clk;

  pae_clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (pin_load),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    res_data <= skid_valid ? skid_data : incoming_data;
  end

  assign res_valid = pin_valid && ready_pin;
  assign evt_record = record_sent;
  assign busy = pin_valid || skid_valid || record_sent;

endmodule
