// Shaping interpolator

module utx_rrc_interp
  import utx_rrc_pkg::RRC_TABLE;
  import utx_rrc_pkg::RRC_SEGMENT_WIDTH;
  import utx_rrc_pkg::RRC_SUM_WIDTH;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               tb_tick,
  input  logic               anchor_due,
  input  logic [2:0]         anchor_rate,
  input  logic [4:0]         anchor_frac,
  input  logic               y_valid,
  input  logic signed [11:0] y_i,
  input  logic signed [11:0] y_q,
  output logic               u_valid,
  output logic signed [13:0] u_i,
  output logic signed [13:0] u_q
);

  localparam int SPAN = utx_pkg::RRC_SPAN;
  localparam int SEGMENTS = SPAN / 2;
  localparam int DEPTH = SPAN + 1;
  localparam int SUM_WIDTH = RRC_SUM_WIDTH;
  localparam int PUSH_DELAY = 8;
  localparam int LAST_PHASE = utx_pkg::TICK_CYCLES - 1;

  typedef logic signed [15:0] segment_t [256];

  // Tick phase and sample position
  logic [3:0]                  phase;
  logic                        step;
  logic [2:0]                  rate;
  logic [6:0]                  tap_phase;
  logic [7:0]                  phase_sum;
  logic [1:0]                  newer_count;  // line entries newer than tap 0
  logic                        newer;

  // Symbol line, entry 0 newest
  logic [4:0]                  push_count;
  logic                        push;
  logic [3:0]                  flush_count;
  logic signed [11:0]          line_i [DEPTH];
  logic signed [11:0]          line_q [DEPTH];

  // Output pipeline
  logic                        window;
  logic [1:0]                  window_step;
  logic [7:0]                  address;
  logic [4:1]                  stage_valid;
  logic [1:0]                  stage_step [4:1];
  logic signed [SUM_WIDTH-1:0] products_high [SEGMENTS];
  logic signed [SUM_WIDTH-1:0] products_low [SEGMENTS];
  logic signed [SUM_WIDTH-1:0] sum;
  logic signed [SUM_WIDTH-1:0] acc_i;
  logic signed [SUM_WIDTH-1:0] acc_q;
  logic                        finish;

  // Count the tick phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (tb_tick) begin
      phase <= 4'd1;
    end else if (phase == 4'(LAST_PHASE)) begin
      phase <= '0;
    end else begin
      phase <= phase + 4'd1;
    end
  end

  // Advance by one output sample twice a tick
  assign step = tb_tick || (phase == 4'd5);
  assign phase_sum = {1'b0, tap_phase} + (8'd32 >> rate);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rate <= '0;
      tap_phase <= '0;
      newer_count <= '0;
    end else if (tb_tick && anchor_due) begin
      rate <= anchor_rate;
      tap_phase <= 7'({anchor_frac, 1'b0} >> anchor_rate);
      newer_count <= 2'd1;
    end else if (step) begin
      tap_phase <= phase_sum[6:0];
      if (phase_sum[7] && newer_count != 2'd0) begin
        newer_count <= newer_count - 2'd1;
      end
    end else if (push && newer_count != 2'd2) begin
      newer_count <= newer_count + 2'd1;
    end
  end

  assign newer = (newer_count != 2'd0);

  // Push each symbol a fixed delay after the pre-equalizer output
  // The output comes 68 cycles after its chip and enters the line 77 cycles
  // after it. Then at most one entry is newer than tap 0 while the taps are
  // read, although two can be between a push and the next step.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_count <= '0;
    end else if (y_valid) begin
      push_count <= 5'(PUSH_DELAY);
    end else if (push_count != '0) begin
      push_count <= push_count - 5'd1;
    end
  end

  assign push = (push_count == 5'd1);

  // Shift the symbol line, clearing it after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_count <= 4'(DEPTH);
    end else if (flush_count != '0) begin
      flush_count <= flush_count - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (push || flush_count != '0) begin
      line_i[0] <= (flush_count != '0) ? 12'sd0 : y_i;
      line_q[0] <= (flush_count != '0) ? 12'sd0 : y_q;
      for (int n = 1; n < DEPTH; n++) begin
        line_i[n] <= line_i[n - 1];
        line_q[n] <= line_q[n - 1];
      end
    end
  end

  // Open a four-cycle window per output: I and Q of tap m, then of its mirror
  assign window = (phase >= 4'd1 && phase <= 4'd4) || (phase >= 4'd6 && phase <= 4'd9);
  assign window_step = (phase <= 4'd4) ? 2'(phase - 4'd1) : 2'(phase - 4'd6);

  always_ff @(posedge clk) begin
    if (window_step[1]) begin
      address <= 8'd128 - {1'b0, tap_phase};
    end else begin
      address <= {1'b0, tap_phase};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[3:1], window};
    end
  end

  always_ff @(posedge clk) begin
    stage_step[1] <= window_step;
    for (int s = 2; s <= 4; s++) begin
      stage_step[s] <= stage_step[s - 1];
    end
  end

  // Look up, select and multiply for each tap pair
  // Tap m reads h[128 m + p] and its mirror tap RRC_SPAN - 1 - m reads the
  // same entries backwards, h[128 m + 128 - p], because h is symmetric.
  // Each product is kept as two halves, by the upper and lower six bits of
  // the symbol, so that no stage holds a full multiplier.
  for (genvar m = 0; m < SEGMENTS; m++) begin : g_tap
    localparam int WIDTH = RRC_SEGMENT_WIDTH[m];
    localparam segment_t SEGMENT = fold(m);
    logic signed [WIDTH-1:0]     coef;
    logic signed [11:0]          operand;
    logic signed [WIDTH+5:0]     product_high;
    logic signed [WIDTH+6:0]     product_low;
    logic signed [11:0]          direct_i;
    logic signed [11:0]          direct_q;
    logic signed [11:0]          mirror_i;
    logic signed [11:0]          mirror_q;

    assign direct_i = newer ? line_i[m + 1] : line_i[m];
    assign direct_q = newer ? line_q[m + 1] : line_q[m];
    assign mirror_i = newer ? line_i[SPAN - m] : line_i[SPAN - 1 - m];
    assign mirror_q = newer ? line_q[SPAN - m] : line_q[SPAN - 1 - m];

    always_ff @(posedge clk) begin
      coef <= WIDTH'(SEGMENT[address]);
      case (stage_step[1])
        2'd0: operand <= direct_i;
        2'd1: operand <= direct_q;
        2'd2: operand <= mirror_i;
        default: operand <= mirror_q;
      endcase
    end

    always_ff @(posedge clk) begin
      product_high <= coef * signed'(operand[11:6]);
      product_low <= coef * signed'({1'b0, operand[5:0]});
    end

    assign products_high[m] = SUM_WIDTH'(product_high);
    assign products_low[m] = SUM_WIDTH'(product_low);
  end

  // Add the tap products
  always_ff @(posedge clk) begin
    logic signed [SUM_WIDTH-1:0] total;
    total = '0;
    for (int m = 0; m < SEGMENTS; m++) begin
      total = total + (products_high[m] <<< 6) + products_low[m];
    end
    sum <= total;
  end

  // Accumulate I and Q over the two halves, with the rounding constant
  always_ff @(posedge clk) begin
    if (stage_valid[4]) begin
      case (stage_step[4])
        2'd0: acc_i <= sum + SUM_WIDTH'(4096);
        2'd1: acc_q <= sum + SUM_WIDTH'(4096);
        2'd2: acc_i <= acc_i + sum;
        default: acc_q <= acc_q + sum;
      endcase
    end
  end

  // Scale and saturate the output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish <= 1'b0;
      u_valid <= 1'b0;
      u_i <= '0;
      u_q <= '0;
    end else begin
      finish <= stage_valid[4] && stage_step[4] == 2'd3;
      u_valid <= finish;
      if (finish) begin
        u_i <= saturate(acc_i >>> 13);
        u_q <= saturate(acc_q >>> 13);
      end
    end
  end

  function automatic segment_t fold(input int m);
    segment_t entries;
    for (int n = 0; n < 256; n++) begin
      entries[n] = (n <= 128) ? RRC_TABLE[128 * m + n] : 16'sd0;
    end
    return entries;
  endfunction

  function automatic logic signed [13:0] saturate(input logic signed [SUM_WIDTH-1:0] value);
    if (value > SUM_WIDTH'(8191)) begin
      return 14'sd8191;
    end else if (value < -SUM_WIDTH'(8192)) begin
      return -14'sd8192;
    end
    return value[13:0];
  endfunction

endmodule
