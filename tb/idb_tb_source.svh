// ============================================================================
// idb_tb_source.svh: Interlaken source and flow-control checks
// ============================================================================

  initial begin
    ilkn_rx_valid = 0;
    ilkn_rx_data = '0;
    ilkn_rx_chan = '0;
    ilkn_rx_sop = 0;
    ilkn_rx_eop = 0;
    ilkn_rx_mty = '0;
    ilkn_rx_burst_end = 0;
    ilkn_rx_err = 0;
    for (int s = 0; s < 64; s++) begin
      calendar[s] = 6'(s);
      slot_settled[s] = 0;
      off_age[s] = 0;
      last_xoff_port_cycle[s] = -100000;
      channel_shown[s] = 1;
    end
    ilkn_reset_age = 0;
    core_reset_age = 0;
    ilkn_fall_age = 0;
    core_fall_age = 0;
    reset_check_on = 0;
    xon_after_reset_ns = -1.0;
    scan_hold = 0;
  end

  function automatic int pick_length();
    int length;
    length = scoreboard.random.range(length_min, length_max);
    if (length_step > 1)
      length = (length + length_step - 1) / length_step * length_step;
    return length;
  endfunction

  // Some packets run 1 to 64 bytes past the buffer that they will claim.
  function automatic int packet_length(input int chan);
    channel_record channel;
    int            index;
    channel = scoreboard.channels[chan];
    index = channel.claims + channel.skew;
    if (clip_percent > 0 && channel.buffers.exists(index) && channel.buffers[index].length <= 4096 &&
        scoreboard.random.chance(clip_percent))
      return channel.buffers[index].length + scoreboard.random.range(1, 64);
    return pick_length();
  endfunction

  // A completion can only become pending once its packet has ended, which for
  // a clipped or cut packet may be long after the last B of its buffer. The
  // flush and count limits are therefore counted from the later of the two,
  // by moving the buffer's last response up to the cycle in which its packet
  // ends.
  function automatic void mark_packet_end(input int chan);
    channel_record channel;
    int            index;
    channel = scoreboard.channels[chan];
    index = channel.claims - 1 + channel.skew;
    if ((scoreboard.flush_limit > 0 || scoreboard.count_limit > 0) && channel.buffers.exists(index) &&
        channel.buffers[index].last_response < core_cycle)
      channel.buffers[index].last_response = core_cycle;
  endfunction

  // ilkn edges since each reset port last fell, however short the pulse
  always @(negedge ilkn_rst_n)
    ilkn_fall_age = 0;

  always @(negedge core_rst_n)
    core_fall_age = 0;

  // --------------------------------------------------------------------------
  // Word source
  // --------------------------------------------------------------------------

  always @(posedge ilkn_clk) begin : interlaken_source
    logic [63:0]   xon_chan;
    logic [63:0]   off_chan;
    logic [63:0]   shown;
    logic [511:0]  data;
    int            eligible[$];
    int            chan;
    int            index;
    bit            send;
    bit            forced;
    channel_record channel;
    packet_record  packet;
    bit            must_off;

    // A far end of F = 0 sends each word on the status of the cycle in which
    // the word is presented, so the choice waits a quarter cycle for
    // ilkn_fc_xon to leave the edge.
    if (far_end == 0)
      #(period_ns / 2.0);

    // slots settle after a calendar write
    xon_chan = '0;
    off_chan = '0;
    shown = '0;
    for (int s = 0; s < 64; s++) begin
      if (ilkn_cycle < slot_settled[s])
        continue;
      shown[calendar[s]] = 1;
      if (ilkn_fc_xon[s])
        xon_chan[calendar[s]] = 1;
      else
        off_chan[calendar[s]] = 1;
    end
    for (int c = 0; c < 64; c++) begin
      channel_shown[c] = shown[c];
      if (off_chan[c])
        last_xoff_port_cycle[c] = port_cycle;
    end

    // XOFF from the first ilkn edge of an ilkn reset, and within 2 ilkn
    // cycles of a core reset, until accept returns. The power-on reset is
    // left out, because the synchronisers may start without it.
    ilkn_reset_age = ilkn_rst_n ? 0 : ilkn_reset_age + 1;
    core_reset_age = core_rst_n ? 0 : core_reset_age + 1;
    ilkn_fall_age++;
    core_fall_age++;
    if (ilkn_rst_n && core_rst_n)
      reset_check_on = 1;
    if (reset_check_on && !scan_hold && ilkn_fc_xon != '0 && (ilkn_reset_age >= 2 || core_reset_age >= 3))
      report_error($sformatf("ilkn_fc_xon %h, %0d ilkn cycles into an ilkn reset and %0d into a core reset",
                             ilkn_fc_xon, ilkn_reset_age, core_reset_age));
    // A pulse can end before its XOFF reaches the port. XON on the first ilkn
    // edge after ilkn_rst_n falls, or on the first two after core_rst_n
    // falls, is still the status from before the pulse.
    if (!ilkn_rst_n || !core_rst_n || ilkn_fall_age <= 1 || core_fall_age <= 2)
      xon_after_reset_ns = -1.0;
    else if (ilkn_fc_xon != '0 && xon_after_reset_ns < 0.0)
      xon_after_reset_ns = $realtime;
    if (trace_chan >= 0 && trace_chan < 64 && xon_chan[trace_chan] != trace_xon) begin
      $display("trace %0.1f ns: channel %0d %s", $realtime, trace_chan, xon_chan[trace_chan] ? "XON" : "XOFF");
      trace_xon = xon_chan[trace_chan];
    end

    // flow control against the model
    for (int c = 0; c < 64; c++) begin
      channel = scoreboard.channels[c];
      must_off = !enabled_model[c] || !ilkn_rst_n || !core_rst_n || ilkn_cycle < ilkn_quiet_until;
      if (desc_check_on && channel.configured &&
          channel.producer_started - channel.claims - channel.skew < desc_threshold_model)
        must_off = 1;
      off_age[c] = must_off ? off_age[c] + 1 : 0;
    end
    if (xoff_check_on && !scan_hold) begin
      for (int s = 0; s < 64; s++) begin
        if (ilkn_fc_xon[s] && off_age[calendar[s]] >= 5 && ilkn_cycle >= slot_settled[s])
          report_error($sformatf("slot %0d shows XON for channel %0d, which must be XOFF (enabled %0d, descriptors %0d)",
                                 s, calendar[s], enabled_model[calendar[s]],
                                 scoreboard.channels[calendar[s]].producer_started -
                                 scoreboard.channels[calendar[s]].claims -
                                 scoreboard.channels[calendar[s]].skew));
      end
    end

    // choice of channel
    eligible.delete();
    send = 0;
    forced = 0;
    chan = 0;
    if (forced_words.size() > 0) begin
      chan = forced_words.pop_front();
      send = 1;
      forced = 1;
    end
    else if (source_on && ilkn_rst_n && core_rst_n && !scoreboard.random.chance(idle_percent)) begin
      for (int c = 0; c < 64; c++) begin
        if (!source_channels[c])
          continue;
        if (scoreboard.channels[c].current == null && (source_stop || packets_left[c] == 0))
          continue;
        if (!ignore_xoff && !xon_chan[c])
          continue;
        eligible.push_back(c);
      end
      if (eligible.size() > 0) begin
        send = 1;
        chan = eligible[scoreboard.random.below(eligible.size())];
        foreach (eligible[i])
          if (eligible[i] == last_chan && scoreboard.channels[last_chan].current != null &&
              scoreboard.random.chance(stick_percent))
            chan = last_chan;
      end
    end

    // word outside any packet
    if (send && !forced && scoreboard.channels[chan].current == null && orphan_words > 0 &&
        scoreboard.random.chance(10)) begin
      send = 0;
      orphan_words--;
      orphans_sent++;
      ilkn_rx_valid <= 1;
      ilkn_rx_data <= {8{noise.next()}};
      ilkn_rx_chan <= 6'(chan);
      ilkn_rx_sop <= 0;
      ilkn_rx_eop <= noise.chance(50);
      ilkn_rx_mty <= 6'(noise.next());
      ilkn_rx_err <= 0;
      ilkn_rx_burst_end <= 0;
      if (window_open)
        window_cycles++;
    end
    else if (!send) begin
      ilkn_rx_valid <= 0;
      ilkn_rx_data <= {8{noise.next()}};
      ilkn_rx_chan <= 6'(noise.next());
      ilkn_rx_sop <= noise.chance(50);
      ilkn_rx_eop <= noise.chance(50);
      ilkn_rx_mty <= 6'(noise.next());
      ilkn_rx_err <= noise.chance(50);
      ilkn_rx_burst_end <= 0;
      if (window_open)
        window_cycles++;
    end
    else begin
      channel = scoreboard.channels[chan];
      if (forced) begin
        packet = scoreboard.new_packet(chan, 48, 0, ilkn_cycle);
        packet.must_drop = 1;
        packet.may_skip = 1;
        index = 0;
      end
      else begin
        if (channel.current != null && channel.current_word < channel.current.words - 1 &&
            channel.current_word > 0 && packets_left[chan] != 0 && !source_stop &&
            scoreboard.random.chance(abandon_percent)) begin
          channel.current.abandoned = 1;
          channel.current.may_truncate = 1;
          channel.current = null;
          abandoned_packets++;
          mark_packet_end(chan);
        end
        if (channel.current == null) begin
          channel.current = scoreboard.new_packet(chan, packet_length(chan), scoreboard.random.chance(error_percent),
                                                  ilkn_cycle);
          channel.current_word = 0;
          channel.claims++;
          if (packets_left[chan] > 0)
            packets_left[chan]--;
        end
        packet = channel.current;
        index = channel.current_word;
      end
      for (int lane = 0; lane < 64; lane++) begin
        if (64 * index + lane < packet.length)
          data[8*lane +: 8] = payload_byte(chan, packet.serial, 64 * index + lane);
        else
          data[8*lane +: 8] = 8'(noise.next());
      end
      ilkn_rx_valid <= 1;
      ilkn_rx_data <= data;
      ilkn_rx_chan <= 6'(chan);
      ilkn_rx_sop <= (index == 0);
      ilkn_rx_eop <= (index == packet.words - 1);
      ilkn_rx_mty <= (index == packet.words - 1) ? 6'(64 * packet.words - packet.length) : 6'(noise.next());
      ilkn_rx_err <= (index == packet.words - 1) ? packet.error : 0;
      ilkn_rx_burst_end <= (index == packet.words - 1) || noise.chance(10);
      packet.words_sent++;
      packet.last_cycle = ilkn_cycle;
      if (index == packet.words - 1) begin
        packet.end_sent = 1;
        if (!forced) begin
          channel.current = null;
          mark_packet_end(chan);
        end
      end
      else begin
        channel.current_word++;
      end
      if (trace_chan == chan)
        $display("trace %0.1f ns: word %0d of packet %0d (%0d words) on channel %0d%s", $realtime, index,
                 packet.serial, packet.words, chan, forced ? ", forced" : "");
      last_chan = chan;
      words_sent++;
      if (window_open) begin
        window_cycles++;
        window_words++;
      end
    end
  end
