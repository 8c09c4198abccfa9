// Clocks and resets

module utx_clocks (
  input  logic clk,
  input  logic dac_clk,
  input  logic rst_n,
  input  logic dac_rst_n,
  input  logic test_mode,
  output logic core_rst_n,
  output logic fifo_write_rst_n,
  output logic fifo_read_rst_n,
  output logic axil_clk,
  output logic axil_phase,
  output logic axil_phase_core
);

  logic gate_enable;
  logic dac_side_rst_n;
  logic core_rst_seen_dac_n;
  logic dac_rst_core_n;
  logic dac_rst_seen_core_n;

  // Synchronize each reset into each clock domain
  utx_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  utx_reset_sync u_dac_reset (
    .clk       (dac_clk),
    .rst_in_n  (dac_rst_n),
    .test_mode (test_mode),
    .rst_out_n (dac_side_rst_n)
  );

  utx_reset_sync u_core_reset_in_dac (
    .clk       (dac_clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_seen_dac_n)
  );

  // dac_rst_n reaches the FIFO's write side through a two-flop synchronizer without reset, so that it
  // asserts there on a core clock edge as well as releasing on one. The overflow and underflow pulses
  // that it clears are then sampled by IRQ_STATUS, whose reset is rst_n alone, on a timed path.
  utx_sync2 u_dac_reset_in_core (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (dac_rst_n),
    .data_out (dac_rst_core_n)
  );

  assign dac_rst_seen_core_n = test_mode ? dac_rst_n : dac_rst_core_n;

  // Hold each FIFO side while either reset is seen in its domain
  assign fifo_write_rst_n = core_rst_n & dac_rst_seen_core_n;
  assign fifo_read_rst_n = dac_side_rst_n & core_rst_seen_dac_n;

  // Toggle the gate enable every core cycle. The same register drives the phase pin, so the master's gate and ours share edges.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      gate_enable <= 1'b0;
    end else begin
      gate_enable <= ~gate_enable;
    end
  end

  assign axil_phase = gate_enable;
  assign axil_phase_core = gate_enable;

  // Gate every other core pulse
  utx_clock_gate u_axil_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gated_clk   (axil_clk)
  );

endmodule
