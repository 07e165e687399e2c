// Reset sequencer that stops both sides of the fabric FIFO before either domain is reset.
module pae_resets (
  input  logic core_clk,
  input  logic fab_clk,
  input  logic core_rst_n,
  input  logic fab_rst_n,
  input  logic test_mode,
  output logic core_rst,                   // every core_clk unit
  output logic fab_rst,                    // FIFO write side cleared
  output logic core_fab_rst,               // FIFO read side stopped and cleared
  output logic fab_core_rst                // in_ready held low
);

  // PORT RESETS IN FAB_CLK
  // The synchronizer output asserts asynchronously, so a second synchronizer
  // turns it into a level that only changes on fab_clk.
  logic fab_fab_async;
  logic fab_core_async;
  logic fab_fab_req;
  logic fab_core_req;

  pae_reset_sync u_fab_fab (
    .clk       (fab_clk),
    .rst_n     (fab_rst_n),
    .test_mode (test_mode),
    .rst       (fab_fab_async)
  );

  pae_reset_sync u_fab_core (
    .clk       (fab_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst       (fab_core_async)
  );

  pae_sync u_fab_fab_req (
    .clk    (fab_clk),
    .level  (fab_fab_async),
    .synced (fab_fab_req)
  );

  pae_sync u_fab_core_req (
    .clk    (fab_clk),
    .level  (fab_core_async),
    .synced (fab_core_req)
  );

  // PORT RESETS IN CORE_CLK
  logic core_core_async;
  logic core_fab_async;
  logic core_core_req;
  logic core_fab_req;

  pae_reset_sync u_core_core (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst       (core_core_async)
  );

  pae_reset_sync u_core_fab (
    .clk       (core_clk),
    .rst_n     (fab_rst_n),
    .test_mode (test_mode),
    .rst       (core_fab_async)
  );

  pae_sync u_core_core_req (
    .clk    (core_clk),
    .level  (core_core_async),
    .synced (core_core_req)
  );

  pae_sync u_core_fab_req (
    .clk    (core_clk),
    .level  (core_fab_async),
    .synced (core_fab_req)
  );

  // BOTH PORT RESETS
  // Both resets together preset the handshake in both domains at the same
  // instant, so that a power-up reset leaves it in a known state. Each
  // domain's copy is released through its own synchronizer. Either reset
  // alone runs the handshake, which closes the port before the core reset.
  logic both_rst_n;
  logic fab_both_async;
  logic core_both_async;

  assign both_rst_n = core_rst_n || fab_rst_n;

  pae_reset_sync u_fab_both (
    .clk       (fab_clk),
    .rst_n     (both_rst_n),
    .test_mode (test_mode),
    .rst       (fab_both_async)
  );

  pae_reset_sync u_core_both (
    .clk       (core_clk),
    .rst_n     (both_rst_n),
    .test_mode (test_mode),
    .rst       (core_both_async)
  );

  // HANDSHAKE CROSSINGS
  logic fab_request;
  logic core_ack;
  logic request_synced;
  logic ack_synced;

  // Both resets preset the request and the acknowledge as seen across the
  // crossing, to match the preset sequence on each side.
  pae_sync_set u_request (
    .clk    (core_clk),
    .set    (core_both_async),
    .level  (fab_request),
    .synced (request_synced)
  );

  pae_sync_set u_ack (
    .clk    (fab_clk),
    .set    (fab_both_async),
    .level  (core_ack),
    .synced (ack_synced)
  );

  // FAB SEQUENCE
  // Bit 2 is the request to the core and bit 1 clears the write side, so both
  // leave flops directly.
  typedef enum logic [2:0] {
    F_RUN     = 3'b000,
    F_STOP    = 3'b100,
    F_CLEAR   = 3'b110,
    F_HOLD    = 3'b111,
    F_RELEASE = 3'b011
  } fab_state_t;

  fab_state_t fab_state;
  logic       fab_any;

  assign fab_any = fab_fab_req || fab_core_req;

  always_ff @(posedge fab_clk or posedge fab_both_async) begin
    if (fab_both_async) begin
      fab_state <= F_STOP;
    end else begin
      case (fab_state)
        F_RUN: begin
          if (fab_any) begin
            fab_state <= F_STOP;
          end
        end
        F_STOP: begin
          if (ack_synced) begin
            fab_state <= F_CLEAR;
          end
        end
        F_CLEAR: begin
          fab_state <= F_HOLD;
        end
        F_HOLD: begin
          if (!fab_any) begin
            fab_state <= F_RELEASE;
          end
        end
        F_RELEASE: begin
          if (!ack_synced) begin
            fab_state <= fab_any ? F_STOP : F_RUN;
          end
        end
        default: begin
          fab_state <= F_STOP;
        end
      endcase
    end
  end

  assign fab_request = fab_state[2];
  assign fab_rst = fab_state[1];
  assign fab_core_rst = fab_any || (fab_state != F_RUN);

  // CORE SEQUENCE
  logic hold;
  logic hold_next;
  logic pending;
  logic pending_next;

  assign hold_next = request_synced || (hold && (core_core_req || core_fab_req));
  assign pending_next = core_core_req || (pending && !(hold && !hold_next));

  always_ff @(posedge core_clk or posedge core_both_async) begin
    if (core_both_async) begin
      hold <= 1'b1;
      pending <= 1'b1;
      core_rst <= 1'b1;
    end else begin
      hold <= hold_next;
      pending <= pending_next;
      core_rst <= hold_next && pending_next;
    end
  end

  assign core_ack = hold;
  assign core_fab_rst = hold;

endmodule
