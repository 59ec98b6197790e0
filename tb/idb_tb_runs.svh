// ============================================================================
// idb_tb_runs.svh: run sequences selected by +test
// ============================================================================

  // --------------------------------------------------------------------------
  // Common steps
  // --------------------------------------------------------------------------

  task automatic set_defaults();
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    watchdog_ns = 120000.0;
    response_latency = int'(8.0 * TRACKER_DEPTH / period_ns);
    response_jitter = 0;
    read_latency = 40;
    read_interleave = 0;
    awready_percent = 100;
    wready_percent = 100;
    arready_percent = 100;
    error_responses = 0;
    error_responses_sent = 0;
    read_error_chan = -1;
    read_errors_sent = 0;
    read_error_every = -1;
    arready_pulse_cycle = -1;
    core_reset_armed = 0;
    core_reset_fire = 0;
    host_on = 1;
    host_batch = 1;
    enabled_model = '0;
    desc_threshold_model = 4;
    coalesce_timer = 256;
    source_on = 0;
    source_stop = 0;
    ignore_xoff = 0;
    idle_percent = 0;
    stick_percent = 0;
    length_min = 256;
    length_max = 1024;
    length_step = 1;
    clip_percent = 0;
    error_percent = 0;
    orphan_words = 0;
    orphans_sent = 0;
    abandon_percent = 0;
    abandoned_packets = 0;
    source_channels = '0;
    for (int c = 0; c < 64; c++)
      packets_left[c] = -1;
    last_chan = 0;
    words_sent = 0;
    window_open = 0;
    window_words = 0;
    window_cycles = 0;
    xoff_check_on = 1;
    desc_check_on = 1;
    ilkn_quiet_until = 0;
    order_check_on = 0;
  endtask

  function automatic void spread_jitter();
    for (int id = 0; id < 128; id++)
      jitter_of_id[id] = scoreboard.random.range(0, response_jitter);
  endfunction

  // Two timer ticks, plus one write-response latency for a completion write
  // that waits for a free completion entry, plus the wait for the ring
  // context and the completion write port.
  function automatic int flush_limit(input int port_wait = 200);
    return 2 * coalesce_timer + response_latency + response_jitter + port_wait;
  endfunction

  function automatic bit source_idle();
    for (int c = 0; c < 64; c++)
      if (scoreboard.channels[c].current != null)
        return 0;
    return 1;
  endfunction

  task automatic wait_ns(input real time_ns);
    #(time_ns);
  endtask

  task automatic configure(input logic [63:0] mask, input int size_log2, input int count, input bit progressive);
    logic [63:0] done_mask;
    done_mask = '0;
    for (int c = 0; c < 64; c++) begin
      if (!mask[c])
        continue;
      setup_channel(c, size_log2, (count > 0) ? count : scoreboard.random.range(1, 4), 1 << size_log2, 0);
      done_mask[c] = 1;
      if (progressive && c % 16 == 15)
        enable_channels(done_mask);
    end
    enable_channels(mask);
  endtask

  function automatic bit packets_pending();
    for (int c = 0; c < 64; c++)
      if (source_channels[c] && packets_left[c] > 0)
        return 1;
    return 0;
  endfunction

  task automatic drain();
    longint limit;
    limit = core_cycle + longint'(60000.0 / period_ns);
    while (packets_pending() && core_cycle < limit)
      @(posedge core_clk);
    source_stop = 1;
    while (!source_idle() && core_cycle < limit)
      @(posedge core_clk);
    while (!scoreboard.drained() && core_cycle < limit)
      @(posedge core_clk);
    while (core_cycle - last_write_cycle < longint'(2 * coalesce_timer + 400) && core_cycle < limit)
      @(posedge core_clk);
    if (core_cycle >= limit)
      report_error("drain did not finish");
    source_on = 0;
    void'(scoreboard.close_run());
  endtask

  // The window bounds are printed as figures so that the power analysis can
  // take the same steady window. Runs at line rate pass a floor of 256, and
  // the printed figure must reach it.
  task automatic measure(input int cycles, input string figure, input real floor_gbps = 0.0);
    real rate;
    real start_ns;
    @(negedge ilkn_clk);
    window_words = 0;
    window_cycles = 0;
    window_open = 1;
    start_ns = $realtime;
    repeat (cycles)
      @(negedge ilkn_clk);
    window_open = 0;
    rate = real'(window_words) * 512.0 / (real'(window_cycles) * 2.0 * period_ns);
    $display("FIGURE %s %0.2f", figure, rate);
    $display("FIGURE window_start_ns %0.1f", start_ns);
    $display("FIGURE window_end_ns %0.1f", $realtime);
    $display("window: %0d words in %0d ilkn cycles", window_words, window_cycles);
    if (rate < floor_gbps - 0.005)
      report_error($sformatf("%s %0.2f Gb/s over the window, below line rate", figure, rate));
  endtask

  task automatic read_counters(output int values[5]);
    logic [31:0] data;
    apb_read(REG_DROP_NODESC, data);
    values[0] = int'(data);
    apb_read(REG_DROP_NOLINE, data);
    values[1] = int'(data);
    apb_read(REG_DROP_RESET, data);
    values[2] = int'(data);
    apb_read(REG_DROP_PROTOCOL, data);
    values[3] = int'(data);
    apb_read(REG_AXI_ERRORS, data);
    values[4] = int'(data);
    $display("counters: nodesc %0d noline %0d reset %0d protocol %0d axi_errors %0d, packets skipped %0d",
             values[0], values[1], values[2], values[3], values[4], scoreboard.skipped);
  endtask

  task automatic expect_clean_counters();
    int values[5];
    read_counters(values);
    if (values[0] != 0 || values[1] != 0 || values[2] != 0 || values[3] != orphans_sent ||
        values[4] != error_responses_sent + read_errors_sent)
      report_error($sformatf("drop counters %0d %0d %0d %0d, AXI errors %0d (expected %0d protocol drops, %0d errors)",
                             values[0], values[1], values[2], values[3], values[4], orphans_sent,
                             error_responses_sent + read_errors_sent));
  endtask

  // --------------------------------------------------------------------------
  // Channels at rest
  // --------------------------------------------------------------------------

  function automatic int unclaimed(input int chan);
    channel_record channel;
    channel = scoreboard.channels[chan];
    if (!channel.configured)
      return 0;
    return channel.producer_started - channel.done - channel.skew;
  endfunction

  function automatic bit xon_expected(input int chan);
    return enabled_model[chan] && unclaimed(chan) >= desc_threshold_model;
  endfunction

  function automatic int slot_mismatch();
    for (int s = 0; s < 64; s++)
      if (ilkn_fc_xon[s] != xon_expected(calendar[s]))
        return s;
    return -1;
  endfunction

  function automatic void report_slot(input int slot, input string where);
    report_error($sformatf("%s: slot %0d shows %s for channel %0d (enabled %0d, %0d descriptors unclaimed)",
                           where, slot, ilkn_fc_xon[slot] ? "XON" : "XOFF", calendar[slot],
                           enabled_model[calendar[slot]], unclaimed(calendar[slot])));
  endfunction

  // With no traffic and every line free, a channel shows XON exactly when it
  // is enabled and holds DESC_THRESHOLD descriptors. The bound covers one
  // fetch per channel.
  task automatic settle(input string where);
    longint limit;
    int     slot;
    host_on = 0;
    while (apb_busy)
      @(posedge apb_clk);
    limit = ilkn_cycle + 1500;
    forever begin
      @(negedge ilkn_clk);
      slot = slot_mismatch();
      if (slot < 0)
        break;
      if (ilkn_cycle >= limit) begin
        report_slot(slot, where);
        break;
      end
    end
  endtask

  // Checks COMP_DONE and DESC_FETCH at rest. A channel fetches whenever it
  // holds 4 descriptors or fewer and more are posted, so it ends up holding
  // between 5 and 8 of those available.
  task automatic check_ring_registers(input logic [63:0] mask);
    logic [31:0]   data;
    channel_record channel;
    bit            host_was_on;
    int            held;
    int            available;
    host_was_on = host_on;
    settle("at rest");
    for (int c = 0; c < 64; c++) begin
      if (!mask[c])
        continue;
      channel = scoreboard.channels[c];
      apb_expect(channel_register(c, RING_DONE), 32'(channel.done & 16'hFFFF), $sformatf("COMP_DONE[%0d]", c));
      apb_read(channel_register(c, RING_FETCH), data);
      held = (int'(data[15:0]) - channel.done - channel.skew) & 16'hFFFF;
      available = unclaimed(c);
      if (held > available || held > 8 || held < ((available < 5) ? available : 5))
        report_error($sformatf("DESC_FETCH[%0d] %0d holds %0d descriptors, %0d available (done %0d, producer %0d)",
                               c, data[15:0], held, available, channel.done, channel.producer_started));
    end
    host_on = host_was_on;
  endtask

  // Remaps slots at rest and checks every slot after each write.
  task automatic exercise_calendar(input int slots[], input int chans[]);
    int slot;
    foreach (slots[i]) begin
      write_calendar(slots[i], chans[i]);
      repeat (4)
        @(negedge ilkn_clk);
      slot = slot_mismatch();
      if (slot >= 0)
        report_slot(slot, $sformatf("CALENDAR[%0d] written with %0d", slots[i], chans[i]));
    end
  endtask

  task automatic summary();
    $display("summary: %0d words sent, %0d completions, %0d payload writes, %0d completion writes",
             words_sent, scoreboard.completions, scoreboard.payload_writes, scoreboard.completion_writes);
    $display("summary: status good %0d truncated %0d errored %0d clipped %0d, %0d short groups, %0d split bursts",
             scoreboard.status_count[0], scoreboard.status_count[1], scoreboard.status_count[2],
             scoreboard.status_count[3], scoreboard.short_groups, scoreboard.boundary_bursts);
    $display("summary: %0d packets cut by a new SOP, %0d words outside packets", abandoned_packets, orphans_sent);
    $display("summary: %0d short writes inside packets, the latest %0d cycles after an XOFF",
             scoreboard.short_writes, scoreboard.xoff_gap_max);
  endtask

  // --------------------------------------------------------------------------
  // Line rate
  // --------------------------------------------------------------------------

  // Every channel with whole packets. The workload sends 256 to 1,024 bytes
  // to aligned buffers and ends with the service-order check. The small
  // variant sends 65 to 256 bytes to buffers at random byte offsets, with one
  // completion per packet and a write-response latency of 4 ns per tracker
  // entry, which the pool covers for writes of that size.
  task automatic run_workload(input bit small_packets);
    logic [63:0] mask = '1;
    if (small_packets) begin
      length_min = 65;
      length_max = 256;
      scoreboard.buffer_offset = -1;
      scoreboard.buffer_length_min = 256;
      scoreboard.buffer_length_max = 256;
      response_latency = int'(4.0 * TRACKER_DEPTH / period_ns);
    end
    else begin
      length_min = 256;
      length_max = 1024;
      length_step = 256;
      scoreboard.buffer_offset = 0;
      scoreboard.buffer_length_min = 1024;
      scoreboard.buffer_length_max = 1024;
    end
    host_batch = 16;
    wait_ready();
    source_on = 1;
    configure(mask, 6, small_packets ? 1 : 4, 1);
    wait_ns(1500.0);
    measure(4000, "rx_gbps", 256.0);
    drain();
    summary();
    expect_clean_counters();
    check_ring_registers(mask);
    if (!small_packets)
      check_service_order();
  endtask

  task automatic run_unaligned();
    logic [63:0] mask = '1;
    length_min = 1024;
    length_max = 2048;
    scoreboard.buffer_offset = 16;
    scoreboard.buffer_length_min = 2048;
    scoreboard.buffer_length_max = 2048;
    host_batch = 16;
    wait_ready();
    source_on = 1;
    configure(mask, 5, 4, 1);
    wait_ns(1500.0);
    measure(3000, "rx_gbps", 256.0);
    drain();
    summary();
    expect_clean_counters();
    check_ring_registers(mask);
  endtask

  // One channel back to back, then every channel interleaved. The other
  // channels are set up while the first one runs.
  task automatic run_offset2();
    length_min = 3000;
    length_max = 9000;
    stick_percent = 100;
    scoreboard.buffer_offset = 2;
    scoreboard.buffer_length_min = 9216;
    scoreboard.buffer_length_max = 9216;
    host_batch = 8;
    wait_ready();
    for (int c = 1; c < 64; c++)
      packets_left[c] = 0;
    packets_left[0] = 6;
    // Slow responses let the one channel fill the whole payload pool, so
    // that every entry holds a write of the same ID.
    response_latency = 1200;
    configure(64'h1, 5, 4, 0);
    source_on = 1;
    // Odd channels get five descriptors in all, so that two packets leave
    // them below the reset DESC_THRESHOLD. The packets run at threshold 2,
    // because a channel in XOFF in the middle of a packet waits for the host.
    for (int c = 1; c < 64; c++) begin
      setup_channel(c, 5, 4, (c % 2 == 1) ? 5 : 32, 0);
      if (c % 2 == 1)
        scoreboard.channels[c].post_limit = 5;
    end
    while (packets_left[0] != 0 || !source_idle() || !scoreboard.drained())
      @(posedge core_clk);
    $display("offset2: one channel done at %0.0f ns", $realtime);
    response_latency = int'(8.0 * TRACKER_DEPTH / period_ns);
    length_min = 1400;
    length_max = 2000;
    stick_percent = 0;
    for (int c = 0; c < 64; c++)
      packets_left[c] = 2;
    apb_write(REG_DESC_THRESHOLD, 2);
    desc_threshold_model = 2;
    enable_channels('1);
    drain();
    summary();
    expect_clean_counters();
    check_ring_registers('1);

    // the odd channels fall to XOFF at the reset threshold
    apb_write(REG_DESC_THRESHOLD, 4);
    desc_threshold_model = 4;
    settle("DESC_THRESHOLD back to 4 at rest");
  endtask

  task automatic run_short();
    logic [63:0] mask = 64'h0000_0000_0000_FFFF;
    length_min = 64;
    length_max = 64;
    scoreboard.buffer_offset = 2;
    scoreboard.buffer_length_min = 128;
    scoreboard.buffer_length_max = 128;
    host_batch = 32;
    wait_ready();
    source_on = 1;
    // count 1 keeps many completion writes outstanding beside payload writes
    configure(mask, 7, 1, 0);
    wait_ns(1000.0);
    measure(2000, "short_gbps");
    drain();
    summary();
    expect_clean_counters();
    check_ring_registers(mask);

    check_count_under_load();
  endtask

  // Writes due on their count under one-word load. Every channel takes
  // packets of 1 to 64 bytes at count 1, in 64- to 128-byte buffers, with
  // B 4 ns after AW and R 10 ns after AR. Channels 60 to 63 have rings of 8,
  // so that one whose records are held back runs out of descriptors, shows
  // XOFF and adds no payload writes that would push its records out. AWREADY
  // and WREADY stay high, so every cycle counts towards the bound.
  task automatic check_count_under_load();
    localparam int  SMALL_RINGS = 60;
    localparam int  COUNT_WAIT  = 2000;
    localparam real LOAD_NS     = 6000.0;
    length_min = 1;
    length_max = 64;
    scoreboard.buffer_offset = 0;
    scoreboard.buffer_length_min = 64;
    scoreboard.buffer_length_max = 128;
    response_latency = int'(4.0 / period_ns);
    read_latency = int'(10.0 / period_ns);
    host_batch = 1;
    scoreboard.count_wait_max = 0;
    scoreboard.count_limit = COUNT_WAIT;

    for (int c = 0; c < 64; c++) begin
      packets_left[c] = -1;
      if (!scoreboard.channels[c].configured)
        setup_channel(c, (c < SMALL_RINGS) ? 9 : 3, 1, (c < SMALL_RINGS) ? 512 : 8, 0);
    end
    host_on = 1;
    source_stop = 0;
    source_on = 1;
    enable_channels('1);

    wait_ns(LOAD_NS);
    for (int c = 0; c < 64; c++)
      packets_left[c] = 0;
    drain();
    summary();
    $display("count writes under load: latest completion write %0d cycles after its last B, limit %0d",
             scoreboard.count_wait_max, scoreboard.count_limit);
    scoreboard.count_limit = 0;
    expect_clean_counters();
  endtask

  // Rate of one packet mix, picked by +case and measured as rate_gbps. Every
  // case runs 64 channels with rings of 1,024 at COALESCE_TIMER 64 and count
  // 4, B 20 ns after the AW handshake and R 100 ns after AR. The +timer,
  // +count, +response_ns, +read_ns and +offset arguments override those
  // values, +ring_log2 sets the ring size, and +straddle places that
  // percentage of the buffers across a 4 KB boundary. The source is a far
  // end of F = 1, and +far_end=0 makes it honour XOFF in the cycle it
  // appears.
  //
  // ===========  ==================  ==========  ===============================
  // Case         Packet bytes        Offset      Other settings
  // ===========  ==================  ==========  ===============================
  // small        256                 random
  // mixed_small  65 to 256           random
  // short        65 to 128           random
  // short_lined  65 to 128           0
  // long_t4      1,024 to 4,096      random      B 8 ns x TRACKER_DEPTH
  // long_t5      1,024 to 4,096      random      LINE_THRESHOLD 5, B 6 ns x depth
  // long_t6      1,024 to 4,096      random      LINE_THRESHOLD 6, B 4 ns x depth
  // long_t7      1,024 to 4,096      random      LINE_THRESHOLD 7, B 2 ns x depth
  // one_word     64                  0           B 4 ns, R 20 ns
  // ===========  ==================  ==========  ===============================
  task automatic run_rate();
    logic [63:0] mask = '1;
    string       name;
    int          threshold;
    int          count;
    int          ring_log2;
    real         response_ns;
    real         read_ns;
    if (!$value$plusargs("case=%s", name))
      name = "small";
    threshold = 4;
    ring_log2 = 10;
    response_ns = 20.0;
    read_ns = 100.0;
    coalesce_timer = 64;
    scoreboard.buffer_offset = -1;
    case (name)
      "small": begin
        length_min = 256;
        length_max = 256;
      end
      "mixed_small": begin
        length_min = 65;
        length_max = 256;
      end
      "short", "short_lined": begin
        length_min = 65;
        length_max = 128;
        if (name == "short_lined")
          scoreboard.buffer_offset = 0;
      end
      "long_t4", "long_t5", "long_t6", "long_t7": begin
        length_min = 1024;
        length_max = 4096;
        threshold = name.getc(6) - "0";
        response_ns = 2.0 * (8 - threshold) * TRACKER_DEPTH;
        // Smaller rings keep the host model's buffers in memory.
        ring_log2 = 7;
      end
      "one_word": begin
        length_min = 64;
        length_max = 64;
        scoreboard.buffer_offset = 0;
        response_ns = 4.0;
        read_ns = 20.0;
      end
      default: report_error($sformatf("unknown rate case %s", name));
    endcase
    void'($value$plusargs("timer=%d", coalesce_timer));
    scoreboard.timer_off = coalesce_timer == 0;
    if (!$value$plusargs("count=%d", count))
      count = 4;
    void'($value$plusargs("response_ns=%f", response_ns));
    void'($value$plusargs("read_ns=%f", read_ns));
    void'($value$plusargs("offset=%d", scoreboard.buffer_offset));
    void'($value$plusargs("straddle=%d", scoreboard.straddle_percent));
    void'($value$plusargs("ring_log2=%d", ring_log2));
    response_latency = int'(response_ns / period_ns);
    read_latency = int'(read_ns / period_ns);
    scoreboard.buffer_length_min = length_max;
    scoreboard.buffer_length_max = length_max;
    host_batch = 16;
    wait_ready();
    apb_write(REG_COALESCE_TIMER, 32'(coalesce_timer));
    apb_write(REG_LINE_THRESHOLD, 32'(threshold));
    source_on = 1;
    configure(mask, ring_log2, count, 1);
    wait_ns(3000.0);
    $display("rate: case %s, LINE_THRESHOLD %0d, count %0d, COALESCE_TIMER %0d, B %0.0f ns, R %0.0f ns, depth %0d",
             name, threshold, count, coalesce_timer, response_ns, read_ns, TRACKER_DEPTH);
    measure(6000, "rate_gbps");

    // partial groups wait for a timer to drain
    if (coalesce_timer == 0) begin
      scoreboard.timer_off = 0;
      coalesce_timer = 64;
      apb_write(REG_COALESCE_TIMER, 32'(coalesce_timer));
    end
    drain();
    summary();
    expect_clean_counters();
  endtask

  // --------------------------------------------------------------------------
  // Service order
  // --------------------------------------------------------------------------

  // first channel after the previous one, wrapping, with a packet waiting
  function automatic int next_waiting(input int previous, input int waiting[64]);
    for (int step = 1; step <= 64; step++)
      if (waiting[(previous + step) % 64] > 0)
        return (previous + step) % 64;
    return -1;
  endfunction

  // Two whole 256-byte packets per channel arrive while the host holds
  // AWREADY and WREADY low, and then the stall ends. At most ten payload
  // bursts are picked before the stall stops the scheduler (six in the AW
  // register and queue, four in the plan queue). Those were picked while
  // packets were still arriving, so the order is checked from the eleventh
  // burst on.
  // LINE_THRESHOLD 1 lets every second packet in whole, and keeps line XOFF
  // from making part of a packet ready. DESC_THRESHOLD 2 is needed because
  // the prefetcher keeps claimed descriptors until their packets are
  // written, so it fetches no more during the stall.
  task automatic check_service_order();
    localparam int PACKETS      = 2;
    localparam int PICKED_AHEAD = 10;
    int     waiting[64];
    int     expected;
    longint limit;
    length_min = 256;
    length_max = 256;
    apb_write(REG_LINE_THRESHOLD, 1);
    apb_write(REG_DESC_THRESHOLD, 2);
    desc_threshold_model = 2;
    awready_percent = 0;
    wready_percent = 0;
    order_seen.delete();
    order_check_on = 1;
    for (int c = 0; c < 64; c++)
      packets_left[c] = PACKETS;
    source_stop = 0;
    source_on = 1;

    limit = core_cycle + longint'(20000.0 / period_ns);
    while ((packets_pending() || !source_idle()) && core_cycle < limit)
      @(posedge core_clk);
    for (int c = 0; c < 64 && core_cycle >= limit; c++)
      if (packets_left[c] != 0 || scoreboard.channels[c].current != null) begin
        report_error($sformatf("service order: channel %0d has not sent its packets behind the stalled AW port", c));
        break;
      end
    repeat (200)
      @(posedge core_clk);
    awready_percent = 100;
    wready_percent = 100;
    drain();
    order_check_on = 0;
    apb_write(REG_LINE_THRESHOLD, 4);
    apb_write(REG_DESC_THRESHOLD, 4);
    desc_threshold_model = 4;

    if (order_seen.size() != 64 * PACKETS)
      report_error($sformatf("service order: %0d payload bursts, expected %0d", order_seen.size(), 64 * PACKETS));
    foreach (waiting[c])
      waiting[c] = PACKETS;
    foreach (order_seen[i]) begin
      if (i >= PICKED_AHEAD) begin
        expected = next_waiting(order_seen[i - 1], waiting);
        if (order_seen[i] != expected) begin
          report_error($sformatf("service order: payload burst %0d is for channel %0d after channel %0d, expected %0d",
                                 i + 1, order_seen[i], order_seen[i - 1], expected));
          break;
        end
      end
      waiting[order_seen[i]]--;
    end
    $display("service order: %0d payload bursts, order checked from burst %0d", order_seen.size(),
             PICKED_AHEAD + 1);
  endtask

  // --------------------------------------------------------------------------
  // Drops
  // --------------------------------------------------------------------------

  task automatic run_ignore_xoff();
    logic [63:0] mask = 64'hF;
    int          values[5];
    int          truncated;
    ignore_xoff = 1;
    desc_check_on = 0;
    scoreboard.allow_skip = 1;
    scoreboard.allow_truncate = 1;
    length_min = 100;
    length_max = 900;
    stick_percent = 30;
    wready_percent = 40;
    awready_percent = 60;
    scoreboard.buffer_offset = -1;
    scoreboard.buffer_length_min = 1024;
    scoreboard.buffer_length_max = 1024;
    host_batch = 4;
    // short responses retire zero-line packets next to new writes of their channel
    response_latency = 2;
    wait_ready();
    configure(mask, 3, 2, 0);
    source_on = 1;
    wait_ns(3000.0);
    drain();
    summary();
    truncated = scoreboard.status_count[STATUS_TRUNCATED];
    read_counters(values);
    if (values[0] != scoreboard.skipped)
      report_error($sformatf("DROP_NODESC %0d, but %0d packets got no descriptor", values[0], scoreboard.skipped));
    $display("ignore_xoff: %0d truncated packets lost %0d words", truncated, scoreboard.lost_words);
    if (values[1] < truncated || values[1] > words_sent)
      report_error($sformatf("DROP_NOLINE %0d, but %0d packets were truncated", values[1], truncated));
    if (values[2] != 0 || values[4] != 0)
      report_error($sformatf("DROP_RESET %0d AXI_ERRORS %0d, expected zero", values[2], values[4]));
    if (values[0] == 0 && values[1] == 0)
      report_error("no packet was dropped, so the run tested nothing");
    check_ring_registers(mask);
  endtask

  // --------------------------------------------------------------------------
  // Rings, boundaries and thresholds
  // --------------------------------------------------------------------------

  task automatic run_ring_wrap();
    logic [63:0] mask = 64'hF;
    length_min = 100;
    length_max = 1500;
    stick_percent = 90;
    scoreboard.buffer_offset = -1;
    scoreboard.buffer_length_min = 200;
    scoreboard.buffer_length_max = 1600;
    scoreboard.straddle_percent = 60;
    scoreboard.end_lane_sweep = 1;
    clip_percent = 30;
    response_jitter = 12;
    abandon_percent = 1;
    spread_jitter();
    scoreboard.flush_limit = flush_limit();
    for (int c = 0; c < 64; c++)
      packets_left[c] = 28;
    wait_ready();
    for (int c = 0; c < 4; c++)
      setup_channel(c, 3, (c % 2 == 0) ? 3 : 4, 8, c % 2 == 1);
    enable_channels(mask);
    source_on = 1;
    drain();
    summary();
    expect_clean_counters();
    check_ring_registers(mask);
  endtask

  task automatic run_threshold_max();
    logic [63:0] mask = 64'h0400_1040_0020_000F;
    logic [63:0] short_post = 64'h0000_1040_0000_0000;
    int          producer;
    length_min = 65;
    length_max = 128;
    scoreboard.buffer_offset = -1;
    scoreboard.buffer_length_min = 256;
    scoreboard.buffer_length_max = 256;
    for (int c = 0; c < 64; c++)
      packets_left[c] = 16;
    coalesce_timer = 0;
    scoreboard.timer_off = 1;
    wait_ready();
    apb_write(REG_LINE_THRESHOLD, 7);
    apb_expect(REG_LINE_THRESHOLD, 7, "LINE_THRESHOLD");
    apb_write(REG_COALESCE_TIMER, 0);
    // Six posted, so that the first read ends two lanes into its second beat
    // and the next fetch starts in lane 2.
    for (int c = 0; c < 64; c++)
      if (short_post[c])
        setup_channel(c, 4, 2, 6, 0);
    configure(mask & ~short_post, 4, 2, 0);
    enable_channels(mask);
    source_on = 1;
    drain();
    summary();
    expect_clean_counters();
    check_ring_registers(mask);

    // doorbells one descriptor apart, while the channel's read is outstanding
    read_latency = 300;
    setup_channel(46, 4, 2, 1, 0);
    for (int posted = 2; posted <= 4; posted++) begin
      producer = scoreboard.post_descriptors(46, posted);
      scoreboard.channels[46].producer_started = producer;
      apb_write(channel_register(46, RING_PRODUCER), 32'(producer));
    end
    wait_ns(1000.0);
    check_ring_registers(64'h1 << 46);

    race_ring_off(20, 52);
  endtask

  // A disabled, idle channel has its ring turned off while its first fetch
  // waits behind the held read address of another channel. The read address
  // is let go one cycle earlier at each try, until the fetch wins, which
  // leaves the channel undefined. Until then the ring goes off first, and the
  // channel must fetch once its ring is set up again.
  task automatic race_ring_off(input int chan, input int blocker);
    logic [31:0] data;
    logic [31:0] config_on;
    bit          fetched;
    int          tries;
    longint      limit;
    host_on = 0;
    arready_percent = 0;
    read_latency = 20;
    read_error_every = blocker;
    config_on = 32'h0000_0103;

    // ring set up, then turned off before the doorbell
    setup_channel(chan, 3, 1, 0, 0);
    apb_write(channel_register(chan, RING_CONFIG), 0);
    scoreboard.channels[chan].producer_started = scoreboard.post_descriptors(chan, 4);
    apb_write(channel_register(chan, RING_PRODUCER), 4);

    // The blocker's reads all fail, so it never fills and always has a
    // read address waiting.
    setup_channel(blocker, 12, 1, 1024, 0);

    fetched = 0;
    tries = 0;
    for (int delay = 80; delay >= 0 && !fetched; delay--) begin
      limit = core_cycle + 400;
      while (!(axi_arvalid && int'(axi_arid) == blocker) && core_cycle < limit)
        @(posedge core_clk);
      if (core_cycle >= limit) begin
        report_error($sformatf("channel %0d read address never waiting", blocker));
        break;
      end
      apb_write(channel_register(chan, RING_CONFIG), config_on);
      fork
        apb_write(channel_register(chan, RING_CONFIG), 0);
        begin
          @(posedge apb_clk);
          arready_pulse_cycle = core_cycle + longint'(delay);
        end
      join
      limit = core_cycle + 200;
      while (core_cycle < limit && !fetched) begin
        @(posedge core_clk);
        fetched = axi_arvalid && int'(axi_arid) == chan;
      end
      tries++;
    end
    $display("race_ring_off: %0d tries, fetch %s", tries, fetched ? "won the last one" : "never won");
    arready_percent = 100;
    read_error_every = -1;

    if (!fetched) begin
      apb_write(channel_register(chan, RING_CONFIG), config_on);
      limit = core_cycle + 2000;
      data = 0;
      while (data[15:0] != 16'd4 && core_cycle < limit)
        apb_read(channel_register(chan, RING_FETCH), data);
      if (data[15:0] != 16'd4)
        report_error($sformatf("channel %0d: DESC_FETCH %0d after its ring was set up again, expected 4",
                               chan, data[15:0]));
    end
  endtask

  task automatic run_mixed();
    logic [63:0] mask = 64'h0000_0100_0000_0F0F;
    logic [31:0] data;
    length_min = 1;
    length_max = 2000;
    error_percent = 10;
    idle_percent = 10;
    stick_percent = 40;
    awready_percent = 80;
    wready_percent = 85;
    arready_percent = 70;
    response_jitter = 24;
    read_interleave = 1;
    read_latency = 60;
    error_responses = 3;
    orphan_words = 3;
    abandon_percent = 1;
    coalesce_timer = 64;
    scoreboard.buffer_offset = -1;
    scoreboard.buffer_length_min = 64;
    scoreboard.buffer_length_max = 2100;
    scoreboard.straddle_percent = 30;
    scoreboard.largest_percent = 3;
    scoreboard.end_lane_sweep = 1;
    clip_percent = 30;
    scoreboard.address_high = 64'h0000_00A5_0000_0000;
    spread_jitter();
    scoreboard.flush_limit = flush_limit();
    for (int c = 0; c < 64; c++)
      packets_left[c] = 20;
    wait_ready();
    apb_write(REG_COALESCE_TIMER, 32'(coalesce_timer));
    apb_write(REG_DESC_THRESHOLD, 2);
    desc_threshold_model = 2;
    for (int s = 0; s < 4; s++)
      write_calendar(s, 3 - s);
    write_calendar(8, 11);
    write_calendar(11, 8);
    write_calendar(40, 3);
    write_calendar(41, 40);
    read_error_chan = 1;
    setup_channel(40, 12, 3, 16, 0);
    configure(mask & ~(64'h1 << 40), 4, 0, 0);
    enable_channels(mask);
    source_on = 1;

    // register read-back while traffic runs
    apb_expect(REG_COALESCE_TIMER, 32'(coalesce_timer), "COALESCE_TIMER");
    apb_expect(REG_DESC_THRESHOLD, 2, "DESC_THRESHOLD");
    apb_expect(REG_LINE_THRESHOLD, 4, "LINE_THRESHOLD");
    apb_expect(REG_CHAN_ENABLE_LO, mask[31:0], "CHAN_ENABLE_LO");
    apb_expect(REG_CHAN_ENABLE_HI, mask[63:32], "CHAN_ENABLE_HI");
    apb_expect(REG_CALENDAR + 16'd8, 1, "CALENDAR[2]");
    apb_expect(REG_CALENDAR + 16'd160, 3, "CALENDAR[40]");
    apb_expect(channel_register(9, RING_DESC_BASE_LO), scoreboard.channels[9].desc_base[31:0], "DESC_BASE_LO[9]");
    apb_expect(channel_register(9, RING_DESC_BASE_HI), scoreboard.channels[9].desc_base[63:32], "DESC_BASE_HI[9]");
    apb_expect(channel_register(9, RING_COMP_BASE_LO), scoreboard.channels[9].comp_base[31:0], "COMP_BASE_LO[9]");
    apb_expect(channel_register(9, RING_COMP_BASE_HI), scoreboard.channels[9].comp_base[63:32], "COMP_BASE_HI[9]");
    apb_expect(channel_register(9, RING_CONFIG), 32'(scoreboard.channels[9].count * 256 + 4), "RING_CONFIG[9]");

    drain();
    summary();
    expect_clean_counters();
    apb_read(REG_AXI_ERRORS, data);
    if (data != 0)
      report_error($sformatf("AXI_ERRORS reads %0d after a read, not cleared", data));
    if (read_errors_sent != 1)
      report_error("the read error on channel 1 was never sent");
    check_ring_registers(mask);

    // slot 50 alternates between shown and hidden channels
    exercise_calendar('{50, 27, 50, 5, 50, 13, 50, 27, 50, 62, 50, 50},
                      '{9, 3, 50, 40, 1, 20, 60, 27, 8, 2, 33, 10});

    check_flush_under_load();
  endtask

  // Timer writes under load. 63 channels carry packets of 65 to 128 bytes at
  // the rate that XON allows, with ticks of 2 core cycles, B after 10 ns and
  // R after 20 ns. After 3 us a quiet channel at count 4 receives one
  // packet. Every record, the quiet channel's included, must be written
  // within the bound for timer writes under load.
  task automatic check_flush_under_load();
    localparam int QUIET     = 58;
    localparam int LOAD_WAIT = 1000;
    int     changed_slots[] = '{0, 1, 2, 3, 5, 8, 11, 13, 27, 40, 41, 50, 62};
    longint limit;
    real    quiet_ns;
    foreach (changed_slots[i])
      write_calendar(changed_slots[i], changed_slots[i]);

    length_min = 65;
    length_max = 128;
    error_percent = 0;
    idle_percent = 0;
    stick_percent = 0;
    abandon_percent = 0;
    clip_percent = 0;
    awready_percent = 100;
    wready_percent = 100;
    arready_percent = 100;
    response_latency = 10;
    response_jitter = 0;
    spread_jitter();
    read_latency = 20;
    read_interleave = 0;
    scoreboard.buffer_offset = -1;
    scoreboard.buffer_length_min = 256;
    scoreboard.buffer_length_max = 256;
    scoreboard.straddle_percent = 0;
    scoreboard.largest_percent = 0;
    scoreboard.flush_wait_max = 0;
    orphans_sent = 0;
    error_responses = 0;
    error_responses_sent = 0;
    read_errors_sent = 0;
    coalesce_timer = 2;
    apb_write(REG_COALESCE_TIMER, 32'(coalesce_timer));
    scoreboard.flush_limit = flush_limit(LOAD_WAIT);

    for (int c = 0; c < 64; c++) begin
      packets_left[c] = (c == QUIET) ? 0 : 1000;
      if (!scoreboard.channels[c].configured)
        setup_channel(c, 5, (c == QUIET) ? 4 : scoreboard.random.range(2, 4), 32, 0);
    end
    host_on = 1;
    host_batch = 8;
    source_stop = 0;
    source_on = 1;
    enable_channels('1);

    wait_ns(3000.0);
    packets_left[QUIET] = 1;
    quiet_ns = $realtime;
    limit = core_cycle + longint'(3000.0 / period_ns);
    while (scoreboard.channels[QUIET].done == 0 && core_cycle < limit)
      @(posedge core_clk);
    $display("timer writes under load: quiet channel %0d completed %0.1f ns after its packet was queued",
             QUIET, $realtime - quiet_ns);
    wait_ns(1000.0);
    for (int c = 0; c < 64; c++)
      packets_left[c] = 0;
    drain();
    summary();
    $display("timer writes under load: latest completion write %0d cycles after its last B, limit %0d",
             scoreboard.flush_wait_max, scoreboard.flush_limit);
    expect_clean_counters();
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // Core reset between two W beats of a burst, with the memory port reset too.
  task automatic run_reset_core();
    logic [63:0] mask = 64'hF;
    logic [31:0] data;
    bit          error;
    bit          aborted;
    logic [31:0] reset_data;
    bit          reset_error;
    bit          reset_aborted;
    int          threshold;
    real         release_ns;
    longint      limit;
    length_min = 1024;
    length_max = 1536;
    scoreboard.buffer_offset = 0;
    scoreboard.buffer_length_min = 2048;
    scoreboard.buffer_length_max = 2048;
    wait_ready();
    configure(mask, 4, 2, 0);
    source_on = 1;
    wait_ns(1500.0);

    core_reset_armed = 1;
    limit = core_cycle + 5000;
    while (!core_reset_fire && core_cycle < limit)
      @(posedge core_clk);
    if (!core_reset_fire)
      report_error("no multi-beat burst to cut with the core reset");
    #(0.3 * period_ns);
    core_rst_n = 0;
    core_resets++;
    source_on = 0;
    host_on = 0;
    enabled_model = '0;
    $display("reset_core: core_rst_n asserted at %0.3f ns", $realtime);
    scoreboard.forget_host();

    // accesses during a reset of fixed length, then in the first cycle after it
    fork
      begin
        wait_ns(300.0);
        core_rst_n = 1;
        fork
          begin
            @(posedge ilkn_clk);
            forced_words.push_back(0);
          end
          begin
            apb_access(0, REG_ID, 32'h0, data, error, aborted);
            if (!error && data != ID_VALUE)
              report_error($sformatf("ID read right after core reset gives %h", data));
            apb_access(0, channel_register(5, RING_CONFIG), 32'h0, data, error, aborted);
            if (!error && data != 0)
              report_error($sformatf("RING_CONFIG[5] read during the sweep after core reset gives %h", data));
          end
        join
      end
      begin
        wait_ns(60.0);
        apb_access(0, REG_ID, 32'h0, reset_data, reset_error, reset_aborted);
        if (!core_rst_n && !reset_error)
          report_error($sformatf("APB read during core reset answered %h without PSLVERR", reset_data));
        apb_access(1, REG_LINE_THRESHOLD, 32'h6, reset_data, reset_error, reset_aborted);
        if (!core_rst_n && !reset_error)
          report_error("APB write during core reset answered without PSLVERR");
        threshold = reset_error ? 4 : 6;
      end
    join

    wait_ready();
    apb_expect(channel_register(0, RING_CONFIG), 0, "RING_CONFIG[0] after core reset");
    apb_expect(channel_register(2, RING_PRODUCER), 0, "DESC_PRODUCER[2] after core reset");
    apb_expect(REG_CHAN_ENABLE_LO, 0, "CHAN_ENABLE_LO after core reset");
    apb_expect(REG_LINE_THRESHOLD, 32'(threshold), "LINE_THRESHOLD after a write in core reset");
    source_channels = '0;
    for (int c = 0; c < 64; c++)
      packets_left[c] = 4;
    host_on = 1;
    configure(mask, 4, 2, 0);
    source_on = 1;
    drain();
    summary();
    check_ring_registers(mask);

    // second core reset, cutting a ring register write in its access phase
    host_on = 0;
    fork
      begin
        apb_access(1, channel_register(2, RING_PRODUCER), 32'h1234, data, error, aborted);
        if (!aborted && !error)
          report_error("APB write cut by a core reset answered without PSLVERR");
        if ($realtime > release_ns)
          report_error($sformatf("APB write cut by a core reset held PREADY low until %0.3f ns, after the reset ended",
                                 $realtime));
      end
      begin
        release_ns = $realtime + 1000.0;
        repeat (2)
          @(posedge apb_clk);
        #3.1;
        core_rst_n = 0;
        core_resets++;
        scoreboard.forget_host();
        enabled_model = '0;
        release_ns = $realtime + 200.0;
        $display("reset_core: core_rst_n asserted at %0.3f ns during an APB write", $realtime);
        wait_ns(200.0);
        core_rst_n = 1;
      end
    join
    wait_ready();
    apb_expect(REG_ID, ID_VALUE, "ID after the second core reset");
    apb_expect(channel_register(2, RING_PRODUCER), 0, "DESC_PRODUCER[2] after a write cut by core reset");

    // failed descriptor read among B responses that match no write
    apb_expect(REG_AXI_ERRORS, 0, "AXI_ERRORS after core reset");
    read_error_chan = 5;
    read_errors_sent = 0;
    strays_sent = 0;
    stray_armed = 1;
    setup_channel(5, 3, 1, 4, 0);
    limit = core_cycle + 2000;
    while ((read_errors_sent == 0 || core_cycle <= stray_until + 20) && core_cycle < limit)
      @(posedge core_clk);
    if (read_errors_sent != 1 || strays_sent == 0)
      report_error($sformatf("%0d read errors and %0d stray B responses sent, expected 1 and some",
                             read_errors_sent, strays_sent));
    $display("reset_core: %0d B responses without a write around the failed read", strays_sent);
    apb_expect(REG_AXI_ERRORS, 32'(strays_sent + 1), "AXI_ERRORS after stray B responses and a read error");
    apb_expect(channel_register(5, RING_FETCH), 4, "DESC_FETCH[5] after its failed read");

    check_completion_strays();

    // Short core reset pulses at points across one write, then across reads
    // of ID with pulses of several lengths.
    for (int point = 0; point < 8; point++) begin
      wait_ready();
      fork
        begin
          apb_access(1, REG_LINE_THRESHOLD, 32'h6, data, error, aborted);
          check_pulse_outcome(0, data, error, $sformatf("APB write with a core reset pulse %0d ns into it",
                                                        7 * point));
        end
        begin
          @(posedge apb_clk);
          #(0.5 + 7.0 * point);
          pulse_core_reset(2);
        end
      join
      wait_ready();
      apb_expect(REG_LINE_THRESHOLD, 4, $sformatf("LINE_THRESHOLD written 6 with a core reset pulse %0d ns into the write",
                                                   7 * point));
    end
    for (int point = 0; point < 12; point++) begin
      wait_ready();
      fork
        begin
          apb_access(0, REG_ID, 32'h0, data, error, aborted);
          check_pulse_outcome(1, data, error, $sformatf("ID read with a core reset pulse %0.1f ns into it",
                                                        24.5 + 2.1 * point));
        end
        begin
          @(posedge apb_clk);
          #(24.5 + 2.1 * point);
          pulse_core_reset(2 + 4 * (point % 4));
        end
      join
    end

    // Pulses under two core cycles, just after the edge that starts the
    // access phase or the one after it. APB raises the request from its
    // sample taken before the pulse, so the request is still high when the
    // hold runs out and the core refuses it.
    for (int point = 0; point < 16; point++) begin
      bit  id_read = point >= 8;
      int  lead = 1 + point % 2;
      real delay = 0.05 + 0.3 * (point / 2 % 4);
      real width = point % 8 < 4 ? 0.4 : 1.0;
      wait_ready();
      fork
        begin
          apb_access(!id_read, id_read ? REG_ID : REG_LINE_THRESHOLD, 32'h6, data, error, aborted);
          check_pulse_outcome(id_read, data, error, $sformatf("%s with a %0.1f-cycle core reset pulse %0.2f ns after access edge %0d",
                                                              id_read ? "ID read" : "APB write", width, delay, lead));
          if (!error || data !== 32'h0)
            report_error($sformatf("%s cut by a core reset pulse %0.2f ns after access edge %0d ended with PSLVERR %0d and read data %h",
                                   id_read ? "ID read" : "APB write", delay, lead, error, data));
        end
        begin
          repeat (1 + lead)
            @(posedge apb_clk);
          #(delay);
          pulse_core_reset(width);
        end
      join
      wait_ready();
      apb_expect(REG_LINE_THRESHOLD, 4, $sformatf("LINE_THRESHOLD after a write cut by a %0.1f-cycle core reset pulse", width));
    end
  endtask

  longint pulse_edge;

  task automatic pulse_core_reset(input real cycles);
    pulse_edge = apb_edge;
    core_rst_n = 0;
    core_resets++;
    scoreboard.forget_host();
    #(cycles * period_ns);
    core_rst_n = 1;
  endtask

  // An access that the core had answered before the pulse may still
  // complete normally, on one of the first three apb_clk edges after the
  // pulse began, and one that ends on the first two always does. Any other
  // access ends with PSLVERR and read data 0.
  function automatic void check_pulse_outcome(input bit id_read, input logic [31:0] data, input bit error,
                                              input string what);
    int edge_count;
    edge_count = int'(apb_edge - pulse_edge);
    $display("reset_core: %s ended on apb_clk edge %0d after the pulse, PSLVERR %0d", what, edge_count, error);
    if (error && edge_count <= 2)
      report_error($sformatf("%s ended with PSLVERR on apb_clk edge %0d after the pulse", what, edge_count));
    if (!error && edge_count > 3)
      report_error($sformatf("%s completed normally on apb_clk edge %0d after the pulse", what, edge_count));
    if (id_read && data !== (error ? 32'h0 : ID_VALUE))
      report_error($sformatf("%s read %h with PSLVERR %0d", what, data, error));
  endfunction

  // Completion responses are held back while payload responses flow, so
  // that six channels at count 1 fill the completion pool. B responses with
  // channel 0's completion ID, which has carried no traffic, arrive with 12
  // completion writes outstanding and again with the pool full. Each is
  // counted at once, and none may free a completion entry.
  task automatic check_completion_strays();
    logic [63:0] mask = 64'h3F00;
    longint      limit;
    int          strays_before;
    length_min = 65;
    length_max = 128;
    scoreboard.buffer_length_min = 256;
    scoreboard.buffer_length_max = 256;
    for (int c = 0; c < 64; c++)
      packets_left[c] = mask[c] ? 10 : 0;
    completion_hold = 1;
    completions_open_max = 0;
    source_stop = 0;
    host_on = 1;
    configure(mask, 4, 1, 0);
    source_on = 1;

    limit = core_cycle + 20000;
    while (completions_open < 12 && core_cycle < limit)
      @(posedge core_clk);
    strays_before = strays_sent;
    for (int i = 0; i < 3; i++)
      stray_queue.push_back(7'h40);
    wait_ns(300.0);
    $display("completion strays: %0d sent with %0d completion writes outstanding", strays_sent - strays_before,
             completions_open);
    apb_expect(REG_AXI_ERRORS, 3, "AXI_ERRORS after three B responses for completion ID {1, 0}");

    limit = core_cycle + 20000;
    while (core_cycle - last_write_cycle < 500 && core_cycle < limit)
      @(posedge core_clk);
    for (int i = 0; i < 3; i++)
      stray_queue.push_back(7'h40);
    wait_ns(300.0);
    $display("completion strays: pool full at %0d completion writes outstanding, %0d at most", completions_open,
             completions_open_max);
    apb_expect(REG_AXI_ERRORS, 3, "AXI_ERRORS after three B responses for completion ID {1, 0} with the pool full");
    if (completions_open_max > TRACKER_POOL)
      report_error($sformatf("%0d completion writes outstanding, the pool holds %0d", completions_open_max,
                             TRACKER_POOL));

    completion_hold = 0;
    drain();
    apb_expect(REG_AXI_ERRORS, 0, "AXI_ERRORS after the held completion responses");
    check_ring_registers(mask);
  endtask

  // ilkn reset alone in mid-traffic, with words in the first cycles after it.
  task automatic run_reset_ilkn();
    logic [63:0]   mask = 64'hF;
    int            values[5];
    channel_record channel;
    packet_record  packet;
    length_min = 600;
    length_max = 1500;
    scoreboard.buffer_offset = -1;
    scoreboard.buffer_length_min = 1536;
    scoreboard.buffer_length_max = 1536;
    wait_ready();
    write_calendar(27, 1);
    write_calendar(50, 2);
    write_calendar(1, 40);
    configure(mask, 4, 2, 0);
    source_on = 1;
    wait_ns(1200.0);

    @(posedge ilkn_clk);
    #(0.6 * period_ns);
    ilkn_rst_n = 0;
    source_on = 0;
    desc_check_on = 0;
    $display("reset_ilkn: ilkn_rst_n asserted at %0.3f ns", $realtime);
    for (int c = 0; c < 64; c++) begin
      channel = scoreboard.channels[c];
      foreach (channel.packets[i]) begin
        packet = channel.packets[i];
        if (packet.matched)
          continue;
        if (!packet.end_sent || ilkn_cycle - packet.last_cycle < 5)
          packet.may_truncate = 1;
        if (ilkn_cycle - packet.start_cycle < 5)
          packet.may_skip = 1;
      end
      if (channel.current != null) begin
        $display("reset_ilkn: channel %0d packet %0d open with %0d of %0d words", c, channel.current.serial,
                 channel.current.words_sent, channel.current.words);
        channel.current = null;
      end
    end
    repeat (10)
      @(posedge ilkn_clk);
    @(negedge ilkn_clk);
    forced_words.push_back(0);
    forced_words.push_back(1);
    forced_words.push_back(0);
    forced_words.push_back(1);
    @(posedge ilkn_clk);
    #(0.25 * period_ns);
    ilkn_rst_n = 1;
    ilkn_quiet_until = ilkn_cycle + 40;
    source_on = 1;
    wait_ns(1500.0);
    drain();
    summary();
    read_counters(values);
    // Four forced words after the reset, plus at most one caught in flight when it was asserted.
    if (values[2] < 4 || values[2] > 5)
      report_error($sformatf("DROP_RESET %0d, expected 4 for the words in the first 4 ilkn cycles after ilkn_rst_n rose",
                             values[2]));
    if (values[0] != 0 || values[1] != 0 || values[3] != 0 || values[4] != 0)
      report_error("drop counters other than DROP_RESET are not zero");
    check_ring_registers(mask);

    // ilkn reset at rest, with every enabled channel showing XON
    @(posedge ilkn_clk);
    #(0.4 * period_ns);
    ilkn_rst_n = 0;
    repeat (6)
      @(posedge ilkn_clk);
    #(0.3 * period_ns);
    ilkn_rst_n = 1;
    wait_ready();
    settle("after an ilkn reset at rest");

    hold_scan_mode();
    for (int c = 0; c < 64; c++)
      packets_left[c] = 4;
    source_stop = 0;
    host_on = 1;
    configure(64'h3, 4, 2, 0);
    source_on = 1;
    drain();
    check_ring_registers(64'h3);
  endtask

  // scan_mode with scan_clk held stops every register, whatever the
  // functional clocks, resets and APB do. All three domains are reset after.
  task automatic wait_clocks_low();
    @(negedge apb_clk);
    @(negedge ilkn_clk);
    #(0.75 * period_ns);
  endtask

  task automatic hold_scan_mode();
    logic [63:0]  xon_held;
    logic [575:0] ft_held;
    logic [4:0]   axi_held;
    while (apb_busy)
      @(posedge apb_clk);
    apb_busy = 1;
    wait_clocks_low();
    scan_hold = 1;
    scan_mode = 1;
    xon_held = ilkn_fc_xon;
    ft_held = ft_out;
    axi_held = {axi_awvalid, axi_wvalid, axi_arvalid, axi_bready, axi_rready};
    if (xon_held == '0)
      report_error("no slot shows XON to hold in scan_mode");
    $display("scan_mode: raised at %0.3f ns with ilkn_fc_xon %h", $realtime, xon_held);

    #3.3;
    ilkn_rst_n = 0;
    apb_psel = 1;
    apb_penable = 1;
    apb_pwrite = 0;
    apb_paddr = REG_ID;
    repeat (200) begin
      @(negedge core_clk);
      if (ilkn_fc_xon !== xon_held || ft_out !== ft_held || apb_pready !== 1'b0 ||
          {axi_awvalid, axi_wvalid, axi_arvalid, axi_bready, axi_rready} !== axi_held) begin
        report_error($sformatf("outputs moved in scan_mode with scan_clk held: ilkn_fc_xon %h, pready %0d, AXI %b",
                               ilkn_fc_xon, apb_pready, {axi_awvalid, axi_wvalid, axi_arvalid, axi_bready,
                                                         axi_rready}));
        break;
      end
    end

    core_rst_n = 0;
    apb_rst_n = 0;
    apb_psel = 0;
    apb_penable = 0;
    core_resets++;
    source_on = 0;
    enabled_model = '0;
    source_channels = '0;
    desc_threshold_model = 4;
    scoreboard.forget_host();
    for (int s = 0; s < 64; s++)
      calendar[s] = 6'(s);
    wait_clocks_low();
    scan_mode = 0;
    wait_ns(50.0);
    scan_hold = 0;
    apb_rst_n = 1;
    #1.13;
    core_rst_n = 1;
    #0.71;
    ilkn_rst_n = 1;
    apb_busy = 0;
    $display("scan_mode: lowered, block reset, released at %0.3f ns", $realtime);
    wait_ready();
    apb_expect(REG_ID, ID_VALUE, "ID after scan_mode");
  endtask

  // APB reset in the middle of a write, then an access in the first cycle.
  task automatic run_reset_apb();
    logic [63:0] mask = 64'h3;
    logic [31:0] data;
    bit          error;
    bit          aborted;
    length_min = 500;
    length_max = 1500;
    scoreboard.buffer_offset = -1;
    scoreboard.buffer_length_min = 1536;
    scoreboard.buffer_length_max = 1536;
    for (int c = 0; c < 64; c++)
      packets_left[c] = 12;
    host_on = 0;
    wait_ready();

    // register behaviour
    apb_expect(REG_ID, ID_VALUE, "ID");
    apb_expect(REG_STATUS, 3, "STATUS");
    apb_access(0, 16'h0008, 32'h0, data, error, aborted);
    if (!error)
      report_error("read of unmapped 0x0008 answered without PSLVERR");
    apb_access(1, 16'h0F00, 32'h5, data, error, aborted);
    if (!error)
      report_error("write to unmapped 0x0F00 answered without PSLVERR");
    apb_write(REG_LINE_THRESHOLD, 0);
    apb_expect(REG_LINE_THRESHOLD, 1, "LINE_THRESHOLD after writing 0");
    apb_write(REG_DESC_THRESHOLD, 12);
    apb_expect(REG_DESC_THRESHOLD, 4, "DESC_THRESHOLD after writing 12");
    apb_write(REG_LINE_THRESHOLD, 4);
    apb_write(REG_DESC_THRESHOLD, 4);
    apb_write(channel_register(41, RING_DESC_BASE_LO), 32'h1234_567F);
    apb_expect(channel_register(41, RING_DESC_BASE_LO), 32'h1234_5640, "DESC_BASE_LO[41]");

    // read-only registers and reserved bits ignore writes
    apb_write(REG_ID, 32'h0);
    apb_expect(REG_ID, ID_VALUE, "ID after a write");
    apb_write(REG_STATUS, 32'h0);
    apb_expect(REG_STATUS, 3, "STATUS after a write");
    apb_write(channel_register(41, RING_FETCH), 32'h0000_0123);
    apb_expect(channel_register(41, RING_FETCH), 0, "DESC_FETCH[41] after a write");
    apb_write(channel_register(41, RING_DONE), 32'h0000_0456);
    apb_expect(channel_register(41, RING_DONE), 0, "COMP_DONE[41] after a write");
    apb_write(REG_LINE_THRESHOLD, 32'hFFFF_FFF5);
    apb_expect(REG_LINE_THRESHOLD, 5, "LINE_THRESHOLD after a write with reserved bits");
    apb_write(REG_LINE_THRESHOLD, 4);
    apb_expect(REG_CALENDAR + 16'd20, 5, "CALENDAR[5]");

    configure(mask, 6, 2, 0);
    source_on = 1;
    wait_ns(600.0);

    // write cut by the reset
    fork
      apb_access(1, channel_register(40, RING_DESC_BASE_HI), 32'hA5A5_5A5A, data, error, aborted);
      begin
        repeat (2)
          @(posedge apb_clk);
        #3.3;
        apb_rst_n = 0;
        $display("reset_apb: apb_rst_n asserted at %0.3f ns", $realtime);
      end
    join
    repeat (3)
      @(posedge apb_clk);
    #3.1;
    apb_rst_n = 1;

    // first cycle after the reset
    apb_access(0, REG_ID, 32'h0, data, error, aborted);
    if (aborted || error || data != ID_VALUE)
      report_error($sformatf("ID read in the first cycle after apb reset: data %h error %0d", data, error));
    apb_read(channel_register(40, RING_DESC_BASE_HI), data);
    if (data != 0 && data != 32'hA5A5_5A5A)
      report_error($sformatf("write cut by apb reset left DESC_BASE_HI[40] = %h", data));
    apb_expect(channel_register(1, RING_CONFIG), 32'h0000_0206, "RING_CONFIG[1] after apb reset");
    apb_expect(REG_CHAN_ENABLE_LO, 32'h3, "CHAN_ENABLE_LO after apb reset");
    drain();
    summary();
    expect_clean_counters();
    check_ring_registers(mask);
  endtask
