// ============================================================================
// idb_reset_sync.sv: reset synchroniser with asynchronous assert
// ============================================================================

module idb_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  logic stage1;
  logic stage2;

  // The only asynchronous reset in the design. Assertion reaches every user
  // at once; release waits two clock edges.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b1;
      stage2 <= 1'b1;
    end else begin
      stage1 <= 1'b0;
      stage2 <= stage1;
    end
  end

  assign reset = stage2;

endmodule
