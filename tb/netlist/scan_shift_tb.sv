`timescale 1ns/1ps

`include "bench_clocks.svh"

module scan_shift_tb;

  localparam int  CHAINS = 16;
  localparam int  MAX_CYCLES = 8192;
  localparam int  SIGNATURE = 64;          // cycles of pattern ahead of a constant tail
  localparam int  MARGIN = 96;             // cycles checked after the longest chain fills
  localparam real PERIOD = 10.0;           // shift mode, both clocks

  // CHAINS
  // scan_chains.svh is written by the driver from the flow's chain list and
  // defines describe_chains, which fills these arrays.
  integer length [0:CHAINS-1];
  reg     invert [0:CHAINS-1];
  reg     on_fab [0:CHAINS-1];

  `include "scan_chains.svh"

  // DESIGN
  wire        core_clk;
  wire        fab_clk;
  reg  [15:0] scan_in;
  wire [15:0] scan_out;
  wire        in_ready;
  wire        res_valid;
  wire [95:0] res_data;

  pae_slice dut (
    .core_clk   (core_clk),
    .fab_clk    (fab_clk),
    .core_rst_n (1'b1),
    .fab_rst_n  (1'b1),
    .in_valid   (1'b0),
    .in_data    (96'd0),
    .in_ready   (in_ready),
    .res_valid  (res_valid),
    .res_ready  (1'b0),
    .res_data   (res_data),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CLOCKS
  // fab_clk runs a quarter period behind core_clk, so the two domains never
  // share an edge.
  bench_clocks #(.CORE_PERIOD(PERIOD), .FAB_PERIOD(PERIOD), .FAB_PHASE(PERIOD / 4.0)) clocks (
    .core_clk (core_clk),
    .fab_clk  (fab_clk)
  );

  // PATTERNS
  // Each chain shifts its own 64-bit xorshift signature and then zeros, so a
  // chain that carries the pattern of another chain is told apart from a
  // plain mismatch. A random pattern of full length toggles every flop and
  // the logic behind it in most cycles, which made the run four times slower.
  reg [31:0]           state [0:CHAINS-1];
  reg [MAX_CYCLES-1:0] sent [0:CHAINS-1];
  reg [MAX_CYCLES-1:0] seen [0:CHAINS-1];
  integer              cycles;

  function automatic [31:0] step(input [31:0] value);
    reg [31:0] next;
    begin
      next = value ^ (value << 13);
      next = next ^ (next >> 17);
      step = next ^ (next << 5);
    end
  endfunction

  // One scan_in bit is driven and one scan_out bit sampled at each falling
  // edge, so a chain of n flops returns at falling edge t the bit driven at
  // falling edge t - n.
  task automatic shift_domain(input reg fab);
    integer t;
    integer chain;
    begin
      for (t = 0; t < cycles; t = t + 1) begin
        if (fab) begin
          @(negedge fab_clk);
        end else begin
          @(negedge core_clk);
        end
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
          if (on_fab[chain] == fab) begin
            seen[chain][t] = scan_out[chain];
            state[chain] = step(state[chain]);
            sent[chain][t] = t < SIGNATURE ? state[chain][0] : 1'b0;
            scan_in[chain] = sent[chain][t];
          end
        end
      end
    end
  endtask

  // DIAGNOSIS
  // Looks for the scan_in, delay and polarity that explain every sample of a
  // failing chain once it has filled.
  task automatic explain(input integer chain);
    integer source;
    integer delay;
    integer polarity;
    integer t;
    reg     match;
    reg     found;
    begin
      found = 1'b0;
      if (seen[chain][cycles - 1] !== 1'b0 && seen[chain][cycles - 1] !== 1'b1) begin
        found = 1'b1;
        $display("  scan_out[%0d] is still unknown after %0d cycles, so the chain is broken", chain, cycles);
      end
      for (source = 0; source < CHAINS && !found; source = source + 1) begin
        for (delay = 0; delay <= cycles - SIGNATURE && !found; delay = delay + 1) begin
          for (polarity = 0; polarity < 2 && !found; polarity = polarity + 1) begin
            match = 1'b1;
            for (t = delay; t < cycles && match; t = t + 1) begin
              if (seen[chain][t] !== (sent[source][t - delay] ^ polarity[0])) begin
                match = 1'b0;
              end
            end
            if (match) begin
              found = 1'b1;
              $display("  scan_out[%0d] carries scan_in[%0d] after %0d flops, %0s", chain, source, delay,
                       polarity ? "inverted" : "not inverted");
            end
          end
        end
      end
      if (!found) begin
        $display("  scan_out[%0d] matches no scan_in at any length, so the chain is broken", chain);
      end
    end
  endtask

  // RUN
  integer chain;
  integer t;
  integer longest;
  integer errors;
  integer first_error;
  integer failed;

  initial begin
    describe_chains();
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      state[chain] = 32'h9E37_79B9 ^ (32'h0101_0101 * (chain + 1));
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    cycles = longest + MARGIN;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN SHIFT FAIL: a chain of %0d flops is longer than the bench holds", longest);
      $finish;
    end
    scan_in = 16'd0;

    fork
      shift_domain(1'b0);
      shift_domain(1'b1);
    join

    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      errors = 0;
      first_error = -1;
      for (t = length[chain]; t < cycles; t = t + 1) begin
        if (seen[chain][t] !== (sent[chain][t - length[chain]] ^ invert[chain])) begin
          errors = errors + 1;
          if (first_error < 0) begin
            first_error = t;
          end
        end
      end
      if (errors == 0) begin
        $display("chain %0d: %0d flops on %0s, %0s, %0d cycles match", chain, length[chain],
                 on_fab[chain] ? "fab_clk" : "core_clk", invert[chain] ? "inverting" : "not inverting",
                 cycles - length[chain]);
      end else begin
        failed = failed + 1;
        $display("chain %0d: %0d of %0d cycles differ from %0d flops %0s, first at cycle %0d", chain, errors,
                 cycles - length[chain], length[chain], invert[chain] ? "inverting" : "not inverting",
                 first_error);
        explain(chain);
      end
    end

    if (failed == 0) begin
      $display("SCAN SHIFT PASS: %0d chains over %0d shift cycles", CHAINS, cycles);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(PERIOD * (MAX_CYCLES + 100));
    $display("SCAN SHIFT FAIL: watchdog");
    $finish;
  end

endmodule
