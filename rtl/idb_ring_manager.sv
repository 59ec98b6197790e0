// ============================================================================
// idb_ring_manager.sv: ring context, fetch windows and completion coalescing
// ============================================================================

module idb_ring_manager (
  input  logic         clk,
  input  logic         reset,
  output logic         ready,

  input  logic         done_valid,
  input  logic [5:0]   done_chan,
  input  logic [15:0]  done_len,
  input  logic [1:0]   done_status,
  output logic         done_ready,

  output logic [63:0]  fetch_pending,
  input  logic         fetch_req_valid,
  input  logic [5:0]   fetch_req_chan,
  input  logic [3:0]   fetch_req_space,
  output logic         fetch_req_ready,
  output logic         fetch_resp_valid,
  output logic [5:0]   fetch_resp_chan,
  output logic [63:0]  fetch_resp_addr,
  output logic [3:0]   fetch_resp_count,
  output logic [1:0]   fetch_resp_lane,

  output logic         cw_valid,
  output logic [5:0]   cw_chan,
  output logic [63:0]  cw_addr,
  output logic [2:0]   cw_count,
  output logic [75:0]  cw_records,
  input  logic         cw_ready,

  input  logic         ctx_req,
  input  logic         ctx_write,
  input  logic [5:0]   ctx_chan,
  input  logic [2:0]   ctx_reg,
  input  logic [31:0]  ctx_wdata,
  output logic         ctx_ack,
  output logic [31:0]  ctx_rdata,

  input  logic [15:0]  coalesce_timer
);

  // --------------------------------------------------------------------------
  // Context row and operations
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [28:0]      spare;
    logic [2:0][17:0] records;
    logic [1:0]       pending;
    logic [15:0]      done;
    logic [15:0]      fetch;
    logic [15:0]      producer;
    logic [2:0]       count;
    logic [3:0]       size_log2;
    logic [57:0]      comp_base;
    logic [57:0]      desc_base;
  } ring_row_t;

  typedef enum logic [1:0] {
    OP_DONE,
    OP_FETCH,
    OP_CONTEXT,
    OP_FLUSH
  } operation_t;

  localparam int FIFO_DEPTH = 4;

  // 64-byte line plus a ring offset: a 10-bit add and a prefix-AND incrementer
  function automatic logic [57:0] line_add(input logic [57:0] line, input logic [9:0] offset);
    logic [10:0] low;
    logic [47:0] upper;
    logic [47:0] ones_below;
    low = {1'b0, line[9:0]} + {1'b0, offset};
    upper = line[57:10];
    ones_below = {upper[46:0], 1'b1};
    for (int shift = 1; shift < 48; shift = shift * 2) begin
      ones_below = ones_below & ((ones_below << shift) | ((48'd1 << shift) - 48'd1));
    end
    line_add = {upper ^ (ones_below & {48{low[10]}}), low[9:0]};
  endfunction

  // --------------------------------------------------------------------------
  // Request holding
  // --------------------------------------------------------------------------

  logic        done_held;
  logic [5:0]  done_held_chan;
  logic [17:0] done_held_record;

  logic        context_pending;
  logic        context_taken;
  logic        context_write;
  logic [5:0]  context_chan;
  logic [2:0]  context_reg;
  logic [31:0] context_wdata;

  logic        issue_done;
  logic        issue_fetch;
  logic        issue_context;
  logic        issue_flush;

  assign done_ready = !done_held;

  always_ff @(posedge clk) begin
    if (reset) begin
      done_held <= 1'b0;
    end else if (done_valid && done_ready) begin
      done_held <= 1'b1;
    end else if (issue_done) begin
      done_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (done_valid && done_ready) begin
      done_held_chan <= done_chan;
      done_held_record <= {done_status, done_len};
    end
  end

  // A request is taken once per high period of ctx_req, so a level held
  // until ctx_ack and a single-cycle pulse both count as one access.
  always_ff @(posedge clk) begin
    if (reset) begin
      context_pending <= 1'b0;
      context_taken <= 1'b0;
    end else begin
      if (ctx_req && !context_taken) begin
        context_pending <= 1'b1;
        context_taken <= 1'b1;
      end else begin
        if (!ctx_req) begin
          context_taken <= 1'b0;
        end
        if (issue_context) begin
          context_pending <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ctx_req && !context_taken) begin
      context_write <= ctx_write;
      context_chan <= ctx_chan;
      context_reg <= ctx_reg;
      context_wdata <= ctx_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // Coalescing timer
  // --------------------------------------------------------------------------

  logic [15:0] timer_count;
  logic        tick;
  logic [63:0] held;
  logic [1:0]  age [64];
  logic [63:0] flush_candidates;
  logic [63:0] flush_ahead;
  logic        flush_valid;
  logic [5:0]  flush_chan;
  logic [5:0]  flush_start;
  logic        flush_found;
  logic [5:0]  flush_winner;

  // counts down from the period so the compare is a zero test
  always_ff @(posedge clk) begin
    if (reset || coalesce_timer == 16'd0) begin
      timer_count <= '0;
      tick <= 1'b0;
    end else if (timer_count <= 16'd1) begin
      timer_count <= coalesce_timer;
      tick <= 1'b1;
    end else begin
      timer_count <= timer_count - 16'd1;
      tick <= 1'b0;
    end
  end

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

  // age 3 marks a flush already issued
  always_comb begin
    for (int c = 0; c < 64; c++) begin
      flush_candidates[c] = held[c] && (age[c] == 2'd2);
    end
  end

  // Rotating priority from the channel after the last one flushed. The
  // winner is registered, so the search stays off the issue path.
  always_comb begin
    for (int c = 0; c < 64; c++) begin
      flush_ahead[c] = flush_candidates[c] && 6'(c) >= flush_start;
    end
  end

  assign flush_found = flush_candidates != 64'd0;
  assign flush_winner = (flush_ahead != 64'd0) ? lowest_set(flush_ahead) : lowest_set(flush_candidates);

  always_ff @(posedge clk) begin
    if (reset) begin
      flush_start <= '0;
    end else if (issue_flush) begin
      flush_start <= flush_chan + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || issue_flush) begin
      flush_valid <= 1'b0;
    end else begin
      flush_valid <= flush_found;
    end
  end

  always_ff @(posedge clk) begin
    flush_chan <= flush_winner;
  end

  // --------------------------------------------------------------------------
  // Pipeline stage registers
  // --------------------------------------------------------------------------

  // D: read data arrives, P: precompute, C: write back, E: split and queue
  logic        d_valid;
  operation_t  d_operation;
  logic [5:0]  d_chan;
  logic [17:0] d_record;
  logic [3:0]  d_space;

  logic        p_valid;
  operation_t  p_operation;
  logic [5:0]  p_chan;
  logic [17:0] p_record;
  logic [3:0]  p_space;
  ring_row_t   p_row;

  logic        c_valid;
  operation_t  c_operation;
  logic [5:0]  c_chan;
  logic [17:0] c_record;
  logic [3:0]  c_space;
  ring_row_t   c_row;

  logic        e_valid;

  // --------------------------------------------------------------------------
  // Issue
  // --------------------------------------------------------------------------

  logic [5:0]  sweep_row;
  logic        port_free;
  logic [2:0]  emit_reserved;
  logic [2:0]  fifo_level;
  logic        emit_room;
  logic        issue_any;
  logic [5:0]  issue_chan;
  operation_t  issue_operation;

  function automatic logic conflict(input logic [5:0] chan,
                                    input logic d_busy, input logic [5:0] d_owner,
                                    input logic p_busy, input logic [5:0] p_owner);
    conflict = (d_busy && d_owner == chan) || (p_busy && p_owner == chan);
  endfunction

  function automatic logic emits(input operation_t operation);
    emits = operation == OP_DONE || operation == OP_FLUSH;
  endfunction

  // room for two entries per coalescing operation still in flight
  assign emit_room = emit_reserved <= 3'(FIFO_DEPTH - 2);

  // one port: a read cannot share the cycle with a write back
  assign port_free = ready && !c_valid;

  localparam logic [1:0] FLUSH_PATIENCE = 2'd3;

  logic [1:0] flush_passes;
  logic       flush_ready;
  logic       flush_first;

  assign flush_ready = flush_valid && emit_room && !conflict(flush_chan, d_valid, d_chan, p_valid, p_chan);
  assign flush_first = flush_ready && flush_passes == FLUSH_PATIENCE;

  assign issue_done = port_free && !flush_first && done_held && emit_room
                    && !conflict(done_held_chan, d_valid, d_chan, p_valid, p_chan);
  assign issue_fetch = port_free && !flush_first && !issue_done && fetch_req_valid
                     && !conflict(fetch_req_chan, d_valid, d_chan, p_valid, p_chan);
  assign issue_context = port_free && !flush_first && !issue_done && !issue_fetch && context_pending
                       && !conflict(context_chan, d_valid, d_chan, p_valid, p_chan);
  assign issue_flush = port_free && flush_ready && !issue_done && !issue_fetch && !issue_context;

  assign issue_any = issue_done || issue_fetch || issue_context || issue_flush;
  assign fetch_req_ready = issue_fetch;

  // A waiting flush goes ahead of the others once three of them have issued
  // before it, so that a steady stream of completions and fetches cannot
  // hold the timer back.
  always_ff @(posedge clk) begin
    if (reset || !flush_valid || issue_flush) begin
      flush_passes <= 2'd0;
    end else if (issue_any && flush_passes != FLUSH_PATIENCE) begin
      flush_passes <= flush_passes + 2'd1;
    end
  end

  always_comb begin
    if (issue_done) begin
      issue_chan = done_held_chan;
      issue_operation = OP_DONE;
    end else if (issue_fetch) begin
      issue_chan = fetch_req_chan;
      issue_operation = OP_FETCH;
    end else if (issue_context) begin
      issue_chan = context_chan;
      issue_operation = OP_CONTEXT;
    end else begin
      issue_chan = flush_chan;
      issue_operation = OP_FLUSH;
    end
  end

  // --------------------------------------------------------------------------
  // Context RAM
  // --------------------------------------------------------------------------

  logic       ram_ce;
  logic       ram_we;
  logic [5:0] ram_addr;
  ring_row_t  ram_wdata;
  ring_row_t  ram_rdata;
  ring_row_t  row_next;

  always_comb begin
    if (!ready) begin
      ram_ce = 1'b1;
      ram_we = 1'b1;
      ram_addr = sweep_row;
      ram_wdata = '0;
    end else if (c_valid) begin
      ram_ce = 1'b1;
      ram_we = 1'b1;
      ram_addr = c_chan;
      ram_wdata = row_next;
    end else begin
      ram_ce = issue_any;
      ram_we = 1'b0;
      ram_addr = issue_chan;
      ram_wdata = row_next;
    end
  end

  idb_sram_64x256 u_context (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  // init sweep clears every row once after reset
  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_row <= '0;
      ready <= 1'b0;
    end else if (!ready) begin
      sweep_row <= sweep_row + 6'd1;
      if (sweep_row == 6'd63) begin
        ready <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage D
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      d_valid <= 1'b0;
      p_valid <= 1'b0;
      c_valid <= 1'b0;
    end else begin
      d_valid <= issue_any;
      p_valid <= d_valid;
      c_valid <= p_valid;
    end
  end

  always_ff @(posedge clk) begin
    d_operation <= issue_operation;
    d_chan <= issue_chan;
    d_record <= done_held_record;
    d_space <= fetch_req_space;

    p_operation <= d_operation;
    p_chan <= d_chan;
    p_record <= d_record;
    p_space <= d_space;
    p_row <= ram_rdata;
  end

  // --------------------------------------------------------------------------
  // Stage P
  // --------------------------------------------------------------------------

  logic [11:0] size_mask;
  logic [15:0] index;
  logic [11:0] slot;
  logic        last_beat;
  logic [5:0]  page_line;
  logic        single_beat;
  logic        phase;
  logic [15:0] available;
  logic        available_small;
  logic [3:0]  available_clipped;
  logic [3:0]  room;
  logic [15:0] fetch_plus_space;
  logic [15:0] fetch_plus_room;
  logic [2:0]  count_effective;
  logic [2:0]  group;
  logic        emit;
  logic [15:0] done_plus_group;

  always_comb begin
    for (int i = 0; i < 12; i++) begin
      size_mask[i] = 4'(i) < p_row.size_log2;
    end

    if (p_operation == OP_FETCH) begin
      index = p_row.fetch;
    end else begin
      index = p_row.done;
    end

    slot = index[11:0] & size_mask;
    last_beat = &(slot[11:2] | ~size_mask[11:2]);
    phase = !index[p_row.size_log2];

    // A read that starts on the last line of a 4 KB page takes one beat.
    page_line = p_row.desc_base[5:0] + slot[7:2];
    single_beat = last_beat || &page_line;

    // fetch window
    available = p_row.producer - p_row.fetch;
    available_small = available[15:4] == 12'd0 && available[3:0] <= 4'd8;
    available_clipped = available_small ? available[3:0] : 4'd8;
    room = (single_beat ? 4'd4 : 4'd8) - {2'd0, slot[1:0]};
    fetch_plus_space = p_row.fetch + {12'd0, p_space};
    fetch_plus_room = {p_row.fetch[15:2] + (single_beat ? 14'd1 : 14'd2), 2'd0};

    // coalescing group
    count_effective = p_row.count == 3'd0 ? 3'd1 : p_row.count;
    if (p_operation == OP_FLUSH) begin
      group = {1'b0, p_row.pending};
      emit = p_row.pending != 2'd0;
    end else begin
      group = {1'b0, p_row.pending} + 3'd1;
      emit = group >= count_effective;
    end
    done_plus_group = p_row.done + {13'd0, group};
  end

  logic [11:0] c_slot;
  logic        c_last_beat;
  logic        c_phase;
  logic        c_available_small;
  logic [3:0]  c_available_clipped;
  logic        c_available_zero;
  logic [3:0]  c_room;
  logic [15:0] c_fetch_plus_space;
  logic [15:0] c_fetch_plus_room;
  logic [2:0]  c_group;
  logic        c_emit;
  logic [15:0] c_done_plus_group;

  always_ff @(posedge clk) begin
    c_operation <= p_operation;
    c_chan <= p_chan;
    c_record <= p_record;
    c_space <= p_space;
    c_row <= p_row;
    c_slot <= slot;
    c_last_beat <= last_beat;
    c_phase <= phase;
    c_available_small <= available_small;
    c_available_clipped <= available_clipped;
    c_available_zero <= available == 16'd0;
    c_room <= room;
    c_fetch_plus_space <= fetch_plus_space;
    c_fetch_plus_room <= fetch_plus_room;
    c_group <= group;
    c_emit <= emit;
    c_done_plus_group <= done_plus_group;
  end

  // --------------------------------------------------------------------------
  // Stage C
  // --------------------------------------------------------------------------

  logic        ring_on;
  logic        take_available;
  logic        take_space;
  logic [3:0]  fetch_count;
  logic [15:0] fetch_next;
  logic        fetch_more;
  logic [3:0]  size_written;
  logic [2:0]  count_written;
  logic [31:0] read_value;
  logic        pending_write;
  logic        pending_value;

  assign ring_on = c_row.size_log2 != 4'd0;

  // first 64-byte line of the window or group
  logic [57:0] c_base;
  logic [57:0] c_beat_line;
  logic [57:0] c_next_line;

  assign c_base = c_operation == OP_FETCH ? c_row.desc_base : c_row.comp_base;
  assign c_beat_line = line_add(c_base, c_slot[11:2]);

  // The line after the first beat is formed here beside it, so that stage E
  // has no 48-bit carry ahead of the queue. It is used only where that beat
  // is not the ring's last, so the slot increment cannot wrap.
  assign c_next_line = line_add(c_base, c_slot[11:2] + 10'd1);

  // fetch count is the smallest of window, space and room
  always_comb begin
    take_available = c_available_small && c_available_clipped <= c_space && c_available_clipped <= c_room;
    take_space = c_space <= c_room;
    if (!ring_on) begin
      fetch_count = 4'd0;
      fetch_next = c_row.fetch;
    end else if (take_available) begin
      fetch_count = c_available_clipped;
      fetch_next = c_row.producer;
    end else if (take_space) begin
      fetch_count = c_space;
      fetch_next = c_fetch_plus_space;
    end else begin
      fetch_count = c_room;
      fetch_next = c_fetch_plus_room;
    end
    fetch_more = ring_on && !take_available;
  end

  // sizes outside 3..12 and counts outside 1..4 are clipped
  always_comb begin
    if (context_wdata[3:0] == 4'd0) begin
      size_written = 4'd0;
    end else if (context_wdata[3:0] < 4'd3) begin
      size_written = 4'd3;
    end else if (context_wdata[3:0] > 4'd12) begin
      size_written = 4'd12;
    end else begin
      size_written = context_wdata[3:0];
    end

    if (context_wdata[10:8] == 3'd0) begin
      count_written = 3'd1;
    end else if (context_wdata[10:8] > 3'd4) begin
      count_written = 3'd4;
    end else begin
      count_written = context_wdata[10:8];
    end
  end

  always_comb begin
    case (context_reg)
      3'd0: read_value = {c_row.desc_base[25:0], 6'd0};
      3'd1: read_value = c_row.desc_base[57:26];
      3'd2: read_value = {c_row.comp_base[25:0], 6'd0};
      3'd3: read_value = c_row.comp_base[57:26];
      3'd4: read_value = {21'd0, c_row.count, 4'd0, c_row.size_log2};
      3'd5: read_value = {16'd0, c_row.producer};
      3'd6: read_value = {16'd0, c_row.fetch};
      default: read_value = {16'd0, c_row.done};
    endcase
  end

  // new row
  always_comb begin
    row_next = c_row;
    pending_write = 1'b0;
    pending_value = 1'b0;

    case (c_operation)
      OP_DONE: begin
        if (c_emit) begin
          row_next.pending = 2'd0;
          row_next.done = c_done_plus_group;
        end else begin
          row_next.pending = c_row.pending + 2'd1;
          row_next.records[c_row.pending] = c_record;
        end
      end

      OP_FLUSH: begin
        row_next.pending = 2'd0;
        row_next.done = c_done_plus_group;
      end

      OP_FETCH: begin
        row_next.fetch = fetch_next;
        pending_write = 1'b1;
        pending_value = fetch_more;
      end

      default: begin
        if (context_write) begin
          case (context_reg)
            3'd0: row_next.desc_base[25:0] = context_wdata[31:6];
            3'd1: row_next.desc_base[57:26] = context_wdata;
            3'd2: row_next.comp_base[25:0] = context_wdata[31:6];
            3'd3: row_next.comp_base[57:26] = context_wdata;
            3'd4: begin
              row_next.size_log2 = size_written;
              row_next.count = count_written;
              pending_write = 1'b1;
              pending_value = size_written != 4'd0 && !c_available_zero;
            end
            3'd5: begin
              row_next.producer = context_wdata[15:0];
              pending_write = 1'b1;
              pending_value = ring_on && context_wdata[15:0] != c_row.fetch;
            end
            default: begin
            end
          endcase
        end
      end
    endcase
  end

  // fetch pending flags
  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_pending <= '0;
    end else if (c_valid && pending_write) begin
      fetch_pending[c_chan] <= pending_value;
    end
  end

  // fetch response
  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_resp_valid <= 1'b0;
      fetch_resp_chan <= '0;
      fetch_resp_addr <= '0;
      fetch_resp_count <= '0;
      fetch_resp_lane <= '0;
    end else begin
      fetch_resp_valid <= c_valid && c_operation == OP_FETCH;
      if (c_valid && c_operation == OP_FETCH) begin
        fetch_resp_chan <= c_chan;
        fetch_resp_addr <= {c_beat_line, 6'd0};
        fetch_resp_count <= fetch_count;
        fetch_resp_lane <= c_slot[1:0];
      end
    end
  end

  // context acknowledge
  always_ff @(posedge clk) begin
    if (reset) begin
      ctx_ack <= 1'b0;
      ctx_rdata <= '0;
    end else begin
      ctx_ack <= c_valid && c_operation == OP_CONTEXT;
      if (c_valid && c_operation == OP_CONTEXT) begin
        ctx_rdata <= read_value;
      end
    end
  end

  // held flag and age per channel
  always_ff @(posedge clk) begin
    if (reset) begin
      held <= '0;
      for (int c = 0; c < 64; c++) begin
        age[c] <= '0;
      end
    end else begin
      for (int c = 0; c < 64; c++) begin
        if (c_valid && c_chan == 6'(c) && c_operation == OP_FLUSH) begin
          held[c] <= 1'b0;
          age[c] <= '0;
        end else if (c_valid && c_chan == 6'(c) && c_operation == OP_DONE && c_emit) begin
          held[c] <= 1'b0;
          age[c] <= '0;
        end else if (c_valid && c_chan == 6'(c) && c_operation == OP_DONE && c_row.pending == 2'd0) begin
          held[c] <= 1'b1;
          age[c] <= '0;
        end else if (issue_flush && flush_chan == 6'(c)) begin
          age[c] <= 2'd3;
        end else if (tick && held[c] && age[c] < 2'd2) begin
          age[c] <= age[c] + 2'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage E
  // --------------------------------------------------------------------------

  logic [5:0]       e_chan;
  logic [57:0]      e_beat_line;
  logic [57:0]      e_next_line;
  logic [57:0]      e_comp_base;
  logic             e_last_beat;
  logic             e_phase;
  logic [1:0]       e_lane;
  logic [2:0]       e_group;
  logic [3:0][17:0] e_records;
  logic [3:0][17:0] group_records;

  // records of the group in ring order
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      if (c_operation == OP_DONE && c_row.pending == 2'(i)) begin
        group_records[i] = c_record;
      end else begin
        group_records[i] = c_row.records[i];
      end
    end
    group_records[3] = c_record;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      e_valid <= 1'b0;
    end else begin
      e_valid <= c_valid && emits(c_operation) && c_emit;
    end
  end

  always_ff @(posedge clk) begin
    e_chan <= c_chan;
    e_beat_line <= c_beat_line;
    e_next_line <= c_next_line;
    e_comp_base <= c_row.comp_base;
    e_last_beat <= c_last_beat;
    e_phase <= c_phase;
    e_lane <= c_slot[1:0];
    e_group <= c_group;
    e_records <= group_records;
  end

  // split where the group leaves its first beat at the ring end or a 4 KB line
  logic [2:0]       first_room;
  logic             split;
  logic [2:0]       first_count;
  logic [2:0]       second_count;
  logic [59:0]      first_addr;
  logic [59:0]      second_addr;
  logic             second_phase;
  logic [3:0][18:0] first_records;
  logic [3:0][18:0] second_records;

  always_comb begin
    first_room = 3'd4 - {1'b0, e_lane};
    split = e_group > first_room && (e_last_beat || &e_beat_line[5:0]);
    first_count = split ? first_room : e_group;
    second_count = e_group - first_room;
    first_addr = {e_beat_line, e_lane};
    if (e_last_beat) begin
      second_addr = {e_comp_base, 2'd0};
      second_phase = !e_phase;
    end else begin
      second_addr = {e_next_line, 2'd0};
      second_phase = e_phase;
    end

    for (int i = 0; i < 4; i++) begin
      first_records[i] = (3'(i) < first_count) ? {e_phase, e_records[i]} : 19'd0;
      second_records[i] = 19'd0;
    end
    for (int i = 0; i < 3; i++) begin
      if (3'(i) < second_count) begin
        second_records[i] = {second_phase, e_records[2'(i) - e_lane]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Completion write queue
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [5:0]       chan;
    logic [59:0]      addr;
    logic [2:0]       count;
    logic [3:0][18:0] records;
  } completion_write_t;

  completion_write_t fifo [FIFO_DEPTH];
  logic [1:0]        fifo_write_pointer;
  logic [1:0]        fifo_read_pointer;
  logic              fifo_pop;
  logic [1:0]        fifo_push_count;
  completion_write_t first_write;
  completion_write_t second_write;

  assign first_write = '{chan: e_chan, addr: first_addr, count: first_count, records: first_records};
  assign second_write = '{chan: e_chan, addr: second_addr, count: second_count, records: second_records};

  assign fifo_pop = cw_valid && cw_ready;
  assign fifo_push_count = e_valid ? (split ? 2'd2 : 2'd1) : 2'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_write_pointer <= '0;
      fifo_read_pointer <= '0;
      fifo_level <= '0;
    end else begin
      fifo_write_pointer <= fifo_write_pointer + fifo_push_count;
      fifo_read_pointer <= fifo_read_pointer + 2'(fifo_pop);
      fifo_level <= fifo_level + {1'b0, fifo_push_count} - 3'(fifo_pop);
    end
  end

  // The queue level plus two entries for every coalescing operation from
  // issue to stage E is kept as a count, so that the issue test starts from
  // a register and the context RAM address stays short.
  always_ff @(posedge clk) begin
    if (reset) begin
      emit_reserved <= '0;
    end else begin
      emit_reserved <= emit_reserved
                     + ((issue_done || issue_flush) ? 3'd2 : 3'd0)
                     - ((c_valid && emits(c_operation) && !c_emit) ? 3'd2 : 3'd0)
                     - ((e_valid && !split) ? 3'd1 : 3'd0)
                     - 3'(fifo_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (e_valid) begin
      fifo[fifo_write_pointer] <= first_write;
      if (split) begin
        fifo[fifo_write_pointer + 2'd1] <= second_write;
      end
    end
  end

  assign cw_valid = fifo_level != 3'd0;
  assign cw_chan = fifo[fifo_read_pointer].chan;
  assign cw_addr = {fifo[fifo_read_pointer].addr, 4'd0};
  assign cw_count = fifo[fifo_read_pointer].count;
  assign cw_records = fifo[fifo_read_pointer].records;

endmodule
