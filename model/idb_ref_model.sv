// ============================================================================
// idb_ref_model.sv: reference model and scoreboard for mainsheet_idb
// ============================================================================

`timescale 1ns/1ps

package idb_ref_model;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [15:0] REG_ID             = 16'h0000;
  localparam logic [15:0] REG_STATUS         = 16'h0004;
  localparam logic [15:0] REG_LINE_THRESHOLD = 16'h0010;
  localparam logic [15:0] REG_DESC_THRESHOLD = 16'h0014;
  localparam logic [15:0] REG_COALESCE_TIMER = 16'h0018;
  localparam logic [15:0] REG_DROP_NODESC    = 16'h0020;
  localparam logic [15:0] REG_DROP_NOLINE    = 16'h0024;
  localparam logic [15:0] REG_DROP_RESET     = 16'h0028;
  localparam logic [15:0] REG_DROP_PROTOCOL  = 16'h002C;
  localparam logic [15:0] REG_AXI_ERRORS     = 16'h0030;
  localparam logic [15:0] REG_CHAN_ENABLE_LO = 16'h0040;
  localparam logic [15:0] REG_CHAN_ENABLE_HI = 16'h0044;
  localparam logic [15:0] REG_CALENDAR       = 16'h0100;
  localparam logic [15:0] REG_CHANNEL        = 16'h1000;

  localparam logic [15:0] RING_DESC_BASE_LO  = 16'h00;
  localparam logic [15:0] RING_DESC_BASE_HI  = 16'h04;
  localparam logic [15:0] RING_COMP_BASE_LO  = 16'h08;
  localparam logic [15:0] RING_COMP_BASE_HI  = 16'h0C;
  localparam logic [15:0] RING_CONFIG        = 16'h10;
  localparam logic [15:0] RING_PRODUCER      = 16'h14;
  localparam logic [15:0] RING_FETCH         = 16'h18;
  localparam logic [15:0] RING_DONE          = 16'h1C;

  localparam logic [31:0] ID_VALUE           = 32'h1DB0_0001;

  localparam int STATUS_GOOD      = 0;
  localparam int STATUS_TRUNCATED = 1;
  localparam int STATUS_ERRORED   = 2;
  localparam int STATUS_CLIPPED   = 3;

  localparam int CHANNELS = 64;

  function automatic logic [15:0] channel_register(int chan, logic [15:0] offset);
    return REG_CHANNEL + 16'(chan * 32) + offset;
  endfunction

  // --------------------------------------------------------------------------
  // Error reporting
  // --------------------------------------------------------------------------

  int    error_count = 0;
  string first_error = "";

  function automatic void report_error(string text);
    if (error_count == 0)
      first_error = $sformatf("t=%0.3f ns %s", $realtime, text);
    error_count++;
    if (error_count <= 20)
      $display("ERROR t=%0.3f ns %s", $realtime, text);
  endfunction

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------

  // Own generator, so that a run does not depend on how the simulator seeds
  // $urandom.
  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 1;
    endfunction

    function longint unsigned next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int unsigned below(int unsigned limit);
      if (limit == 0)
        return 0;
      return int'((next() >> 16) % limit);
    endfunction

    function int range(int low, int high);
      return low + int'(below(int'(high - low + 1)));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Payload contents
  // --------------------------------------------------------------------------

  function automatic logic [7:0] payload_byte(int chan, int serial, int index);
    logic [31:0] hash;
    hash = 32'(chan) * 32'h0100_0193;
    hash = hash ^ (32'(serial) * 32'h9E37_79B1);
    hash = hash ^ (32'(index) * 32'h85EB_CA6B);
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2C1B_3C6D;
    hash = hash ^ (hash >> 12);
    hash = hash * 32'h297A_2D39;
    hash = hash ^ (hash >> 15);
    return hash[7:0];
  endfunction

  // --------------------------------------------------------------------------
  // Host records
  // --------------------------------------------------------------------------

  typedef class write_record;

  class buffer_record;
    int              identity;
    int              chan;
    int              index;
    int              epoch;
    longint unsigned address;
    int              length;
    bit              completed;
    int              outstanding;
    longint          last_response;
    bit              had_write;
    int              bytes_written;
    logic [7:0]      data[];
    bit              written[];
    write_record     writes[$];
  endclass

  class packet_record;
    int     chan;
    int     serial;
    int     length;
    bit     error;
    int     words;
    int     words_sent;
    bit     end_sent;
    bit     may_skip;
    bit     may_truncate;
    bit     must_drop;
    bit     abandoned;
    bit     matched;
    bit     skipped;
    longint start_cycle;
    longint last_cycle;
  endclass

  class write_record;
    int              id;
    int              chan;
    bit              completion;
    longint unsigned address;
    int              length;
    int              beats_seen;
    longint          start_cycle;
    longint          due;
    logic [1:0]      response;
    buffer_record    buffer;
    int              records;
    bit              flow_known;
    longint          xoff_gap;
  endclass

  class channel_record;
    int              chan;
    bit              configured;
    int              size_log2;
    int              size;
    int              count;
    longint unsigned desc_base;
    longint unsigned comp_base;
    int              producer;
    int              producer_started;
    int              done;
    int              claims;
    int              skew;
    int              reads;
    int              post_limit;
    buffer_record    buffers[int];
    packet_record    packets[$];
    int              match_index;
    int              group_rest;
    int              next_serial;
    packet_record    current;
    int              current_word;
  endclass

  // --------------------------------------------------------------------------
  // Scoreboard
  // --------------------------------------------------------------------------

  class idb_scoreboard;

    // run settings
    random_source    random;
    random_source    layout;
    int              epoch;
    bit              allow_skip;
    bit              allow_truncate;
    int              flush_limit;
    longint          flush_wait_max;
    int              count_limit;
    longint          count_wait_max;
    bit              timer_off;
    int              buffer_length_min;
    int              buffer_length_max;
    int              buffer_offset;
    int              straddle_percent;
    int              largest_percent;
    bit              end_lane_sweep;
    longint unsigned address_high;

    // host state
    channel_record   channels[CHANNELS];
    buffer_record    buffers[$];
    longint unsigned next_free;
    int              buffer_of_line[longint unsigned];
    int              comp_ring_of_line[longint unsigned];
    int              desc_ring_of_line[longint unsigned];
    logic [511:0]    line_memory[longint unsigned];

    // statistics
    int              skipped;
    int              completions;
    int              payload_writes;
    int              completion_writes;
    int              status_count[4];
    int              short_groups;
    int              boundary_bursts;
    int              lost_words;
    int              short_writes;
    int              xoff_window;
    longint          xoff_gap_max;

    function new(longint unsigned seed);
      random = new(seed);
      layout = new(seed + 17);
      epoch = 0;
      allow_skip = 0;
      allow_truncate = 0;
      flush_limit = 0;
      flush_wait_max = 0;
      count_limit = 0;
      count_wait_max = 0;
      timer_off = 0;
      buffer_length_min = 2048;
      buffer_length_max = 2048;
      buffer_offset = 0;
      straddle_percent = 0;
      largest_percent = 0;
      end_lane_sweep = 0;
      address_high = 0;
      next_free = 64'h0010_0000;
      skipped = 0;
      completions = 0;
      payload_writes = 0;
      completion_writes = 0;
      short_groups = 0;
      boundary_bursts = 0;
      lost_words = 0;
      short_writes = 0;
      // A write planned under XOFF can wait behind those planned before it
      // and for a tracker entry, so its AW may come well after the XOFF. The
      // bench leaves out of the gap the cycles in which the host holds a
      // whole tracker pool unanswered, since that wait has no bound.
      xoff_window = 128;
      xoff_gap_max = 0;
      foreach (status_count[i])
        status_count[i] = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        channels[c] = new();
        channels[c].chan = c;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Address allocation
    // ------------------------------------------------------------------------

    function longint unsigned allocate(int bytes, int alignment);
      longint unsigned start;
      start = (next_free + longint'(alignment - 1)) & ~longint'(alignment - 1);
      next_free = start + longint'(bytes) + 256;
      return start | address_high;
    endfunction

    // Discards every ring and buffer, as the host does after a core reset.
    function void forget_host();
      epoch++;
      buffer_of_line.delete();
      comp_ring_of_line.delete();
      desc_ring_of_line.delete();
      for (int c = 0; c < CHANNELS; c++) begin
        channels[c] = new();
        channels[c].chan = c;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Rings
    // ------------------------------------------------------------------------

    function void configure_ring(int chan, int size_log2, int count, longint unsigned desc_base,
                                 longint unsigned comp_base);
      channel_record channel = channels[chan];
      channel.configured = 1;
      channel.size_log2 = size_log2;
      channel.size = 1 << size_log2;
      channel.count = count;
      channel.desc_base = desc_base;
      channel.comp_base = comp_base;
      channel.post_limit = 1 << 30;
      for (int i = 0; i < channel.size * 16 / 64; i++) begin
        desc_ring_of_line[(desc_base >> 6) + longint'(i)] = chan;
        comp_ring_of_line[(comp_base >> 6) + longint'(i)] = chan;
      end
    endfunction

    function buffer_record new_buffer(int chan, int index);
      buffer_record    buffer = new();
      longint unsigned start;
      longint unsigned boundary;
      int              length;
      int              offset;
      length = layout.range(buffer_length_min, buffer_length_max);
      if (layout.chance(largest_percent))
        length = 65536;
      offset = (buffer_offset < 0) ? layout.range(0, 63) : buffer_offset;

      // last byte in lane (buffer number mod 64), so that buffer ends visit every lane
      if (end_lane_sweep && length < 65536) begin
        length = length - (offset + length - 1) % 64 + buffers.size() % 64;
        if (length < 1)
          length += 64;
      end
      start = ((next_free + 63) & ~longint'(63)) + longint'(offset);
      if (length > 64 && layout.chance(straddle_percent)) begin
        boundary = (next_free + longint'(length) + 4095) & ~longint'(4095);
        start = ((boundary - longint'(layout.range(1, length - 1))) & ~longint'(63)) + longint'(offset);
        while (start < next_free)
          start += 64;
      end
      next_free = ((start + longint'(length) + 63) & ~longint'(63)) + 256;
      buffer.identity = buffers.size();
      buffer.chan = chan;
      buffer.index = index;
      buffer.epoch = epoch;
      buffer.address = start | address_high;
      buffer.length = length;
      buffer.data = new[length];
      buffer.written = new[length];
      buffers.push_back(buffer);
      for (longint unsigned line = buffer.address >> 6; line <= (buffer.address + longint'(length) - 1) >> 6; line++)
        buffer_of_line[line] = buffer.identity;
      return buffer;
    endfunction

    // Writes descriptors up to target into host memory and returns the new producer.
    function int post_descriptors(int chan, int target);
      channel_record   channel = channels[chan];
      buffer_record    buffer;
      longint unsigned address;
      longint unsigned line;
      int              lane;
      logic [127:0]    descriptor;
      logic [63:0]     filler;
      if (target > channel.post_limit)
        target = channel.post_limit;
      while (channel.producer < target) begin
        buffer = new_buffer(chan, channel.producer);
        channel.buffers[channel.producer] = buffer;
        filler = layout.next();
        descriptor = {filler[47:0], 16'(buffer.length), buffer.address};
        address = channel.desc_base + longint'((channel.producer % channel.size) * 16);
        line = address >> 6;
        lane = int'(address[5:4]);
        if (!line_memory.exists(line))
          line_memory[line] = '0;
        line_memory[line][128*lane +: 128] = descriptor;
        channel.producer++;
      end
      return channel.producer;
    endfunction

    // ------------------------------------------------------------------------
    // Packets
    // ------------------------------------------------------------------------

    function packet_record new_packet(int chan, int length, bit error, longint cycle);
      channel_record channel = channels[chan];
      packet_record  packet = new();
      packet.chan = chan;
      packet.serial = channel.next_serial;
      packet.length = length;
      packet.error = error;
      packet.words = (length + 63) / 64;
      packet.start_cycle = cycle;
      channel.next_serial++;
      channel.packets.push_back(packet);
      return packet;
    endfunction

    function bit drained();
      foreach (channels[c]) begin
        for (int i = channels[c].match_index; i < channels[c].packets.size(); i++) begin
          packet_record packet = channels[c].packets[i];
          if (!packet.may_skip && !packet.must_drop && !allow_skip)
            return 0;
        end
      end
      return 1;
    endfunction

    // Counts the packets that never completed and reports those that had to.
    function int close_run();
      int missing = 0;
      foreach (channels[c]) begin
        for (int i = channels[c].match_index; i < channels[c].packets.size(); i++) begin
          packet_record packet = channels[c].packets[i];
          if (packet.may_skip || packet.must_drop || allow_skip) begin
            if (!packet.must_drop)
              skipped++;
          end
          else begin
            if (missing == 0)
              report_error($sformatf("channel %0d packet %0d (%0d bytes) never completed",
                                     c, packet.serial, packet.length));
            missing++;
          end
        end
        channels[c].match_index = channels[c].packets.size();
      end
      return missing;
    endfunction

    // ------------------------------------------------------------------------
    // AXI write address
    // ------------------------------------------------------------------------

    function write_record write_address(int id, longint unsigned address, int length, longint cycle);
      write_record record = new();
      longint unsigned line = address >> 6;
      record.id = id;
      record.chan = id % 64;
      record.completion = id[6];
      record.address = address;
      record.length = length;
      record.start_cycle = cycle;
      record.response = 2'b00;
      if (address[5:0] != 0)
        report_error($sformatf("AW address %h not 64-byte aligned", address));
      if (length > 3)
        report_error($sformatf("AW length %0d above 3 at %h", length, address));
      if (int'(address[11:0]) + (length + 1) * 64 > 4096)
        report_error($sformatf("AW at %h with %0d beats crosses 4 KB", address, length + 1));
      if (length < 3 && int'(address[11:0]) + (length + 1) * 64 == 4096)
        boundary_bursts++;
      if (record.completion) begin
        completion_writes++;
        if (!comp_ring_of_line.exists(line) || comp_ring_of_line[line] != record.chan)
          report_error($sformatf("completion AW id %h at %h outside the channel's completion ring", id, address));
      end
      else begin
        payload_writes++;
        if (!buffer_of_line.exists(line)) begin
          report_error($sformatf("payload AW id %h at %h outside every buffer", id, address));
        end
        else begin
          record.buffer = buffers[buffer_of_line[line]];
          if (record.buffer.chan != record.chan)
            report_error($sformatf("payload AW id %h at %h into a buffer of channel %0d",
                                   id, address, record.buffer.chan));
          if (record.buffer.completed)
            report_error($sformatf("payload AW id %h at %h into buffer %0d of channel %0d after its completion",
                                   id, address, record.buffer.index, record.buffer.chan));
          record.buffer.outstanding++;
          record.buffer.had_write = 1;
          record.buffer.writes.push_back(record);
        end
      end
      return record;
    endfunction

    // ------------------------------------------------------------------------
    // AXI write data
    // ------------------------------------------------------------------------

    function void write_beat(write_record record, logic [511:0] data, logic [63:0] strobe, bit last);
      longint unsigned beat_address = record.address + longint'(record.beats_seen * 64);
      if (last != (record.beats_seen == record.length))
        report_error($sformatf("W beat %0d of AW %h (id %h, %0d beats) has wlast %0d",
                               record.beats_seen, record.address, record.id, record.length + 1, last));
      if (record.completion)
        completion_beat(record, beat_address, data, strobe);
      else
        payload_beat(record, beat_address, data, strobe);
      record.beats_seen++;
      if (record.completion && record.beats_seen > record.length)
        completion_group(record);
    endfunction

    function void payload_beat(write_record record, longint unsigned beat_address, logic [511:0] data,
                               logic [63:0] strobe);
      buffer_record buffer;
      longint       offset;
      longint unsigned line = beat_address >> 6;
      if (strobe == 0)
        return;
      if (!buffer_of_line.exists(line)) begin
        report_error($sformatf("payload beat at %h (id %h) outside every buffer", beat_address, record.id));
        return;
      end
      buffer = buffers[buffer_of_line[line]];
      if (buffer != record.buffer) begin
        report_error($sformatf("payload burst at %h (id %h) spans two buffers", record.address, record.id));
        return;
      end
      if (buffer.completed) begin
        report_error($sformatf("payload beat at %h into buffer %0d of channel %0d after its completion",
                               beat_address, buffer.index, buffer.chan));
        return;
      end
      for (int lane = 0; lane < 64; lane++) begin
        if (strobe[lane]) begin
          offset = longint'(beat_address + longint'(lane)) - longint'(buffer.address);
          if (offset < 0 || offset >= longint'(buffer.length)) begin
            report_error($sformatf("byte %h written outside buffer %0d of channel %0d (%h, %0d bytes)",
                                   beat_address + longint'(lane), buffer.index, buffer.chan,
                                   buffer.address, buffer.length));
            return;
          end
          if (buffer.written[offset]) begin
            report_error($sformatf("byte %0d of buffer %0d of channel %0d written twice",
                                   offset, buffer.index, buffer.chan));
            return;
          end
          buffer.written[offset] = 1;
          buffer.data[offset] = data[8*lane +: 8];
          buffer.bytes_written++;
        end
      end
    endfunction

    // With the timer off, a write holds a whole group, or the part of one
    // that ends at the ring end or a 4 KB boundary, or the rest of that group.
    function void completion_group(write_record record);
      channel_record channel = channels[record.chan];
      bit            boundary;
      if (record.records < channel.count)
        short_groups++;
      check_count_write(record);
      if (!timer_off || !channel.configured || record.records == 0)
        return;
      boundary = (channel.done % channel.size == 0) ||
                 (((channel.comp_base + longint'((channel.done % channel.size) * 16)) & 64'hFFF) == 0);
      if (channel.group_rest > 0) begin
        if (record.records != channel.group_rest)
          report_error($sformatf("channel %0d completion write holds %0d records, the rest of its group is %0d",
                                 record.chan, record.records, channel.group_rest));
        channel.group_rest = 0;
      end
      else if (record.records < channel.count) begin
        if (boundary)
          channel.group_rest = channel.count - record.records;
        else
          report_error($sformatf("channel %0d completion write holds %0d of %0d records with the timer off",
                                 record.chan, record.records, channel.count));
      end
    endfunction

    // A write that holds a whole group was due on its count from the last
    // answer to a payload write of its records.
    function void check_count_write(write_record record);
      channel_record channel = channels[record.chan];
      buffer_record  buffer;
      longint        answered;
      longint        wait_cycles;
      if (!channel.configured || record.records == 0 || record.records != channel.count)
        return;
      answered = 0;
      for (int index = channel.done - record.records; index < channel.done; index++) begin
        if (!channel.buffers.exists(index + channel.skew))
          return;
        buffer = channel.buffers[index + channel.skew];
        if (!buffer.had_write)
          return;
        if (buffer.last_response > answered)
          answered = buffer.last_response;
      end
      wait_cycles = record.start_cycle - answered;
      if (wait_cycles > count_wait_max)
        count_wait_max = wait_cycles;
      if (count_limit > 0 && wait_cycles > longint'(count_limit))
        report_error($sformatf("channel %0d completion write of %0d records at cycle %0d, %0d cycles after its last B, limit %0d",
                               record.chan, record.records, record.start_cycle, wait_cycles, count_limit));
    endfunction

    function void completion_beat(write_record record, longint unsigned beat_address, logic [511:0] data,
                                  logic [63:0] strobe);
      channel_record   channel = channels[record.chan];
      longint unsigned record_address;
      logic [127:0]    completion;
      int              position;
      for (int slot = 0; slot < 4; slot++) begin
        if (strobe[16*slot +: 16] == 0)
          continue;
        record_address = beat_address + longint'(16 * slot);
        if (strobe[16*slot +: 16] != 16'hFFFF) begin
          report_error($sformatf("completion record at %h partly strobed (%h)", record_address,
                                 strobe[16*slot +: 16]));
          continue;
        end
        if (!channel.configured || record_address < channel.comp_base ||
            record_address >= channel.comp_base + longint'(channel.size * 16)) begin
          report_error($sformatf("completion record at %h outside the ring of channel %0d", record_address,
                                 record.chan));
          continue;
        end
        position = int'((record_address - channel.comp_base) / 16);
        if (position != channel.done % channel.size) begin
          report_error($sformatf("channel %0d completion at ring slot %0d, expected slot %0d (done %0d)",
                                 record.chan, position, channel.done % channel.size, channel.done));
          continue;
        end
        record.records++;
        if (record.records > channel.count)
          report_error($sformatf("channel %0d completion write holds %0d records, count is %0d",
                                 record.chan, record.records, channel.count));
        completion = data[128*slot +: 128];
        complete(channel, completion, record.start_cycle);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Completion check and packet match
    // ------------------------------------------------------------------------

    function void complete(channel_record channel, logic [127:0] completion, longint aw_cycle);
      buffer_record buffer;
      packet_record packet;
      int           length = int'(completion[15:0]);
      int           status = int'(completion[17:16]);
      bit           phase = completion[31];
      bit           expected_phase = ((channel.done / channel.size) % 2) == 0;
      string        reason;
      int           index = channel.done;
      channel.done++;
      completions++;
      status_count[status]++;
      if (completion[30:18] != 0 || completion[127:32] != 0)
        report_error($sformatf("channel %0d completion %0d has nonzero reserved bits (%h)",
                               channel.chan, index, completion));
      if (phase != expected_phase)
        report_error($sformatf("channel %0d completion %0d phase %0d, expected %0d",
                               channel.chan, index, phase, expected_phase));
      if (!channel.buffers.exists(index + channel.skew)) begin
        report_error($sformatf("channel %0d completion %0d for a descriptor never posted", channel.chan, index));
        return;
      end
      buffer = channel.buffers[index + channel.skew];
      if (buffer.outstanding != 0)
        report_error($sformatf("channel %0d completion %0d issued with %0d payload writes unanswered",
                               channel.chan, index, buffer.outstanding));
      else if (buffer.had_write && aw_cycle <= buffer.last_response)
        report_error($sformatf("channel %0d completion %0d AW at cycle %0d not after the last B at %0d",
                               channel.chan, index, aw_cycle, buffer.last_response));
      if (buffer.had_write && aw_cycle - buffer.last_response > flush_wait_max)
        flush_wait_max = aw_cycle - buffer.last_response;
      if (flush_limit > 0 && buffer.had_write && aw_cycle - buffer.last_response > longint'(flush_limit))
        report_error($sformatf("channel %0d completion %0d written %0d cycles after its last B, limit %0d",
                               channel.chan, index, aw_cycle - buffer.last_response, flush_limit));
      forever begin
        if (channel.match_index >= channel.packets.size()) begin
          report_error($sformatf("channel %0d completion %0d (%0d bytes, status %0d) matches no packet sent",
                                 channel.chan, index, length, status));
          break;
        end
        packet = channel.packets[channel.match_index];
        if (packet.must_drop) begin
          if (length > 0 && compare(packet, buffer, length, status) == "")
            report_error($sformatf("channel %0d completion %0d holds packet %0d, sent while the block had to drop it",
                                   channel.chan, index, packet.serial));
          packet.skipped = 1;
          channel.match_index++;
          continue;
        end
        reason = compare(packet, buffer, length, status);
        if (reason == "") begin
          if (status == STATUS_TRUNCATED)
            lost_words += packet.words_sent - (length + 63) / 64;
          else
            check_write_sizes(channel, buffer, length);
          packet.matched = 1;
          channel.match_index++;
          break;
        end
        if (packet.may_skip || allow_skip) begin
          if (!packet.must_drop)
            skipped++;
          packet.skipped = 1;
          channel.match_index++;
          continue;
        end
        report_error($sformatf("channel %0d completion %0d against packet %0d: %s",
                               channel.chan, index, packet.serial, reason));
        channel.match_index++;
        break;
      end
      buffer.completed = 1;
    endfunction

    // A write of fewer than four beats needs a cause: the end of the packet,
    // a 4 KB boundary, the end of the buffer or XOFF on the channel.
    function void check_write_sizes(channel_record channel, buffer_record buffer, int length);
      write_record     write;
      longint unsigned finish;
      foreach (buffer.writes[i]) begin
        write = buffer.writes[i];
        finish = write.address + longint'(64 * (write.length + 1));
        if (write.length == 3 || finish >= buffer.address + longint'(length) || finish[11:0] == 0 ||
            !write.flow_known)
          continue;
        short_writes++;
        if (write.xoff_gap > xoff_gap_max)
          xoff_gap_max = write.xoff_gap;
        if (write.xoff_gap > longint'(xoff_window)) begin
          report_error($sformatf("channel %0d wrote %0d beats at %h in the middle of buffer %0d (%0d bytes), last XOFF %0d cycles before",
                                 channel.chan, write.length + 1, write.address, buffer.index, length,
                                 write.xoff_gap));
          return;
        end
      end
    endfunction

    function string compare(packet_record packet, buffer_record buffer, int length, int status);
      int expected_length;
      int expected_status;
      expected_length = (packet.length < buffer.length) ? packet.length : buffer.length;
      if (packet.abandoned) begin
        expected_length = (64 * packet.words_sent < buffer.length) ? 64 * packet.words_sent : buffer.length;
        if (status != STATUS_TRUNCATED || length != expected_length)
          return $sformatf("length %0d status %0d, expected length %0d truncated for a packet cut by a new SOP",
                           length, status, expected_length);
      end
      else if (status == STATUS_TRUNCATED) begin
        if (!packet.may_truncate && !allow_truncate)
          return $sformatf("truncated with %0d of %0d bytes, no loss expected", length, packet.length);
        if (length > expected_length)
          return $sformatf("truncated length %0d above %0d", length, expected_length);
        if (length != buffer.length && length % 64 != 0)
          return $sformatf("truncated length %0d is not whole words", length);
      end
      else begin
        expected_status = packet.error ? STATUS_ERRORED :
                          (packet.length > buffer.length) ? STATUS_CLIPPED : STATUS_GOOD;
        if (!packet.end_sent)
          return $sformatf("status %0d before the packet's end was sent", status);
        if (length != expected_length || status != expected_status)
          return $sformatf("length %0d status %0d, expected length %0d status %0d (packet %0d bytes, buffer %0d)",
                           length, status, expected_length, expected_status, packet.length, buffer.length);
      end
      if (buffer.bytes_written != length)
        return $sformatf("%0d bytes written to the buffer, completion says %0d", buffer.bytes_written, length);
      for (int i = 0; i < length; i++) begin
        if (!buffer.written[i])
          return $sformatf("byte %0d of %0d not written", i, length);
        if (buffer.data[i] != payload_byte(packet.chan, packet.serial, i))
          return $sformatf("byte %0d is %h, expected %h (buffer %h)", i, buffer.data[i],
                           payload_byte(packet.chan, packet.serial, i), buffer.address);
      end
      return "";
    endfunction

    // ------------------------------------------------------------------------
    // AXI write response
    // ------------------------------------------------------------------------

    function void write_response(write_record record, longint cycle);
      if (record.completion || record.buffer == null)
        return;
      record.buffer.outstanding--;
      record.buffer.last_response = cycle;
    endfunction

    // ------------------------------------------------------------------------
    // AXI read
    // ------------------------------------------------------------------------

    function void read_address(int id, longint unsigned address, int length);
      longint unsigned line;
      channels[id].reads++;
      if (address[5:0] != 0)
        report_error($sformatf("AR address %h not 64-byte aligned", address));
      if (length > 1)
        report_error($sformatf("AR length %0d above 1 at %h", length, address));
      if (int'(address[11:0]) + (length + 1) * 64 > 4096)
        report_error($sformatf("AR at %h with %0d beats crosses 4 KB", address, length + 1));
      for (int beat = 0; beat <= length; beat++) begin
        line = (address >> 6) + longint'(beat);
        if (!desc_ring_of_line.exists(line) || desc_ring_of_line[line] != id)
          report_error($sformatf("AR id %0d beat %0d at %h outside the channel's descriptor ring",
                                 id, beat, address + longint'(64 * beat)));
      end
    endfunction

    function logic [511:0] read_line(longint unsigned address);
      longint unsigned line = address >> 6;
      if (line_memory.exists(line))
        return line_memory[line];
      return {8{random.next()}};
    endfunction

  endclass

endpackage
