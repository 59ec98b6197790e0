// ============================================================================
// idb_clock_mux.sv: functional or scan clock select
// ============================================================================

module idb_clock_mux (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk_out
);

  assign clk_out = scan_mode ? scan_clk : func_clk;

endmodule
