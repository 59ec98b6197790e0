// ============================================================================
// idb_write_tracker.sv: outstanding AXI writes, ordered retire per channel
// ============================================================================

module idb_write_tracker #(
  parameter int TRACKER_DEPTH = 32
) (
  input  logic        clk,
  input  logic        reset,

  input  logic        alloc_valid,
  input  logic [5:0]  alloc_chan,
  input  logic        alloc_last,
  input  logic        alloc_null,
  input  logic [15:0] alloc_len,
  input  logic [1:0]  alloc_status,
  output logic        payload_full,
  input  logic        comp_alloc,
  output logic        comp_full,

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

  // Entries beyond TRACKER_DEPTH cover the turnaround from BVALID to the AW
  // handshake that reuses the entry (about 15 cycles) and the bunching of
  // the 64-channel arrival pattern, which at 8 ns x TRACKER_DEPTH of latency
  // holds up to 14 more entries for a few hundred cycles at a time.
  localparam int TRACKER_TURNAROUND = 8;
  localparam int ENTRIES            = TRACKER_DEPTH + TRACKER_TURNAROUND;
  localparam int LOWER              = ENTRIES / 2;
  localparam int ENGINE_RESERVE     = 2;
  localparam int DONE_DEPTH         = 4;
  localparam int SLOT_BITS          = index_width(ENTRIES);

  // --------------------------------------------------------------------------
  // Functions
  // --------------------------------------------------------------------------

  function automatic int index_width(input int count);
    index_width = 1;
    for (int width = 1; width < 8; width++) begin
      if ((1 << width) < count) begin
        index_width = width + 1;
      end
    end
  endfunction

  function automatic logic [2:0] first_of_eight(input logic [7:0] bits);
    first_of_eight = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) begin
        first_of_eight = 3'(i);
      end
    end
  endfunction

  function automatic logic [5:0] first_of_sixty_four(input logic [63:0] bits);
    logic [7:0] group_any;
    logic [2:0] group_first [8];
    logic [2:0] group;
    for (int g = 0; g < 8; g++) begin
      group_any[g]   = |bits[8*g +: 8];
      group_first[g] = first_of_eight(bits[8*g +: 8]);
    end
    group = first_of_eight(group_any);
    first_of_sixty_four = {group, group_first[group]};
  endfunction

  function automatic logic [5:0] count_ones(input logic [ENTRIES-1:0] bits, input int low, input int high);
    count_ones = 6'd0;
    for (int i = low; i < high; i++) begin
      count_ones = count_ones + 6'(bits[i]);
    end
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

  // The response is applied one cycle after capture, so an entry allocated by
  // an AW handshake is already valid when even the fastest legal B is applied.
  logic       ack_valid;
  logic [6:0] ack_id;
  logic [1:0] ack_resp;

  always_ff @(posedge clk) begin
    if (reset) begin
      ack_valid <= 1'b0;
    end else begin
      ack_valid <= response_valid;
    end
    ack_id   <= response_id;
    ack_resp <= response_resp;
  end

  // --------------------------------------------------------------------------
  // Payload responses
  // --------------------------------------------------------------------------

  logic [ENTRIES-1:0] ack_match;
  logic [ENTRIES-1:0] ack_select;
  logic               ack_hit;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      ack_match[e]  = ack_valid & ~ack_id[6] & entry_valid[e] & ~entry_null[e] & ~entry_acked[e] &
                      (entry_chan[e] == ack_id[5:0]);
      ack_select[e] = ack_match[e] & (entry_open[e] == 6'd0);
    end
    ack_hit = |ack_select;
  end

  // --------------------------------------------------------------------------
  // Retire selection
  // --------------------------------------------------------------------------

  logic               retire_valid;
  logic [SLOT_BITS-1:0] retire_slot;
  logic [5:0]         retire_chan;
  logic               retire_push;
  logic [15:0]        retire_len;
  logic [1:0]         retire_status;
  logic [ENTRIES-1:0] retire_onehot;
  logic [ENTRIES-1:0] candidate;
  logic [63:0]        candidate_wide;
  logic [SLOT_BITS-1:0] candidate_slot;
  logic [2:0]         done_count;
  logic               done_room;

  always_comb begin
    retire_onehot = '0;
    if (retire_valid) begin
      retire_onehot[retire_slot] = 1'b1;
    end
    for (int e = 0; e < ENTRIES; e++) begin
      candidate[e] = entry_valid[e] & (entry_rank[e] == 6'd0) & (entry_null[e] | entry_acked[e]) &
                     ~retire_onehot[e];
    end
    candidate_wide = 64'(candidate);
    candidate_slot = SLOT_BITS'(first_of_sixty_four(candidate_wide));
    done_room      = (done_count + 3'(retire_valid & retire_push)) < 3'(DONE_DEPTH);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      retire_valid <= 1'b0;
    end else begin
      retire_valid <= (|candidate) & done_room;
    end
    retire_slot   <= candidate_slot;
    retire_chan   <= entry_chan[candidate_slot];
    retire_push   <= entry_last[candidate_slot] | entry_null[candidate_slot];
    retire_len    <= entry_len[candidate_slot];
    retire_status <= entry_status[candidate_slot];
  end

  // --------------------------------------------------------------------------
  // Allocation, first cycle: slot and partial counts
  // --------------------------------------------------------------------------

  logic               write_valid;
  logic [5:0]         write_chan;
  logic               write_last;
  logic               write_null;
  logic [15:0]        write_len;
  logic [1:0]         write_status;
  logic [SLOT_BITS-1:0] write_slot;
  logic [5:0]         write_lower_all;
  logic [5:0]         write_upper_all;
  logic [5:0]         write_lower_open;
  logic [5:0]         write_upper_open;
  logic               write_add_all;
  logic               write_add_open;
  logic               write_sub_all;
  logic               write_sub_open;

  logic [ENTRIES-1:0] same_all;
  logic [ENTRIES-1:0] same_open;
  logic [ENTRIES-1:0] free_slots;
  logic [63:0]        free_wide;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      same_all[e]   = entry_valid[e] & (entry_chan[e] == request_chan);
      same_open[e]  = same_all[e] & ~entry_null[e] & ~entry_acked[e];
      free_slots[e] = ~entry_valid[e] & ~(write_valid & (write_slot == SLOT_BITS'(e)));
    end
    free_wide = 64'(free_slots);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= request_valid;
    end
    write_chan       <= request_chan;
    write_last       <= request_last;
    write_null       <= request_null;
    write_len        <= request_len;
    write_status     <= request_status;
    write_slot       <= SLOT_BITS'(first_of_sixty_four(free_wide));
    write_lower_all  <= count_ones(same_all, 0, LOWER);
    write_upper_all  <= count_ones(same_all, LOWER, ENTRIES);
    write_lower_open <= count_ones(same_open, 0, LOWER);
    write_upper_open <= count_ones(same_open, LOWER, ENTRIES);
    write_add_all    <= write_valid & (write_chan == request_chan);
    write_add_open   <= write_valid & ~write_null & (write_chan == request_chan);
    write_sub_all    <= retire_valid & (retire_chan == request_chan);
    write_sub_open   <= ack_hit & (ack_id[5:0] == request_chan);
  end

  // --------------------------------------------------------------------------
  // Allocation, second cycle: rank with the events of both cycles
  // --------------------------------------------------------------------------

  logic [5:0] write_rank;
  logic [5:0] write_open;

  always_comb begin
    write_rank = write_lower_all + write_upper_all + 6'(write_add_all) - 6'(write_sub_all) -
                 6'(retire_valid & (retire_chan == write_chan));
    write_open = write_lower_open + write_upper_open + 6'(write_add_open) - 6'(write_sub_open) -
                 6'(ack_hit & (ack_id[5:0] == write_chan));
  end

  // --------------------------------------------------------------------------
  // Entry update
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (reset) begin
        entry_valid[e] <= 1'b0;
      end else if (write_valid & (write_slot == SLOT_BITS'(e))) begin
        entry_valid[e] <= 1'b1;
      end else if (retire_onehot[e]) begin
        entry_valid[e] <= 1'b0;
      end

      if (write_valid & (write_slot == SLOT_BITS'(e))) begin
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
  // Pool counters
  // --------------------------------------------------------------------------

  logic [6:0] payload_used;
  logic [6:0] payload_used_next;
  logic [6:0] comp_used;
  logic [6:0] comp_used_next;
  logic       comp_response;
  logic       comp_hit;

  assign comp_response = ack_valid & ack_id[6];
  assign comp_hit      = comp_response & (comp_used != 7'd0);

  always_comb begin
    payload_used_next = payload_used + 7'(request_valid) - 7'(retire_valid);
    comp_used_next    = comp_used + 7'(comp_request) - 7'(comp_hit);
  end

  // The full flags leave ENGINE_RESERVE entries free for the bursts that the
  // engine has started but not yet handed over at the AW handshake.
  always_ff @(posedge clk) begin
    if (reset) begin
      payload_used <= 7'd0;
      comp_used    <= 7'd0;
      payload_full <= 1'b0;
      comp_full    <= 1'b0;
    end else begin
      payload_used <= payload_used_next;
      comp_used    <= comp_used_next;
      payload_full <= payload_used_next >= 7'(ENTRIES - ENGINE_RESERVE);
      comp_full    <= comp_used_next >= 7'(ENTRIES - ENGINE_RESERVE);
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
