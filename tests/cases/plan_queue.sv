// ============================================================================
// plan_queue.sv: four-entry queue of packed burst plans
// ============================================================================

module plan_queue (
  input  logic        clk,
  input  logic        reset,
  input  logic        burst_valid,
  input  logic [5:0]  burst_chan,
  input  logic [10:0] burst_index,
  input  logic [2:0]  burst_consumed,
  input  logic [5:0]  burst_offset,
  input  logic        burst_open,
  input  logic        plan_pop,
  output logic [5:0]  issue_chan,
  output logic [5:0]  issue_offset,
  output logic [15:0] issue_length
);

  typedef struct packed {
    logic [5:0]  chan;
    logic [5:0]  offset;
    logic [16:0] length;
    logic [1:0]  status;
  } plan_t;

  // Planner stage
  logic        stage_valid;
  plan_t       stage_plan;
  logic [10:0] stage_index;
  logic [10:0] stage_written_step;
  logic        stage_open;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= burst_valid;
    end
    stage_plan.chan    <= burst_chan;
    stage_plan.offset  <= burst_offset;
    stage_plan.length  <= {6'd0, burst_index};
    stage_plan.status  <= burst_consumed[1:0];
    stage_index        <= burst_index;

    // Bits 10 to 3 of the step are copies of its sign, and synthesis keeps a
    // single flop for them. Length bits 9 to 15 of every queue entry depend
    // on the copies, so the rtl check can pair those entries only after it
    // has matched each copy to the kept flop.
    stage_written_step <= 11'(burst_consumed) - 11'(burst_offset != 6'd0);
    stage_open         <= burst_open;
  end

  // Length written so far
  logic [16:0] written_so_far;
  plan_t       plan_out;

  always_comb begin
    written_so_far = {stage_index + stage_written_step, 6'd0 - stage_plan.offset};
    plan_out       = stage_plan;
    if (stage_open) begin
      plan_out.length = written_so_far;
    end
  end

  // Plan queue
  // Synthesis reads the RTL with --no-implicit-memories and names the flops
  // plan_store[N] after the flattened array, which holds entry 3 - N / 31 at
  // bit N % 31, while the RTL names them plan_store[e][b]. No queue flop
  // pairs by name, so the rtl check matches them by behaviour.
  plan_t       plan_store [4];
  logic [1:0]  plan_write;
  logic [1:0]  plan_read;
  plan_t       plan_head;

  assign plan_head = plan_store[plan_read];

  always_ff @(posedge clk) begin
    if (reset) begin
      plan_write <= 2'd0;
      plan_read  <= 2'd0;
    end else begin
      plan_write <= plan_write + 2'(stage_valid);
      plan_read  <= plan_read + 2'(plan_pop);
    end
    if (stage_valid) begin
      plan_store[plan_write] <= plan_out;
    end
  end

  // Current plan
  plan_t current;

  always_ff @(posedge clk) begin
    if (plan_pop) begin
      current <= plan_head;
    end
  end

  // Issue register
  always_ff @(posedge clk) begin
    issue_chan   <= current.chan;
    issue_offset <= current.offset;
    issue_length <= current.length[15:0];
  end

endmodule
