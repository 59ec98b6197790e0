// ============================================================================
// idb_write_engine.sv: buffer lines to host AXI writes and completions
// ============================================================================

module idb_write_engine #(
  parameter int TRACKER_DEPTH = 16
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         line_done_valid,
  input  logic [5:0]   line_done_chan,
  input  logic         end_valid,
  input  logic [5:0]   end_chan,
  input  logic [3:0]   end_ptr,
  input  logic [1:0]   end_status,

  output logic         rd_valid,
  output logic [8:0]   rd_line,
  input  logic         rd_ready,
  input  logic         rd_data_valid,
  input  logic [511:0] rd_data,
  input  logic [7:0]   rd_tag,

  output logic         desc_rd_valid,
  output logic [5:0]   desc_rd_chan,
  input  logic         desc_data_valid,
  input  logic [63:0]  desc_addr,
  input  logic [16:0]  desc_len,
  output logic         desc_release_valid,
  output logic [5:0]   desc_release_chan,

  input  logic [63:0]  line_xoff,
  output logic         line_free_valid,
  output logic [5:0]   line_free_chan,
  output logic [2:0]   line_free_count,

  output logic         trk_alloc_valid,
  output logic [5:0]   trk_alloc_chan,
  output logic         trk_alloc_last,
  output logic         trk_alloc_null,
  output logic [15:0]  trk_alloc_len,
  output logic [1:0]   trk_alloc_status,
  output logic         trk_payload_reserve,
  input  logic         trk_payload_full,
  input  logic         trk_payload_one_left,
  output logic         trk_comp_alloc,
  output logic         trk_comp_reserve,
  input  logic         trk_comp_full,
  input  logic         trk_comp_one_left,

  input  logic         cw_valid,
  input  logic [5:0]   cw_chan,
  input  logic [63:0]  cw_addr,
  input  logic [2:0]   cw_count,
  input  logic [75:0]  cw_records,
  output logic         cw_ready,

  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [6:0]   axi_awid,
  output logic [63:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [511:0] axi_wdata,
  output logic [63:0]  axi_wstrb,
  output logic         axi_wlast
);

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int PLAN_DEPTH = 4;
  localparam int W_STORAGE  = 6;  // one entry for the buffer read stage
  localparam int AW_STORAGE = 5;  // one burst per cycle from load to AW register

  // --------------------------------------------------------------------------
  // Types
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [5:0]  chan;
    logic        has_write;
    logic        final_burst;
    logic        boundary;
    logic [2:0]  line_beats;
    logic        extra;
    logic [3:0]  read_ptr;
    logic [5:0]  offset;
    logic [5:0]  last_lane;
    logic [2:0]  end_beat;
    logic        first_beat;
    logic [57:0] line_addr;
    logic [16:0] length;
    logic        from_tag;
    logic [6:0]  threshold;
    logic [10:0] last_line;
    logic [1:0]  status;
    logic        clipped;
    logic [2:0]  free_count;
  } plan_t;

  typedef struct packed {
    logic        comp;
    logic        empty;
    logic [5:0]  chan;
    logic [57:0] line_addr;
    logic [1:0]  beats;
    logic        last;
    logic [15:0] len;
    logic [1:0]  status;
  } request_t;

  typedef struct packed {
    logic        read;
    logic        line;
    logic        comp;
    logic        last;
    logic        extra;
    logic        first;
    logic        end_here;
    logic        extra_end;
    logic [5:0]  chan;
    logic [5:0]  offset;
    logic [5:0]  last_lane;
    logic        has_write;
    logic        final_burst;
    logic        from_tag;
    logic [6:0]  threshold;
    logic [10:0] last_line;
    logic [16:0] length;
    logic [1:0]  status;
    logic        clipped;
    logic [2:0]  free_count;
    logic [57:0] line_addr;
    logic [75:0] records;
    logic [3:0]  lanes;
  } beat_t;

  // --------------------------------------------------------------------------
  // Functions
  // --------------------------------------------------------------------------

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

  // lanes below a 6-bit limit
  function automatic logic [63:0] lanes_below(input logic [5:0] limit);
    for (int j = 0; j < 64; j++) begin
      lanes_below[j] = 6'(j) < limit;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Event inputs
  // --------------------------------------------------------------------------

  // Channels are decoded to one-hot at capture, so each channel's state
  // and end record rows see a single select bit.
  logic [63:0] line_event_select;
  logic [63:0] end_event_select;
  logic [3:0]  end_event_ptr;
  logic [1:0]  end_event_status;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 64; c++) begin
      if (reset) begin
        line_event_select[c] <= 1'b0;
        end_event_select[c]  <= 1'b0;
      end else begin
        line_event_select[c] <= line_done_valid & (line_done_chan == 6'(c));
        end_event_select[c]  <= end_valid & (end_chan == 6'(c));
      end
    end
    end_event_ptr    <= end_ptr;
    end_event_status <= end_status;
  end

  // --------------------------------------------------------------------------
  // Channel state
  // --------------------------------------------------------------------------

  logic [3:0]  write_ptr  [64];
  logic [3:0]  read_ptr   [64];
  logic [10:0] beat_index [64];
  logic [63:0] held;
  logic [63:0] past_end;
  logic [63:0] overrun;
  logic [5:0]  end_store  [512];
  logic [2:0]  end_head   [64];
  logic [3:0]  end_count  [64];
  logic [6:0]  tail_count [64];  // byte count of the last line read
  logic [63:0] busy;

  // writeback from the planner
  logic        update_valid;
  logic [5:0]  update_chan;
  logic [2:0]  update_consumed;
  logic [10:0] update_index;
  logic        update_held;
  logic        update_past;
  logic        update_overrun;
  logic        update_final;

  logic [2:0]  end_tail [64];

  always_comb begin
    for (int c = 0; c < 64; c++) begin
      end_tail[c] = end_head[c] + end_count[c][2:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 64; c++) begin
      if (reset) begin
        write_ptr[c]  <= 4'd0;
        read_ptr[c]   <= 4'd0;
        beat_index[c] <= 11'd0;
        held[c]       <= 1'b0;
        past_end[c]   <= 1'b0;
        overrun[c]    <= 1'b0;
        end_head[c]   <= 3'd0;
        end_count[c]  <= 4'd0;
      end else begin
        if (line_event_select[c]) begin
          write_ptr[c] <= write_ptr[c] + 4'd1;
        end
        end_count[c] <= end_count[c] + {3'd0, end_event_select[c]} -
                        {3'd0, update_valid & update_final & (update_chan == 6'(c))};
        if (update_valid & (update_chan == 6'(c))) begin
          read_ptr[c]   <= read_ptr[c] + 4'(update_consumed);
          beat_index[c] <= update_index;
          held[c]       <= update_held;
          past_end[c]   <= update_past;
          overrun[c]    <= update_overrun;
          end_head[c]   <= end_head[c] + 3'(update_final);
        end
      end
    end
    for (int c = 0; c < 64; c++) begin
      for (int t = 0; t < 8; t++) begin
        if (end_event_select[c] & (end_tail[c] == 3'(t))) begin
          end_store[8*c + t] <= {end_event_ptr, end_event_status};
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Channel readiness
  // --------------------------------------------------------------------------

  logic [5:0]  head_record [64];
  logic [63:0] ended;
  logic [3:0]  lines      [64];
  logic [63:0] eligible;

  logic [63:0] eligible_q;
  logic [63:0] ended_q;
  logic [3:0]  lines_q        [64];
  logic [1:0]  ended_status_q [64];

  always_comb begin
    for (int c = 0; c < 64; c++) begin
      head_record[c] = end_store[{6'(c), end_head[c]}];
      ended[c]       = end_count[c] != 4'd0;
      if (ended[c]) begin
        lines[c] = head_record[c][5:2] - read_ptr[c];
      end else begin
        lines[c] = write_ptr[c] - read_ptr[c];
      end
      eligible[c] = ended[c] | (lines[c] >= 4'd4) | ((lines[c] != 4'd0) & (line_xoff[c] | past_end[c]));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      eligible_q <= '0;
    end else begin
      eligible_q <= eligible;
    end
    ended_q <= ended;
    for (int c = 0; c < 64; c++) begin
      lines_q[c]        <= lines[c];
      ended_status_q[c] <= head_record[c][1:0];
    end
  end

  // --------------------------------------------------------------------------
  // Scheduler: round robin over ready channels
  // --------------------------------------------------------------------------

  logic [2:0]  plan_outstanding;
  logic        plan_room;
  logic [63:0] candidates;
  logic [63:0] candidates_upper;
  logic [63:0] rotate_mask;
  logic        pick_valid;
  logic [5:0]  pick_chan;
  logic        plan_pop;

  always_comb begin
    plan_room        = plan_outstanding < 3'(PLAN_DEPTH);
    candidates       = eligible_q & ~busy;
    candidates_upper = candidates & rotate_mask;
    pick_valid       = (|candidates) & plan_room;
    if (|candidates_upper) begin
      pick_chan = first_of_sixty_four(candidates_upper);
    end else begin
      pick_chan = first_of_sixty_four(candidates);
    end
  end

  // busy from the pick until one cycle after the writeback
  logic       release_valid;
  logic [5:0] release_chan;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy             <= '0;
      rotate_mask      <= '1;
      plan_outstanding <= 3'd0;
    end else begin
      for (int c = 0; c < 64; c++) begin
        if (pick_valid & (pick_chan == 6'(c))) begin
          busy[c] <= 1'b1;
        end else if (release_valid & (release_chan == 6'(c))) begin
          busy[c] <= 1'b0;
        end
      end
      if (pick_valid) begin
        for (int c = 0; c < 64; c++) begin
          rotate_mask[c] <= 6'(c) > pick_chan;
        end
      end
      plan_outstanding <= plan_outstanding + 3'(pick_valid) - 3'(plan_pop);
    end
  end

  // --------------------------------------------------------------------------
  // Planner stage 1: descriptor read and channel snapshot
  // --------------------------------------------------------------------------

  logic        stage1_valid;
  logic [5:0]  stage1_chan;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= pick_valid;
    end
    stage1_chan <= pick_chan;
  end

  assign desc_rd_valid = stage1_valid;
  assign desc_rd_chan  = stage1_chan;

  logic        stage2_valid;
  logic [5:0]  stage2_chan;
  logic [3:0]  stage2_lines;
  logic        stage2_ended;
  logic [1:0]  stage2_status;
  logic [3:0]  stage2_read_ptr;
  logic [10:0] stage2_index;
  logic        stage2_held;
  logic        stage2_past;
  logic        stage2_overrun;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
    stage2_chan     <= stage1_chan;
    stage2_lines    <= lines_q[stage1_chan];
    stage2_ended    <= ended_q[stage1_chan];
    stage2_status   <= ended_status_q[stage1_chan];
    stage2_read_ptr <= read_ptr[stage1_chan];
    stage2_index    <= beat_index[stage1_chan];
    stage2_held     <= held[stage1_chan];
    stage2_past     <= past_end[stage1_chan];
    stage2_overrun  <= overrun[stage1_chan];
  end

  // --------------------------------------------------------------------------
  // Planner stage 2: wait for the descriptor
  // --------------------------------------------------------------------------

  logic        stage3_valid;
  logic [5:0]  stage3_chan;
  logic [3:0]  stage3_lines;
  logic [2:0]  stage3_lines_cap;
  logic        stage3_ended;
  logic [1:0]  stage3_status;
  logic [3:0]  stage3_read_ptr;
  logic [10:0] stage3_index;
  logic        stage3_held;
  logic        stage3_past;
  logic        stage3_overrun;
  logic        stage3_zero;
  logic [17:0] stage3_span_term;
  logic [17:0] stage3_threshold_term;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
    stage3_chan      <= stage2_chan;
    stage3_lines     <= stage2_lines;
    stage3_lines_cap <= (stage2_lines >= 4'd4) ? 3'd4 : stage2_lines[2:0];
    stage3_ended     <= stage2_ended;
    stage3_status    <= stage2_status;
    stage3_read_ptr  <= stage2_read_ptr;
    stage3_index     <= stage2_index;
    stage3_held      <= stage2_held;
    stage3_past      <= stage2_past;
    stage3_overrun   <= stage2_overrun;
    stage3_zero      <= stage2_ended & ~stage2_past & ~stage2_held & (stage2_index == 11'd0) &
                        (stage2_lines == 4'd0);
    stage3_span_term      <= ~{1'b0, stage2_index, 6'd0};
    stage3_threshold_term <= 18'd64 - {1'b0, stage2_index, 6'd0};
  end

  // --------------------------------------------------------------------------
  // Planner stage 3: buffer and page limits
  // --------------------------------------------------------------------------

  logic [16:0] buffer_len;
  logic [5:0]  last_lane;
  logic [17:0] buffer_remaining;
  logic [17:0] threshold_base;
  logic [5:0]  page_position;
  logic [2:0]  beats_to_end;
  logic [2:0]  beats_to_page;
  logic [12:0] low_sum;

  always_comb begin
    // The descriptor length arrives as 1..65536.
    buffer_len       = desc_len;
    last_lane        = desc_len[5:0] + desc_addr[5:0] - 6'd1;
    buffer_remaining = {1'b0, buffer_len} + 18'(desc_addr[5:0]) + stage3_span_term;
    threshold_base   = {1'b0, buffer_len} + stage3_threshold_term;
    if (buffer_remaining[17]) begin
      beats_to_end = 3'd0;
    end else if (buffer_remaining[16:6] >= 11'd4) begin
      beats_to_end = 3'd5;
    end else begin
      beats_to_end = 3'(buffer_remaining[7:6]) + 3'd1;
    end
    page_position = desc_addr[11:6] + stage3_index[5:0];
    if (page_position >= 6'd60) begin
      beats_to_page = 3'(6'd0 - page_position);
    end else begin
      beats_to_page = 3'd5;
    end
    low_sum = {1'b0, desc_addr[17:6]} + {2'b0, stage3_index};
  end

  logic        stage4_valid;
  logic [5:0]  stage4_chan;
  logic [3:0]  stage4_lines;
  logic [2:0]  stage4_lines_cap;
  logic        stage4_ended;
  logic [1:0]  stage4_status;
  logic [3:0]  stage4_read_ptr;
  logic [10:0] stage4_index;
  logic        stage4_held;
  logic        stage4_past;
  logic        stage4_overrun;
  logic        stage4_zero;
  logic [5:0]  stage4_offset;
  logic [16:0] stage4_buffer_len;
  logic [5:0]  stage4_last_lane;
  logic [2:0]  stage4_to_end;
  logic [2:0]  stage4_to_page;
  logic [12:0] stage4_low_sum;
  logic [45:0] stage4_high;
  logic [17:0] stage4_threshold_base;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage4_valid <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid & desc_data_valid;
    end
    stage4_chan           <= stage3_chan;
    stage4_lines          <= stage3_lines;
    stage4_lines_cap      <= stage3_lines_cap;
    stage4_ended          <= stage3_ended;
    stage4_status         <= stage3_status;
    stage4_read_ptr       <= stage3_read_ptr;
    stage4_index          <= stage3_index;
    stage4_held           <= stage3_held;
    stage4_past           <= stage3_past;
    stage4_overrun        <= stage3_overrun;
    stage4_zero           <= stage3_zero;
    stage4_offset         <= desc_addr[5:0];
    stage4_buffer_len     <= buffer_len;
    stage4_last_lane      <= last_lane;
    stage4_to_end         <= beats_to_end;
    stage4_to_page        <= beats_to_page;
    stage4_low_sum        <= low_sum;
    stage4_high           <= desc_addr[63:18];
    stage4_threshold_base <= threshold_base;
  end

  // --------------------------------------------------------------------------
  // Planner stage 4: burst decision
  // --------------------------------------------------------------------------

  logic [2:0]  line_beats;
  logic        all_in;
  logic        extra_in_buffer;
  logic        extra_fits;
  logic        case_split;
  logic        case_final;
  logic        case_reach;
  logic        cap;
  logic        writing;
  logic [2:0]  burst_lines;
  logic        burst_final;
  logic        burst_extra;
  logic        burst_held;
  logic        burst_past;
  logic        burst_overrun;
  logic        burst_has_write;
  logic        burst_from_tag;
  logic        burst_clipped;
  logic [2:0]  burst_consumed;
  logic [2:0]  burst_frees;
  logic [6:0]  threshold_pick [5];
  logic [6:0]  burst_threshold;
  logic [23:0] high_low_step;
  logic [22:0] high_up_step;

  always_comb begin
    writing = ~stage4_past & ~stage4_zero;

    line_beats = stage4_lines_cap;
    if (stage4_to_page < line_beats) begin
      line_beats = stage4_to_page;
    end
    if (stage4_to_end < line_beats) begin
      line_beats = stage4_to_end;
    end

    all_in          = stage4_ended & ({1'b0, line_beats} == stage4_lines);
    extra_in_buffer = (stage4_offset != 6'd0) & ((stage4_lines + 4'd1) <= {1'b0, stage4_to_end});
    extra_fits      = extra_in_buffer & (line_beats < 3'd4) & ((line_beats + 3'd1) <= stage4_to_page);
    case_split      = all_in & extra_in_buffer & ~extra_fits;
    case_final      = all_in & ~case_split;
    case_reach      = ~all_in & (line_beats == stage4_to_end);

    // At most four lines are returned per burst, so a burst that would free
    // the boundary line and four more stops one line short.
    cap = stage4_held & (line_beats == 3'd4) & (case_final | case_reach);

    if (stage4_zero) begin
      burst_lines     = 3'd0;
      burst_final     = 1'b1;
      burst_extra     = 1'b0;
      burst_held      = 1'b0;
      burst_past      = 1'b0;
      burst_overrun   = 1'b0;
      burst_has_write = 1'b1;
      burst_from_tag  = 1'b0;
      burst_clipped   = 1'b0;
      burst_consumed  = 3'd0;
      burst_frees     = 3'd0;
    end else if (stage4_past) begin
      burst_lines     = 3'd0;
      burst_final     = stage4_ended & ({1'b0, stage4_lines_cap} == stage4_lines);
      burst_extra     = 1'b0;
      burst_held      = 1'b0;
      burst_past      = ~burst_final;
      burst_clipped   = stage4_overrun | (stage4_lines_cap != 3'd0);
      burst_overrun   = ~burst_final & burst_clipped;
      burst_has_write = burst_final;
      burst_from_tag  = burst_final & ~burst_clipped;
      burst_consumed  = stage4_lines_cap;
      burst_frees     = stage4_lines_cap;
    end else begin
      burst_lines     = cap ? 3'd3 : line_beats;
      burst_final     = ~cap & case_final;
      burst_extra     = ~cap & case_final & extra_fits;
      burst_held      = cap | case_split | (~case_final & ~case_reach & (stage4_offset != 6'd0));
      burst_past      = ~cap & case_reach;
      burst_overrun   = 1'b0;
      burst_has_write = 1'b1;
      burst_from_tag  = burst_final;
      burst_clipped   = 1'b0;
      burst_consumed  = burst_lines;
      burst_frees     = 3'(stage4_held) + burst_lines - 3'(burst_held);
    end

    // clipping threshold for the packet's last line, per consumed count
    for (int m = 0; m < 5; m++) begin
      logic [11:0] upper;
      upper = stage4_threshold_base[17:6] - 12'(m);
      if (upper[11]) begin
        threshold_pick[m] = 7'd0;
      end else if (upper != 12'd0) begin
        threshold_pick[m] = 7'd64;
      end else begin
        threshold_pick[m] = {1'b0, stage4_threshold_base[5:0]};
      end
    end
    burst_threshold = threshold_pick[writing ? burst_lines : 3'd0];

    // Both halves of the incremented high address are formed here and picked
    // in the next stage, so the 46-bit carry never runs in one cycle.
    high_low_step = {1'b0, stage4_high[22:0]} + 24'd1;
    high_up_step  = stage4_high[45:23] + 23'd1;
  end

  logic        stage5_valid;
  plan_t       stage5_plan;
  logic [10:0] stage5_index;
  logic [2:0]  stage5_consumed;
  logic        stage5_held;
  logic        stage5_past;
  logic        stage5_overrun;
  logic        stage5_zero;
  logic        stage5_open_length;
  logic [10:0] stage5_last_step;
  logic [10:0] stage5_written_step;
  logic        stage5_carry;
  logic [23:0] stage5_high_low_step;
  logic [22:0] stage5_high_up_step;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage5_valid <= 1'b0;
    end else begin
      stage5_valid <= stage4_valid;
    end
    stage5_plan.chan        <= stage4_chan;
    stage5_plan.has_write   <= burst_has_write;
    stage5_plan.final_burst <= burst_final;
    stage5_plan.boundary    <= writing & stage4_held;
    stage5_plan.line_beats  <= burst_lines;
    stage5_plan.extra       <= burst_extra;
    stage5_plan.read_ptr    <= (writing & stage4_held) ? stage4_read_ptr - 4'd1 : stage4_read_ptr;
    stage5_plan.offset      <= stage4_offset;
    stage5_plan.last_lane   <= stage4_last_lane;
    stage5_plan.end_beat    <= (stage4_to_end <= 3'd4) ? stage4_to_end - 3'd1 : 3'd7;
    stage5_plan.first_beat  <= stage4_index == 11'd0;
    stage5_plan.line_addr   <= {stage4_high, stage4_low_sum[11:0]};
    stage5_plan.length      <= stage4_buffer_len;
    stage5_plan.from_tag    <= burst_from_tag;
    stage5_plan.threshold   <= burst_threshold;
    stage5_plan.last_line   <= 11'd0;
    stage5_plan.status      <= stage4_status;
    stage5_plan.clipped     <= burst_clipped;
    stage5_plan.free_count  <= burst_frees;
    stage5_index            <= stage4_index;
    stage5_consumed         <= burst_consumed;
    stage5_held             <= burst_held;
    stage5_past             <= burst_past;
    stage5_overrun          <= burst_overrun;
    stage5_zero             <= stage4_zero;
    stage5_open_length      <= writing & ~burst_final & ~burst_past;
    stage5_last_step        <= 11'(burst_consumed) - 11'd1;
    stage5_written_step     <= 11'(burst_consumed) - 11'(stage4_offset != 6'd0);
    stage5_carry            <= stage4_low_sum[12];
    stage5_high_low_step    <= high_low_step;
    stage5_high_up_step     <= high_up_step;
  end

  // --------------------------------------------------------------------------
  // Planner stage 5: lengths, writeback and plan queue
  // --------------------------------------------------------------------------

  logic [10:0] next_index;
  logic [10:0] last_line;
  logic [16:0] written_so_far;
  plan_t       plan_out;

  always_comb begin
    next_index     = stage5_index + 11'(stage5_consumed);
    last_line      = stage5_index + stage5_last_step;
    written_so_far = {stage5_index + stage5_written_step, 6'd0 - stage5_plan.offset};
    plan_out       = stage5_plan;
    plan_out.last_line = last_line;
    if (stage5_carry) begin
      plan_out.line_addr[34:12] = stage5_high_low_step[22:0];
      if (stage5_high_low_step[23]) begin
        plan_out.line_addr[57:35] = stage5_high_up_step;
      end
    end
    if (stage5_zero) begin
      plan_out.length = 17'd0;
    end else if (stage5_open_length) begin
      plan_out.length = written_so_far;
    end
  end

  assign update_valid    = stage5_valid;
  assign update_chan     = stage5_plan.chan;
  assign update_consumed = stage5_consumed;
  assign update_index    = stage5_plan.final_burst ? 11'd0 : next_index;
  assign update_held     = stage5_held;
  assign update_past     = stage5_past;
  assign update_overrun  = stage5_overrun;
  assign update_final    = stage5_plan.final_burst;


  always_ff @(posedge clk) begin
    if (reset) begin
      release_valid      <= 1'b0;
      desc_release_valid <= 1'b0;
    end else begin
      release_valid      <= stage5_valid;
      desc_release_valid <= stage5_valid & stage5_plan.final_burst;
    end
    release_chan      <= stage5_plan.chan;
    desc_release_chan <= stage5_plan.chan;
  end

  plan_t       plan_store [PLAN_DEPTH];
  logic [1:0]  plan_write;
  logic [1:0]  plan_read;
  logic [2:0]  plan_count;
  plan_t       plan_head;

  assign plan_head = plan_store[plan_read];

  always_ff @(posedge clk) begin
    if (reset) begin
      plan_write <= 2'd0;
      plan_read  <= 2'd0;
      plan_count <= 3'd0;
    end else begin
      plan_write <= plan_write + 2'(stage5_valid);
      plan_read  <= plan_read + 2'(plan_pop);
      plan_count <= plan_count + 3'(stage5_valid) - 3'(plan_pop);
    end
    if (stage5_valid) begin
      plan_store[plan_write] <= plan_out;
    end
  end

  // --------------------------------------------------------------------------
  // Completion write input
  // --------------------------------------------------------------------------

  logic        hold_valid;
  logic [5:0]  hold_chan;
  logic [63:0] hold_addr;
  logic [2:0]  hold_count;
  logic [75:0] hold_records;
  logic        hold_take;

  assign cw_ready = ~hold_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_valid <= 1'b0;
    end else if (cw_valid & cw_ready) begin
      hold_valid <= 1'b1;
    end else if (hold_take) begin
      hold_valid <= 1'b0;
    end
    if (cw_valid & cw_ready) begin
      hold_chan    <= cw_chan;
      hold_addr    <= cw_addr;
      hold_count   <= cw_count;
      hold_records <= cw_records;
    end
  end

  logic unused_hold;
  assign unused_hold = ^hold_addr[3:0];

  // --------------------------------------------------------------------------
  // Reader: one slot per cycle, reads and beats in burst order
  // --------------------------------------------------------------------------

  logic        current_valid;
  logic        current_comp;
  plan_t       current;
  logic        current_boundary;
  logic [2:0]  current_lines;
  logic [2:0]  current_position;
  logic [3:0]  current_ptr;
  logic [1:0]  current_lane;
  logic [2:0]  current_count;
  logic [75:0] current_records;
  logic        current_beat;
  logic        current_beats;

  logic [2:0]  aw_count;
  logic        payload_reserved;
  logic        comp_reserved;
  logic        payload_room;
  logic        comp_room;
  logic [2:0]  w_count;
  logic        w_moved;
  logic        prefer_comp;

  logic        slot_boundary;
  logic        slot_line;
  logic        slot_read;
  logic        slot_dummy;
  logic        slot_last;
  logic        slot_extra;
  logic [1:0]  slot_beats;
  logic        credit_ok;
  logic        slot_go;
  logic        load;
  logic        aw_room;
  logic        plan_ok;
  logic        comp_ok;
  logic        take_comp;
  logic        take_plan;
  logic        hold_beats;

  always_comb begin
    slot_boundary = ~current_comp & current_boundary;
    slot_line     = ~current_comp & ~current_boundary & (current_lines != 3'd0);
    slot_read     = slot_boundary | slot_line;
    slot_dummy    = ~current_comp & ~slot_read;
    if (current_comp) begin
      slot_last = current_beat == current_beats;
    end else begin
      slot_last = slot_dummy | (slot_boundary & (current_lines == 3'd0)) | (slot_line & (current_lines == 3'd1));
    end
    slot_extra = slot_read & slot_last & current.extra;
    slot_beats = 2'(slot_line | current_comp) + 2'(slot_extra);
    credit_ok  = ({1'b0, w_count} + 4'(slot_beats)) <= 4'(W_STORAGE) + 4'(w_moved);
    slot_go    = current_valid & credit_ok & (~slot_read | rd_ready);
    load       = ~current_valid | (slot_go & slot_last);

    // A burst reserves its AW slot and its tracker entry when it is loaded,
    // because the read data that follows cannot be held back. The tracker's
    // flags lag by the reservation of the cycle before, which the one-left
    // flags cover.
    aw_room      = aw_count < 3'(AW_STORAGE);
    payload_room = ~trk_payload_full & ~(payload_reserved & trk_payload_one_left);
    comp_room    = ~trk_comp_full & ~(comp_reserved & trk_comp_one_left);
    plan_ok      = (plan_count != 3'd0) & (~plan_head.has_write | (aw_room & payload_room));
    comp_ok      = hold_valid & aw_room & comp_room;
    take_comp    = load & comp_ok & (prefer_comp | ~plan_ok);
    take_plan    = load & plan_ok & ~take_comp;
    hold_take    = take_comp;
    plan_pop     = take_plan;

    hold_beats = ({1'b0, hold_addr[5:4]} + hold_count - 3'd1) >= 3'd4;
  end

  logic unused_plan;
  assign unused_plan = ^{buffer_remaining[5:0], current.boundary, current.read_ptr};

  // The bank bit of the read line has its own copy of current_ptr[0], so
  // the buffer's ready answer starts from a lightly loaded flop.
  logic line_bank;

  (* keep *)
  always_ff @(posedge clk) begin
    if (load & ~take_comp) begin
      line_bank <= plan_head.read_ptr[0];
    end else if (~load & slot_go & slot_read) begin
      line_bank <= ~line_bank;
    end
  end

  assign rd_valid = current_valid & slot_read & credit_ok;
  assign rd_line  = {current.chan, current_ptr[2:1], line_bank};

  always_ff @(posedge clk) begin
    if (reset) begin
      current_valid <= 1'b0;
      prefer_comp   <= 1'b0;
    end else if (load) begin
      current_valid <= take_comp | take_plan;
      if (take_comp | take_plan) begin
        prefer_comp <= take_plan;
      end
    end
    if (load) begin
      current_comp     <= take_comp;
      current_position <= 3'd0;
      current_beat     <= 1'b0;
      if (take_comp) begin
        current.chan      <= hold_chan;
        current.line_addr <= hold_addr[63:6];
        current.has_write <= 1'b1;
        current.extra     <= 1'b0;
        current_boundary  <= 1'b0;
        current_lines     <= 3'd0;
        current_lane      <= hold_addr[5:4];
        current_count     <= hold_count;
        current_records   <= hold_records;
        current_beats     <= hold_beats;
      end else begin
        current          <= plan_head;
        current_boundary <= plan_head.boundary;
        current_lines    <= plan_head.line_beats;
        current_ptr      <= plan_head.read_ptr;
      end
    end else if (slot_go) begin
      if (slot_boundary) begin
        current_boundary <= 1'b0;
        current_ptr      <= current_ptr + 4'd1;
      end
      if (slot_line) begin
        current_lines    <= current_lines - 3'd1;
        current_position <= current_position + 3'd1;
        current_ptr      <= current_ptr + 4'd1;
      end
      if (current_comp) begin
        current_beat <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Reader output stages
  // --------------------------------------------------------------------------

  // A slot's fields wait one cycle in the issue stage, because the buffer
  // returns read data two edges after the request.
  logic        issue_valid;
  beat_t       issue;
  logic        out_valid;
  beat_t       out;
  logic [6:0]  out_tail;
  logic [6:0]  out_spill_limit;
  logic [2:0]  out_beat_count;

  logic [18:0] lane_record [4];
  logic [3:0]  lane_valid;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic signed [4:0] index;
      index          = 5'(int'(current_beat) * 4 + j) - 5'(current_lane);
      lane_valid[j]  = (index >= 5'sd0) & (index < 5'(current_count));
      lane_record[j] = current_records[19*index[1:0] +: 19];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
      out_valid   <= 1'b0;
    end else begin
      issue_valid <= slot_go;
      out_valid   <= issue_valid;
    end
    issue.read        <= slot_read;
    issue.line        <= slot_line;
    issue.comp        <= current_comp;
    issue.last        <= slot_last;
    issue.extra       <= slot_extra;
    issue.first       <= slot_line & (current_position == 3'd0) & current.first_beat;
    issue.end_here    <= slot_line & (current_position == current.end_beat);
    issue.extra_end   <= current.line_beats == current.end_beat;
    issue.chan        <= current.chan;
    issue.offset      <= current.offset;
    issue.last_lane   <= current.last_lane;
    issue.has_write   <= current.has_write;
    issue.final_burst <= ~current_comp & current.final_burst;
    issue.from_tag    <= current.from_tag;
    issue.threshold   <= current.threshold;
    issue.last_line   <= current.last_line;
    issue.length      <= current.length;
    issue.status      <= current.status;
    issue.clipped     <= current.clipped;
    issue.free_count  <= current_comp ? 3'd0 : current.free_count;
    issue.line_addr   <= current.line_addr;
    issue.records     <= {lane_record[3], lane_record[2], lane_record[1], lane_record[0]};
    issue.lanes       <= current_comp ? lane_valid : 4'd0;
    out               <= issue;
    out_spill_limit   <= 7'd64 - 7'(issue.offset);
  end

  // completion select, one copy per 8-byte group
  logic [7:0] out_comp_copy;

  for (genvar group = 0; group < 8; group++) begin : g_comp_copy
    (* keep *)
    always_ff @(posedge clk) begin
      out_comp_copy[group] <= issue.comp;
    end
  end

  // --------------------------------------------------------------------------
  // Beat assembly
  // --------------------------------------------------------------------------

  logic [511:0] previous_data;
  logic [6:0]   tag;
  logic [5:0]   lane_sum;
  logic         lane_wrap;
  logic         lane_spill;
  logic [63:0]  below_offset;
  logic [63:0]  below_sum;
  logic [63:0]  through_last;
  logic [63:0]  line_strobe;
  logic [63:0]  extra_strobe;
  logic [511:0] merged_data;
  logic [511:0] comp_data;
  logic [63:0]  comp_strobe;
  logic [511:0] main_data;
  logic [63:0]  main_strobe;
  logic         push_main;
  logic         push_extra;
  logic         main_last;

  logic unused_tag;
  assign unused_tag = rd_tag[7];

  always_comb begin
    tag          = rd_tag[6:0];
    lane_sum     = out.offset + tag[5:0];
    lane_wrap    = tag >= out_spill_limit;
    lane_spill   = tag > out_spill_limit;
    below_offset = lanes_below(out.offset);
    below_sum    = lanes_below(lane_sum);
    for (int j = 0; j < 64; j++) begin
      through_last[j] = 6'(j) <= out.last_lane;
    end

    line_strobe = below_offset & {64{~out.first}};
    if (lane_wrap) begin
      line_strobe = line_strobe | ~below_offset;
    end else begin
      line_strobe = line_strobe | (~below_offset & below_sum);
    end
    if (out.end_here) begin
      line_strobe = line_strobe & through_last;
    end

    extra_strobe = below_sum & {64{lane_wrap}};
    if (out.extra_end) begin
      extra_strobe = extra_strobe & through_last;
    end

    for (int j = 0; j < 64; j++) begin
      merged_data[8*j +: 8] = below_offset[j] ? previous_data[8*j +: 8] : rd_data[8*j +: 8];
    end

    for (int j = 0; j < 4; j++) begin
      comp_data[128*j +: 128] = {96'd0, out.records[19*j + 18], 13'd0, out.records[19*j +: 18]} &
                                {128{out.lanes[j]}};
      comp_strobe[16*j +: 16] = {16{out.lanes[j]}};
    end

    for (int g = 0; g < 8; g++) begin
      main_data[64*g +: 64] = out_comp_copy[g] ? comp_data[64*g +: 64] : merged_data[64*g +: 64];
    end

    push_main   = out_valid & (out.line | out.comp);
    push_extra  = out_valid & out.extra & lane_spill;
    main_last   = out.last & ~push_extra;
    main_strobe = out.comp ? comp_strobe : line_strobe;
  end

  logic previous_enable;
  logic previous_clock;

  assign previous_enable = rd_data_valid;

  idb_clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (previous_enable),
    .test_enable (scan_en),
    .gated_clk   (previous_clock)
  );

  always_ff @(posedge previous_clock) begin
    previous_data <= rd_data;
  end

  // The tail byte count is looked up in the issue stage. A read of the same
  // channel that returns in that cycle is passed straight through.
  always_ff @(posedge clk) begin
    if (rd_data_valid) begin
      tail_count[out.chan] <= tag;
    end
    if (rd_data_valid & (out.chan == issue.chan)) begin
      out_tail <= tag;
    end else begin
      out_tail <= tail_count[issue.chan];
    end
  end

  // --------------------------------------------------------------------------
  // Burst close: AW request, tracker fields, line return
  // --------------------------------------------------------------------------

  logic [6:0]  final_tag;
  logic        clip_now;
  logic [16:0] packet_len;
  logic [16:0] written;
  logic        clipped_final;
  logic [1:0]  status_final;
  logic [2:0]  beats_total;
  logic        aw_push;
  request_t    aw_item;

  always_comb begin
    final_tag     = out.read ? tag : out_tail;
    clip_now      = final_tag > out.threshold;
    packet_len    = {out.last_line + 11'(final_tag[6]), final_tag[5:0]};
    written       = out.length;
    clipped_final = out.clipped;
    if (out.from_tag) begin
      clipped_final = clip_now;
      if (~clip_now) begin
        written = packet_len;
      end
    end
    if (out.status != 2'd0) begin
      status_final = out.status;
    end else if (clipped_final) begin
      status_final = 2'd3;
    end else begin
      status_final = 2'd0;
    end
    beats_total = out_beat_count + 3'(push_main) + 3'(push_extra);
    aw_push     = out_valid & out.last & out.has_write;

    aw_item.comp      = out.comp;
    aw_item.empty     = ~out.comp & (beats_total == 3'd0);
    aw_item.chan      = out.chan;
    aw_item.line_addr = out.line_addr;
    aw_item.beats     = 2'(beats_total - 3'd1);
    aw_item.last      = out.final_burst;
    aw_item.len       = written[15:0];
    aw_item.status    = out.final_burst ? status_final : 2'd0;
  end

  logic unused_written;
  assign unused_written = written[16];

  always_ff @(posedge clk) begin
    if (reset) begin
      out_beat_count  <= 3'd0;
      line_free_valid <= 1'b0;
    end else begin
      if (out_valid) begin
        out_beat_count <= out.last ? 3'd0 : beats_total;
      end
      line_free_valid <= out_valid & out.last & (out.free_count != 3'd0);
    end
    line_free_chan  <= out.chan;
    line_free_count <= out.free_count;
  end

  // --------------------------------------------------------------------------
  // W buffer
  // --------------------------------------------------------------------------

  logic [511:0] w_data   [W_STORAGE];
  logic [63:0]  w_strobe [W_STORAGE];
  logic         w_last   [W_STORAGE];
  logic [2:0]   w_write;
  logic [2:0]   w_write_next;
  logic [2:0]   w_read;
  logic [2:0]   w_read_next;
  logic [2:0]   w_stored_raw;
  logic [2:0]   w_allowed_raw;
  logic [2:0]   w_stored;
  logic [2:0]   w_allowed;
  logic         w_move;
  logic         extra_pending;
  logic [W_STORAGE-1:0] w_main_select;
  logic [W_STORAGE-1:0] w_extra_target;
  logic [W_STORAGE-1:0] w_extra_select;

  // The last line of a packet can carry the wrap beat as well, so up to two
  // beats are written per cycle. A burst's beats leave only after its AW
  // request has been queued.
  //
  // The level counters take a moved beat off one cycle late (w_moved), so
  // axi_wready reaches only the W register, the read pointer and w_moved.
  // The true levels subtract w_moved again.
  always_comb begin
    w_write_next  = (w_write == 3'(W_STORAGE - 1)) ? 3'd0 : w_write + 3'd1;
    w_read_next   = (w_read == 3'(W_STORAGE - 1)) ? 3'd0 : w_read + 3'd1;
    w_stored      = w_stored_raw - 3'(w_moved);
    w_allowed     = w_allowed_raw - 3'(w_moved & axi_wlast);
    extra_pending = out_valid & out.extra;
    for (int e = 0; e < W_STORAGE; e++) begin
      w_main_select[e]  = push_main & (w_write == 3'(e));
      w_extra_target[e] = extra_pending & ((push_main ? w_write_next : w_write) == 3'(e));
      w_extra_select[e] = w_extra_target[e] & lane_spill;
    end
    w_move = (~axi_wvalid | axi_wready) & (w_stored != 3'd0) & (w_allowed != 3'd0);
  end

  // The entry data select is built from registers only. The tag decides
  // just the clock enable of the extra beat's entry.
  for (genvar e = 0; e < W_STORAGE; e++) begin : g_w_entry
    logic         entry_clock;
    logic [511:0] entry_data;
    logic [63:0]  entry_strobe;
    logic         entry_last;

    idb_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (w_main_select[e] | w_extra_select[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (w_extra_target[e]) begin
        entry_data   <= rd_data;
        entry_strobe <= extra_strobe;
        entry_last   <= out.last;
      end else begin
        entry_data   <= main_data;
        entry_strobe <= main_strobe;
        entry_last   <= main_last;
      end
    end

    assign w_data[e]   = entry_data;
    assign w_strobe[e] = entry_strobe;
    assign w_last[e]   = entry_last;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      w_write       <= 3'd0;
      w_read        <= 3'd0;
      w_stored_raw  <= 3'd0;
      w_allowed_raw <= 3'd0;
      w_count       <= 3'd0;
      w_moved       <= 1'b0;
    end else begin
      if (push_main & push_extra) begin
        w_write <= (w_write_next == 3'(W_STORAGE - 1)) ? 3'd0 : w_write_next + 3'd1;
      end else if (push_main | push_extra) begin
        w_write <= w_write_next;
      end
      if (w_move) begin
        w_read <= w_read_next;
      end
      w_moved       <= w_move;
      w_stored_raw  <= w_stored_raw + 3'(push_main) + 3'(push_extra) - 3'(w_moved);
      w_allowed_raw <= w_allowed_raw + {2'd0, aw_push & ~aw_item.empty} - {2'd0, w_moved & axi_wlast};
      w_count       <= w_count + (slot_go ? 3'(slot_beats) : 3'd0) - 3'(w_moved) -
                       {2'd0, extra_pending & ~lane_spill};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      axi_wvalid <= 1'b0;
    end else if (w_move) begin
      axi_wvalid <= 1'b1;
    end else if (axi_wready) begin
      axi_wvalid <= 1'b0;
    end
    if (w_move) begin
      axi_wdata <= w_data[w_read];
      axi_wstrb <= w_strobe[w_read];
      axi_wlast <= w_last[w_read];
    end
  end

  // --------------------------------------------------------------------------
  // AW queue and output register
  // --------------------------------------------------------------------------

  request_t   aw_store [AW_STORAGE];
  logic [2:0] aw_write;
  logic [2:0] aw_read;
  logic [2:0] aw_stored;
  logic       aw_head_valid;
  request_t   aw_head;
  logic       aw_head_pop;
  logic       aw_move;

  always_comb begin
    aw_head_pop = aw_head_valid & (aw_head.empty | (axi_awvalid & axi_awready));
    aw_move     = (~aw_head_valid | aw_head_pop) & (aw_stored != 3'd0);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      aw_write      <= 3'd0;
      aw_read       <= 3'd0;
      aw_stored     <= 3'd0;
      aw_head_valid <= 1'b0;
      axi_awvalid   <= 1'b0;
    end else begin
      if (aw_push) begin
        aw_write <= (aw_write == 3'(AW_STORAGE - 1)) ? 3'd0 : aw_write + 3'd1;
      end
      if (aw_move) begin
        aw_read <= (aw_read == 3'(AW_STORAGE - 1)) ? 3'd0 : aw_read + 3'd1;
      end
      aw_stored <= aw_stored + 3'(aw_push) - 3'(aw_move);
      if (aw_move) begin
        aw_head_valid <= 1'b1;
        axi_awvalid   <= ~aw_store[aw_read].empty;
      end else if (aw_head_pop) begin
        aw_head_valid <= 1'b0;
        axi_awvalid   <= 1'b0;
      end
    end
    if (aw_push) begin
      aw_store[aw_write] <= aw_item;
    end
    if (aw_move) begin
      aw_head <= aw_store[aw_read];
    end
  end

  assign axi_awid   = {aw_head.comp, aw_head.chan};
  assign axi_awaddr = {aw_head.line_addr, 6'd0};
  assign axi_awlen  = {6'd0, aw_head.beats};

  assign trk_alloc_valid  = aw_head_valid & ~aw_head.comp & (aw_head.empty | axi_awready);
  assign trk_alloc_chan   = aw_head.chan;
  assign trk_alloc_last   = aw_head.last;
  assign trk_alloc_null   = aw_head.empty;
  assign trk_alloc_len    = aw_head.len;
  assign trk_alloc_status = aw_head.status;
  assign trk_comp_alloc   = axi_awvalid & aw_head.comp & axi_awready;

  // The tracker owns the pool size, the engine only sees its full flags.
  logic unused_depth;
  assign unused_depth = ^TRACKER_DEPTH;

  // --------------------------------------------------------------------------
  // Reservations
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      aw_count         <= 3'd0;
      payload_reserved <= 1'b0;
      comp_reserved    <= 1'b0;
    end else begin
      aw_count         <= aw_count + {2'd0, take_comp | (take_plan & plan_head.has_write)} - 3'(aw_move);
      payload_reserved <= take_plan & plan_head.has_write;
      comp_reserved    <= take_comp;
    end
  end

  assign trk_payload_reserve = payload_reserved;
  assign trk_comp_reserve    = comp_reserved;

endmodule
