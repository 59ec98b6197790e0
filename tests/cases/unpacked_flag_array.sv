// ============================================================================
// unpacked_flag_array.sv: per-channel busy flags in a one-bit unpacked array
// ============================================================================

module unpacked_flag_array (
  input  logic        clk,
  input  logic        reset,
  input  logic [63:0] pending,
  input  logic        start_valid,
  input  logic [5:0]  start_chan,
  input  logic        end_valid,
  input  logic [5:0]  end_chan,
  output logic [63:0] eligible
);

  // Synthesis reads the RTL with --no-implicit-memories and names flop
  // busy[k] after bit k of the flattened array, which holds channel 63 - k,
  // so the netlist's eligible[0] reads busy[63]. A reader that keeps busy as
  // a memory names channel k busy[k], and a comparison that pairs registers
  // by name then pairs channel k with channel 63 - k.
  logic busy [64];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int c = 0; c < 64; c++) begin
        busy[c] <= 1'b0;
      end
    end else begin
      for (int c = 0; c < 64; c++) begin
        if (start_valid && start_chan == 6'(c)) begin
          busy[c] <= 1'b1;
        end
        if (end_valid && end_chan == 6'(c)) begin
          busy[c] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      eligible <= '0;
    end else begin
      for (int c = 0; c < 64; c++) begin
        eligible[c] <= pending[c] && !busy[c];
      end
    end
  end

endmodule
