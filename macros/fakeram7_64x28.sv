// ============================================================================
// fakeram7_64x28.sv: behavioural model of the 64 x 28 SRAM macro
// ============================================================================

module fakeram7_64x28 (
  input  logic          clk,
  input  logic          ce_in,
  input  logic          we_in,
  input  logic [5:0]    addr_in,
  input  logic [27:0]   wd_in,
  output logic [27:0]   rd_out
);

  logic [27:0] mem [64];

  // Read returns the old contents on a write cycle.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
