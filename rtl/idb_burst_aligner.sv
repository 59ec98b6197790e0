// ============================================================================
// idb_burst_aligner.sv: two-stage byte rotation to the host offset
// ============================================================================

module idb_burst_aligner (
  input  logic         clk,
  input  logic         reset,

  input  logic         in_valid,
  input  logic [8:0]   in_line,
  input  logic [5:0]   in_offset,
  input  logic [511:0] in_data,
  input  logic [7:0]   in_tag,
  input  logic         in_end_valid,
  input  logic [5:0]   in_end_chan,
  input  logic [3:0]   in_end_ptr,
  input  logic [1:0]   in_end_status,

  output logic         out_valid,
  output logic [8:0]   out_line,
  output logic [511:0] out_data,
  output logic [7:0]   out_tag,
  output logic         out_end_valid,
  output logic [5:0]   out_end_chan,
  output logic [3:0]   out_end_ptr,
  output logic [1:0]   out_end_status
);

  // --------------------------------------------------------------------------
  // Stage 1: rotate by 32, 16 and 8 bytes
  // --------------------------------------------------------------------------

  // Input byte i moves to lane (i + offset) mod 64.
  logic [511:0] rotate_32;
  logic [511:0] rotate_16;
  logic [511:0] rotate_8;

  assign rotate_32 = in_offset[5] ? {in_data[255:0], in_data[511:256]} : in_data;
  assign rotate_16 = in_offset[4] ? {rotate_32[383:0], rotate_32[511:384]} : rotate_32;
  assign rotate_8  = in_offset[3] ? {rotate_16[447:0], rotate_16[511:448]} : rotate_16;

  logic         stage_valid;
  logic [8:0]   stage_line;
  logic [2:0]   stage_offset;
  logic [511:0] stage_data;
  logic [7:0]   stage_tag;
  logic         stage_end_valid;
  logic [5:0]   stage_end_chan;
  logic [3:0]   stage_end_ptr;
  logic [1:0]   stage_end_status;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid     <= 1'b0;
      stage_end_valid <= 1'b0;
    end else begin
      stage_valid     <= in_valid;
      stage_end_valid <= in_end_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_line       <= in_line;
    stage_offset     <= in_offset[2:0];
    stage_data       <= rotate_8;
    stage_tag        <= in_tag;
    stage_end_chan   <= in_end_chan;
    stage_end_ptr    <= in_end_ptr;
    stage_end_status <= in_end_status;
  end

  // --------------------------------------------------------------------------
  // Stage 2: rotate by 4, 2 and 1 bytes
  // --------------------------------------------------------------------------

  logic [511:0] rotate_4;
  logic [511:0] rotate_2;
  logic [511:0] rotate_1;

  assign rotate_4 = stage_offset[2] ? {stage_data[479:0], stage_data[511:480]} : stage_data;
  assign rotate_2 = stage_offset[1] ? {rotate_4[495:0], rotate_4[511:496]} : rotate_4;
  assign rotate_1 = stage_offset[0] ? {rotate_2[503:0], rotate_2[511:504]} : rotate_2;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid     <= 1'b0;
      out_end_valid <= 1'b0;
    end else begin
      out_valid     <= stage_valid;
      out_end_valid <= stage_end_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_line       <= stage_line;
    out_data       <= rotate_1;
    out_tag        <= stage_tag;
    out_end_chan   <= stage_end_chan;
    out_end_ptr    <= stage_end_ptr;
    out_end_status <= stage_end_status;
  end

endmodule
