// ============================================================================
// idb_credit_calendar.sv: per-channel credits and flow-control calendar
// ============================================================================

module idb_credit_calendar (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        ilkn_clk,
  input  logic        ilkn_reset,

  input  logic        phase_en,
  input  logic        accept,
  input  logic        word_valid,
  input  logic [5:0]  word_chan,
  input  logic        word_sop,
  output logic        line_grant,
  output logic        desc_grant,

  input  logic        line_return_valid,
  input  logic [5:0]  line_return_chan,
  input  logic        line_free_valid,
  input  logic [5:0]  line_free_chan,
  input  logic [2:0]  line_free_count,
  input  logic        desc_added_valid,
  input  logic [5:0]  desc_added_chan,
  input  logic [2:0]  desc_added_count,

  input  logic [2:0]  line_threshold,
  input  logic [3:0]  desc_threshold,
  input  logic [63:0] chan_enable,
  input  logic        cal_wr_valid,
  input  logic [5:0]  cal_wr_slot,
  input  logic [5:0]  cal_wr_chan,
  input  logic [5:0]  cal_rd_slot,
  output logic [5:0]  cal_rd_chan,

  output logic [63:0] line_xoff,
  output logic [63:0] ilkn_fc_xon
);

  localparam int CHANNELS = 64;
  localparam logic [3:0] LINES = 4'd8;

  // --------------------------------------------------------------------------
  // Returned credits
  // --------------------------------------------------------------------------

  // Returns are registered here first, so the counter update starts from flops.
  logic       return_valid;
  logic [5:0] return_chan;
  logic       freed_valid;
  logic [5:0] freed_chan;
  logic [2:0] freed_count;
  logic       added_valid;
  logic [5:0] added_chan;
  logic [2:0] added_count;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      return_valid <= 1'b0;
      freed_valid  <= 1'b0;
      added_valid  <= 1'b0;
    end else begin
      return_valid <= line_return_valid;
      freed_valid  <= line_free_valid;
      added_valid  <= desc_added_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    return_chan <= line_return_chan;
    freed_chan  <= line_free_chan;
    freed_count <= line_free_count;
    added_chan  <= desc_added_chan;
    added_count <= desc_added_count;
  end

  // --------------------------------------------------------------------------
  // Counters and grants
  // --------------------------------------------------------------------------

  logic [3:0]          line_count [CHANNELS];
  logic [3:0]          desc_count [CHANNELS];
  logic [3:0]          line_next  [CHANNELS];
  logic [3:0]          desc_next  [CHANNELS];
  logic [CHANNELS-1:0] line_nonzero;
  logic [CHANNELS-1:0] desc_nonzero;
  logic [CHANNELS-1:0] word_select;
  logic                word_take;

  assign word_take = phase_en & accept & word_valid;

  // The grant decrement arrives late, so both sums are formed from flops
  // and the decrement only selects between them.
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      logic [3:0] line_add;
      logic [3:0] desc_add;
      logic [3:0] line_sum;
      logic [3:0] desc_sum;

      line_nonzero[c] = line_count[c] != 4'd0;
      desc_nonzero[c] = desc_count[c] != 4'd0;
      word_select[c]  = word_chan == 6'(c);

      line_add = 4'd0;
      if (return_valid && return_chan == 6'(c)) begin
        line_add = 4'd1;
      end
      if (freed_valid && freed_chan == 6'(c)) begin
        line_add = line_add + {1'b0, freed_count};
      end

      desc_add = 4'd0;
      if (added_valid && added_chan == 6'(c)) begin
        desc_add = {1'b0, added_count};
      end

      line_sum = line_count[c] + line_add;
      desc_sum = desc_count[c] + desc_add;

      line_next[c] = line_sum;
      if (word_take && word_select[c] && line_nonzero[c]) begin
        line_next[c] = line_sum - 4'd1;
      end

      desc_next[c] = desc_sum;
      if (word_take && word_sop && word_select[c] && desc_nonzero[c]) begin
        desc_next[c] = desc_sum - 4'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (core_reset) begin
        line_count[c] <= LINES;
        desc_count[c] <= 4'd0;
      end else begin
        line_count[c] <= line_next[c];
        desc_count[c] <= desc_next[c];
      end
    end
  end

  // grants, held with the ingress capture register
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      line_grant <= 1'b0;
      desc_grant <= 1'b0;
    end else if (phase_en) begin
      line_grant <= accept & word_valid & |(word_select & line_nonzero);
      desc_grant <= accept & word_valid & word_sop & |(word_select & desc_nonzero);
    end
  end

  // --------------------------------------------------------------------------
  // Channel status
  // --------------------------------------------------------------------------

  logic [CHANNELS-1:0] xon;

  // Status feeds ilkn registers, so it may only change at the end of a
  // phase_en cycle.
  always_ff @(posedge core_clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (core_reset) begin
        xon[c] <= 1'b0;
      end else if (phase_en) begin
        xon[c] <= accept
                & chan_enable[c]
                & (line_count[c] >= {1'b0, line_threshold})
                & (desc_count[c] >= desc_threshold);
      end
    end
  end

  // The engine's line XOFF follows the status that the calendar shows, so a
  // count that dips between two phase_en cycles starts no short write.
  always_ff @(posedge core_clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (core_reset) begin
        line_xoff[c] <= 1'b0;
      end else if (phase_en) begin
        line_xoff[c] <= line_count[c] < {1'b0, line_threshold};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Calendar table
  // --------------------------------------------------------------------------

  logic [5:0] calendar [CHANNELS];
  logic       pending_valid;
  logic [5:0] pending_slot;
  logic [5:0] pending_chan;

  // The table also feeds ilkn registers, so it too changes only at the end
  // of a phase_en cycle. A write that arrives outside one is held for a cycle.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      pending_valid <= 1'b0;
    end else if (phase_en) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= cal_wr_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (cal_wr_valid && !phase_en) begin
      pending_slot <= cal_wr_slot;
      pending_chan <= cal_wr_chan;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < CHANNELS; s++) begin
      if (core_reset) begin
        calendar[s] <= 6'(s);
      end else if (phase_en && cal_wr_valid && cal_wr_slot == 6'(s)) begin
        calendar[s] <= cal_wr_chan;
      end else if (phase_en && pending_valid && pending_slot == 6'(s)) begin
        calendar[s] <= pending_chan;
      end
    end
  end

  assign cal_rd_chan = calendar[cal_rd_slot];

  // slot outputs
  always_ff @(posedge ilkn_clk) begin
    for (int s = 0; s < CHANNELS; s++) begin
      if (ilkn_reset) begin
        ilkn_fc_xon[s] <= 1'b0;
      end else begin
        ilkn_fc_xon[s] <= xon[calendar[s]];
      end
    end
  end

endmodule
