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
  logic [2:0]      claim_pointer [64];
  logic [2:0]      head [64];
  logic [3:0]      used [64];

  // read in flight
  logic [63:0]     busy;

  // The next beat of each channel is kept ready to decode. Lane i of that
  // beat fills slot lane_base + i when lane_mask[i] is set, and
  // remaining_after counts the descriptors of later beats.
  logic [2:0]      lane_base [64];
  logic [3:0]      lane_mask [64];
  logic [2:0]      remaining_after [64];

  // buffer offset of every slot
  logic [7:0][5:0] offset_table [64];

  // Lane masks are one run of set bits, which these decodes rely on.
  function automatic logic [2:0] lane_count(input logic [3:0] lanes);
    logic all;
    logic pair;
    all = lanes[0] && lanes[3];
    pair = (lanes[0] && lanes[1]) || (lanes[1] && lanes[2]) || (lanes[2] && lanes[3]);
    return {all, pair && !all, ^lanes};
  endfunction

  // lowest lane of the run
  function automatic logic [2:0] lane_first(input logic [3:0] lanes);
    logic [1:0] first;
    first[0] = (lanes[1] && !lanes[0]) || (lanes[3] && !lanes[2]);
    first[1] = (lanes[2] && !lanes[1]) || (lanes[3] && !lanes[2]);
    return {1'b0, first};
  endfunction

  // one past the highest lane of the run
  function automatic logic [2:0] lane_end(input logic [3:0] lanes);
    logic [2:0] limit;
    limit[2] = lanes[3];
    limit[1] = (lanes[1] && !lanes[2]) || (lanes[2] && !lanes[3]);
    limit[0] = (lanes[0] && !lanes[1]) || (lanes[2] && !lanes[3]);
    return limit;
  endfunction

  // run of count lanes from first
  function automatic logic [3:0] lane_run(input logic [1:0] first, input logic [3:0] count);
    logic [3:0] run;
    for (int i = 0; i < 4; i++) begin
      run[i] = 4'(i) >= {2'd0, first} && 4'(i) < {2'd0, first} + count;
    end
    return run;
  endfunction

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
    end
  end

  // The channel is decoded at capture so that the decode cycle selects with
  // a one-hot register. decode_select is set only in the decode cycle and
  // decoded_select only in the cycle after it.
  logic [63:0] decode_select;
  logic [63:0] decoded_select;

  always_ff @(posedge clk) begin
    if (reset) begin
      decode_select <= '0;
      decoded_select <= '0;
    end else begin
      for (int c = 0; c < 64; c++) begin
        decode_select[c] <= beat_capture && axi_rid == 6'(c);
      end
      decoded_select <= decode_select;
    end
  end

  // Error and last flags are copied per slice of 8 channels to bound their
  // fanout. The keep attribute stops synthesis from merging the copies.
  logic [7:0] slice_error;
  logic [7:0] slice_last;

  for (genvar s = 0; s < 8; s++) begin : g_beat_flags
    (* keep *)
    always_ff @(posedge clk) begin
      if (beat_capture) begin
        slice_error[s] <= axi_rresp != 2'd0;
        slice_last[s] <= axi_rlast;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Beat decode
  // --------------------------------------------------------------------------

  logic [2:0]      decode_base;
  logic [2:0]      decode_count;
  logic [3:0]      decode_mask;
  logic [3:0][2:0] decode_slot;
  logic            decode_active;

  assign decode_active = beat_state == BEAT_DECODE;

  // channel state through the one-hot select
  always_comb begin
    decode_base = '0;
    decode_mask = '0;
    for (int c = 0; c < 64; c++) begin
      decode_base = decode_base | (lane_base[c] & {3{decode_select[c]}});
      decode_mask = decode_mask | (lane_mask[c] & {4{decode_select[c]}});
    end
  end

  assign decode_count = lane_count(decode_mask);

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      decode_slot[i] = decode_base + 3'(i);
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
        if (beat_error || decode_mask == 4'd0) begin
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
        write_count <= decode_count;
      end

      if (beat_state == BEAT_WRITE && write_done) begin
        desc_added_valid <= 1'b1;
        desc_added_chan <= beat_chan;
        desc_added_count <= write_count;
      end
    end
  end

  // Lanes and slots matter only in BEAT_WRITE, which an error beat never
  // reaches, so they need neither reset nor error masking.
  always_ff @(posedge clk) begin
    if (decode_active) begin
      write_mask <= decode_mask;
      write_slot <= decode_slot;
    end else begin
      write_mask <= write_mask & ~written;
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

  logic [5:0] claim_head_offset [64];

  // each channel's head offset is picked ahead of claim_chan
  always_comb begin
    for (int c = 0; c < 64; c++) begin
      claim_head_offset[c] = offset_table[c][claim_pointer[c]];
    end
  end

  assign claim_offset = claim_head_offset[claim_chan];

  // --------------------------------------------------------------------------
  // Per-channel updates
  // --------------------------------------------------------------------------

  // first beat of an issued read
  logic [3:0] issue_room;
  logic [3:0] issue_first;
  logic [3:0] issue_mask;
  logic [2:0] issue_after;

  assign issue_room = 4'd4 - {2'd0, fetch_resp_lane};
  assign issue_first = fetch_resp_count < issue_room ? fetch_resp_count : issue_room;
  assign issue_mask = lane_run(fetch_resp_lane, issue_first);
  assign issue_after = 3'(fetch_resp_count - issue_first);

  // reserved slot count
  logic [3:0] used_next [64];

  always_comb begin
    for (int c = 0; c < 64; c++) begin
      used_next[c] = used[c];
      if (read_issued && fetch_resp_chan == 6'(c)) begin
        used_next[c] = used_next[c] + fetch_resp_count;
      end
      if (decode_select[c] && slice_error[c / 8]) begin
        used_next[c] = used_next[c] - {1'b0, lane_count(lane_mask[c])};
      end
      if (desc_release_valid && desc_release_chan == 6'(c)) begin
        used_next[c] = used_next[c] - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int c = 0; c < 64; c++) begin
        claim_pointer[c] <= '0;
        head[c] <= '0;
        used[c] <= '0;
        busy[c] <= 1'b0;
        lane_base[c] <= '0;
        lane_mask[c] <= '0;
        remaining_after[c] <= '0;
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

        // read issued, the first beat starts at the wanted lane
        if (read_issued && fetch_resp_chan == 6'(c)) begin
          lane_base[c] <= lane_base[c] - 3'(fetch_resp_lane);
          lane_mask[c] <= issue_mask;
          remaining_after[c] <= issue_after;
        end

        // beat decoded
        if (decode_select[c] && slice_last[c / 8]) begin
          busy[c] <= 1'b0;
        end

        // The lanes move on in the cycle after decode, still ahead of the
        // next decode, to keep these loads off decode_select. An error beat
        // leaves the tail where it was.
        if (decoded_select[c]) begin
          if (slice_error[c / 8]) begin
            lane_base[c] <= lane_base[c] + lane_first(lane_mask[c]);
          end else begin
            lane_base[c] <= lane_base[c] + lane_end(lane_mask[c]);
          end
          if (remaining_after[c] > 3'd4) begin
            lane_mask[c] <= 4'b1111;
            remaining_after[c] <= remaining_after[c] - 3'd4;
          end else begin
            lane_mask[c] <= lane_run(2'd0, {1'b0, remaining_after[c]});
            remaining_after[c] <= '0;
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

  // Offsets are written in the cycle after decode from registered values,
  // never later than the slot writes. Each slice of 32 channels has its own
  // copy of the per-slot enables and values to bound their fanout.
  logic [1:0][7:0]      offset_enable;
  logic [1:0][7:0][5:0] offset_value;
  logic [7:0]           slot_enable;
  logic [7:0][5:0]      slot_value;

  // slot k takes lane k - lane_base of the beat
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic [2:0] source;
      source = 3'(k) - decode_base;
      slot_enable[k] = !beat_error && !source[2] && decode_mask[source[1:0]];
      slot_value[k] = beat_data[source[1:0]][5:0];
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_offset_stage
    (* keep *)
    always_ff @(posedge clk) begin
      offset_enable[s] <= slot_enable;
      offset_value[s] <= slot_value;
    end
  end

  for (genvar c = 0; c < 64; c++) begin : g_offset_chan
    for (genvar k = 0; k < 8; k++) begin : g_offset_slot
      always_ff @(posedge clk) begin
        if (decoded_select[c] && offset_enable[c / 32][k]) begin
          offset_table[c][k] <= offset_value[c / 32][k];
        end
      end
    end
  end

endmodule
