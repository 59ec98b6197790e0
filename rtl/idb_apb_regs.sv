// ============================================================================
// idb_apb_regs.sv: APB3 slave and core-domain control registers
// ============================================================================

module idb_apb_regs (
  input  logic        apb_clk,
  input  logic        apb_reset,
  input  logic        core_clk,
  input  logic        core_reset,

  input  logic [15:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        ready,
  input  logic        ilkn_active,

  output logic [2:0]  line_threshold,
  output logic [3:0]  desc_threshold,
  output logic [15:0] coalesce_timer,
  output logic [63:0] chan_enable,
  output logic        cal_wr_valid,
  output logic [5:0]  cal_wr_slot,
  output logic [5:0]  cal_wr_chan,
  output logic [5:0]  cal_rd_slot,
  input  logic [5:0]  cal_rd_chan,

  output logic        ctx_req,
  output logic        ctx_write,
  output logic [5:0]  ctx_chan,
  output logic [2:0]  ctx_reg,
  output logic [31:0] ctx_wdata,
  input  logic        ctx_ack,
  input  logic [31:0] ctx_rdata,

  input  logic        drop_nodesc,
  input  logic        drop_noline,
  input  logic        drop_reset,
  input  logic        drop_protocol,
  input  logic        axi_berror,
  input  logic        axi_rerror
);

  localparam logic [31:0] IDENTITY = 32'h1DB0_0001;
  localparam int COUNTERS = 5;

  // word addresses
  localparam logic [13:0] ADDR_ID             = 14'h000;
  localparam logic [13:0] ADDR_STATUS         = 14'h001;
  localparam logic [13:0] ADDR_LINE_THRESHOLD = 14'h004;
  localparam logic [13:0] ADDR_DESC_THRESHOLD = 14'h005;
  localparam logic [13:0] ADDR_TIMER          = 14'h006;
  localparam logic [13:0] ADDR_COUNTER_FIRST  = 14'h008;
  localparam logic [13:0] ADDR_ENABLE_LOW     = 14'h010;
  localparam logic [13:0] ADDR_ENABLE_HIGH    = 14'h011;

  // --------------------------------------------------------------------------
  // Domain crossings
  // --------------------------------------------------------------------------

  logic apb_req;
  logic req_sync;
  logic core_active;
  logic core_busy;
  logic core_ack;
  logic active_sync;
  logic busy_sync;
  logic ack_sync;

  idb_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk   (core_clk),
    .reset (core_reset),
    .in    (apb_req),
    .out   (req_sync)
  );

  idb_sync #(
    .WIDTH (3)
  ) u_ack_sync (
    .clk   (apb_clk),
    .reset (apb_reset),
    .in    ({core_active, core_busy, core_ack}),
    .out   ({active_sync, busy_sync, ack_sync})
  );

  // --------------------------------------------------------------------------
  // APB side
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_ISSUE,
    APB_WAIT,
    APB_RESPOND
  } apb_state_t;

  apb_state_t  apb_state;
  logic [1:0]  settle;
  logic        settled;
  logic [13:0] held_addr;
  logic [31:0] held_wdata;
  logic        held_write;
  logic [31:0] resp_data;
  logic        resp_error;

  // The synchronisers restart from zero with the APB reset, so their outputs
  // are trusted only after two clocks.
  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  assign settled = settle[1];

  // byte offset, ignored
  logic paddr_low_unused;

  assign paddr_low_unused = |apb_paddr[1:0];

  // Held request fields are not reset. After an APB reset the core may still
  // be taking the request that was cut, and it must see stable fields.
  // A transfer is taken in its access phase, which also picks up a master
  // already in the access phase when the APB reset ends.
  always_ff @(posedge apb_clk) begin
    if (apb_state == APB_IDLE && apb_psel && apb_penable) begin
      held_addr  <= apb_paddr[15:2];
      held_wdata <= apb_pwdata;
      held_write <= apb_pwrite;
    end
  end

  // A new request waits until the core has dropped both busy and ack, which
  // covers a request still running from before an APB reset. A request cut by
  // a core reset ends with an error once core_active is seen low. The core
  // never applies it after the reset, because a request raised before that
  // reaches the core before it arms and is answered with an error, and
  // anything applied before is cleared by the reset.
  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      apb_state   <= APB_IDLE;
      apb_req     <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= 32'd0;
    end else begin
      case (apb_state)
        APB_IDLE: begin
          if (apb_psel && apb_penable) begin
            apb_state <= APB_ISSUE;
          end
        end

        APB_ISSUE: begin
          if (settled && !active_sync) begin
            apb_state   <= APB_RESPOND;
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata  <= 32'd0;
          end else if (settled && !busy_sync && !ack_sync) begin
            apb_state <= APB_WAIT;
            apb_req   <= 1'b1;
          end
        end

        APB_WAIT: begin
          if (ack_sync) begin
            apb_state   <= APB_RESPOND;
            apb_req     <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= resp_error;
            apb_prdata  <= resp_data;
          end else if (!active_sync) begin
            apb_state   <= APB_RESPOND;
            apb_req     <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata  <= 32'd0;
          end
        end

        default: begin
          apb_state   <= APB_IDLE;
          apb_pready  <= 1'b0;
          apb_pslverr <= 1'b0;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Core side handshake
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    CORE_IDLE,
    CORE_DECODE,
    CORE_EXECUTE,
    CORE_CONTEXT,
    CORE_DONE
  } core_state_t;

  core_state_t         core_state;
  logic                armed;
  logic [13:0]         core_addr;
  logic [31:0]         core_wdata;
  logic                core_write;
  logic [31:0]         global_rdata;
  logic                global_write;
  logic                carry_wait;
  logic                select_id;
  logic                select_status;
  logic                select_line;
  logic                select_desc;
  logic                select_timer;
  logic                select_enable_low;
  logic                select_enable_high;
  logic [COUNTERS-1:0] select_counter;
  logic                select_calendar;
  logic                select_context;
  logic                select_none;
  logic [5:0]          calendar_chan;
  logic [COUNTERS-1:0] counter_read;
  logic [31:0]         event_count [COUNTERS];
  logic [15:0]         count_low   [COUNTERS];
  logic [15:0]         count_high  [COUNTERS];
  logic [COUNTERS-1:0] carry;

  // Reset hold. core_active stays low for at least 12 cycles from the first
  // reset edge, so that apb_clk takes a clean sample of even the shortest
  // reset. After a reset of 10 or more cycles, which APB has seen anyway, it
  // rises 2 cycles after the release. The core arms no sooner than 28 cycles
  // after the first reset edge, by which time a request that APB raised on a
  // sample older than the reset is high here.
  localparam logic [4:0] SHORT_HOLD   = 5'd28;
  localparam logic [4:0] LONG_HOLD    = 5'd18;
  localparam logic [4:0] ACTIVE_BELOW = 5'd17;

  logic [8:0] reset_age;
  logic [4:0] hold_count;

  // Shifting ones in, rather than counting, leaves no unknown bits after the
  // first reset at power-on.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      reset_age <= {reset_age[7:0], 1'b1};
    end else begin
      reset_age <= 9'd0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      hold_count <= reset_age[8] ? LONG_HOLD : SHORT_HOLD;
    end else if (hold_count != 5'd0) begin
      hold_count <= hold_count - 5'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      core_active <= 1'b0;
    end else if (hold_count < ACTIVE_BELOW) begin
      core_active <= 1'b1;
    end
  end

  // A request already high when the hold ends was cut by the reset and is
  // answered with an error. Only a low request arms the core.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      armed <= 1'b0;
    end else if (hold_count == 5'd0 && !req_sync) begin
      armed <= 1'b1;
    end
  end

  // The refusal waits for the end of the hold, because APB may still be
  // taking an acknowledge sent before the reset, up to three apb_clk edges
  // after it began, and the response fields must not move under it.
  logic refuse;

  assign refuse = req_sync && !armed && hold_count == 5'd0;

  always_ff @(posedge core_clk) begin
    if (core_state == CORE_IDLE && req_sync) begin
      core_addr  <= held_addr;
      core_wdata <= held_wdata;
      core_write <= held_write;
    end
  end

  // CORE_DECODE gives the address decode and the calendar read a cycle of
  // their own, so CORE_EXECUTE works from registered selects.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      core_state <= CORE_IDLE;
      core_busy  <= 1'b0;
      core_ack   <= 1'b0;
      ctx_req    <= 1'b0;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          if (req_sync && armed) begin
            core_state <= CORE_DECODE;
            core_busy  <= 1'b1;
          end else if (refuse) begin
            core_state <= CORE_DONE;
            core_busy  <= 1'b1;
            core_ack   <= 1'b1;
          end
        end

        CORE_DECODE: begin
          core_state <= CORE_EXECUTE;
        end

        CORE_EXECUTE: begin
          if (select_context) begin
            core_state <= CORE_CONTEXT;
            ctx_req    <= 1'b1;
          end else if (!carry_wait) begin
            core_state <= CORE_DONE;
            core_ack   <= 1'b1;
          end
        end

        CORE_CONTEXT: begin
          if (ctx_ack) begin
            core_state <= CORE_DONE;
            core_ack   <= 1'b1;
            ctx_req    <= 1'b0;
          end
        end

        default: begin
          if (!req_sync) begin
            core_state <= CORE_IDLE;
            core_busy  <= 1'b0;
            core_ack   <= 1'b0;
          end
        end
      endcase
    end
  end

  // Response fields have no reset. They stay stable while ack is high and are
  // rewritten before every rising ack. CORE_EXECUTE loads them in every cycle,
  // so the last load before CORE_DONE is the one that counts and the enable
  // needs neither the counter carry nor the context select.
  always_ff @(posedge core_clk) begin
    if (core_state == CORE_IDLE && refuse) begin
      resp_error <= 1'b1;
      resp_data  <= 32'd0;
    end else if (core_state == CORE_EXECUTE) begin
      resp_error <= select_none;
      resp_data  <= global_rdata;
    end else if (core_state == CORE_CONTEXT && ctx_ack) begin
      resp_error <= 1'b0;
      resp_data  <= ctx_rdata;
    end
  end

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  logic                hit_calendar;
  logic                hit_context;
  logic                hit_global;
  logic [COUNTERS-1:0] hit_counter;

  assign hit_calendar = core_addr[13:6] == 8'h01;
  assign hit_context  = core_addr[13:9] == 5'b00010;

  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      hit_counter[i] = core_addr == ADDR_COUNTER_FIRST + 14'(i);
    end
  end

  assign hit_global = core_addr == ADDR_ID
                    || core_addr == ADDR_STATUS
                    || core_addr == ADDR_LINE_THRESHOLD
                    || core_addr == ADDR_DESC_THRESHOLD
                    || core_addr == ADDR_TIMER
                    || core_addr == ADDR_ENABLE_LOW
                    || core_addr == ADDR_ENABLE_HIGH
                    || |hit_counter;

  // The selects follow core_addr one cycle late. core_addr is loaded only in
  // CORE_IDLE, so they are settled by CORE_EXECUTE.
  always_ff @(posedge core_clk) begin
    select_id          <= core_addr == ADDR_ID;
    select_status      <= core_addr == ADDR_STATUS;
    select_line        <= core_addr == ADDR_LINE_THRESHOLD;
    select_desc        <= core_addr == ADDR_DESC_THRESHOLD;
    select_timer       <= core_addr == ADDR_TIMER;
    select_enable_low  <= core_addr == ADDR_ENABLE_LOW;
    select_enable_high <= core_addr == ADDR_ENABLE_HIGH;
    select_counter     <= hit_counter;
    select_calendar    <= hit_calendar;
    select_context     <= hit_context;
    select_none        <= !(hit_global || hit_calendar);
    calendar_chan      <= cal_rd_chan;
  end

  // read data
  always_comb begin
    global_rdata = {32{select_id}}          & IDENTITY
                 | {32{select_status}}      & {30'd0, ilkn_active, ready}
                 | {32{select_line}}        & {29'd0, line_threshold}
                 | {32{select_desc}}        & {28'd0, desc_threshold}
                 | {32{select_timer}}       & {16'd0, coalesce_timer}
                 | {32{select_enable_low}}  & chan_enable[31:0]
                 | {32{select_enable_high}} & chan_enable[63:32]
                 | {32{select_calendar}}    & {26'd0, calendar_chan};
    carry_wait   = 1'b0;

    for (int i = 0; i < COUNTERS; i++) begin
      global_rdata = global_rdata | {32{select_counter[i]}} & event_count[i];
      carry_wait   = carry_wait | select_counter[i] & carry[i];
    end
  end

  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      counter_read[i] = core_state == CORE_EXECUTE && !core_write && select_counter[i] && !carry[i];
    end
  end

  assign global_write = core_state == CORE_EXECUTE && core_write;

  // --------------------------------------------------------------------------
  // Global registers
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      line_threshold <= 3'd4;
      desc_threshold <= 4'd4;
      coalesce_timer <= 16'd256;
      chan_enable    <= 64'd0;
    end else if (global_write) begin
      if (select_line) begin
        line_threshold <= core_wdata[2:0] == 3'd0 ? 3'd1 : core_wdata[2:0];
      end

      // Larger values are taken as 4. A fetch needs four free slots, so a
      // channel that holds an open packet could never reach 5 and would stay
      // XOFF in mid-packet.
      if (select_desc) begin
        desc_threshold <= core_wdata[3:0] > 4'd4 ? 4'd4 : core_wdata[3:0];
      end

      if (select_timer) begin
        coalesce_timer <= core_wdata[15:0];
      end

      if (select_enable_low) begin
        chan_enable[31:0] <= core_wdata;
      end

      if (select_enable_high) begin
        chan_enable[63:32] <= core_wdata;
      end
    end
  end

  // calendar access
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      cal_wr_valid <= 1'b0;
    end else begin
      cal_wr_valid <= global_write && select_calendar;
    end
  end

  assign cal_wr_slot = core_addr[5:0];
  assign cal_wr_chan = core_wdata[5:0];
  assign cal_rd_slot = core_addr[5:0];

  // ring context access
  assign ctx_write = core_write;
  assign ctx_chan  = core_addr[8:3];
  assign ctx_reg   = core_addr[2:0];
  assign ctx_wdata = core_wdata;

  // --------------------------------------------------------------------------
  // Event counters
  // --------------------------------------------------------------------------

  logic [1:0] event_add [COUNTERS];

  // Events are registered on entry, away from their sources' logic.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      for (int i = 0; i < COUNTERS; i++) begin
        event_add[i] <= 2'd0;
      end
    end else begin
      event_add[0] <= {1'b0, drop_nodesc};
      event_add[1] <= {1'b0, drop_noline};
      event_add[2] <= {1'b0, drop_reset};
      event_add[3] <= {1'b0, drop_protocol};
      event_add[4] <= {axi_berror & axi_rerror, axi_berror ^ axi_rerror};
    end
  end

  // Each counter is two 16-bit halves. A carry out of the low half reaches
  // the high half one cycle later, which keeps the carry chain short. A read
  // waits in CORE_EXECUTE while its counter has a carry in flight.
  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      event_count[i] = {count_high[i], count_low[i]};
    end
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      logic [15:0] below_zero;
      logic [15:1] below_one;
      logic [15:0] low_sum;
      logic        low_wrap;
      logic        full;

      for (int b = 0; b < 16; b++) begin
        below_zero[b] = &(count_low[i] | (16'hFFFF << b));
      end
      for (int b = 1; b < 16; b++) begin
        below_one[b] = &(count_low[i] | (16'hFFFF << b) | 16'd1);
      end

      low_sum  = count_low[i];
      low_wrap = 1'b0;
      if (event_add[i] == 2'd1) begin
        low_sum  = count_low[i] ^ below_zero;
        low_wrap = &count_low[i];
      end else if (event_add[i] == 2'd2) begin
        low_sum  = count_low[i] ^ {below_one, 1'b0};
        low_wrap = &count_low[i][15:1];
      end

      full = &count_high[i] & !carry[i];

      if (core_reset) begin
        count_low[i]  <= 16'd0;
        count_high[i] <= 16'd0;
        carry[i]      <= 1'b0;
      end else if (counter_read[i]) begin
        count_low[i]  <= {14'd0, event_add[i]};
        count_high[i] <= 16'd0;
        carry[i]      <= 1'b0;
      end else if (full && low_wrap) begin
        count_low[i]  <= 16'hFFFF;
      end else begin
        count_low[i]  <= low_sum;
        count_high[i] <= count_high[i] + {15'd0, carry[i]};
        carry[i]      <= low_wrap;
      end
    end
  end

endmodule
