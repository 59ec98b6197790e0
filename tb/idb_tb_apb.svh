// ============================================================================
// idb_tb_apb.svh: APB3 master and host configuration tasks
// ============================================================================

  bit apb_busy;
  int core_resets;

  initial begin
    apb_busy = 0;
    core_resets = 0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = '0;
    apb_pwdata = '0;
  end

  // --------------------------------------------------------------------------
  // Transfers
  // --------------------------------------------------------------------------

  // An apb_rst_n during the transfer returns aborted, and the master leaves
  // the bus as a master that resets with the port would.
  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output bit error, output bit aborted);
    int waited;
    while (apb_busy)
      @(posedge apb_clk);
    apb_busy = 1;
    aborted = 0;
    error = 0;
    read_data = '0;
    @(posedge apb_clk);
    apb_psel <= 1;
    apb_penable <= 0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write_data;
    @(posedge apb_clk);
    apb_penable <= 1;
    waited = 0;
    forever begin
      @(posedge apb_clk);
      if (!apb_rst_n) begin
        aborted = 1;
        break;
      end
      if (apb_pready)
        break;
      waited++;
      if (waited > 600) begin
        report_error($sformatf("APB %s at %h never completed", write ? "write" : "read", address));
        aborted = 1;
        break;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 0;
    apb_penable <= 0;
    apb_busy = 0;
  endtask

  // A core reset during the transfer makes PSLVERR the right answer.
  task automatic apb_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit          error;
    bit          aborted;
    int          resets;
    resets = core_resets;
    apb_access(1, address, data, read_data, error, aborted);
    if (!aborted && error && resets == core_resets && core_rst_n)
      report_error($sformatf("APB write %h to %h answered PSLVERR", data, address));
  endtask

  task automatic apb_read(input logic [15:0] address, output logic [31:0] data);
    bit error;
    bit aborted;
    int resets;
    resets = core_resets;
    apb_access(0, address, 32'h0, data, error, aborted);
    if (!aborted && error && resets == core_resets && core_rst_n)
      report_error($sformatf("APB read of %h answered PSLVERR", address));
  endtask

  task automatic apb_expect(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected)
      report_error($sformatf("%s reads %h, expected %h", name, data, expected));
  endtask

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------

  // A slot can only show XON once accept has returned, so a later STATUS
  // read must find the block ready.
  task automatic wait_ready();
    logic [31:0] status;
    int          polls;
    real         start_ns;
    polls = 0;
    forever begin
      start_ns = $realtime;
      apb_read(REG_STATUS, status);
      if (status[0])
        break;
      if (xon_after_reset_ns >= 0.0 && xon_after_reset_ns < start_ns)
        report_error($sformatf("ilkn_fc_xon showed XON at %0.1f ns, before STATUS.ready", xon_after_reset_ns));
      polls++;
      if (polls > 200) begin
        report_error($sformatf("STATUS never ready (%h)", status));
        break;
      end
    end
  endtask

  task automatic setup_channel(input int chan, input int size_log2, input int count, input int initial_post,
                               input bit straddle);
    longint unsigned desc_base;
    longint unsigned comp_base;
    int              size = 1 << size_log2;
    int              producer;
    if (straddle && size == 8) begin
      desc_base = scoreboard.allocate(8192, 4096) + 4096 - 64;
      comp_base = scoreboard.allocate(8192, 4096) + 4096 - 64;
    end
    else begin
      desc_base = scoreboard.allocate(size * 16, 64);
      comp_base = scoreboard.allocate(size * 16, 64);
    end
    scoreboard.configure_ring(chan, size_log2, count, desc_base, comp_base);
    apb_write(channel_register(chan, RING_DESC_BASE_LO), desc_base[31:0]);
    if (desc_base[63:32] != 0)
      apb_write(channel_register(chan, RING_DESC_BASE_HI), desc_base[63:32]);
    apb_write(channel_register(chan, RING_COMP_BASE_LO), comp_base[31:0]);
    if (comp_base[63:32] != 0)
      apb_write(channel_register(chan, RING_COMP_BASE_HI), comp_base[63:32]);
    apb_write(channel_register(chan, RING_CONFIG), {21'h0, 3'(count), 4'h0, 4'(size_log2)});
    if (initial_post > size)
      initial_post = size;
    producer = scoreboard.post_descriptors(chan, initial_post);
    scoreboard.channels[chan].producer_started = producer;
    apb_write(channel_register(chan, RING_PRODUCER), 32'(producer & 16'hFFFF));
  endtask

  task automatic enable_channels(input logic [63:0] mask);
    logic [63:0] added;
    added = mask & ~enabled_model;
    enabled_model = enabled_model | mask;
    apb_write(REG_CHAN_ENABLE_LO, mask[31:0]);
    apb_write(REG_CHAN_ENABLE_HI, mask[63:32]);
    enabled_model = mask;
    source_channels = source_channels | added;
  endtask

  // The slot is left unchecked until the write has reached ilkn_fc_xon.
  task automatic write_calendar(input int slot, input int chan);
    slot_settled[slot] = 64'h7FFF_FFFF_FFFF;
    apb_write(REG_CALENDAR + 16'(4 * slot), 32'(chan));
    calendar[slot] = 6'(chan);
    slot_settled[slot] = ilkn_cycle + 4;
  endtask

  // --------------------------------------------------------------------------
  // Host descriptor service
  // --------------------------------------------------------------------------

  // Keeps each ring topped up to done + size, the host's limit.
  task automatic host_service();
    channel_record channel;
    int            target;
    int            producer;
    forever begin
      @(posedge apb_clk);
      if (!host_on)
        continue;
      for (int c = 0; c < CHANNELS; c++) begin
        channel = scoreboard.channels[c];
        if (!channel.configured || !enabled_model[c])
          continue;
        target = channel.done + channel.size;
        if (target > channel.post_limit)
          target = channel.post_limit;
        if (target - channel.producer >= host_batch) begin
          producer = scoreboard.post_descriptors(c, target);
          channel.producer_started = producer;
          apb_write(channel_register(c, RING_PRODUCER), 32'(producer & 16'hFFFF));
        end
        if (!host_on)
          break;
      end
    end
  endtask

  initial begin
    #1.0;
    host_service();
  end
