// ============================================================================
// reset_x_tb.sv: four-state check of the outputs after each reset
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  // Release bounds of the reset synchronisers, in cycles of each domain's own
  // clock. Outputs are checked from the end of the longest bound involved.
  localparam int CORE_RELEASE = 3;
  localparam int ILKN_RELEASE = 3;
  localparam int APB_RELEASE  = 3;

  localparam real CORE_PERIOD = 1.0;
  localparam real ILKN_PERIOD = 2.0;
  localparam real APB_PERIOD  = 10.0;
  localparam real SCAN_PERIOD = 10.0;

  // Four apb_clk cycles of reset, then 200 ns of watching, which covers the
  // 135-cycle core sweep and the 70-cycle ilkn bound.
  localparam real ASSERT_TIME = 40.0;
  localparam real WATCH_TIME  = 200.0;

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
  // Clocks
  // --------------------------------------------------------------------------

  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    ilkn_clk = 1'b0;
    forever #(ILKN_PERIOD / 2) ilkn_clk = ~ilkn_clk;
  end

  initial begin
    apb_clk = 1'b0;
    forever #(APB_PERIOD / 2) apb_clk = ~apb_clk;
  end

  initial begin
    scan_clk = 1'b0;
    forever #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;
  end

  // --------------------------------------------------------------------------
  // Idle inputs
  // --------------------------------------------------------------------------

  initial begin
    ilkn_rx_valid     = 1'b0;
    ilkn_rx_data      = '0;
    ilkn_rx_chan      = '0;
    ilkn_rx_sop       = 1'b0;
    ilkn_rx_eop       = 1'b0;
    ilkn_rx_mty       = '0;
    ilkn_rx_burst_end = 1'b0;
    ilkn_rx_err       = 1'b0;
    axi_awready       = 1'b0;
    axi_wready        = 1'b0;
    axi_bvalid        = 1'b0;
    axi_bid           = '0;
    axi_bresp         = '0;
    axi_arready       = 1'b0;
    axi_rvalid        = 1'b0;
    axi_rid           = '0;
    axi_rdata         = '0;
    axi_rresp         = '0;
    axi_rlast         = 1'b0;
    ft_in             = '0;
    apb_paddr         = '0;
    apb_psel          = 1'b0;
    apb_penable       = 1'b0;
    apb_pwrite        = 1'b0;
    apb_pwdata        = '0;
    scan_mode         = 1'b0;
    scan_en           = 1'b0;
    scan_in           = '0;
  end

  // --------------------------------------------------------------------------
  // Output watch
  // --------------------------------------------------------------------------

  // axi_wlast is payload of the W channel, and the reset table leaves the AXI
  // payload unspecified, so it is checked only while axi_wvalid is 1.
  int  errors;
  bit  watching;
  string step_name;

  task automatic check_known(input string name, input logic [63:0] value, input int width);
    logic [63:0] mask;
    mask = (width == 64) ? '1 : ((64'd1 << width) - 1);
    if ((^(value & mask)) === 1'bx) begin
      errors++;
      if (errors <= 20) begin
        $display("RESET_X FAIL at %0.3f ns, step %s: %s = %h", $realtime, step_name, name, value & mask);
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (watching) begin
      check_known("ilkn_fc_xon", ilkn_fc_xon, 64);
      check_known("axi_awvalid", {63'd0, axi_awvalid}, 1);
      check_known("axi_wvalid", {63'd0, axi_wvalid}, 1);
      check_known("axi_arvalid", {63'd0, axi_arvalid}, 1);
      check_known("axi_bready", {63'd0, axi_bready}, 1);
      check_known("axi_rready", {63'd0, axi_rready}, 1);
      check_known("apb_pready", {63'd0, apb_pready}, 1);
      check_known("apb_pslverr", {63'd0, apb_pslverr}, 1);
      check_known("apb_prdata", {32'd0, apb_prdata}, 32);
      check_known("scan_out", {40'd0, scan_out}, 24);
      if (axi_wvalid === 1'b1) begin
        check_known("axi_wlast", {63'd0, axi_wlast}, 1);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Reset steps
  // --------------------------------------------------------------------------

  // Resets are asserted and released a quarter core cycle away from every
  // clock edge, since the synchronisers take them asynchronously.
  task automatic reset_step(input string name, input bit core, input bit ilkn, input bit apb);
    real settle;
    watching  = 1'b0;
    step_name = name;
    settle = 0.0;
    if (core) begin
      settle = CORE_RELEASE * CORE_PERIOD;
    end
    if (ilkn && ILKN_RELEASE * ILKN_PERIOD > settle) begin
      settle = ILKN_RELEASE * ILKN_PERIOD;
    end
    if (apb && APB_RELEASE * APB_PERIOD > settle) begin
      settle = APB_RELEASE * APB_PERIOD;
    end
    if (core) core_rst_n = 1'b0;
    if (ilkn) ilkn_rst_n = 1'b0;
    if (apb) apb_rst_n = 1'b0;
    #(ASSERT_TIME);
    core_rst_n = 1'b1;
    ilkn_rst_n = 1'b1;
    apb_rst_n  = 1'b1;
    #(settle);
    watching = 1'b1;
    #(WATCH_TIME);
    watching = 1'b0;
    $display("step %-10s release bound %5.1f ns  xon %h  awvalid %b wvalid %b arvalid %b bready %b rready %b  pready %b pslverr %b prdata %h",
             name, settle, ilkn_fc_xon, axi_awvalid, axi_wvalid, axi_arvalid, axi_bready, axi_rready,
             apb_pready, apb_pslverr, apb_prdata);
  endtask

  initial begin
    errors     = 0;
    watching   = 1'b0;
    core_rst_n = 1'b1;
    ilkn_rst_n = 1'b1;
    apb_rst_n  = 1'b1;
    #(0.25);

    reset_step("together", 1'b1, 1'b1, 1'b1);
    reset_step("core", 1'b1, 1'b0, 1'b0);
    reset_step("ilkn", 1'b0, 1'b1, 1'b0);
    reset_step("apb", 1'b0, 1'b0, 1'b1);
    reset_step("core+ilkn", 1'b1, 1'b1, 1'b0);
    reset_step("together", 1'b1, 1'b1, 1'b1);

    if (errors == 0) begin
      $display("RESET_X PASS");
      $finish;
    end
    $display("RESET_X FAIL, %0d unknown output samples", errors);
    $fatal(1, "unknown outputs after reset");
  end

endmodule
