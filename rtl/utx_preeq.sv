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
  localparam int LINE = TAPS + 1;
  localparam int START_DELAY = 23;
  localparam int OUTPUT_DELAY = 68;
  localparam int SWAP_TICKS = 2;
  localparam logic signed [15:0] UNITY = 16'sh4000;

  // Chip capture
  // At a moved S-CDMA frame boundary two chips can come one tick apart. The
  // second one's multiply-accumulate then starts late, right after the first,
  // and the ones after it catch up by two cycles a chip. Every output still
  // leaves OUTPUT_DELAY cycles after its chip.
  logic [OUTPUT_DELAY-2:0] chip_age;
  logic [6:0]         chip_settings [2];
  logic               settings_write;
  logic               settings_read;
  logic               head_bank;
  logic               head_eq;
  logic [4:0]         head_tap;
  logic               start_waiting;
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
  logic [31:0]        host_data;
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
  logic [6:1]         stage_valid;
  logic [6:1]         stage_first;
  logic [6:1]         stage_last;
  logic [2:1]         stage_main;
  logic [2:1]         stage_eq;
  logic               acc_done;

  // Chip delay line, written in turn
  logic signed [10:0] line_i [LINE];
  logic signed [10:0] line_q [LINE];
  logic [4:0]         flush_count;
  logic               line_enable;
  logic [4:0]         line_write;
  logic [4:0]         line_oldest;
  logic [4:0]         run_oldest;
  logic [4:0]         line_read;
  logic signed [10:0] line_word_i;
  logic signed [10:0] line_word_q;

  // MAC datapath
  logic [31:0]        read_word;
  logic signed [15:0] coef_real;
  logic signed [15:0] coef_imag;
  logic signed [15:0] chosen_real;
  logic signed [15:0] chosen_imag;
  logic signed [15:0] op_coef_real;
  logic signed [16:0] op_coef_diff;
  logic signed [16:0] op_coef_sum;
  logic signed [10:0] op_x_i;
  logic signed [10:0] op_x_q;
  logic signed [11:0] op_x_sum;
  logic signed [21:0] common_high;
  logic signed [22:0] common_low;
  logic signed [21:0] real_high;
  logic signed [23:0] real_low;
  logic signed [21:0] imag_high;
  logic signed [23:0] imag_low;
  logic signed [28:0] term_real;
  logic signed [28:0] term_imag;
  logic signed [31:0] acc_real;
  logic signed [31:0] acc_imag;
  logic signed [17:0] scaled_real;
  logic signed [17:0] scaled_imag;
  logic signed [11:0] result_i;
  logic signed [11:0] result_q;

  // Count the cycles since each chip
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chip_age <= '0;
    end else begin
      chip_age <= {chip_age[OUTPUT_DELAY-3:0], x_valid};
    end
  end

  // Queue the settings that apply to each chip
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settings_write <= 1'b0;
      settings_read <= 1'b0;
      for (int n = 0; n < 2; n++) begin
        chip_settings[n] <= '0;
      end
    end else begin
      if (x_valid) begin
        chip_settings[settings_write] <= {active_bank, eq_enable, main_tap};
        settings_write <= !settings_write;
      end
      if (start) begin
        settings_read <= !settings_read;
      end
    end
  end

  assign {head_bank, head_eq, head_tap} = chip_settings[settings_read];

  // Start the MAC a fixed delay after the chip, or once the one before ends
  // A host request waiting at the end of a MAC takes the next cycle first.
  assign mac_free = !read_active || (read_step == 5'(TAPS - 1) && !host_pending);
  assign start = (chip_age[START_DELAY-2] || start_waiting) && mac_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_waiting <= 1'b0;
    end else begin
      start_waiting <= (chip_age[START_DELAY-2] || start_waiting) && !mac_free;
    end
  end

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
      host_data <= '0;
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
        host_data <= coef_wdata;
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
      ram_wdata <= '0;
    end else if (mac_uses_ram) begin
      ram_en <= 1'b1;
      ram_wr <= 1'b0;
      ram_addr <= {(start ? head_bank : run_bank), 5'(TAPS - 1) - step_next};
    end else if (host_grant) begin
      ram_en <= 1'b1;
      ram_wr <= host_write;
      ram_addr <= {host_word[5] ^ active_bank, host_word[4:0]};
      ram_wdata <= {32'd0, host_data};
    end else begin
      ram_en <= 1'b0;
      ram_wr <= 1'b0;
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
      stage_valid <= {stage_valid[5:1], read_active};
      stage_first <= {stage_first[5:1], read_active && read_step == 5'd0};
      stage_last <= {stage_last[5:1], read_active && read_step == 5'(TAPS - 1)};
      stage_main <= {stage_main[1], read_active && 5'(TAPS - 1) - read_step == run_tap};
      stage_eq <= {stage_eq[1], run_eq};
      acc_done <= stage_valid[6] && stage_last[6];
    end
  end

  // Write each chip over the oldest entry of the line
  // The line is cleared after reset by writing zero to every entry, which
  // saves a reset on each of them. It holds one entry more than the taps, so
  // that a chip can arrive before the MAC of the chip ahead of it has read
  // the oldest entry.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_count <= 5'(LINE);
    end else if (flush_count != '0) begin
      flush_count <= flush_count - 5'd1;
    end
  end

  assign line_enable = x_valid || flush_count != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_write <= '0;
    end else if (line_enable) begin
      line_write <= (line_write == 5'(LINE - 1)) ? '0 : line_write + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (line_enable) begin
      line_i[line_write] <= (flush_count != '0) ? 11'sd0 : x_i;
      line_q[line_write] <= (flush_count != '0) ? 11'sd0 : x_q;
    end
  end

  // Read the line from the oldest entry of each MAC on
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_oldest <= 5'(LINE - TAPS + 1);
      run_oldest <= '0;
    end else if (start) begin
      line_oldest <= (line_oldest == 5'(LINE - 1)) ? '0 : line_oldest + 5'd1;
      run_oldest <= line_oldest;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[1] && stage_first[1]) begin
      line_read <= run_oldest;
    end else if (stage_valid[2]) begin
      line_read <= (line_read == 5'(LINE - 1)) ? '0 : line_read + 5'd1;
    end
  end

  // Register the selected entry, because the read select fans out to every entry
  always_ff @(posedge clk) begin
    line_word_i <= line_i[line_read];
    line_word_q <= line_q[line_read];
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

  always_ff @(posedge clk) begin
    chosen_real <= coef_real;
    chosen_imag <= coef_imag;
  end

  // Form the operands of the three-multiply complex product
  always_ff @(posedge clk) begin
    op_coef_real <= chosen_real;
    op_coef_diff <= 17'(chosen_imag) - 17'(chosen_real);
    op_coef_sum <= 17'(chosen_real) + 17'(chosen_imag);
    op_x_i <= line_word_i;
    op_x_q <= line_word_q;
    op_x_sum <= 12'(line_word_i) + 12'(line_word_q);
  end

  // Multiply by the upper and lower six bits of each chip operand
  // Each product is split in two so that no register stage holds a full
  // multiplier; the halves meet again in the adder of the next stage.
  always_ff @(posedge clk) begin
    common_high <= op_coef_real * signed'(op_x_sum[11:6]);
    common_low <= op_coef_real * signed'({1'b0, op_x_sum[5:0]});
    real_high <= op_coef_sum * signed'(op_x_q[10:6]);
    real_low <= op_coef_sum * signed'({1'b0, op_x_q[5:0]});
    imag_high <= op_coef_diff * signed'(op_x_i[10:6]);
    imag_low <= op_coef_diff * signed'({1'b0, op_x_i[5:0]});
  end

  // Combine into the real and imaginary terms
  always_ff @(posedge clk) begin
    term_real <= (29'(common_high) <<< 6) + 29'(common_low) - (29'(real_high) <<< 6) - 29'(real_low);
    term_imag <= (29'(common_high) <<< 6) + 29'(common_low) + (29'(imag_high) <<< 6) + 29'(imag_low);
  end

  // Accumulate with the rounding constant
  always_ff @(posedge clk) begin
    if (stage_valid[6] && stage_first[6]) begin
      acc_real <= 32'(term_real) + 32'sd8192;
      acc_imag <= 32'(term_imag) + 32'sd8192;
    end else if (stage_valid[6]) begin
      acc_real <= acc_real + 32'(term_real);
      acc_imag <= acc_imag + 32'(term_imag);
    end
  end

  // Scale and saturate the result, and hand it on at its fixed time
  assign scaled_real = acc_real[31:14];
  assign scaled_imag = acc_imag[31:14];

  always_ff @(posedge clk) begin
    if (acc_done) begin
      result_i <= saturate(scaled_real);
      result_q <= saturate(scaled_imag);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      y_valid <= 1'b0;
      y_i <= '0;
      y_q <= '0;
    end else begin
      y_valid <= chip_age[OUTPUT_DELAY-2];
      if (chip_age[OUTPUT_DELAY-2]) begin
        y_i <= result_i;
        y_q <= result_q;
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
