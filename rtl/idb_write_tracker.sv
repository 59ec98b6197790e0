// ============================================================================
// idb_write_tracker.sv: outstanding AXI writes, ordered retire per channel
// ============================================================================

module idb_write_tracker #(
  parameter int TRACKER_DEPTH = 16
) (
  input  logic        clk,
  input  logic        reset,

  input  logic        alloc_valid,
  input  logic [5:0]  alloc_chan,
  input  logic        alloc_last,
  input  logic        alloc_null,
  input  logic [15:0] alloc_len,
  input  logic [1:0]  alloc_status,
  input  logic        payload_reserve,
  output logic        payload_full,
  output logic        payload_one_left,
  input  logic        comp_alloc,
  input  logic        comp_reserve,
  output logic        comp_full,
  output logic        comp_one_left,

  input  logic        axi_bvalid,
  output logic        axi_bready,
  input  logic [6:0]  axi_bid,
  input  logic [1:0]  axi_bresp,
  output logic        axi_berror,

  output logic        done_valid,
  output logic [5:0]  done_chan,
  output logic [15:0] done_len,
  output logic [1:0]  done_status,
  input  logic        done_ready
);

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  // Entries beyond TRACKER_DEPTH cover the turnaround from BVALID through
  // the burst load that claims the entry again to its AW handshake, and the
  // bunching of the 64-channel arrival pattern, which at 8 ns x
  // TRACKER_DEPTH of latency holds up to 14 more entries for a few hundred
  // cycles at a time.
  localparam int TRACKER_TURNAROUND = 8;
  localparam int ENTRIES            = TRACKER_DEPTH + TRACKER_TURNAROUND;
  localparam int QUARTER            = (ENTRIES + 3) / 4;
  localparam int DONE_DEPTH         = 4;

  // --------------------------------------------------------------------------
  // Functions
  // --------------------------------------------------------------------------

  // lowest set bit, one-hot
  function automatic logic [7:0] first_of_eight(input logic [7:0] bits);
    for (int i = 0; i < 8; i++) begin
      first_of_eight[i] = bits[i] & ~|(bits & 8'((1 << i) - 1));
    end
  endfunction

  // The result stays one-hot, so it drives the entry table without a decode.
  function automatic logic [63:0] first_of_sixty_four(input logic [63:0] bits);
    logic [7:0] group_any;
    logic [7:0] group_pick;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |bits[8*g +: 8];
    end
    group_pick = first_of_eight(group_any);
    for (int g = 0; g < 8; g++) begin
      first_of_sixty_four[8*g +: 8] = {8{group_pick[g]}} & first_of_eight(bits[8*g +: 8]);
    end
  endfunction

  // Adder tree over one quarter of the table, which holds at most 14 entries.
  function automatic logic [3:0] count_ones(input logic [ENTRIES-1:0] bits, input int low);
    logic [3:0] partial [16];
    for (int i = 0; i < 16; i++) begin
      partial[i] = i < QUARTER && low + i < ENTRIES ? 4'(bits[low + i]) : 4'd0;
    end
    for (int width = 8; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        partial[i] = partial[2*i] + partial[2*i + 1];
      end
    end
    count_ones = partial[0];
  endfunction

  // --------------------------------------------------------------------------
  // Entry table
  // --------------------------------------------------------------------------

  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_null;
  logic [ENTRIES-1:0] entry_last;
  logic [ENTRIES-1:0] entry_acked;
  logic [5:0]         entry_chan   [ENTRIES];
  logic [15:0]        entry_len    [ENTRIES];
  logic [1:0]         entry_status [ENTRIES];
  logic [5:0]         entry_rank   [ENTRIES];
  logic [5:0]         entry_open   [ENTRIES];

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------

  logic        request_valid;
  logic [5:0]  request_chan;
  logic        request_last;
  logic        request_null;
  logic [15:0] request_len;
  logic [1:0]  request_status;
  logic        comp_request;
  logic        response_valid;
  logic [6:0]  response_id;
  logic [1:0]  response_resp;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid  <= 1'b0;
      comp_request   <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      request_valid  <= alloc_valid;
      comp_request   <= comp_alloc;
      response_valid <= axi_bvalid & axi_bready;
    end
    request_chan   <= alloc_chan;
    request_last   <= alloc_last;
    request_null   <= alloc_null;
    request_len    <= alloc_len;
    request_status <= alloc_status;
    response_id    <= axi_bid;
    response_resp  <= axi_bresp;
  end

  // --------------------------------------------------------------------------
  // Table write and retire selects
  // --------------------------------------------------------------------------

  // The table takes its own copy of the reset, placed next to it, because the
  // reset net has no slack for the fanout of every entry. The copy is a cycle
  // late at both edges, and no write reaches the table that soon after reset.
  (* keep *) logic table_reset;

  always_ff @(posedge clk) begin
    table_reset <= reset;
  end

  logic               write_valid;
  logic [5:0]         write_chan;
  logic               write_last;
  logic               write_null;
  logic [15:0]        write_len;
  logic [1:0]         write_status;
  logic [ENTRIES-1:0] write_onehot;
  logic [ENTRIES-1:0] write_hit;
  logic               retire_valid;
  logic [ENTRIES-1:0] retire_onehot;

  // The write select has no reset and counts only with write_valid.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      write_hit[e] = write_valid & write_onehot[e];
    end
  end

  // --------------------------------------------------------------------------
  // Payload responses
  // --------------------------------------------------------------------------

  // The response is applied one cycle after capture, so an entry allocated by
  // an AW handshake is already valid when even the fastest legal B is applied.
  // The channel match and the hit are formed in the capture cycle from the
  // table as it will be after this cycle's write, retire and ack, so the
  // apply cycle starts from flops.
  logic               ack_valid;
  logic [6:0]         ack_id;
  logic [1:0]         ack_resp;
  logic               ack_write_chan;
  logic               ack_hit;
  logic [ENTRIES-1:0] ack_candidate;
  logic [ENTRIES-1:0] ack_match;
  logic [ENTRIES-1:0] ack_select;
  logic [ENTRIES-1:0] candidate_next;
  logic [ENTRIES-1:0] unanswered_next;
  logic               response_payload;

  assign response_payload = response_valid & ~response_id[6];

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      ack_match[e]  = ack_candidate[e] & ~entry_acked[e];
      ack_select[e] = ack_match[e] & (entry_open[e] == 6'd0);

      if (write_hit[e]) begin
        candidate_next[e]  = response_payload & ~write_null & (write_chan == response_id[5:0]);
        unanswered_next[e] = candidate_next[e];
      end else begin
        candidate_next[e]  = response_payload & entry_valid[e] & ~retire_onehot[e] & ~entry_null[e] &
                             (entry_chan[e] == response_id[5:0]);
        unanswered_next[e] = candidate_next[e] & ~entry_acked[e] & ~ack_select[e];
      end
    end
  end

  // The unanswered entries of a channel hold the open counts 0 to n-1, so any
  // unanswered entry of the channel means that the response finds its entry.
  always_ff @(posedge clk) begin
    if (reset) begin
      ack_valid <= 1'b0;
    end else begin
      ack_valid <= response_valid;
    end
    ack_id         <= response_id;
    ack_resp       <= response_resp;
    ack_write_chan <= response_id[5:0] == request_chan;
    ack_candidate  <= candidate_next;
    ack_hit        <= |unanswered_next;
  end

  // --------------------------------------------------------------------------
  // Retire selection
  // --------------------------------------------------------------------------

  localparam int GROUPS = (ENTRIES + 7) / 8;

  logic [5:0]          retire_chan;
  logic                retire_push;
  logic [15:0]         retire_len;
  logic [1:0]          retire_status;
  logic [ENTRIES-1:0]  retire_above;
  logic [ENTRIES-1:0]  candidate;
  logic [ENTRIES-1:0]  candidate_upper;
  logic [ENTRIES-1:0]  candidate_first;
  logic [2:0]          done_count;
  logic                done_room;
  logic [7:0]          group_first       [GROUPS];
  logic [7:0]          group_first_upper [GROUPS];
  logic [5:0]          group_chan        [GROUPS];
  logic [5:0]          group_chan_upper  [GROUPS];
  logic [GROUPS-1:0]   group_any;
  logic [GROUPS-1:0]   group_any_upper;
  logic [GROUPS-1:0]   group_pick;
  logic [GROUPS-1:0]   group_pick_upper;
  logic                upper_any;
  logic [5:0]          first_chan;
  logic [5:0]          first_chan_upper;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      candidate[e] = entry_valid[e] & (entry_rank[e] == 6'd0) & (entry_null[e] | entry_acked[e]) &
                     ~retire_onehot[e];
      candidate_upper[e] = candidate[e] & retire_above[e];
    end
  end

  // Round robin over the table. The search above the last retired entry and
  // the search over all entries run side by side, and the upper one wins
  // when it finds a candidate. A lowest-first pick alone lets low entries,
  // which allocation reuses first, hold a high entry back for as long as
  // they keep becoming ready. Each group of eight reads the channel of its
  // own first candidate while the groups are ranked.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      logic [7:0] bits;
      logic [7:0] bits_upper;
      bits       = 8'd0;
      bits_upper = 8'd0;
      for (int i = 0; i < 8; i++) begin
        if (8*g + i < ENTRIES) begin
          bits[i]       = candidate[8*g + i];
          bits_upper[i] = candidate_upper[8*g + i];
        end
      end
      group_any[g]         = |bits;
      group_any_upper[g]   = |bits_upper;
      group_first[g]       = first_of_eight(bits);
      group_first_upper[g] = first_of_eight(bits_upper);
      group_chan[g]        = 6'd0;
      group_chan_upper[g]  = 6'd0;
      for (int i = 0; i < 8; i++) begin
        if (8*g + i < ENTRIES) begin
          group_chan[g]       = group_chan[g] | {6{group_first[g][i]}} & entry_chan[8*g + i];
          group_chan_upper[g] = group_chan_upper[g] | {6{group_first_upper[g][i]}} & entry_chan[8*g + i];
        end
      end
    end

    group_pick       = GROUPS'(first_of_eight(8'(group_any)));
    group_pick_upper = GROUPS'(first_of_eight(8'(group_any_upper)));
    upper_any        = |group_any_upper;
    first_chan       = 6'd0;
    first_chan_upper = 6'd0;
    for (int g = 0; g < GROUPS; g++) begin
      first_chan       = first_chan | {6{group_pick[g]}} & group_chan[g];
      first_chan_upper = first_chan_upper | {6{group_pick_upper[g]}} & group_chan_upper[g];
    end

    for (int e = 0; e < ENTRIES; e++) begin
      candidate_first[e] = upper_any ? group_pick_upper[e / 8] & group_first_upper[e / 8][e % 8] :
                                       group_pick[e / 8] & group_first[e / 8][e % 8];
    end
  end

  // The select is cleared with the table and kept clear while nothing
  // retires, so candidate needs no retire_valid term. Only the channel is
  // registered, because the rank update needs it early. The other fields are
  // read through the select in the retire cycle, when the entry is still
  // valid and cannot be written.
  always_ff @(posedge clk) begin
    if (reset) begin
      retire_valid <= 1'b0;
    end else begin
      retire_valid <= (|candidate) & done_room;
    end

    if (table_reset) begin
      retire_onehot <= '0;
    end else begin
      retire_onehot <= done_room ? candidate_first : '0;
    end

    retire_chan <= upper_any ? first_chan_upper : first_chan;
  end

  // The mask of entries above the last retired one is taken from the
  // registered select, a cycle after the pick, to keep its prefix off the
  // search path. The search then runs one pick behind the pointer. Each
  // pick still lies above the one two picks before it until the search
  // wraps, so at most twice as many picks as with an exact pointer can go
  // ahead of a ready entry.
  always_ff @(posedge clk) begin
    if (table_reset) begin
      retire_above <= '0;
    end else if (retire_valid) begin
      for (int e = 0; e < ENTRIES; e++) begin
        retire_above[e] <= |(retire_onehot & ENTRIES'((ENTRIES'(1) << e) - ENTRIES'(1)));
      end
    end
  end

  always_comb begin
    retire_push   = 1'b0;
    retire_len    = 16'd0;
    retire_status = 2'd0;
    for (int e = 0; e < ENTRIES; e++) begin
      retire_push   = retire_push | retire_onehot[e] & (entry_last[e] | entry_null[e]);
      retire_len    = retire_len | {16{retire_onehot[e]}} & entry_len[e];
      retire_status = retire_status | {2{retire_onehot[e]}} & entry_status[e];
    end
    done_room = (done_count + 3'(retire_valid & retire_push)) < 3'(DONE_DEPTH);
  end

  // --------------------------------------------------------------------------
  // Allocation, first cycle: slot and partial counts
  // --------------------------------------------------------------------------

  logic [3:0]         write_count_all  [4];
  logic [3:0]         write_count_open [4];
  logic               request_write_chan;
  logic [ENTRIES-1:0] same_all;
  logic [ENTRIES-1:0] same_open;
  logic [ENTRIES-1:0] free_slots;

  // The counts see the table as it will be after this cycle's write, retire
  // and ack, so the second cycle has only the events of its own to apply.
  assign request_write_chan = write_chan == request_chan;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (write_hit[e]) begin
        same_all[e]  = request_write_chan;
        same_open[e] = request_write_chan & ~write_null;
      end else begin
        same_all[e]  = entry_valid[e] & ~retire_onehot[e] & (entry_chan[e] == request_chan);
        same_open[e] = same_all[e] & ~entry_null[e] & ~entry_acked[e] & ~ack_select[e];
      end
      free_slots[e] = ~entry_valid[e] & ~write_hit[e];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= request_valid;
    end
    write_chan   <= request_chan;
    write_last   <= request_last;
    write_null   <= request_null;
    write_len    <= request_len;
    write_status <= request_status;
    write_onehot <= ENTRIES'(first_of_sixty_four(64'(free_slots)));
    for (int q = 0; q < 4; q++) begin
      write_count_all[q]  <= count_ones(same_all, QUARTER*q);
      write_count_open[q] <= count_ones(same_open, QUARTER*q);
    end
  end

  // --------------------------------------------------------------------------
  // Allocation, second cycle: rank with the events of this cycle
  // --------------------------------------------------------------------------

  logic [5:0] all_count;
  logic [5:0] open_count;
  logic [5:0] write_rank;
  logic [5:0] write_open;

  // The retire and the ack of this cycle only pick between two counts.
  always_comb begin
    all_count  = (6'(write_count_all[0]) + 6'(write_count_all[1])) +
                 (6'(write_count_all[2]) + 6'(write_count_all[3]));
    open_count = (6'(write_count_open[0]) + 6'(write_count_open[1])) +
                 (6'(write_count_open[2]) + 6'(write_count_open[3]));
    write_rank = (retire_valid & (retire_chan == write_chan)) ? all_count - 6'd1 : all_count;
    write_open = (ack_hit & ack_write_chan) ? open_count - 6'd1 : open_count;
  end

  // --------------------------------------------------------------------------
  // Entry update
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (table_reset) begin
        entry_valid[e] <= 1'b0;
      end else if (write_hit[e]) begin
        entry_valid[e] <= 1'b1;
      end else if (retire_onehot[e]) begin
        entry_valid[e] <= 1'b0;
      end

      if (write_hit[e]) begin
        entry_chan[e]   <= write_chan;
        entry_last[e]   <= write_last;
        entry_null[e]   <= write_null;
        entry_len[e]    <= write_len;
        entry_status[e] <= write_status;
        entry_acked[e]  <= 1'b0;
        entry_rank[e]   <= write_rank;
        entry_open[e]   <= write_open;
      end else begin
        if (retire_valid & entry_valid[e] & ~retire_onehot[e] & (entry_chan[e] == retire_chan)) begin
          entry_rank[e] <= entry_rank[e] - 6'd1;
        end
        if (ack_select[e]) begin
          entry_acked[e] <= 1'b1;
        end else if (ack_match[e]) begin
          entry_open[e] <= entry_open[e] - 6'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Completion writes per channel
  // --------------------------------------------------------------------------

  // One channel may hold the whole completion pool.
  localparam int COMP_BITS = $clog2(ENTRIES + 1);

  logic [COMP_BITS-1:0] comp_open [64];
  logic [COMP_BITS-1:0] comp_open_response;
  logic                 comp_release_same;
  logic                 comp_hit;
  logic                 ack_comp_hit;

  // The hit is formed in the capture cycle, less this cycle's release. A
  // request of this cycle is left out, because the response to its write
  // is captured one cycle later at the earliest.
  always_comb begin
    comp_open_response = comp_open[response_id[5:0]];
    comp_release_same  = comp_hit & (ack_id[5:0] == response_id[5:0]);
  end

  always_ff @(posedge clk) begin
    ack_comp_hit <= comp_open_response > COMP_BITS'(comp_release_same);
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 64; c++) begin
      if (table_reset) begin
        comp_open[c] <= '0;
      end else begin
        comp_open[c] <= comp_open[c] + COMP_BITS'(comp_request & (request_chan == 6'(c)))
                                     - COMP_BITS'(comp_hit & (ack_id[5:0] == 6'(c)));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pool counters
  // --------------------------------------------------------------------------

  logic [6:0] payload_claimed;
  logic [6:0] payload_claimed_next;
  logic [6:0] comp_used;
  logic [6:0] comp_used_next;
  logic [6:0] comp_claimed;
  logic [6:0] comp_claimed_next;
  logic       comp_response;

  assign comp_response = ack_valid & ack_id[6];
  assign comp_hit      = comp_response & ack_comp_hit;

  always_comb begin
    payload_claimed_next = payload_claimed + 7'(payload_reserve) - 7'(retire_valid);
    comp_used_next       = comp_used + 7'(comp_request) - 7'(comp_hit);
    comp_claimed_next    = comp_claimed + 7'(comp_reserve) - 7'(comp_hit);
  end

  // An entry is claimed when the engine loads its burst, a cycle before the
  // reserve input, and freed when it retires or its completion is answered.
  // The flags show a claim two cycles after the load, so the engine holds
  // back a load while the one-left flag is up and it loaded the cycle before.
  always_ff @(posedge clk) begin
    if (reset) begin
      payload_claimed  <= 7'd0;
      comp_used        <= 7'd0;
      comp_claimed     <= 7'd0;
      payload_full     <= 1'b0;
      payload_one_left <= 1'b0;
      comp_full        <= 1'b0;
      comp_one_left    <= 1'b0;
    end else begin
      payload_claimed  <= payload_claimed_next;
      comp_used        <= comp_used_next;
      comp_claimed     <= comp_claimed_next;
      payload_full     <= payload_claimed_next >= 7'(ENTRIES);
      payload_one_left <= payload_claimed_next >= 7'(ENTRIES - 1);
      comp_full        <= comp_claimed_next >= 7'(ENTRIES);
      comp_one_left    <= comp_claimed_next >= 7'(ENTRIES - 1);
    end
  end

  // --------------------------------------------------------------------------
  // Response errors
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      axi_berror <= 1'b0;
    end else begin
      axi_berror <= ack_valid & ((ack_resp != 2'd0) | (~ack_id[6] & ~ack_hit) | (comp_response & ~comp_hit));
    end
  end

  // --------------------------------------------------------------------------
  // Completion queue
  // --------------------------------------------------------------------------

  logic [5:0]  done_chan_store   [DONE_DEPTH];
  logic [15:0] done_len_store    [DONE_DEPTH];
  logic [1:0]  done_status_store [DONE_DEPTH];
  logic [1:0]  done_write;
  logic [1:0]  done_read;
  logic        done_push;
  logic        done_pop;
  logic [2:0]  done_count_next;

  assign done_push       = retire_valid & retire_push;
  assign done_pop        = done_valid & done_ready;
  assign done_count_next = done_count + 3'(done_push) - 3'(done_pop);

  // A response only marks its entry, and retiring waits for room in the done
  // queue, so bready never depends on that queue. Holding it low there could
  // block the responses of completion writes that the ring manager waits for.
  always_ff @(posedge clk) begin
    if (reset) begin
      done_write <= 2'd0;
      done_read  <= 2'd0;
      done_count <= 3'd0;
      axi_bready <= 1'b0;
    end else begin
      done_write <= done_write + 2'(done_push);
      done_read  <= done_read + 2'(done_pop);
      done_count <= done_count_next;
      axi_bready <= 1'b1;
    end
    if (done_push) begin
      done_chan_store[done_write]   <= retire_chan;
      done_len_store[done_write]    <= retire_len;
      done_status_store[done_write] <= retire_status;
    end
  end

  assign done_valid  = done_count != 3'd0;
  assign done_chan   = done_chan_store[done_read];
  assign done_len    = done_len_store[done_read];
  assign done_status = done_status_store[done_read];

endmodule
