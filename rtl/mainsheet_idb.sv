// ============================================================================
// mainsheet_idb.sv: Interlaken-to-host DMA bridge, top level
// ============================================================================

module mainsheet_idb #(
  parameter int TRACKER_DEPTH = 16
) (
  input  logic         core_clk,
  input  logic         ilkn_clk,
  input  logic         apb_clk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         ilkn_rst_n,
  input  logic         apb_rst_n,

  input  logic         ilkn_rx_valid,
  input  logic [511:0] ilkn_rx_data,
  input  logic [5:0]   ilkn_rx_chan,
  input  logic         ilkn_rx_sop,
  input  logic         ilkn_rx_eop,
  input  logic [5:0]   ilkn_rx_mty,
  input  logic         ilkn_rx_burst_end,
  input  logic         ilkn_rx_err,
  output logic [63:0]  ilkn_fc_xon,

  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [6:0]   axi_awid,
  output logic [63:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [511:0] axi_wdata,
  output logic [63:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [6:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [5:0]   axi_arid,
  output logic [63:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [5:0]   axi_rid,
  input  logic [511:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  input  logic [575:0] ft_in,
  output logic [575:0] ft_out,

  input  logic [15:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Clock roots and resets
  // --------------------------------------------------------------------------

  logic core_clk_root;
  logic ilkn_clk_root;
  logic apb_clk_root;
  logic core_reset;
  logic ilkn_reset;
  logic apb_reset;

  idb_clock_mux u_core_clock_mux (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_clk_root)
  );

  idb_clock_mux u_ilkn_clock_mux (
    .func_clk  (ilkn_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (ilkn_clk_root)
  );

  idb_clock_mux u_apb_clock_mux (
    .func_clk  (apb_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (apb_clk_root)
  );

  idb_reset_sync u_core_reset_sync (
    .clk     (core_clk_root),
    .rst_n   (core_rst_n),
    .reset   (core_reset)
  );

  idb_reset_sync u_ilkn_reset_sync (
    .clk     (ilkn_clk_root),
    .rst_n   (ilkn_rst_n),
    .reset   (ilkn_reset)
  );

  idb_reset_sync u_apb_reset_sync (
    .clk     (apb_clk_root),
    .rst_n   (apb_rst_n),
    .reset   (apb_reset)
  );

  // --------------------------------------------------------------------------
  // Internal connections
  // --------------------------------------------------------------------------

  // phase and status
  logic         phase_en;
  logic         ilkn_active;
  logic         accept;
  logic         ring_ready;

  // word head and grants
  logic         word_valid;
  logic [5:0]   word_chan;
  logic         word_sop;
  logic         line_grant;
  logic         desc_grant;
  logic         line_return_valid;
  logic [5:0]   line_return_chan;

  // descriptor claim
  logic         claim_valid;
  logic [5:0]   claim_chan;
  logic [5:0]   claim_offset;

  // ingress to aligner
  logic         align_in_valid;
  logic [8:0]   align_in_line;
  logic [5:0]   align_in_offset;
  logic [511:0] align_in_data;
  logic [7:0]   align_in_tag;
  logic         align_in_end_valid;
  logic [5:0]   align_in_end_chan;
  logic [3:0]   align_in_end_ptr;
  logic [1:0]   align_in_end_status;

  // aligner to buffer
  logic         buffer_wr_valid;
  logic [8:0]   buffer_wr_line;
  logic [511:0] buffer_wr_data;
  logic [7:0]   buffer_wr_tag;
  logic         buffer_wr_end_valid;
  logic [5:0]   buffer_wr_end_chan;
  logic [3:0]   buffer_wr_end_ptr;
  logic [1:0]   buffer_wr_end_status;

  // buffer to engine
  logic         line_done_valid;
  logic [5:0]   line_done_chan;
  logic         end_valid;
  logic [5:0]   end_chan;
  logic [3:0]   end_ptr;
  logic [1:0]   end_status;
  logic         buffer_rd_valid;
  logic [8:0]   buffer_rd_line;
  logic         buffer_rd_ready;
  logic         buffer_rd_data_valid;
  logic [511:0] buffer_rd_data;
  logic [7:0]   buffer_rd_tag;

  // descriptors to engine
  logic         desc_rd_valid;
  logic [5:0]   desc_rd_chan;
  logic         desc_data_valid;
  logic [63:0]  desc_addr;
  logic [16:0]  desc_len;
  logic         desc_release_valid;
  logic [5:0]   desc_release_chan;
  logic         desc_added_valid;
  logic [5:0]   desc_added_chan;
  logic [2:0]   desc_added_count;

  // line credits
  logic [63:0]  line_xoff;
  logic         line_free_valid;
  logic [5:0]   line_free_chan;
  logic [2:0]   line_free_count;

  // tracker
  logic         trk_alloc_valid;
  logic [5:0]   trk_alloc_chan;
  logic         trk_alloc_last;
  logic         trk_alloc_null;
  logic [15:0]  trk_alloc_len;
  logic [1:0]   trk_alloc_status;
  logic         trk_payload_reserve;
  logic         trk_payload_full;
  logic         trk_payload_one_left;
  logic         trk_comp_alloc;
  logic         trk_comp_reserve;
  logic         trk_comp_full;
  logic         trk_comp_one_left;
  logic         done_valid;
  logic [5:0]   done_chan;
  logic [15:0]  done_len;
  logic [1:0]   done_status;
  logic         done_ready;

  // ring manager
  logic [63:0]  fetch_pending;
  logic         fetch_req_valid;
  logic [5:0]   fetch_req_chan;
  logic [3:0]   fetch_req_space;
  logic         fetch_req_ready;
  logic         fetch_resp_valid;
  logic [5:0]   fetch_resp_chan;
  logic [63:0]  fetch_resp_addr;
  logic [3:0]   fetch_resp_count;
  logic [1:0]   fetch_resp_lane;
  logic         cw_valid;
  logic [5:0]   cw_chan;
  logic [63:0]  cw_addr;
  logic [2:0]   cw_count;
  logic [75:0]  cw_records;
  logic         cw_ready;

  // configuration
  logic [2:0]   line_threshold;
  logic [3:0]   desc_threshold;
  logic [15:0]  coalesce_timer;
  logic [63:0]  chan_enable;
  logic         cal_wr_valid;
  logic [5:0]   cal_wr_slot;
  logic [5:0]   cal_wr_chan;
  logic [5:0]   cal_rd_slot;
  logic [5:0]   cal_rd_chan;
  logic         ctx_req;
  logic         ctx_write;
  logic [5:0]   ctx_chan;
  logic [2:0]   ctx_reg;
  logic [31:0]  ctx_wdata;
  logic         ctx_ack;
  logic [31:0]  ctx_rdata;

  // event counters
  logic         drop_nodesc;
  logic         drop_noline;
  logic         drop_reset;
  logic         drop_protocol;
  logic         axi_berror;
  logic         axi_rerror;

  // --------------------------------------------------------------------------
  // Ingress
  // --------------------------------------------------------------------------

  idb_ingress u_ingress (
    .core_clk            (core_clk_root),
    .core_reset          (core_reset),
    .ilkn_clk            (ilkn_clk_root),
    .ilkn_reset          (ilkn_reset),
    .scan_en             (scan_en),
    .ilkn_rx_valid       (ilkn_rx_valid),
    .ilkn_rx_data        (ilkn_rx_data),
    .ilkn_rx_chan        (ilkn_rx_chan),
    .ilkn_rx_sop         (ilkn_rx_sop),
    .ilkn_rx_eop         (ilkn_rx_eop),
    .ilkn_rx_mty         (ilkn_rx_mty),
    .ilkn_rx_err         (ilkn_rx_err),
    .phase_en            (phase_en),
    .ilkn_active         (ilkn_active),
    .accept              (accept),
    .word_valid          (word_valid),
    .word_chan           (word_chan),
    .word_sop            (word_sop),
    .line_grant          (line_grant),
    .desc_grant          (desc_grant),
    .line_return_valid   (line_return_valid),
    .line_return_chan    (line_return_chan),
    .claim_valid         (claim_valid),
    .claim_chan          (claim_chan),
    .claim_offset        (claim_offset),
    .align_valid         (align_in_valid),
    .align_line          (align_in_line),
    .align_offset        (align_in_offset),
    .align_data          (align_in_data),
    .align_tag           (align_in_tag),
    .align_end_valid     (align_in_end_valid),
    .align_end_chan      (align_in_end_chan),
    .align_end_ptr       (align_in_end_ptr),
    .align_end_status    (align_in_end_status),
    .drop_nodesc         (drop_nodesc),
    .drop_noline         (drop_noline),
    .drop_reset          (drop_reset),
    .drop_protocol       (drop_protocol)
  );

  // --------------------------------------------------------------------------
  // Burst aligner and reassembly buffer
  // --------------------------------------------------------------------------

  idb_burst_aligner u_burst_aligner (
    .clk                 (core_clk_root),
    .reset               (core_reset),
    .in_valid            (align_in_valid),
    .in_line             (align_in_line),
    .in_offset           (align_in_offset),
    .in_data             (align_in_data),
    .in_tag              (align_in_tag),
    .in_end_valid        (align_in_end_valid),
    .in_end_chan         (align_in_end_chan),
    .in_end_ptr          (align_in_end_ptr),
    .in_end_status       (align_in_end_status),
    .out_valid           (buffer_wr_valid),
    .out_line            (buffer_wr_line),
    .out_data            (buffer_wr_data),
    .out_tag             (buffer_wr_tag),
    .out_end_valid       (buffer_wr_end_valid),
    .out_end_chan        (buffer_wr_end_chan),
    .out_end_ptr         (buffer_wr_end_ptr),
    .out_end_status      (buffer_wr_end_status)
  );

  idb_reasm_buffer u_reasm_buffer (
    .clk                 (core_clk_root),
    .reset               (core_reset),
    .wr_valid            (buffer_wr_valid),
    .wr_line             (buffer_wr_line),
    .wr_data             (buffer_wr_data),
    .wr_tag              (buffer_wr_tag),
    .wr_end_valid        (buffer_wr_end_valid),
    .wr_end_chan         (buffer_wr_end_chan),
    .wr_end_ptr          (buffer_wr_end_ptr),
    .wr_end_status       (buffer_wr_end_status),
    .line_done_valid     (line_done_valid),
    .line_done_chan      (line_done_chan),
    .end_valid           (end_valid),
    .end_chan            (end_chan),
    .end_ptr             (end_ptr),
    .end_status          (end_status),
    .rd_valid            (buffer_rd_valid),
    .rd_line             (buffer_rd_line),
    .rd_ready            (buffer_rd_ready),
    .rd_data_valid       (buffer_rd_data_valid),
    .rd_data             (buffer_rd_data),
    .rd_tag              (buffer_rd_tag)
  );

  // --------------------------------------------------------------------------
  // Descriptor prefetcher
  // --------------------------------------------------------------------------

  idb_desc_prefetch u_desc_prefetch (
    .clk                 (core_clk_root),
    .reset               (core_reset),
    .axi_arvalid         (axi_arvalid),
    .axi_arready         (axi_arready),
    .axi_arid            (axi_arid),
    .axi_araddr          (axi_araddr),
    .axi_arlen           (axi_arlen),
    .axi_rvalid          (axi_rvalid),
    .axi_rready          (axi_rready),
    .axi_rid             (axi_rid),
    .axi_rdata           (axi_rdata),
    .axi_rresp           (axi_rresp),
    .axi_rlast           (axi_rlast),
    .axi_rerror          (axi_rerror),
    .fetch_pending       (fetch_pending),
    .fetch_req_valid     (fetch_req_valid),
    .fetch_req_chan      (fetch_req_chan),
    .fetch_req_space     (fetch_req_space),
    .fetch_req_ready     (fetch_req_ready),
    .fetch_resp_valid    (fetch_resp_valid),
    .fetch_resp_chan     (fetch_resp_chan),
    .fetch_resp_addr     (fetch_resp_addr),
    .fetch_resp_count    (fetch_resp_count),
    .fetch_resp_lane     (fetch_resp_lane),
    .desc_added_valid    (desc_added_valid),
    .desc_added_chan     (desc_added_chan),
    .desc_added_count    (desc_added_count),
    .claim_valid         (claim_valid),
    .claim_chan          (claim_chan),
    .claim_offset        (claim_offset),
    .desc_rd_valid       (desc_rd_valid),
    .desc_rd_chan        (desc_rd_chan),
    .desc_data_valid     (desc_data_valid),
    .desc_addr           (desc_addr),
    .desc_len            (desc_len),
    .desc_release_valid  (desc_release_valid),
    .desc_release_chan   (desc_release_chan)
  );

  // --------------------------------------------------------------------------
  // Write engine and outstanding-write tracker
  // --------------------------------------------------------------------------

  idb_write_engine #(
    .TRACKER_DEPTH        (TRACKER_DEPTH)
  ) u_write_engine (
    .clk                  (core_clk_root),
    .reset                (core_reset),
    .scan_en              (scan_en),
    .line_done_valid      (line_done_valid),
    .line_done_chan       (line_done_chan),
    .end_valid            (end_valid),
    .end_chan             (end_chan),
    .end_ptr              (end_ptr),
    .end_status           (end_status),
    .rd_valid             (buffer_rd_valid),
    .rd_line              (buffer_rd_line),
    .rd_ready             (buffer_rd_ready),
    .rd_data_valid        (buffer_rd_data_valid),
    .rd_data              (buffer_rd_data),
    .rd_tag               (buffer_rd_tag),
    .desc_rd_valid        (desc_rd_valid),
    .desc_rd_chan         (desc_rd_chan),
    .desc_data_valid      (desc_data_valid),
    .desc_addr            (desc_addr),
    .desc_len             (desc_len),
    .desc_release_valid   (desc_release_valid),
    .desc_release_chan    (desc_release_chan),
    .line_xoff            (line_xoff),
    .line_free_valid      (line_free_valid),
    .line_free_chan       (line_free_chan),
    .line_free_count      (line_free_count),
    .trk_alloc_valid      (trk_alloc_valid),
    .trk_alloc_chan       (trk_alloc_chan),
    .trk_alloc_last       (trk_alloc_last),
    .trk_alloc_null       (trk_alloc_null),
    .trk_alloc_len        (trk_alloc_len),
    .trk_alloc_status     (trk_alloc_status),
    .trk_payload_reserve  (trk_payload_reserve),
    .trk_payload_full     (trk_payload_full),
    .trk_payload_one_left (trk_payload_one_left),
    .trk_comp_alloc       (trk_comp_alloc),
    .trk_comp_reserve     (trk_comp_reserve),
    .trk_comp_full        (trk_comp_full),
    .trk_comp_one_left    (trk_comp_one_left),
    .cw_valid             (cw_valid),
    .cw_chan              (cw_chan),
    .cw_addr              (cw_addr),
    .cw_count             (cw_count),
    .cw_records           (cw_records),
    .cw_ready             (cw_ready),
    .axi_awvalid          (axi_awvalid),
    .axi_awready          (axi_awready),
    .axi_awid             (axi_awid),
    .axi_awaddr           (axi_awaddr),
    .axi_awlen            (axi_awlen),
    .axi_wvalid           (axi_wvalid),
    .axi_wready           (axi_wready),
    .axi_wdata            (axi_wdata),
    .axi_wstrb            (axi_wstrb),
    .axi_wlast            (axi_wlast)
  );

  idb_write_tracker #(
    .TRACKER_DEPTH       (TRACKER_DEPTH)
  ) u_write_tracker (
    .clk                 (core_clk_root),
    .reset               (core_reset),
    .alloc_valid         (trk_alloc_valid),
    .alloc_chan          (trk_alloc_chan),
    .alloc_last          (trk_alloc_last),
    .alloc_null          (trk_alloc_null),
    .alloc_len           (trk_alloc_len),
    .alloc_status        (trk_alloc_status),
    .payload_reserve     (trk_payload_reserve),
    .payload_full        (trk_payload_full),
    .payload_one_left    (trk_payload_one_left),
    .comp_alloc          (trk_comp_alloc),
    .comp_reserve        (trk_comp_reserve),
    .comp_full           (trk_comp_full),
    .comp_one_left       (trk_comp_one_left),
    .axi_bvalid          (axi_bvalid),
    .axi_bready          (axi_bready),
    .axi_bid             (axi_bid),
    .axi_bresp           (axi_bresp),
    .axi_berror          (axi_berror),
    .done_valid          (done_valid),
    .done_chan           (done_chan),
    .done_len            (done_len),
    .done_status         (done_status),
    .done_ready          (done_ready)
  );

  // --------------------------------------------------------------------------
  // Ring manager
  // --------------------------------------------------------------------------

  idb_ring_manager u_ring_manager (
    .clk                 (core_clk_root),
    .reset               (core_reset),
    .ready               (ring_ready),
    .done_valid          (done_valid),
    .done_chan           (done_chan),
    .done_len            (done_len),
    .done_status         (done_status),
    .done_ready          (done_ready),
    .fetch_pending       (fetch_pending),
    .fetch_req_valid     (fetch_req_valid),
    .fetch_req_chan      (fetch_req_chan),
    .fetch_req_space     (fetch_req_space),
    .fetch_req_ready     (fetch_req_ready),
    .fetch_resp_valid    (fetch_resp_valid),
    .fetch_resp_chan     (fetch_resp_chan),
    .fetch_resp_addr     (fetch_resp_addr),
    .fetch_resp_count    (fetch_resp_count),
    .fetch_resp_lane     (fetch_resp_lane),
    .cw_valid            (cw_valid),
    .cw_chan             (cw_chan),
    .cw_addr             (cw_addr),
    .cw_count            (cw_count),
    .cw_records          (cw_records),
    .cw_ready            (cw_ready),
    .ctx_req             (ctx_req),
    .ctx_write           (ctx_write),
    .ctx_chan            (ctx_chan),
    .ctx_reg             (ctx_reg),
    .ctx_wdata           (ctx_wdata),
    .ctx_ack             (ctx_ack),
    .ctx_rdata           (ctx_rdata),
    .coalesce_timer      (coalesce_timer)
  );

  // --------------------------------------------------------------------------
  // Credit and calendar
  // --------------------------------------------------------------------------

  idb_credit_calendar u_credit_calendar (
    .core_clk            (core_clk_root),
    .core_reset          (core_reset),
    .ilkn_clk            (ilkn_clk_root),
    .ilkn_reset          (ilkn_reset),
    .phase_en            (phase_en),
    .accept              (accept),
    .word_valid          (word_valid),
    .word_chan           (word_chan),
    .word_sop            (word_sop),
    .line_grant          (line_grant),
    .desc_grant          (desc_grant),
    .line_return_valid   (line_return_valid),
    .line_return_chan    (line_return_chan),
    .line_free_valid     (line_free_valid),
    .line_free_chan      (line_free_chan),
    .line_free_count     (line_free_count),
    .desc_added_valid    (desc_added_valid),
    .desc_added_chan     (desc_added_chan),
    .desc_added_count    (desc_added_count),
    .line_threshold      (line_threshold),
    .desc_threshold      (desc_threshold),
    .chan_enable         (chan_enable),
    .cal_wr_valid        (cal_wr_valid),
    .cal_wr_slot         (cal_wr_slot),
    .cal_wr_chan         (cal_wr_chan),
    .cal_rd_slot         (cal_rd_slot),
    .cal_rd_chan         (cal_rd_chan),
    .line_xoff           (line_xoff),
    .ilkn_fc_xon         (ilkn_fc_xon)
  );

  // --------------------------------------------------------------------------
  // Register block
  // --------------------------------------------------------------------------

  idb_apb_regs u_apb_regs (
    .apb_clk             (apb_clk_root),
    .apb_reset           (apb_reset),
    .core_clk            (core_clk_root),
    .core_reset          (core_reset),
    .apb_paddr           (apb_paddr),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .ready               (accept & ring_ready),
    .ilkn_active         (ilkn_active),
    .line_threshold      (line_threshold),
    .desc_threshold      (desc_threshold),
    .coalesce_timer      (coalesce_timer),
    .chan_enable         (chan_enable),
    .cal_wr_valid        (cal_wr_valid),
    .cal_wr_slot         (cal_wr_slot),
    .cal_wr_chan         (cal_wr_chan),
    .cal_rd_slot         (cal_rd_slot),
    .cal_rd_chan         (cal_rd_chan),
    .ctx_req             (ctx_req),
    .ctx_write           (ctx_write),
    .ctx_chan            (ctx_chan),
    .ctx_reg             (ctx_reg),
    .ctx_wdata           (ctx_wdata),
    .ctx_ack             (ctx_ack),
    .ctx_rdata           (ctx_rdata),
    .drop_nodesc         (drop_nodesc),
    .drop_noline         (drop_noline),
    .drop_reset          (drop_reset),
    .drop_protocol       (drop_protocol),
    .axi_berror          (axi_berror),
    .axi_rerror          (axi_rerror)
  );

  // --------------------------------------------------------------------------
  // Transmit feedthrough
  // --------------------------------------------------------------------------

  idb_feedthrough u_feedthrough (
    .clk                 (core_clk_root),
    .ft_in               (ft_in),
    .ft_out              (ft_out)
  );

  // Scan outputs stay low until the chains are stitched after placement.
  assign scan_out = '0;

endmodule
