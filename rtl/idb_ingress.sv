// ============================================================================
// idb_ingress.sv: Interlaken input, reassembly state and drop decisions
// ============================================================================

module idb_ingress (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         ilkn_clk,
  input  logic         ilkn_reset,
  input  logic         scan_en,

  input  logic         ilkn_rx_valid,
  input  logic [511:0] ilkn_rx_data,
  input  logic [5:0]   ilkn_rx_chan,
  input  logic         ilkn_rx_sop,
  input  logic         ilkn_rx_eop,
  input  logic [5:0]   ilkn_rx_mty,
  input  logic         ilkn_rx_err,

  output logic         phase_en,
  output logic         ilkn_active,
  output logic         accept,

  output logic         word_valid,
  output logic [5:0]   word_chan,
  output logic         word_sop,
  input  logic         line_grant,
  input  logic         desc_grant,
  output logic         line_return_valid,
  output logic [5:0]   line_return_chan,

  output logic         claim_valid,
  output logic [5:0]   claim_chan,
  input  logic [5:0]   claim_offset,

  output logic         align_valid,
  output logic [8:0]   align_line,
  output logic [5:0]   align_offset,
  output logic [511:0] align_data,
  output logic [7:0]   align_tag,
  output logic         align_end_valid,
  output logic [5:0]   align_end_chan,
  output logic [3:0]   align_end_ptr,
  output logic [1:0]   align_end_status,

  output logic         drop_nodesc,
  output logic         drop_noline,
  output logic         drop_reset,
  output logic         drop_protocol
);

  localparam logic [1:0] STATUS_GOOD      = 2'd0;
  localparam logic [1:0] STATUS_TRUNCATED = 2'd1;
  localparam logic [1:0] STATUS_ERRORED   = 2'd2;

  // --------------------------------------------------------------------------
  // Interlaken input registers
  // --------------------------------------------------------------------------

  logic         rx_valid;
  logic [511:0] rx_data;
  logic [5:0]   rx_chan;
  logic         rx_sop;
  logic         rx_eop;
  logic [5:0]   rx_mty;
  logic         rx_err;
  logic         ilkn_toggle;
  logic         ilkn_running;

  // The valid register and the toggle run through an ilkn reset alone, so
  // that the core keeps its phase and counts every word that arrives while
  // the close sweep runs, including those on the first edges after the reset.
  always_ff @(posedge ilkn_clk) begin
    if (core_reset) begin
      rx_valid    <= 1'b0;
      ilkn_toggle <= 1'b0;
    end else begin
      rx_valid    <= ilkn_rx_valid;
      ilkn_toggle <= !ilkn_toggle;
    end
  end

  always_ff @(posedge ilkn_clk) begin
    if (ilkn_reset) begin
      ilkn_running <= 1'b0;
    end else begin
      ilkn_running <= 1'b1;
    end
  end

  always_ff @(posedge ilkn_clk) begin
    rx_data <= ilkn_rx_data;
    rx_chan <= ilkn_rx_chan;
    rx_sop  <= ilkn_rx_sop;
    rx_eop  <= ilkn_rx_eop;
    rx_mty  <= ilkn_rx_mty;
    rx_err  <= ilkn_rx_err;
  end

  // The claim offset lookup gets its own copy of the channel, because
  // rx_chan also drives the channel decode in the credit unit.
  logic [5:0] lookup_chan;

  always_ff @(posedge ilkn_clk) begin
    if (ilkn_rx_valid) begin
      lookup_chan <= ilkn_rx_chan;
    end
  end

  // word head to credit
  assign word_valid = rx_valid;
  assign word_chan  = rx_chan;
  assign word_sop   = rx_sop;

  // --------------------------------------------------------------------------
  // Phase enable
  // --------------------------------------------------------------------------

  logic toggle_sample;
  logic toggle_previous;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      toggle_sample   <= 1'b0;
      toggle_previous <= 1'b0;
    end else begin
      toggle_sample   <= ilkn_toggle;
      toggle_previous <= toggle_sample;
    end
  end

  assign phase_en = toggle_sample == toggle_previous;

  // --------------------------------------------------------------------------
  // Core capture
  // --------------------------------------------------------------------------

  logic         capture_load;
  logic         capture_valid;
  logic         capture_held;
  logic         capture_clk;
  logic [511:0] capture_data;
  logic [5:0]   capture_chan;
  logic         capture_sop;
  logic         capture_eop;
  logic [5:0]   capture_mty;
  logic         capture_err;
  logic [5:0]   capture_offset;

  assign capture_load = phase_en && rx_valid;

  // capture_valid is high only in the update cycle that follows the capture.
  // capture_held is the same without accept and only steers claim_chan, so
  // that select has a light load.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      capture_valid <= 1'b0;
      capture_held  <= 1'b0;
      drop_reset    <= 1'b0;
      ilkn_active   <= 1'b0;
    end else begin
      capture_valid <= capture_load && accept;
      capture_held  <= capture_load;
      drop_reset    <= capture_load && !accept;
      if (phase_en) begin
        ilkn_active <= ilkn_running;
      end
    end
  end

  // The claim offset is looked up with the input channel in the capture
  // cycle and held, which keeps the offset table select out of the state
  // loop. The slot cannot move before the claim, because its pointer steps
  // only on claims and a descriptor is granted cycles after its offset lands.
  always_ff @(posedge core_clk) begin
    if (capture_load) begin
      capture_chan   <= rx_chan;
      capture_sop    <= rx_sop;
      capture_eop    <= rx_eop;
      capture_mty    <= rx_mty;
      capture_err    <= rx_err;
      capture_offset <= claim_offset;
    end
  end

  idb_clock_gate u_capture_gate (
    .clk         (core_clk),
    .enable      (capture_load),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_data <= rx_data;
  end

  // The data stays in the capture register through the issue cycle, so the
  // aligner takes it from here.
  assign align_data = capture_data;

  // --------------------------------------------------------------------------
  // Sweep and accept control
  // --------------------------------------------------------------------------

  logic       sweep_active;
  logic       sweep_close;
  logic       sweep_read;
  logic       sweep_issue;
  logic [5:0] sweep_row;

  assign sweep_issue = sweep_active && !sweep_read && !capture_valid;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      accept       <= 1'b0;
      sweep_active <= 1'b1;
      sweep_close  <= 1'b0;
      sweep_read   <= 1'b0;
      sweep_row    <= 6'd0;
    end else begin
      sweep_read <= sweep_issue;

      if (sweep_read) begin
        sweep_row <= sweep_row + 6'd1;
      end

      if (sweep_read && sweep_row == 6'd63) begin
        sweep_active <= 1'b0;
      end

      if (accept && !ilkn_active) begin
        accept       <= 1'b0;
        sweep_active <= 1'b1;
        sweep_close  <= 1'b1;
      end else if (!sweep_active && ilkn_active) begin
        accept <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // State RAM
  // --------------------------------------------------------------------------

  logic        word_read;
  logic        update;
  logic [5:0]  row_chan;
  logic        state_ce;
  logic [5:0]  state_addr;
  logic [12:0] state_wdata;
  logic [12:0] state_rdata;
  logic [14:0] state_spare_unused;

  // A word is read at the capture edge and written at the next one. The sweep
  // uses the cycles that carry no word.
  assign word_read = capture_load && accept;
  assign update    = capture_valid || sweep_read;
  assign row_chan  = sweep_read ? sweep_row : capture_chan;
  assign state_ce  = word_read || update || sweep_issue;

  always_comb begin
    if (update) begin
      state_addr = row_chan;
    end else if (sweep_active) begin
      state_addr = sweep_row;
    end else begin
      state_addr = rx_chan;
    end
  end

  idb_sram_64x28 u_state_ram (
    .clk   (core_clk),
    .ce    (state_ce),
    .we    (update),
    .addr  (state_addr),
    .wdata ({15'd0, state_wdata}),
    .rdata ({state_spare_unused, state_rdata})
  );

  // --------------------------------------------------------------------------
  // Same-channel bypass
  // --------------------------------------------------------------------------

  // The RAM is read in the cycle right after a write. The last written row is
  // kept here and replaces the RAM output on a match, so the result does not
  // depend on the macro's read-after-write behaviour.
  logic        bypass_valid;
  logic [5:0]  bypass_chan;
  logic [12:0] bypass_state;
  logic        bypass_hit;
  logic [12:0] current_state;

  assign bypass_hit    = bypass_valid && bypass_chan == row_chan;
  assign current_state = bypass_hit ? bypass_state : state_rdata;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      bypass_valid <= 1'b0;
    end else if (update) begin
      bypass_valid <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (update) begin
      bypass_chan  <= row_chan;
      bypass_state <= state_wdata;
    end
  end

  // state fields
  logic       current_discard;
  logic       current_dropping;
  logic       current_open;
  logic [5:0] current_offset;
  logic [3:0] current_ptr;

  assign current_discard  = current_state[12];
  assign current_dropping = current_state[11];
  assign current_open     = current_state[10];
  assign current_offset   = current_state[9:4];
  assign current_ptr      = current_state[3:0];

  // --------------------------------------------------------------------------
  // Word decisions
  // --------------------------------------------------------------------------

  logic       packet_live;
  logic       truncated;
  logic       write_line;
  logic       return_line;
  logic       start_drop;
  logic       next_discard;
  logic       next_dropping;
  logic       next_open;
  logic [5:0] next_offset;
  logic [3:0] next_ptr;
  logic [1:0] own_status;
  logic [6:0] valid_bytes;

  // packet_live: the word belongs to a claimed packet
  assign packet_live   = capture_sop ? desc_grant : current_open;
  assign truncated     = capture_sop ? !line_grant : current_dropping || !line_grant;
  assign write_line    = packet_live && !truncated;
  assign return_line   = line_grant && !write_line;
  assign start_drop    = packet_live && !line_grant && (capture_sop || !current_dropping);

  assign next_ptr      = current_ptr + {3'd0, write_line};
  assign next_open     = packet_live && !capture_eop;
  assign next_dropping = next_open && truncated;
  assign next_discard  = !capture_eop && (capture_sop ? !desc_grant : current_discard);
  assign next_offset   = capture_sop ? capture_offset : current_offset;

  always_comb begin
    if (truncated) begin
      own_status = STATUS_TRUNCATED;
    end else if (capture_err) begin
      own_status = STATUS_ERRORED;
    end else begin
      own_status = STATUS_GOOD;
    end
  end

  assign valid_bytes = capture_eop ? 7'd64 - {1'b0, capture_mty} : 7'd64;

  // descriptor claim at SOP, lookup channel outside the update cycle
  assign claim_valid = capture_valid && capture_sop && desc_grant;
  assign claim_chan  = capture_held ? capture_chan : lookup_chan;

  // next state
  always_comb begin
    if (!sweep_read) begin
      state_wdata = {next_discard, next_dropping, next_open, next_offset, next_ptr};
    end else if (sweep_close) begin
      state_wdata = {3'd0, current_offset, current_ptr};
    end else begin
      state_wdata = 13'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Line writes, returns and drop pulses
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      align_valid       <= 1'b0;
      line_return_valid <= 1'b0;
      drop_nodesc       <= 1'b0;
      drop_noline       <= 1'b0;
      drop_protocol     <= 1'b0;
    end else begin
      align_valid       <= capture_valid && write_line;
      line_return_valid <= capture_valid && return_line;
      drop_nodesc       <= capture_valid && capture_sop && !desc_grant;
      drop_noline       <= capture_valid && start_drop;
      drop_protocol     <= capture_valid && !capture_sop && !current_open && !current_discard;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      align_line       <= 9'd0;
      align_offset     <= 6'd0;
      align_tag        <= 8'd0;
      line_return_chan <= 6'd0;
    end else if (capture_valid) begin
      align_line       <= {capture_chan, current_ptr[2:0]};
      align_offset     <= next_offset;
      align_tag        <= {capture_eop, valid_bytes};
      line_return_chan <= capture_chan;
    end
  end

  // --------------------------------------------------------------------------
  // End records
  // --------------------------------------------------------------------------

  // An EOP record travels with its last line. When an SOP also closes an
  // open packet, the closing record goes first and the word's own record
  // takes the idle cycle after the update.
  logic       close_valid;
  logic       own_valid;
  logic       pending_valid;
  logic [5:0] pending_chan;
  logic [3:0] pending_ptr;
  logic [1:0] pending_status;

  assign close_valid = current_open && (sweep_read ? sweep_close : capture_valid && capture_sop);
  assign own_valid   = capture_valid && packet_live && capture_eop;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      align_end_valid <= 1'b0;
      pending_valid   <= 1'b0;
    end else if (update) begin
      align_end_valid <= close_valid || own_valid;
      pending_valid   <= close_valid && own_valid;
    end else begin
      align_end_valid <= pending_valid;
      pending_valid   <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      align_end_chan   <= 6'd0;
      align_end_ptr    <= 4'd0;
      align_end_status <= STATUS_GOOD;
      pending_chan     <= 6'd0;
      pending_ptr      <= 4'd0;
      pending_status   <= STATUS_GOOD;
    end else if (update) begin
      align_end_chan   <= row_chan;
      align_end_ptr    <= close_valid ? current_ptr : next_ptr;
      align_end_status <= close_valid ? STATUS_TRUNCATED : own_status;
      pending_chan     <= row_chan;
      pending_ptr      <= next_ptr;
      pending_status   <= own_status;
    end else begin
      align_end_chan   <= pending_chan;
      align_end_ptr    <= pending_ptr;
      align_end_status <= pending_status;
    end
  end

endmodule
