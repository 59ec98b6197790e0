// ============================================================================
// idb_tb_host.svh: AXI4 host memory model with protocol checks
// ============================================================================

  class read_record;
    int              id;
    longint unsigned address;
    int              beats;
    int              beat;
    longint          due;
    int              error_beat;
    bit              error_all;
    logic [511:0]    lines[];
  endclass

  write_record  write_queue[$];
  write_record  response_queue[$];
  write_record  response_current;
  logic [511:0] beat_data_queue[$];
  logic [63:0]  beat_strobe_queue[$];
  bit           beat_last_queue[$];
  longint       last_due[128];
  int           jitter_of_id[128];
  read_record   read_queue[$];
  read_record   read_current;
  int           reads_open[64];
  int           host_reset_edges;
  longint       aw_wait_start;

  // B responses with no outstanding write, around the armed read error or
  // queued by a run
  bit           stray_armed;
  longint       stray_from;
  longint       stray_until;
  int           strays_sent;
  int           stray_queue[$];

  // completion responses held back while payload responses flow
  bit           completion_hold;
  int           completions_open;
  int           completions_open_max;

  // Core cycles less those in which the host holds a whole tracker pool
  // unanswered. A write planned under XOFF waits for as long as a pool stays
  // full, so the XOFF gap of a short write is counted in these.
  int           payloads_open;
  longint       port_cycle;

  // previous cycle, for the handshake stability checks
  logic         held_aw;
  logic [6:0]   held_awid;
  logic [63:0]  held_awaddr;
  logic [7:0]   held_awlen;
  logic         held_w;
  logic [511:0] held_wdata;
  logic [63:0]  held_wstrb;
  logic         held_wlast;
  logic         held_ar;
  logic [5:0]   held_arid;
  logic [63:0]  held_araddr;
  logic [7:0]   held_arlen;

  initial begin
    axi_awready = 0;
    axi_wready = 0;
    axi_bvalid = 0;
    axi_bid = '0;
    axi_bresp = '0;
    axi_arready = 0;
    axi_rvalid = 0;
    axi_rid = '0;
    axi_rdata = '0;
    axi_rresp = '0;
    axi_rlast = 0;
    response_current = null;
    read_current = null;
    host_reset_edges = 0;
    aw_wait_start = -1;
    stray_armed = 0;
    stray_from = -1;
    stray_until = -1;
    strays_sent = 0;
    completion_hold = 0;
    completions_open = 0;
    completions_open_max = 0;
    payloads_open = 0;
    port_cycle = 0;
    held_aw = 0;
    held_w = 0;
    held_ar = 0;
    last_write_cycle = 0;
    for (int id = 0; id < 128; id++) begin
      last_due[id] = 0;
      jitter_of_id[id] = 0;
    end
    foreach (reads_open[id])
      reads_open[id] = 0;
  end

  // --------------------------------------------------------------------------
  // Write responses
  // --------------------------------------------------------------------------

  // Equal latency per write keeps each ID in order, and the per-ID jitter
  // moves IDs against each other.
  function automatic void schedule_response(write_record record);
    int position;
    record.due = record.start_cycle + longint'(response_latency + jitter_of_id[record.id]);
    if (record.due < core_cycle)
      record.due = core_cycle;
    if (record.due < last_due[record.id])
      record.due = last_due[record.id];
    last_due[record.id] = record.due;
    if (!record.completion && error_responses_sent < error_responses && scoreboard.random.chance(5)) begin
      record.response = 2'b10;
      error_responses_sent++;
    end
    position = response_queue.size();
    while (position > 0 && response_queue[position - 1].due > record.due)
      position--;
    response_queue.insert(position, record);
  endfunction

  // --------------------------------------------------------------------------
  // Read data selection
  // --------------------------------------------------------------------------

  function automatic read_record next_read();
    read_record candidates[$];
    bit         seen[64];
    foreach (seen[id])
      seen[id] = 0;
    foreach (read_queue[i]) begin
      if (!seen[read_queue[i].id] && read_queue[i].due <= core_cycle)
        candidates.push_back(read_queue[i]);
      seen[read_queue[i].id] = 1;
      if (!read_interleave)
        break;
    end
    if (candidates.size() == 0)
      return null;
    return candidates[scoreboard.random.below(candidates.size())];
  endfunction

  function automatic void retire_read(read_record record);
    foreach (read_queue[i]) begin
      if (read_queue[i] == record) begin
        read_queue.delete(i);
        return;
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Memory port
  // --------------------------------------------------------------------------

  always @(posedge core_clk) begin : host_memory
    write_record record;
    read_record  read;

    // The interconnect port resets with core_rst_n, as AXI requires.
    if (!core_rst_n) begin
      write_queue.delete();
      response_queue.delete();
      beat_data_queue.delete();
      beat_strobe_queue.delete();
      beat_last_queue.delete();
      read_queue.delete();
      response_current = null;
      read_current = null;
      for (int id = 0; id < 128; id++)
        last_due[id] = 0;
      foreach (reads_open[id])
        reads_open[id] = 0;
      completions_open = 0;
      payloads_open = 0;
      if (host_reset_edges >= 2 && (axi_awvalid || axi_wvalid || axi_arvalid))
        report_error($sformatf("AXI valid during core reset (aw %0d w %0d ar %0d)",
                               axi_awvalid, axi_wvalid, axi_arvalid));
      host_reset_edges++;
      aw_wait_start = -1;
      held_aw = 0;
      held_w = 0;
      held_ar = 0;
      axi_awready <= 0;
      axi_wready <= 0;
      axi_arready <= 0;
      axi_bvalid <= 0;
      axi_rvalid <= 0;
      axi_rlast <= 0;
    end
    else begin
      host_reset_edges = 0;

      // stability
      if (held_aw && (!axi_awvalid || axi_awid != held_awid || axi_awaddr != held_awaddr || axi_awlen != held_awlen))
        report_error("AW changed or dropped before its handshake");
      if (held_w && (!axi_wvalid || axi_wdata != held_wdata || axi_wstrb != held_wstrb || axi_wlast != held_wlast))
        report_error("W changed or dropped before its handshake");
      if (held_ar && (!axi_arvalid || axi_arid != held_arid || axi_araddr != held_araddr || axi_arlen != held_arlen))
        report_error("AR changed or dropped before its handshake");
      held_aw = axi_awvalid && !axi_awready;
      held_awid = axi_awid;
      held_awaddr = axi_awaddr;
      held_awlen = axi_awlen;
      held_w = axi_wvalid && !axi_wready;
      held_wdata = axi_wdata;
      held_wstrb = axi_wstrb;
      held_wlast = axi_wlast;
      held_ar = axi_arvalid && !axi_arready;
      held_arid = axi_arid;
      held_araddr = axi_araddr;
      held_arlen = axi_arlen;

      // write address, with the channel's flow-control history for the size check
      if (axi_awvalid && aw_wait_start < 0)
        aw_wait_start = port_cycle;
      if (axi_awvalid && axi_awready) begin
        record = scoreboard.write_address(int'(axi_awid), axi_awaddr, int'(axi_awlen), core_cycle);
        record.flow_known = channel_shown[axi_awid[5:0]];
        record.xoff_gap = aw_wait_start - last_xoff_port_cycle[axi_awid[5:0]];
        aw_wait_start = -1;
        if (trace_chan == int'(axi_awid[5:0]))
          $display("trace %0.1f ns: AW id %h address %h beats %0d", $realtime, axi_awid, axi_awaddr, axi_awlen + 1);
        write_queue.push_back(record);
        last_write_cycle = core_cycle;
        if (record.completion) begin
          completions_open++;
          if (completions_open > completions_open_max)
            completions_open_max = completions_open;
        end
        else
          payloads_open++;
        if (order_check_on && !axi_awid[6])
          order_seen.push_back(int'(axi_awid[5:0]));
      end

      // write data
      if (axi_wvalid && axi_wready) begin
        beat_data_queue.push_back(axi_wdata);
        beat_strobe_queue.push_back(axi_wstrb);
        beat_last_queue.push_back(axi_wlast);
      end
      while (write_queue.size() > 0 && beat_data_queue.size() > 0) begin
        record = write_queue[0];
        scoreboard.write_beat(record, beat_data_queue.pop_front(), beat_strobe_queue.pop_front(),
                              beat_last_queue.pop_front());
        if (core_reset_armed && !record.completion && record.length == 3 && record.beats_seen == 1) begin
          core_reset_fire = 1;
          core_reset_armed = 0;
          $display("reset_core: burst at %h has 1 of 4 beats at %0.3f ns", record.address, $realtime);
        end
        if (record.beats_seen > record.length) begin
          void'(write_queue.pop_front());
          schedule_response(record);
        end
      end
      if (beat_data_queue.size() > 16) begin
        report_error("W beats run 16 ahead of their AW");
        beat_data_queue.delete();
        beat_strobe_queue.delete();
        beat_last_queue.delete();
      end

      // write response
      if (axi_bvalid && axi_bready) begin
        if (response_current != null) begin
          scoreboard.write_response(response_current, core_cycle);
          if (response_current.completion)
            completions_open--;
          else
            payloads_open--;
        end
        else
          strays_sent++;
        response_current = null;
      end
      if (response_current == null) begin
        foreach (response_queue[i]) begin
          if (response_queue[i].due > core_cycle)
            break;
          if (completion_hold && response_queue[i].completion)
            continue;
          response_current = response_queue[i];
          response_queue.delete(i);
          break;
        end
        if (response_current != null) begin
          axi_bvalid <= 1;
          axi_bid <= 7'(response_current.id);
          axi_bresp <= response_current.response;
        end
        else if (stray_queue.size() > 0) begin
          axi_bvalid <= 1;
          axi_bid <= 7'(stray_queue.pop_front());
          axi_bresp <= 2'b00;
        end
        else if (core_cycle >= stray_from && core_cycle <= stray_until && write_queue.size() == 0 &&
                 response_queue.size() == 0) begin
          axi_bvalid <= 1;
          axi_bid <= {core_cycle[0], 6'(noise.next())};
          axi_bresp <= 2'b00;
        end
        else begin
          axi_bvalid <= 0;
          axi_bid <= 7'(noise.next());
          axi_bresp <= 2'(noise.next());
        end
      end

      // read address
      if (axi_arvalid && axi_arready) begin
        scoreboard.read_address(int'(axi_arid), axi_araddr, int'(axi_arlen));
        if (reads_open[axi_arid] != 0)
          report_error($sformatf("AR for channel %0d with a read of the channel outstanding", axi_arid));
        reads_open[axi_arid]++;
        read = new();
        read.id = int'(axi_arid);
        read.address = axi_araddr;
        read.beats = int'(axi_arlen) + 1;
        read.beat = 0;
        read.due = core_cycle + longint'(read_latency);
        read.error_beat = -1;
        read.error_all = (read_error_every == int'(axi_arid));
        // The first beat of the channel's first read holds descriptors 0 to 3.
        if (read_error_chan == int'(axi_arid)) begin
          if (scoreboard.channels[read_error_chan].reads != 1)
            report_error($sformatf("channel %0d read before the armed read error", read_error_chan));
          read.error_beat = 0;
          scoreboard.channels[read_error_chan].skew = 4;
          read_errors_sent++;
          if (stray_armed) begin
            stray_from = read.due - 6;
            stray_until = read.due + 10;
            stray_armed = 0;
          end
          read_error_chan = -1;
        end
        read.lines = new[read.beats];
        for (int beat = 0; beat < read.beats; beat++)
          read.lines[beat] = scoreboard.read_line(axi_araddr + 64'(64 * beat));
        read_queue.push_back(read);
      end

      // read data
      if (axi_rvalid && axi_rready) begin
        read_current.beat++;
        if (read_current.beat == read_current.beats) begin
          retire_read(read_current);
          reads_open[read_current.id]--;
        end
        read_current = null;
      end
      if (read_current == null) begin
        read_current = next_read();
        if (read_current != null) begin
          axi_rvalid <= 1;
          axi_rid <= 6'(read_current.id);
          axi_rdata <= read_current.lines[read_current.beat];
          axi_rresp <= (read_current.beat == read_current.error_beat || read_current.error_all) ? 2'b10 : 2'b00;
          axi_rlast <= (read_current.beat == read_current.beats - 1);
        end
        else begin
          axi_rvalid <= 0;
          axi_rid <= 6'(noise.next());
          axi_rdata <= {8{noise.next()}};
          axi_rresp <= 2'(noise.next());
          axi_rlast <= noise.chance(50);
        end
      end

      // readiness
      axi_awready <= noise.chance(awready_percent);
      axi_wready <= noise.chance(wready_percent);
      axi_arready <= noise.chance(arready_percent) || core_cycle == arready_pulse_cycle;
    end

    if (completions_open < TRACKER_POOL && payloads_open < TRACKER_POOL)
      port_cycle++;
  end
