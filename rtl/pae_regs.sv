// Configuration, commands, epoch, event counters and register reads.
module pae_regs
  import pae_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 cmd_valid,
  output logic                 cmd_ready,
  input  logic                 cmd_write,
  input  logic [7:0]           cmd_addr,
  input  logic [31:0]          cmd_data,

  output logic                 rsp_valid,
  input  logic                 rsp_ready,
  output logic [PACKET_W-1:0]  rsp_data,

  output logic [4:0]           voxel_shift,
  output logic [SLICE_W-1:0]   slice_id,
  output logic [COUNT_W-1:0]   min_points,
  output logic [15:0]          plane_gate,
  output logic [23:0]          dist_gate,
  output logic [STAMP_W-1:0]   age_limit,
  output logic [STAMP_W-1:0]   epoch,

  output logic                 clear_start,
  output logic                 sweep_start,
  input  logic                 maint_busy,

  input  logic                 evt_point_in,
  input  logic                 evt_slice_drop,
  input  logic                 evt_reserved,
  input  logic                 evt_issue_wait,
  input  logic                 evt_issued,
  input  logic                 evt_replaced,
  input  logic [LANES-1:0]     evt_count_fail,
  input  logic [LANES-1:0]     evt_plane_fail,
  input  logic [LANES-1:0]     evt_dist_fail,
  input  logic                 evt_record
);

  localparam logic [31:0] IDENT = 32'h50AE_0100 | 32'(LANES);
  localparam int COUNTERS = 10;

  // COMMAND DECODE
  logic after_reset;              // high in reset and the cycle after
  logic take;
  logic take_write;
  logic take_read;
  logic write_command;
  logic write_place;              // voxel shift or slice ID changes
  logic start_clear;
  logic start_sweep;

  logic events_pending;

  assign cmd_ready = !after_reset && !maint_busy && !clear_start && !sweep_start && !rsp_valid && !events_pending;
  assign take = cmd_valid && cmd_ready;
  assign take_write = take && cmd_write;
  assign take_read = take && !cmd_write;

  assign write_command = take_write && cmd_addr == REG_COMMAND;
  assign write_place = take_write && (cmd_addr == REG_VOXEL_SHIFT || cmd_addr == REG_SLICE_ID);
  assign start_clear = write_place || (write_command && cmd_data[0]);
  assign start_sweep = write_command && cmd_data[1] && !cmd_data[0];

  // CONFIGURATION
  always_ff @(posedge clk) begin
    if (rst) begin
      voxel_shift <= 5'd10;
      slice_id <= '0;
      min_points <= 10'd5;
      plane_gate <= 16'h0100;
      dist_gate <= 24'h000400;
      age_limit <= 15'd16;
    end else if (take_write) begin
      case (cmd_addr)
        REG_VOXEL_SHIFT: begin
          if (cmd_data[4:0] < 5'd8) begin
            voxel_shift <= 5'd8;
          end else if (cmd_data[4:0] > 5'd16) begin
            voxel_shift <= 5'd16;
          end else begin
            voxel_shift <= cmd_data[4:0];
          end
        end
        REG_SLICE_ID: slice_id <= cmd_data[SLICE_W-1:0];
        REG_MIN_POINTS: min_points <= cmd_data[COUNT_W-1:0];
        REG_PLANE_GATE: plane_gate <= cmd_data[15:0];
        REG_DIST_GATE: dist_gate <= cmd_data[23:0];
        REG_AGE_LIMIT: age_limit <= cmd_data[STAMP_W-1:0];
        default: ;
      endcase
    end
  end

  // EPOCH AND MAP COMMANDS
  always_ff @(posedge clk) begin
    if (rst) begin
      after_reset <= 1'b1;
      clear_start <= 1'b0;
      sweep_start <= 1'b0;
      epoch <= '0;
    end else begin
      after_reset <= 1'b0;
      clear_start <= start_clear;
      sweep_start <= start_sweep;
      if (write_command && cmd_data[1]) begin
        epoch <= epoch + 1'b1;
      end
    end
  end

  // EVENT COUNTERS
  logic [COUNTERS-1:0][1:0]  events;
  logic [COUNTERS-1:0][31:0] counters;
  logic [1:0]                count_fails;
  logic [1:0]                plane_fails;
  logic [1:0]                dist_fails;

  always_comb begin
    count_fails = '0;
    plane_fails = '0;
    dist_fails = '0;
    for (int l = 0; l < LANES; l++) begin
      count_fails = count_fails + 2'(evt_count_fail[l]);
      plane_fails = plane_fails + 2'(evt_plane_fail[l]);
      dist_fails = dist_fails + 2'(evt_dist_fail[l]);
    end
  end

  assign events[0] = 2'(evt_point_in);
  assign events[1] = 2'(evt_slice_drop);
  assign events[2] = 2'(evt_reserved);
  assign events[3] = 2'(evt_issue_wait);
  assign events[4] = 2'(evt_issued);
  assign events[5] = 2'(evt_replaced);
  assign events[6] = count_fails;
  assign events[7] = plane_fails;
  assign events[8] = dist_fails;
  assign events[9] = 2'(evt_record);

  // Events arrive late from fold and the lanes, so they are registered before
  // the 32-bit increments. A command waits while one is still pending, so a
  // read behind a barrier sees every count.
  logic [COUNTERS-1:0][1:0] events_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      events_held <= '0;
    end else begin
      events_held <= events;
    end
  end

  assign events_pending = |events_held;

  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    always_ff @(posedge clk) begin
      if (rst) begin
        counters[c] <= '0;
      end else begin
        counters[c] <= counters[c] + 32'(events_held[c]);
      end
    end
  end

  // READ MUX
  logic [31:0] read_value;

  always_comb begin
    case (cmd_addr)
      REG_VOXEL_SHIFT: read_value = 32'(voxel_shift);
      REG_SLICE_ID: read_value = 32'(slice_id);
      REG_MIN_POINTS: read_value = 32'(min_points);
      REG_PLANE_GATE: read_value = 32'(plane_gate);
      REG_DIST_GATE: read_value = 32'(dist_gate);
      REG_AGE_LIMIT: read_value = 32'(age_limit);
      REG_EPOCH: read_value = 32'(epoch);
      REG_IDENT: read_value = IDENT;
      REG_POINTS_IN: read_value = counters[0];
      REG_SLICE_DROPS: read_value = counters[1];
      REG_RESERVED_DROPS: read_value = counters[2];
      REG_ISSUE_WAIT: read_value = counters[3];
      REG_ISSUED: read_value = counters[4];
      REG_REPLACED: read_value = counters[5];
      REG_COUNT_FAILS: read_value = counters[6];
      REG_PLANE_FAILS: read_value = counters[7];
      REG_DIST_FAILS: read_value = counters[8];
      REG_RECORDS: read_value = counters[9];
      default: read_value = '0;
    endcase
  end

  // READ RESPONSE
  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
    end else if (take_read) begin
      rsp_valid <= 1'b1;
    end else if (rsp_ready) begin
      rsp_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_read) begin
      rsp_data <= {KIND_RESPONSE, 6'd0, cmd_addr, 48'd0, read_value};
    end
  end

endmodule
