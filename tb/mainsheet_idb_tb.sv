// ============================================================================
// mainsheet_idb_tb.sv: self-checking top-level testbench for mainsheet_idb
// ============================================================================

`timescale 1ns/1ps

module mainsheet_idb_tb;

  import idb_ref_model::*;

  // Must follow the design's default TRACKER_DEPTH, since the write-response
  // latency of the workload is 8 ns per tracker entry.
  localparam int TRACKER_DEPTH = 16;

  // Each of the payload and completion pools holds TRACKER_DEPTH plus the
  // tracker's 8 turnaround entries.
  localparam int TRACKER_POOL = TRACKER_DEPTH + 8;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  logic         core_clk;
  logic         ilkn_clk;
  logic         apb_clk;
  logic         scan_clk;
  logic         core_rst_n;
  logic         ilkn_rst_n;
  logic         apb_rst_n;

  logic         ilkn_rx_valid;
  logic [511:0] ilkn_rx_data;
  logic [5:0]   ilkn_rx_chan;
  logic         ilkn_rx_sop;
  logic         ilkn_rx_eop;
  logic [5:0]   ilkn_rx_mty;
  logic         ilkn_rx_burst_end;
  logic         ilkn_rx_err;
  logic [63:0]  ilkn_fc_xon;

  logic         axi_awvalid;
  logic         axi_awready;
  logic [6:0]   axi_awid;
  logic [63:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [511:0] axi_wdata;
  logic [63:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [6:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [5:0]   axi_arid;
  logic [63:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [5:0]   axi_rid;
  logic [511:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;

  logic [575:0] ft_in;
  logic [575:0] ft_out;

  logic [15:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic         scan_mode;
  logic         scan_en;
  logic [23:0]  scan_in;
  logic [23:0]  scan_out;

  mainsheet_idb dut (
    .core_clk          (core_clk),
    .ilkn_clk          (ilkn_clk),
    .apb_clk           (apb_clk),
    .scan_clk          (scan_clk),
    .core_rst_n        (core_rst_n),
    .ilkn_rst_n        (ilkn_rst_n),
    .apb_rst_n         (apb_rst_n),
    .ilkn_rx_valid     (ilkn_rx_valid),
    .ilkn_rx_data      (ilkn_rx_data),
    .ilkn_rx_chan      (ilkn_rx_chan),
    .ilkn_rx_sop       (ilkn_rx_sop),
    .ilkn_rx_eop       (ilkn_rx_eop),
    .ilkn_rx_mty       (ilkn_rx_mty),
    .ilkn_rx_burst_end (ilkn_rx_burst_end),
    .ilkn_rx_err       (ilkn_rx_err),
    .ilkn_fc_xon       (ilkn_fc_xon),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awid          (axi_awid),
    .axi_awaddr        (axi_awaddr),
    .axi_awlen         (axi_awlen),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_wlast         (axi_wlast),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bid           (axi_bid),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_arid          (axi_arid),
    .axi_araddr        (axi_araddr),
    .axi_arlen         (axi_arlen),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rid           (axi_rid),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .axi_rlast         (axi_rlast),
    .ft_in             (ft_in),
    .ft_out            (ft_out),
    .apb_paddr         (apb_paddr),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // --------------------------------------------------------------------------
  // Run settings
  // --------------------------------------------------------------------------

  idb_scoreboard scoreboard;
  random_source  noise;
  string         test_name;
  int            seed;
  real           period_ns;
  real           watchdog_ns;
  bit            finished;

  // host memory
  int            response_latency;
  int            response_jitter;
  int            read_latency;
  bit            read_interleave;
  int            awready_percent;
  int            wready_percent;
  int            arready_percent;
  int            error_responses;
  int            error_responses_sent;
  int            read_error_chan;
  int            read_errors_sent;
  int            read_error_every;
  longint        arready_pulse_cycle;
  bit            core_reset_armed;
  bit            core_reset_fire;
  longint        last_write_cycle;

  // write engine service order
  bit            order_check_on;
  int            order_seen[$];

  // host software
  bit            host_on;
  int            host_batch;
  logic [63:0]   enabled_model;
  int            desc_threshold_model;
  int            coalesce_timer;
  logic [5:0]    calendar[64];

  // source
  bit            source_on;
  bit            source_stop;
  bit            ignore_xoff;
  int            far_end;
  int            idle_percent;
  int            stick_percent;
  int            length_min;
  int            length_max;
  int            length_step;
  int            clip_percent;
  int            error_percent;
  logic [63:0]   source_channels;
  int            packets_left[64];
  int            forced_words[$];
  int            orphan_words;
  int            orphans_sent;
  int            abandon_percent;
  int            abandoned_packets;
  int            last_chan;
  longint        words_sent;
  bit            window_open;
  longint        window_words;
  longint        window_cycles;

  // flow-control checks
  bit            xoff_check_on;
  bit            desc_check_on;
  int            off_age[64];
  longint        ilkn_quiet_until;
  longint        slot_settled[64];
  longint        last_xoff_port_cycle[64];
  bit            channel_shown[64];
  int            ilkn_reset_age;
  int            core_reset_age;
  int            ilkn_fall_age;
  int            core_fall_age;
  bit            reset_check_on;
  real           xon_after_reset_ns;
  bit            scan_hold;

  longint        core_cycle;
  longint        ilkn_cycle;
  longint        apb_edge;
  int            trace_chan;
  bit            trace_xon;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // core_clk and ilkn_clk come from one process so that their rising edges
  // land in the same time step.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    core_clk = 0;
    ilkn_clk = 0;
    forever begin
      #(period_ns / 2.0);
      core_clk = 1;
      ilkn_clk = ~ilkn_clk;
      #(period_ns / 2.0);
      core_clk = 0;
    end
  end

  // Asynchronous to both, with an odd phase. The period is 0.3% long, so
  // that APB requests reach the core at every ilkn phase.
  initial begin
    apb_clk = 0;
    #3.37;
    forever begin
      apb_clk = 1;
      #5.015;
      apb_clk = 0;
      #5.015;
    end
  end

  initial begin
    scan_clk = 0;
    scan_mode = 0;
    scan_en = 0;
    scan_in = '0;
  end

  initial begin
    core_cycle = 0;
    ilkn_cycle = 0;
    apb_edge = 0;
  end

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  always @(posedge ilkn_clk)
    ilkn_cycle <= ilkn_cycle + 1;

  always @(posedge apb_clk)
    apb_edge <= apb_edge + 1;

  // --------------------------------------------------------------------------
  // Bench parts
  // --------------------------------------------------------------------------

  `include "idb_tb_host.svh"
  `include "idb_tb_apb.svh"
  `include "idb_tb_source.svh"
  `include "idb_tb_runs.svh"

  // --------------------------------------------------------------------------
  // Feedthrough
  // --------------------------------------------------------------------------

  logic [575:0] ft_history[2];
  int           ft_age;

  initial begin
    ft_in = '0;
    ft_history[0] = '0;
    ft_history[1] = '0;
    ft_age = 0;
  end

  always @(posedge core_clk) begin
    if (ft_age >= 4 && !scan_hold && ft_out !== ft_history[1])
      report_error($sformatf("ft_out %h, expected %h", ft_out[63:0], ft_history[1][63:0]));
    if (scan_hold)
      ft_age <= 0;
    else if (ft_age < 4)
      ft_age <= ft_age + 1;
    ft_in <= {noise.next(), noise.next(), noise.next(), noise.next(), noise.next(), noise.next(),
              noise.next(), noise.next(), noise.next()};
    ft_history[0] <= ft_in;
    ft_history[1] <= ft_history[0];
  end

  // --------------------------------------------------------------------------
  // Watchdog and verdict
  // --------------------------------------------------------------------------

  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
    $finish;
  endtask

  initial begin
    #1.0;
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns) begin
        report_error($sformatf("watchdog at %0.0f ns", watchdog_ns));
        finish_run();
      end
      if (error_count >= 20)
        finish_run();
    end
  end

  // --------------------------------------------------------------------------
  // Main sequence
  // --------------------------------------------------------------------------

  initial begin
    core_rst_n = 0;
    ilkn_rst_n = 0;
    apb_rst_n = 0;
    finished = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "mixed";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("trace=%d", trace_chan))
      trace_chan = -1;
    if (!$value$plusargs("far_end=%d", far_end))
      far_end = 1;
    if (far_end != 0 && far_end != 1)
      $fatal(1, "far_end %0d: the source models F = 0 or F = 1 only", far_end);
    trace_xon = 0;
    scoreboard = new(longint'(seed) * 1000003 + longint'(test_name.len()) * 7919 + longint'(test_name[0]));
    noise = new(longint'(seed) + 99991);
    set_defaults();

    #20.3;
    apb_rst_n = 1;
    #1.13;
    core_rst_n = 1;
    #0.71;
    ilkn_rst_n = 1;

    case (test_name)
      "workload":       run_workload(0);
      "workload_small": run_workload(1);
      "unaligned":      run_unaligned();
      "offset2":        run_offset2();
      "short":          run_short();
      "ignore_xoff":    run_ignore_xoff();
      "ring_wrap":      run_ring_wrap();
      "threshold_max":  run_threshold_max();
      "reset_core":     run_reset_core();
      "reset_ilkn":     run_reset_ilkn();
      "reset_apb":      run_reset_apb();
      "mixed":          run_mixed();
      "rate":           run_rate();
      default:          report_error($sformatf("unknown test %s", test_name));
    endcase

    finish_run();
  end

endmodule
