// ============================================================================
// idb_reasm_buffer.sv: reassembly line buffer with tag table
// ============================================================================

module idb_reasm_buffer (
  input  logic         clk,
  input  logic         reset,

  input  logic         wr_valid,
  input  logic [8:0]   wr_line,
  input  logic [511:0] wr_data,
  input  logic [7:0]   wr_tag,
  input  logic         wr_end_valid,
  input  logic [5:0]   wr_end_chan,
  input  logic [3:0]   wr_end_ptr,
  input  logic [1:0]   wr_end_status,

  output logic         line_done_valid,
  output logic [5:0]   line_done_chan,
  output logic         end_valid,
  output logic [5:0]   end_chan,
  output logic [3:0]   end_ptr,
  output logic [1:0]   end_status,

  input  logic         rd_valid,
  input  logic [8:0]   rd_line,
  output logic         rd_ready,
  output logic         rd_data_valid,
  output logic [511:0] rd_data,
  output logic [7:0]   rd_tag
);

  // --------------------------------------------------------------------------
  // Port arbitration
  // --------------------------------------------------------------------------

  // Writes always win. A read waits while its bank is written.
  logic       read_accept;
  logic [1:0] bank_write;
  logic [1:0] bank_read;

  assign rd_ready    = !(wr_valid && wr_line[0] == rd_line[0]);
  assign read_accept = rd_valid && rd_ready;

  // --------------------------------------------------------------------------
  // Line RAMs
  // --------------------------------------------------------------------------

  // Line L sits in bank L[0] at row L[8:1]. Each bank holds four 16-byte slices.
  logic [511:0] bank_rdata [2];

  for (genvar bank = 0; bank < 2; bank++) begin : gen_bank
    logic [7:0] bank_addr;

    assign bank_write[bank] = wr_valid && wr_line[0] == bank[0];
    assign bank_read[bank]  = read_accept && rd_line[0] == bank[0];
    assign bank_addr        = bank_write[bank] ? wr_line[8:1] : rd_line[8:1];

    for (genvar slice = 0; slice < 4; slice++) begin : gen_slice
      idb_sram_256x128 u_ram (
        .clk   (clk),
        .ce    (bank_write[bank] || bank_read[bank]),
        .we    (bank_write[bank]),
        .addr  (bank_addr),
        .wdata (wr_data[128*slice +: 128]),
        .rdata (bank_rdata[bank][128*slice +: 128])
      );
    end
  end

  // --------------------------------------------------------------------------
  // Tag table
  // --------------------------------------------------------------------------

  logic [7:0] tag_table [512];

  always_ff @(posedge clk) begin
    if (wr_valid) begin
      tag_table[wr_line] <= wr_tag;
    end
  end

  // --------------------------------------------------------------------------
  // Read return
  // --------------------------------------------------------------------------

  // Read data is registered after the bank multiplexer, so it leaves two
  // edges after the accept and the tag is looked up from the held line.
  logic       read_pending;
  logic [8:0] read_line;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending  <= 1'b0;
      rd_data_valid <= 1'b0;
    end else begin
      read_pending  <= read_accept;
      rd_data_valid <= read_pending;
    end
  end

  // The bank select is copied once per 8-byte group so that no copy drives
  // the whole RAM row. The keep attribute stops synthesis merging the copies,
  // and the held line for the tag lookup is kept apart from them as well.
  (* keep *)
  always_ff @(posedge clk) begin
    read_line <= rd_line;
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      rd_tag <= tag_table[read_line];
    end
  end

  for (genvar group = 0; group < 8; group++) begin : gen_group
    logic read_bank;

    (* keep *)
    always_ff @(posedge clk) begin
      read_bank <= rd_line[0];
    end

    always_ff @(posedge clk) begin
      if (read_pending) begin
        rd_data[64*group +: 64] <= read_bank ? bank_rdata[1][64*group +: 64] : bank_rdata[0][64*group +: 64];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write events
  // --------------------------------------------------------------------------

  // Events leave one cycle after the RAM write, so a read issued on them
  // always finds the line.
  always_ff @(posedge clk) begin
    if (reset) begin
      line_done_valid <= 1'b0;
      end_valid       <= 1'b0;
    end else begin
      line_done_valid <= wr_valid;
      end_valid       <= wr_end_valid;
    end
  end

  always_ff @(posedge clk) begin
    line_done_chan <= wr_line[8:3];
    end_chan       <= wr_end_chan;
    end_ptr        <= wr_end_ptr;
    end_status     <= wr_end_status;
  end

endmodule
