// DAC FIFO crossing testbench
`timescale 1ns/1ps

module utx_dac_fifo_tb;

  localparam real CORE_PERIOD = 7.512;
  localparam real DAC_PERIOD = 9.765625;
  localparam int TICK_CYCLES = 13;
  localparam int SAMPLE_PHASES = 10;
  localparam int SEGMENT_SAMPLES = 40000;

  logic        clk;
  logic        dac_clk;
  logic        write_rst_n;
  logic        read_rst_n;
  logic        write;
  logic [11:0] write_data;
  logic        overflow;
  logic        underflow;
  logic [11:0] dac_data;

  real dac_period;
  int error_count;
  int phase;
  logic [11:0] next_value;
  bit started;
  logic [11:0] expected;
  longint checked;
  int flag_errors;

  utx_dac_fifo dut (
    .clk         (clk),
    .write_rst_n (write_rst_n),
    .write       (write),
    .write_data  (write_data),
    .overflow    (overflow),
    .underflow   (underflow),
    .dac_clk     (dac_clk),
    .read_rst_n  (read_rst_n),
    .dac_data    (dac_data)
  );

  function automatic logic [11:0] following(input logic [11:0] value);
    return value == 12'hfff ? 12'd1 : value + 12'd1;
  endfunction

  task automatic fail(input string message);
    error_count++;
    if (error_count <= 20) begin
      $display("[%10.3f us] ERROR %s", $realtime / 1000.0, message);
    end
  endtask

  // Drive the clocks, the DAC period set by each segment
  initial begin
    clk = 1'b0;
    forever #(CORE_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    real next_edge;
    dac_clk = 1'b0;
    next_edge = 1.3;
    forever begin
      #(next_edge - $realtime);
      dac_clk = ~dac_clk;
      next_edge += dac_period / 2.0;
    end
  end

  // Write one word on ten cycles of every thirteen, as the sample path does
  always @(negedge clk) begin
    if (!write_rst_n) begin
      phase = 0;
      write = 1'b0;
      write_data = '0;
      next_value = 12'd1;
    end else begin
      write = phase < SAMPLE_PHASES;
      if (write) begin
        write_data = next_value;
        next_value = following(next_value);
      end
      phase = (phase + 1) % TICK_CYCLES;
    end
  end

  // Expect the written sequence, without a gap or a repeat, from the first non-zero word on
  always @(negedge dac_clk) begin
    if (!read_rst_n) begin
      started = 1'b0;
    end else if (!started) begin
      if (dac_data !== 12'd0) begin
        started = 1'b1;
        if (dac_data !== 12'd1) begin
          fail($sformatf("first word read is %0d, expected 1", dac_data));
        end
        expected = following(dac_data);
        checked++;
      end
    end else begin
      if (dac_data !== expected) begin
        fail($sformatf("word %0d read as %0d, expected %0d", checked, dac_data, expected));
      end
      expected = following(dac_data);
      checked++;
    end
  end

  // Flag overflow and underflow, which steady rates never cause
  always @(negedge clk) begin
    if (write_rst_n && (overflow !== 1'b0 || underflow !== 1'b0)) begin
      flag_errors++;
      if (flag_errors <= 5) begin
        fail($sformatf("overflow %b, underflow %b", overflow, underflow));
      end
    end
  end

  // Reset both sides together, then stream a segment with the DAC clock off by ppm
  task automatic run_segment(input real ppm);
    realtime start;
    start = $realtime;
    dac_period = DAC_PERIOD * (1.0 + ppm * 1.0e-6);
    write_rst_n = 1'b0;
    read_rst_n = 1'b0;
    #(10 * DAC_PERIOD);
    @(negedge clk);
    write_rst_n = 1'b1;
    read_rst_n = 1'b1;
    checked = 0;
    while (checked < SEGMENT_SAMPLES) begin
      @(negedge dac_clk);
      if ($realtime - start > 2.0 * SEGMENT_SAMPLES * DAC_PERIOD) begin
        fail("time-out: the read side never streamed a whole segment");
        return;
      end
    end
    $display("[%10.3f us] DAC clock off by %0.0f ppm: %0d words read, %0d errors so far", $realtime / 1000.0, ppm, checked,
             error_count);
  endtask

  initial begin
    int violations;
    longint random_captures;

    error_count = 0;
    flag_errors = 0;
    checked = 0;
    write_rst_n = 1'b0;
    read_rst_n = 1'b0;
    dac_period = DAC_PERIOD;

    run_segment(80.0);
    run_segment(-80.0);
    run_segment(0.0);

    violations = dut.u_write_gray_sync.violations + dut.u_read_gray_sync.violations +
                 dut.u_underflow_sync.violations;
    random_captures = dut.u_write_gray_sync.metastable_captures + dut.u_read_gray_sync.metastable_captures +
                      dut.u_underflow_sync.metastable_captures;
    $display("[%10.3f us] %0d synchronizer captures resolved at random, %0d multi-bit steps", $realtime / 1000.0,
             random_captures, violations);
    if (random_captures == 0) begin
      fail("no capture fell inside the settling window, so the crossing was not exercised");
    end
    if (error_count == 0 && violations == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors, %0d multi-bit steps", error_count, violations);
    end
  end

endmodule
