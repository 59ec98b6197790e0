// ============================================================================
// idb_desc_prefetch.sv: per-channel descriptor prefetch and slot store
// ============================================================================

module idb_desc_prefetch (
  input  logic         clk,
  input  logic         reset,

  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [5:0]   axi_arid,
  output logic [63:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [5:0]   axi_rid,
  input  logic [511:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  output logic         axi_rerror,

  input  logic [63:0]  fetch_pending,
  output logic         fetch_req_valid,
  output logic [5:0]   fetch_req_chan,
  output logic [3:0]   fetch_req_space,
  input  logic         fetch_req_ready,
  input  logic         fetch_resp_valid,
  input  logic [5:0]   fetch_resp_chan,
  input  logic [63:0]  fetch_resp_addr,
  input  logic [3:0]   fetch_resp_count,
  input  logic [1:0]   fetch_resp_lane,

  output logic         desc_added_valid,
  output logic [5:0]   desc_added_chan,
  output logic [2:0]   desc_added_count,

  input  logic         claim_valid,
  input  logic [5:0]   claim_chan,
  output logic [5:0]   claim_offset,

  input  logic         desc_rd_valid,
  input  logic [5:0]   desc_rd_chan,
  output logic         desc_data_valid,
  output logic [63:0]  desc_addr,
  output logic [16:0]  desc_len,
  input  logic         desc_release_valid,
  input  logic [5:0]   desc_release_chan
);

  // --------------------------------------------------------------------------
  // Per-channel state
  // --------------------------------------------------------------------------

  // slot pointers and reserved slot count
  logic [2:0]      tail [64];
  logic [2:0]      claim_pointer [64];
  logic [2:0]      head [64];
  logic [3:0]      used [64];

  // read in flight
  logic            busy [64];
  logic [3:0]      remaining [64];
  logic [1:0]      first_lane [64];

  // buffer offset of every slot
  logic [7:0][5:0] offset_table [64];

  // --------------------------------------------------------------------------
  // Fetch request and read address
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    FETCH_IDLE,
    FETCH_SELECT,
    FETCH_REQUEST,
    FETCH_WAIT,
    FETCH_ISSUE
  } fetch_state_t;

  fetch_state_t fetch_state;
  logic [63:0]  eligible;
  logic [63:0]  eligible_upper;
  logic [63:0]  round_robin_mask;
  logic [5:0]   winner;
  logic [5:0]   winner_upper;
  logic [5:0]   winner_any;
  logic         winner_found;
  logic         read_issued;

  // lowest set bit through a prefix OR, six levels deep
  function automatic logic [5:0] lowest_set(input logic [63:0] bits);
    logic [63:0] below;
    logic [63:0] first;
    below = bits << 1;
    for (int shift = 1; shift < 64; shift = shift * 2) begin
      below = below | (below << shift);
    end
    first = bits & ~below;
    for (int k = 0; k < 6; k++) begin
      logic [63:0] select;
      for (int i = 0; i < 64; i++) begin
        select[i] = first[i] && i[k];
      end
      lowest_set[k] = |select;
    end
  endfunction

  // candidates, one cycle old
  always_ff @(posedge clk) begin
    if (reset) begin
      eligible <= '0;
    end else begin
      for (int c = 0; c < 64; c++) begin
        eligible[c] <= fetch_pending[c] && !busy[c] && (used[c] <= 4'd4);
      end
    end
  end

  // round-robin pick above the last winner, else the lowest
  assign eligible_upper = eligible & round_robin_mask;
  assign winner_upper = lowest_set(eligible_upper);
  assign winner_any = lowest_set(eligible);
  assign winner = (eligible_upper != 64'd0) ? winner_upper : winner_any;
  assign winner_found = eligible != 64'd0;

  // Slots are reserved when the read is issued, so that axi_arready drives
  // only the AR register and the state.
  assign read_issued = fetch_state == FETCH_WAIT && fetch_resp_valid && fetch_resp_count != 4'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_state <= FETCH_IDLE;
      round_robin_mask <= '0;
      fetch_req_valid <= 1'b0;
      fetch_req_chan <= '0;
      fetch_req_space <= '0;
      axi_arvalid <= 1'b0;
      axi_arid <= '0;
      axi_araddr <= '0;
      axi_arlen <= '0;
    end else begin
      case (fetch_state)
        FETCH_IDLE: begin
          if (winner_found) begin
            fetch_req_chan <= winner;
            fetch_state <= FETCH_SELECT;
          end
        end

        FETCH_SELECT: begin
          for (int c = 0; c < 64; c++) begin
            round_robin_mask[c] <= 6'(c) > fetch_req_chan;
          end
          fetch_req_space <= 4'd8 - used[fetch_req_chan];
          fetch_req_valid <= 1'b1;
          fetch_state <= FETCH_REQUEST;
        end

        FETCH_REQUEST: begin
          if (fetch_req_ready) begin
            fetch_req_valid <= 1'b0;
            fetch_state <= FETCH_WAIT;
          end
        end

        FETCH_WAIT: begin
          if (fetch_resp_valid) begin
            if (fetch_resp_count == 4'd0) begin
              fetch_state <= FETCH_IDLE;
            end else begin
              axi_arvalid <= 1'b1;
              axi_arid <= fetch_resp_chan;
              axi_araddr <= fetch_resp_addr;
              axi_arlen <= ({2'd0, fetch_resp_lane} + fetch_resp_count > 4'd4) ? 8'd1 : 8'd0;
              fetch_state <= FETCH_ISSUE;
            end
          end
        end

        FETCH_ISSUE: begin
          if (axi_arready) begin
            axi_arvalid <= 1'b0;
            fetch_state <= FETCH_IDLE;
          end
        end

        default: begin
          fetch_state <= FETCH_IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Read data capture
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    BEAT_EMPTY,
    BEAT_DECODE,
    BEAT_WRITE
  } beat_state_t;

  beat_state_t      beat_state;
  beat_state_t      beat_state_next;
  logic [3:0][79:0] beat_data;
  logic [5:0]       beat_chan;
  logic             beat_error;
  logic             beat_last;
  logic             beat_capture;

  assign beat_capture = axi_rvalid && axi_rready;

  // only address and length of each lane are kept
  always_ff @(posedge clk) begin
    if (beat_capture) begin
      for (int i = 0; i < 4; i++) begin
        beat_data[i] <= axi_rdata[128*i +: 80];
      end
      beat_chan <= axi_rid;
      beat_error <= axi_rresp != 2'd0;
      beat_last <= axi_rlast;
    end
  end

  // --------------------------------------------------------------------------
  // Beat decode
  // --------------------------------------------------------------------------

  logic [2:0]      decode_tail;
  logic [3:0]      decode_remaining;
  logic [1:0]      decode_lane;
  logic [2:0]      decode_room;
  logic [2:0]      decode_count;
  logic [3:0]      decode_mask;
  logic [3:0][2:0] decode_slot;
  logic            decode_active;

  assign decode_active = beat_state == BEAT_DECODE;
  assign decode_tail = tail[beat_chan];
  assign decode_remaining = remaining[beat_chan];
  assign decode_lane = first_lane[beat_chan];
  assign decode_room = 3'd4 - {1'b0, decode_lane};

  always_comb begin
    if (decode_remaining < {1'b0, decode_room}) begin
      decode_count = decode_remaining[2:0];
    end else begin
      decode_count = decode_room;
    end
    for (int i = 0; i < 4; i++) begin
      decode_mask[i] = (3'(i) >= {1'b0, decode_lane}) && (3'(i) < {1'b0, decode_lane} + decode_count);
      decode_slot[i] = decode_tail + 3'(i) - {1'b0, decode_lane};
    end
  end

  // --------------------------------------------------------------------------
  // Slot writes
  // --------------------------------------------------------------------------

  logic [3:0]      write_mask;
  logic [3:0][2:0] write_slot;
  logic [2:0]      write_count;
  logic [1:0][3:0] bank_candidates;
  logic [1:0][1:0] bank_lane;
  logic [1:0]      bank_pick;
  logic [1:0]      bank_write;
  logic [3:0]      written;
  logic            write_done;

  // lowest pending lane for each bank
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int i = 0; i < 4; i++) begin
        bank_candidates[b][i] = write_mask[i] && (write_slot[i][0] == b[0]);
      end
      bank_lane[b] = '0;
      bank_pick[b] = 1'b0;
      for (int i = 3; i >= 0; i--) begin
        if (bank_candidates[b][i]) begin
          bank_lane[b] = 2'(i);
          bank_pick[b] = 1'b1;
        end
      end
    end
  end

  // engine reads take both banks for the cycle
  assign bank_write = (beat_state == BEAT_WRITE && !desc_rd_valid) ? bank_pick : 2'b00;

  always_comb begin
    written = '0;
    for (int b = 0; b < 2; b++) begin
      if (bank_write[b]) begin
        written[bank_lane[b]] = 1'b1;
      end
    end
  end

  assign write_done = (write_mask & ~written) == 4'd0;

  always_comb begin
    beat_state_next = beat_state;
    case (beat_state)
      BEAT_EMPTY: begin
        if (beat_capture) begin
          beat_state_next = BEAT_DECODE;
        end
      end
      BEAT_DECODE: begin
        if (beat_error || decode_count == 3'd0) begin
          beat_state_next = BEAT_EMPTY;
        end else begin
          beat_state_next = BEAT_WRITE;
        end
      end
      BEAT_WRITE: begin
        if (write_done) begin
          beat_state_next = BEAT_EMPTY;
        end
      end
      default: begin
        beat_state_next = BEAT_EMPTY;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_state <= BEAT_EMPTY;
      axi_rready <= 1'b0;
      axi_rerror <= 1'b0;
      write_mask <= '0;
      write_count <= '0;
      desc_added_valid <= 1'b0;
      desc_added_chan <= '0;
      desc_added_count <= '0;
    end else begin
      beat_state <= beat_state_next;
      axi_rready <= beat_state_next == BEAT_EMPTY;
      axi_rerror <= decode_active && beat_error;
      desc_added_valid <= 1'b0;

      if (decode_active) begin
        write_mask <= beat_error ? 4'd0 : decode_mask;
        write_count <= decode_count;
      end else begin
        write_mask <= write_mask & ~written;
      end

      if (beat_state == BEAT_WRITE && write_done) begin
        desc_added_valid <= 1'b1;
        desc_added_chan <= beat_chan;
        desc_added_count <= write_count;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decode_active) begin
      write_slot <= decode_slot;
    end
  end

  // --------------------------------------------------------------------------
  // Descriptor banks
  // --------------------------------------------------------------------------

  logic [1:0]        bank_ce;
  logic [1:0]        bank_we;
  logic [1:0][7:0]   bank_addr;
  logic [1:0][127:0] bank_wdata;
  logic [1:0][127:0] bank_rdata;
  logic [2:0]        read_head;

  // a release in the same cycle moves the read on to the next slot
  assign read_head = head[desc_rd_chan] + 3'(desc_release_valid && desc_release_chan == desc_rd_chan);

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_ce[b] = desc_rd_valid || bank_write[b];
      bank_we[b] = !desc_rd_valid && bank_write[b];
      if (desc_rd_valid) begin
        bank_addr[b] = {desc_rd_chan, read_head[2:1]};
      end else begin
        bank_addr[b] = {beat_chan, write_slot[bank_lane[b]][2:1]};
      end
      bank_wdata[b] = {48'd0, beat_data[bank_lane[b]]};
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    idb_sram_256x128 u_bank (
      .clk   (clk),
      .ce    (bank_ce[b]),
      .we    (bank_we[b]),
      .addr  (bank_addr[b]),
      .wdata (bank_wdata[b]),
      .rdata (bank_rdata[b])
    );
  end

  // --------------------------------------------------------------------------
  // Engine descriptor read
  // --------------------------------------------------------------------------

  logic         read_pending;
  logic         read_bank;

  // descriptor bytes 10 to 15 are stored as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] read_word;
  /* verilator lint_on UNUSEDSIGNAL */

  assign read_word = bank_rdata[read_bank];

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
      desc_data_valid <= 1'b0;
    end else begin
      read_pending <= desc_rd_valid;
      desc_data_valid <= read_pending;
    end
  end

  // a zero length field stands for 65536 bytes
  always_ff @(posedge clk) begin
    if (desc_rd_valid) begin
      read_bank <= read_head[0];
    end
    if (read_pending) begin
      desc_addr <= read_word[63:0];
      desc_len <= {read_word[79:64] == 16'd0, read_word[79:64]};
    end
  end

  // --------------------------------------------------------------------------
  // Claim offset
  // --------------------------------------------------------------------------

  logic [7:0][5:0] claim_row;
  logic [2:0]      claim_slot;

  assign claim_row = offset_table[claim_chan];
  assign claim_slot = claim_pointer[claim_chan];
  assign claim_offset = claim_row[claim_slot];

  // --------------------------------------------------------------------------
  // Per-channel updates
  // --------------------------------------------------------------------------

  logic [2:0] decode_tail_next;
  logic [3:0] decode_remaining_next;

  assign decode_tail_next = beat_error ? decode_tail : decode_tail + decode_count;
  assign decode_remaining_next = decode_remaining - {1'b0, decode_count};

  // reserved slot count
  logic [3:0] used_next [64];

  always_comb begin
    for (int c = 0; c < 64; c++) begin
      used_next[c] = used[c];
      if (read_issued && fetch_resp_chan == 6'(c)) begin
        used_next[c] = used_next[c] + fetch_resp_count;
      end
      if (decode_active && beat_error && beat_chan == 6'(c)) begin
        used_next[c] = used_next[c] - {1'b0, decode_count};
      end
      if (desc_release_valid && desc_release_chan == 6'(c)) begin
        used_next[c] = used_next[c] - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int c = 0; c < 64; c++) begin
        tail[c] <= '0;
        claim_pointer[c] <= '0;
        head[c] <= '0;
        used[c] <= '0;
        busy[c] <= 1'b0;
        remaining[c] <= '0;
        first_lane[c] <= '0;
      end
    end else begin
      for (int c = 0; c < 64; c++) begin
        used[c] <= used_next[c];

        // request start and end
        if (fetch_state == FETCH_SELECT && fetch_req_chan == 6'(c)) begin
          busy[c] <= 1'b1;
        end
        if (fetch_state == FETCH_WAIT && fetch_resp_valid && fetch_resp_count == 4'd0 && fetch_resp_chan == 6'(c)) begin
          busy[c] <= 1'b0;
        end

        // read issued
        if (read_issued && fetch_resp_chan == 6'(c)) begin
          remaining[c] <= fetch_resp_count;
          first_lane[c] <= fetch_resp_lane;
        end

        // beat decoded
        if (decode_active && beat_chan == 6'(c)) begin
          tail[c] <= decode_tail_next;
          remaining[c] <= decode_remaining_next;
          first_lane[c] <= '0;
          if (beat_last) begin
            busy[c] <= 1'b0;
          end
        end

        // claim and release
        if (claim_valid && claim_chan == 6'(c)) begin
          claim_pointer[c] <= claim_pointer[c] + 3'd1;
        end
        if (desc_release_valid && desc_release_chan == 6'(c)) begin
          head[c] <= head[c] + 3'd1;
        end
      end
    end
  end

  // offsets land with their slot writes
  logic [1:0][5:0] bank_offset;
  logic [1:0][1:0] bank_pair;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_offset[b] = beat_data[bank_lane[b]][5:0];
      bank_pair[b]   = write_slot[bank_lane[b]][2:1];
    end
  end

  // Slot k lives in bank k[0], so each entry has one writer and its own
  // enable.
  for (genvar c = 0; c < 64; c++) begin : g_offset_chan
    for (genvar k = 0; k < 8; k++) begin : g_offset_slot
      always_ff @(posedge clk) begin
        if (bank_write[k % 2] && beat_chan == 6'(c) && bank_pair[k % 2] == 2'(k / 2)) begin
          offset_table[c][k] <= bank_offset[k % 2];
        end
      end
    end
  end

endmodule
