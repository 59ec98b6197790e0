// ============================================================================
// idb_feedthrough.sv: two-stage transmit stream feedthrough
// ============================================================================

module idb_feedthrough (
  input  logic         clk,
  input  logic [575:0] ft_in,
  output logic [575:0] ft_out
);

  logic [575:0] stage1;
  logic [575:0] stage2;

  always_ff @(posedge clk) begin
    stage1 <= ft_in;
    stage2 <= stage1;
  end

  assign ft_out = stage2;

endmodule
