// ============================================================================
// scan_shift_tb.sv: shift test of every scan chain in a netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 24;
  localparam int MAX_CYCLES = 8192;

  logic              scan_clk = 1'b0;
  logic              scan_mode = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Functional clocks stay low, and the clock muxes pass scan_clk.
  mainsheet_idb dut (
    .core_clk   (1'b0),
    .ilkn_clk   (1'b0),
    .apb_clk    (1'b0),
    .scan_clk   (scan_clk),
    .core_rst_n (1'b0),
    .ilkn_rst_n (1'b0),
    .apb_rst_n  (1'b0),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // --------------------------------------------------------------------------
  // Stimulus and capture
  // --------------------------------------------------------------------------

  logic        sent     [CHAINS][MAX_CYCLES];
  logic        received [CHAINS][MAX_CYCLES];
  logic [31:0] state    [CHAINS];
  int          flops;
  int          cycles;
  int          failures;
  int          total;

  // Each chain gets its own xorshift stream. The flops start at X, so the
  // first known bit at scan_out gives the chain's length.
  task automatic shift(input int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = state[chain] ^ (state[chain] << 13);
      state[chain] = state[chain] ^ (state[chain] >> 17);
      state[chain] = state[chain] ^ (state[chain] << 5);
      sent[chain][cycle] = state[chain][0];
      scan_in[chain] = state[chain][0];
    end

    // The cycle is 10 ns. Inputs change on the falling edge, and outputs
    // are read 1 ns before the rising edge.
    #4;
    for (int chain = 0; chain < CHAINS; chain++) begin
      received[chain][cycle] = scan_out[chain];
    end
    #1 scan_clk = 1'b1;
    #5 scan_clk = 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("flops=%d", flops)) begin
      $display("SCAN SHIFT FAIL: +flops=N not given");
      $fatal(1);
    end
    cycles = flops * 5 / (CHAINS * 4) + 256;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN SHIFT FAIL: %0d flops need more than %0d cycles", flops, MAX_CYCLES);
      $fatal(1);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h1234_5678 + chain * 32'h9e37_79b9;
    end
    $display("shifting %0d cycles through %0d chains for %0d flops", cycles, CHAINS, flops);

    #1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      shift(cycle);
    end

    // ------------------------------------------------------------------------
    // Check
    // ------------------------------------------------------------------------

    // received[t] = sent[t - length], inverted when the length is odd,
    // since every SDFH flop has only QN.
    failures = 0;
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int errors;
      // Icarus gives $isunknown of an array element as 1, so X is compared
      // bit by bit.
      length = 0;
      while (length < cycles && received[chain][length] !== 1'b0 && received[chain][length] !== 1'b1) begin
        length++;
      end
      if (length == 0 || length > cycles - 256) begin
        $display("chain %2d  FAIL: scan_out known after %0d of %0d cycles", chain, length, cycles);
        failures++;
        continue;
      end
      errors = 0;
      for (int cycle = length; cycle < cycles; cycle++) begin
        if (received[chain][cycle] !== (sent[chain][cycle - length] ^ length[0])) begin
          if (errors < 3) begin
            $display("chain %2d  cycle %0d: scan_out %b, expected %b", chain, cycle,
                     received[chain][cycle], sent[chain][cycle - length] ^ length[0]);
          end
          errors++;
        end
      end
      $display("chain %2d  %5d flops  %0d mismatches", chain, length, errors);
      if (errors > 0) begin
        failures++;
      end
      total += length;
    end

    if (failures == 0 && total != flops) begin
      $display("chains hold %0d flops, the netlist %0d", total, flops);
      failures++;
    end
    if (failures > 0) begin
      $display("SCAN SHIFT FAIL (%0d misses)", failures);
      $fatal(1);
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
