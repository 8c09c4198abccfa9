// Channel pre-equalizer

module utx_preeq (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               tb_tick,
  input  logic               burst_start,
  input  logic               chan_idle,
  input  logic               eq_enable,
  input  logic [4:0]         main_tap,

  input  logic               x_valid,
  input  logic signed [10:0] x_i,
  input  logic signed [10:0] x_q,

  input  logic               coef_wr,
  input  logic               coef_rd,
  input  logic [5:0]         coef_addr,
  input  logic [31:0]        coef_wdata,
  output logic               coef_ack,
  output logic [31:0]        coef_rdata,
  input  logic               commit,
  output logic               commit_pending,
  output logic               active_bank,
  output logic               refused,

  output logic               ram_en,
  output logic               ram_wr,
  output logic [5:0]         ram_addr,
  output logic [63:0]        ram_wdata,
  // Bits 63:32 of every word are written as zero and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]        ram_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic               y_valid,
  output logic signed [11:0] y_i,
  output logic signed [11:0] y_q
);

  localparam int TAPS = 24;
  localparam int DUE_DELAY = 22;
  localparam int OUTPUT_DELAY = 68;
  localparam int SWAP_TICKS = 2;
  localparam logic signed [15:0] UNITY = 16'sh4000;

  // Chip capture
  // At a moved S-CDMA frame boundary two chips can come one tick apart. The
  // second one's multiply-accumulate then starts late, right after the first,
  // and the ones after it catch up by one cycle a chip. Every output still
  // leaves OUTPUT_DELAY cycles after its chip.
  logic signed [10:0] chip_i [2];
  logic signed [10:0] chip_q [2];
  logic [6:0]         chip_settings [2];
  logic               chip_write;
  logic               settings_read;
  logic               chip_read;
  logic               head_bank;
  logic               head_eq;
  logic [4:0]         head_tap;
  logic [4:0]         due_count [2];
  logic               due_next;
  logic               due;
  logic               start_waiting;
  logic [3:0]         late_count;
  logic [5:0]         output_count [2];
  logic               output_next;
  logic               output_due;
  logic               mac_free;
  logic               start;

  // Coefficient banks
  logic               swap_armed;
  logic [1:0]         swap_count;
  logic               swap_now;

  // Host request
  logic               host_pending;
  logic               host_write;
  logic [5:0]         host_word;  // bit 5 set for the shadow set
  logic               host_quick;
  logic               host_quick_read;
  logic               host_grant;
  logic [2:0]         host_read_stage;
  logic [4:0]         request_tap;
  logic               request_valid_tap;
  logic               request_shadow;

  // MAC sequence
  logic               run_bank;
  logic               run_eq;
  logic [4:0]         run_tap;
  logic               read_active;
  logic [4:0]         read_step;
  logic               mac_next;
  logic [4:0]         step_next;
  logic               mac_uses_ram;

  // MAC pipeline flags, indexed by cycles after the read
  logic [4:1]         stage_valid;
  logic [4:1]         stage_first;
  logic [4:1]         stage_last;
  logic [2:1]         stage_main;
  logic [2:1]         stage_eq;
  logic               acc_done;

  // Chip delay line, entry 0 newest
  logic signed [10:0] line_i [TAPS];
  logic signed [10:0] line_q [TAPS];
  logic [4:0]         flush_count;
  logic               insert;
  logic               rotate;

  // MAC datapath
  logic [31:0]        read_word;
  logic signed [15:0] coef_real;
  logic signed [15:0] coef_imag;
  logic signed [15:0] op_coef_real;
  logic signed [16:0] op_coef_diff;
  logic signed [16:0] op_coef_sum;
  logic signed [11:0] op_x_sum;
  logic signed [21:0] common_high;
  logic signed [21:0] common_low;
  logic signed [21:0] real_high;
  logic signed [22:0] real_low;
  logic signed [21:0] imag_high;
  logic signed [22:0] imag_low;
  logic signed [31:0] acc_real;
  logic signed [31:0] acc_imag;
  logic signed [17:0] scaled_real;
  logic signed [17:0] scaled_imag;

  // Queue each chip with the settings that apply to it
  // The settings leave the queue when the chip's MAC starts, the chip when it
  // enters the line.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chip_write <= 1'b0;
      settings_read <= 1'b0;
      chip_read <= 1'b0;
    end else begin
      if (x_valid) begin
        chip_write <= !chip_write;
      end
      if (start) begin
        settings_read <= !settings_read;
      end
      if (insert && flush_count == '0) begin
        chip_read <= !chip_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int n = 0; n < 2; n++) begin
        chip_settings[n] <= '0;
      end
    end else if (x_valid) begin
      chip_settings[chip_write] <= {active_bank, eq_enable, main_tap};
    end
  end

  always_ff @(posedge clk) begin
    if (x_valid) begin
      chip_i[chip_write] <= x_i;
      chip_q[chip_write] <= x_q;
    end
  end

  assign {head_bank, head_eq, head_tap} = chip_settings[settings_read];

  // Time each chip's MAC start
  // Chips come at least a tick apart, so two counts cover every chip before
  // its start is due.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      due_next <= 1'b0;
      for (int n = 0; n < 2; n++) begin
        due_count[n] <= '0;
      end
    end else begin
      for (int n = 0; n < 2; n++) begin
        if (x_valid && due_next == 1'(n)) begin
          due_count[n] <= 5'(DUE_DELAY);
        end else if (due_count[n] != '0) begin
          due_count[n] <= due_count[n] - 5'd1;
        end
      end
      if (x_valid) begin
        due_next <= !due_next;
      end
    end
  end

  assign due = due_count[0] == 5'd1 || due_count[1] == 5'd1;

  // Start the MAC a fixed delay after the chip, or once the one before ends
  // Every MAC leaves a free cycle after its last read, which a waiting host
  // request takes.
  assign mac_free = !read_active;
  assign start = (due || start_waiting) && mac_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_waiting <= 1'b0;
      late_count <= '0;
    end else begin
      start_waiting <= (due || start_waiting) && !mac_free;
      if (start) begin
        late_count <= '0;
      end else if (due || start_waiting) begin
        late_count <= late_count + 4'd1;
      end
    end
  end

  // Time each output from its MAC start, less the cycles that the start waited
  // Starts are at least 25 cycles apart, so two counts cover every output.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_next <= 1'b0;
      for (int n = 0; n < 2; n++) begin
        output_count[n] <= '0;
      end
    end else begin
      for (int n = 0; n < 2; n++) begin
        if (start && output_next == 1'(n)) begin
          output_count[n] <= 6'(OUTPUT_DELAY - DUE_DELAY - 1) - 6'(late_count);
        end else if (output_count[n] != '0) begin
          output_count[n] <= output_count[n] - 6'd1;
        end
      end
      if (start) begin
        output_next <= !output_next;
      end
    end
  end

  assign output_due = output_count[0] == 6'd1 || output_count[1] == 6'd1;

  // Latch the settings of the run
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_bank <= 1'b0;
      run_eq <= 1'b0;
      run_tap <= '0;
    end else if (start) begin
      run_bank <= head_bank;
      run_eq <= head_eq;
      run_tap <= head_tap;
    end
  end

  // Step through the taps, oldest chip first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_step <= '0;
    end else if (start) begin
      read_active <= 1'b1;
      read_step <= '0;
    end else if (read_active) begin
      read_active <= (read_step != 5'(TAPS - 1));
      read_step <= read_step + 5'd1;
    end
  end

  assign mac_next = start || (read_active && read_step != 5'(TAPS - 1));
  assign step_next = start ? 5'd0 : read_step + 5'd1;
  assign mac_uses_ram = mac_next && (start ? head_eq : run_eq);

  // Commit the shadow set
  // A commit at a burst start waits two ticks, so that chips of the old grid
  // still in flight keep the old set and chip 0 of the burst gets the new one.
  assign swap_now = swap_armed && tb_tick && !burst_start && swap_count == 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_bank <= 1'b0;
      commit_pending <= 1'b0;
      swap_armed <= 1'b0;
      swap_count <= '0;
    end else begin
      if (commit && !commit_pending && chan_idle) begin
        active_bank <= !active_bank;
      end else if (commit && !commit_pending) begin
        commit_pending <= 1'b1;
      end

      if (burst_start && (commit_pending || (commit && !chan_idle))) begin
        swap_armed <= 1'b1;
        swap_count <= 2'(SWAP_TICKS);
      end else if (swap_now) begin
        swap_armed <= 1'b0;
        active_bank <= !active_bank;
        commit_pending <= 1'b0;
      end else if (swap_armed && tb_tick) begin
        swap_count <= swap_count - 2'd1;
      end
    end
  end

  // Decode a host request
  assign request_tap = coef_addr[4:0];
  assign request_valid_tap = (request_tap < 5'(TAPS));
  assign request_shadow = !coef_addr[5];

  // Hold a request until the RAM is free
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_pending <= 1'b0;
      host_write <= 1'b0;
      host_word <= '0;
      host_quick <= 1'b0;
      host_quick_read <= 1'b0;
      refused <= 1'b0;
    end else begin
      host_quick <= 1'b0;
      host_quick_read <= 1'b0;
      refused <= 1'b0;
      if (coef_wr && request_valid_tap && request_shadow && commit_pending) begin
        host_quick <= 1'b1;
        refused <= 1'b1;
      end else if (coef_wr && request_valid_tap && request_shadow) begin
        host_pending <= 1'b1;
        host_write <= 1'b1;
        host_word <= {1'b1, request_tap};
      end else if (coef_rd && request_valid_tap) begin
        host_pending <= 1'b1;
        host_write <= 1'b0;
        host_word <= {request_shadow, request_tap};
      end else if (coef_wr || coef_rd) begin
        host_quick <= 1'b1;
        host_quick_read <= coef_rd;
      end else if (host_grant) begin
        host_pending <= 1'b0;
      end
    end
  end

  assign host_grant = host_pending && !mac_uses_ram;

  // Drive the RAM port from registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_en <= 1'b0;
      ram_wr <= 1'b0;
      ram_addr <= '0;
    end else if (mac_uses_ram) begin
      ram_en <= 1'b1;
      ram_wr <= 1'b0;
      ram_addr <= {(start ? head_bank : run_bank), 5'(TAPS - 1) - step_next};
    end else if (host_grant) begin
      ram_en <= 1'b1;
      ram_wr <= host_write;
      ram_addr <= {host_word[5] ^ active_bank, host_word[4:0]};
    end else begin
      ram_en <= 1'b0;
      ram_wr <= 1'b0;
    end
  end

  // Hold the write data at the RAM's pins from the request on
  // Only host writes use it, and no request comes before the last is answered.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_wdata <= '0;
    end else if (coef_wr && request_valid_tap && request_shadow && !commit_pending) begin
      ram_wdata <= {32'd0, coef_wdata};
    end
  end

  // Register the RAM output with no logic ahead of it
  always_ff @(posedge clk) begin
    read_word <= ram_rdata[31:0];
  end

  // Answer the host
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_read_stage <= '0;
      coef_ack <= 1'b0;
      coef_rdata <= '0;
    end else begin
      host_read_stage <= {host_read_stage[1:0], host_grant && !host_write};
      coef_ack <= host_quick || (host_grant && host_write) || host_read_stage[2];
      if (host_read_stage[2]) begin
        coef_rdata <= read_word;
      end else if (host_quick_read) begin
        coef_rdata <= '0;
      end
    end
  end

  // Track each MAC step through the pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_first <= '0;
      stage_last <= '0;
      stage_main <= '0;
      stage_eq <= '0;
      acc_done <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[3:1], read_active};
      stage_first <= {stage_first[3:1], read_active && read_step == 5'd0};
      stage_last <= {stage_last[3:1], read_active && read_step == 5'(TAPS - 1)};
      stage_main <= {stage_main[1], read_active && 5'(TAPS - 1) - read_step == run_tap};
      stage_eq <= {stage_eq[1], run_eq};
      acc_done <= stage_valid[4] && stage_last[4];
    end
  end

  // Insert each chip into the line before its MAC, and rotate the line once per MAC step
  // The line is cleared after reset by inserting zero into every entry, which
  // saves a reset on each of them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_count <= 5'(TAPS);
    end else if (flush_count != '0) begin
      flush_count <= flush_count - 5'd1;
    end
  end

  assign insert = (stage_valid[2] && stage_first[2]) || flush_count != '0;
  assign rotate = stage_valid[3];

  always_ff @(posedge clk) begin
    if (insert || rotate) begin
      if (flush_count != '0) begin
        line_i[0] <= 11'sd0;
        line_q[0] <= 11'sd0;
      end else if (insert) begin
        line_i[0] <= chip_i[chip_read];
        line_q[0] <= chip_q[chip_read];
      end else begin
        line_i[0] <= line_i[TAPS - 1];
        line_q[0] <= line_q[TAPS - 1];
      end
      for (int t = 1; t < TAPS; t++) begin
        line_i[t] <= line_i[t - 1];
        line_q[t] <= line_q[t - 1];
      end
    end
  end

  // Select the coefficient, forcing the main tap when the equalizer is off
  always_comb begin
    if (stage_eq[2]) begin
      coef_real = read_word[15:0];
      coef_imag = read_word[31:16];
    end else begin
      coef_real = stage_main[2] ? UNITY : 16'sd0;
      coef_imag = 16'sd0;
    end
  end

  // Form the operands of the three-multiply complex product
  // The chip operands are the line's last entry, and the sum of the entry
  // that moves into it next.
  always_ff @(posedge clk) begin
    op_coef_real <= coef_real;
    op_coef_diff <= 17'(coef_imag) - 17'(coef_real);
    op_coef_sum <= 17'(coef_real) + 17'(coef_imag);
    op_x_sum <= 12'(line_i[TAPS - 2]) + 12'(line_q[TAPS - 2]);
  end

  // Multiply by the upper and lower six bits of each chip operand
  // Each product is split in two so that no register stage holds a full
  // multiplier; the halves meet again in the accumulator's adder.
  always_ff @(posedge clk) begin
    common_high <= op_coef_real * signed'(op_x_sum[11:6]);
    common_low <= op_coef_real * signed'({1'b0, op_x_sum[5:0]});
    real_high <= op_coef_sum * signed'(line_q[TAPS - 1][10:6]);
    real_low <= op_coef_sum * signed'({1'b0, line_q[TAPS - 1][5:0]});
    imag_high <= op_coef_diff * signed'(line_i[TAPS - 1][10:6]);
    imag_low <= op_coef_diff * signed'({1'b0, line_i[TAPS - 1][5:0]});
  end

  // Combine the halves into the real and imaginary terms, and accumulate them with the rounding constant
  always_ff @(posedge clk) begin
    if (stage_valid[4]) begin
      acc_real <= (stage_first[4] ? 32'sd8192 : acc_real) + (32'(common_high) <<< 6) + 32'(common_low)
                  - (32'(real_high) <<< 6) - 32'(real_low);
      acc_imag <= (stage_first[4] ? 32'sd8192 : acc_imag) + (32'(common_high) <<< 6) + 32'(common_low)
                  + (32'(imag_high) <<< 6) + 32'(imag_low);
    end
  end

  // Scale and saturate the result, and hand it on at its fixed time
  // The result stays on y_i and y_q until the next MAC ends, after the
  // symbol line has taken it.
  assign scaled_real = acc_real[31:14];
  assign scaled_imag = acc_imag[31:14];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      y_valid <= 1'b0;
      y_i <= '0;
      y_q <= '0;
    end else begin
      y_valid <= output_due;
      if (acc_done) begin
        y_i <= saturate(scaled_real);
        y_q <= saturate(scaled_imag);
      end
    end
  end

  function automatic logic signed [11:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd2047) begin
      return 12'sd2047;
    end else if (value < -18'sd2048) begin
      return -12'sd2048;
    end
    return value[11:0];
  endfunction

endmodule
