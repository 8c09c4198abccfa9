// S-CDMA spreader and TDMA bypass
module utx_spreader (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [2:0]  frame_size,
  input  logic        spread_burst,
  input  logic        chip_go,
  input  logic [6:0]  chip_index,
  input  logic [4:0]  interval_index,
  input  logic [15:0] interval_number,

  output logic        spread_read,
  output logic [7:0]  spread_address,
  input  logic [63:0] spread_word,

  input  logic        tdma_valid,
  input  logic [7:0]  tdma_symbol,

  output logic        x_valid,
  output logic [10:0] x_i,
  output logic [10:0] x_q
);

  // Cycles from the last accumulation, or from the TDMA symbol, to the
  // output register, chosen so that x lands 39 cycles after the anchor.
  localparam logic [3:0] CHIP_WAIT = 4'd9;
  localparam logic [3:0] SYMBOL_WAIT = 4'd11;

  // A chip that starts one tick after the one before waits this many cycles
  // for the earlier chip's last reads.
  localparam logic [3:0] HELD_CYCLES = 4'(16 - utx_pkg::TICK_CYCLES);

  function automatic logic [133:0] base_sequence();
    logic [133:0] sequence_bits;
    sequence_bits = '0;
    sequence_bits[0] = 1'b1;
    for (int n = 7; n < 127; n++) begin
      sequence_bits[n] = sequence_bits[n - 1] ^ sequence_bits[n - 7];
    end
    for (int n = 127; n < 134; n++) begin
      sequence_bits[n] = sequence_bits[n - 127];
    end
    return sequence_bits;
  endfunction

  localparam logic [133:0] BASE = base_sequence();

  function automatic logic [6:0] advance_eight(logic [6:0] state);
    logic [14:0] chips;
    chips[6:0] = state;
    for (int t = 0; t < 8; t++) begin
      chips[t + 7] = chips[t + 6] ^ chips[t];
    end
    return chips[14:8];
  endfunction

  logic        sequencing;
  logic [3:0]  read_count;
  logic        reading_on;
  logic        chip_held;
  logic        chip_begin;
  logic        chip_late;
  logic        arrive_reads_on;
  logic        reads_on;
  logic        held_reads_on;
  logic [3:0]  interval_low;
  logic [3:0]  held_interval_low;
  logic        last_chip;
  logic        held_last_chip;

  logic [8:0]  fold_first;
  logic [8:0]  fold_second;
  logic [7:0]  fold_third;
  logic [6:0]  code_offset;
  logic [6:0]  code_start;
  logic [6:0]  code_state;
  logic [6:0]  code_current;

  logic [6:0]  chip_latched;
  logic [4:0]  lane_valid;
  logic [4:0]  lane_first;
  logic [4:0]  lane_last;
  logic [4:0]  lane_late;
  logic [2:0]  lane_final;
  logic [2:0]  lane_data;
  logic [7:0]  chip_signs;

  logic signed [4:0]  pair_i [4];
  logic signed [4:0]  pair_q [4];
  logic signed [6:0]  group_i;
  logic signed [6:0]  group_q;
  logic signed [10:0] sum_i;
  logic signed [10:0] sum_q;
  logic [3:0]         wait_count;
  logic               sum_done;

  // Start sixteen reads for each chip
  // At a frame boundary moved by an odd number of ticks, a chip period can
  // start one tick after the one before, while that chip still has reads to
  // make. The new chip is then held until those reads are done.
  assign reading_on = sequencing && read_count != 4'd15;
  assign chip_begin = (chip_go || chip_held) && !reading_on;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequencing <= 1'b0;
      read_count <= '0;
      chip_held <= 1'b0;
      chip_late <= 1'b0;
    end else begin
      if (chip_begin) begin
        sequencing <= 1'b1;
        read_count <= '0;
        chip_late <= !chip_go;
      end else if (sequencing) begin
        read_count <= read_count + 4'd1;
        if (read_count == 4'd15) begin
          sequencing <= 1'b0;
        end
      end
      chip_held <= (chip_go || chip_held) && reading_on;
    end
  end

  // Read only frames that hold a burst, and only inside the frame
  assign arrive_reads_on = spread_burst && interval_index < (5'd1 << frame_size);

  always_ff @(posedge clk) begin
    if (chip_go) begin
      held_reads_on <= arrive_reads_on;
      held_interval_low <= interval_index[3:0];
      held_last_chip <= chip_index == 7'd127;
      chip_latched <= chip_index;
    end
  end

  always_ff @(posedge clk) begin
    if (chip_begin) begin
      reads_on <= chip_go ? arrive_reads_on : held_reads_on;
      interval_low <= chip_go ? interval_index[3:0] : held_interval_low;
      last_chip <= chip_go ? chip_index == 7'd127 : held_last_chip;
    end
  end

  assign spread_read = sequencing && reads_on;
  assign spread_address = {interval_low, read_count};

  // Find the code state of the chip, index (n + j - 1) mod 127
  always_ff @(posedge clk) begin
    if (chip_go) begin
      fold_first <= 9'(interval_number[6:0]) + 9'(interval_number[13:7]) + 9'(interval_number[15:14]);
    end
    fold_second <= fold_first + 9'(chip_latched) + 9'd126;
    code_offset <= (fold_third >= 8'd127) ? 7'(fold_third - 8'd127) : fold_third[6:0];
    code_start <= BASE[8'(code_offset) +: 7];
  end

  assign fold_third = 8'(fold_second[6:0]) + 8'(fold_second[8:7]);

  // Line the control up with the read words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= {lane_valid[3:0], sequencing};
    end
  end

  always_ff @(posedge clk) begin
    lane_first <= {lane_first[3:0], sequencing && read_count == 4'd0};
    lane_last <= {lane_last[3:0], sequencing && read_count == 4'd15};
    lane_late <= {lane_late[3:0], sequencing && read_count == 4'd15 && chip_late};
    lane_final <= {lane_final[1:0], sequencing && last_chip};
    lane_data <= {lane_data[1:0], sequencing && reads_on};
  end

  // Step the code window eight chips a read
  assign code_current = lane_first[2] ? code_start : code_state;

  always_ff @(posedge clk) begin
    if (lane_valid[2]) begin
      code_state <= advance_eight(code_current);
    end
  end

  // Code 0 and chip 127 of every code are +1
  always_comb begin
    chip_signs[6:0] = code_current;
    chip_signs[7] = code_current[6] ^ code_current[0];
    if (lane_first[2]) begin
      chip_signs[0] = 1'b0;
    end
    if (lane_final[2]) begin
      chip_signs = '0;
    end
  end

  // Add the eight lanes in pairs
  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    logic signed [4:0] term_i [2];
    logic signed [4:0] term_q [2];

    for (genvar side = 0; side < 2; side++) begin : g_side
      localparam int LANE = 2 * pair + side;
      logic signed [4:0] symbol_i;
      logic signed [4:0] symbol_q;

      assign symbol_i = lane_data[2] ? 5'(signed'(spread_word[8 * LANE + 4 +: 4])) : 5'sd0;
      assign symbol_q = lane_data[2] ? 5'(signed'(spread_word[8 * LANE +: 4])) : 5'sd0;
      assign term_i[side] = chip_signs[LANE] ? -symbol_i : symbol_i;
      assign term_q[side] = chip_signs[LANE] ? -symbol_q : symbol_q;
    end

    always_ff @(posedge clk) begin
      pair_i[pair] <= term_i[0] + term_i[1];
      pair_q[pair] <= term_q[0] + term_q[1];
    end
  end

  // Add the pairs
  always_ff @(posedge clk) begin
    group_i <= 7'(pair_i[0]) + 7'(pair_i[1]) + 7'(pair_i[2]) + 7'(pair_i[3]);
    group_q <= 7'(pair_q[0]) + 7'(pair_q[1]) + 7'(pair_q[2]) + 7'(pair_q[3]);
  end

  // Accumulate the chip, or take the TDMA symbol times 64
  always_ff @(posedge clk) begin
    if (tdma_valid) begin
      sum_i <= {tdma_symbol[7], tdma_symbol[7:4], 6'd0};
      sum_q <= {tdma_symbol[3], tdma_symbol[3:0], 6'd0};
    end else if (lane_valid[4]) begin
      if (lane_first[4]) begin
        sum_i <= 11'(group_i);
        sum_q <= 11'(group_q);
      end else begin
        sum_i <= sum_i + 11'(group_i);
        sum_q <= sum_q + 11'(group_q);
      end
    end
  end

  // Hand the value on at its fixed time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= '0;
      x_valid <= 1'b0;
      sum_done <= 1'b0;
    end else begin
      if (tdma_valid) begin
        wait_count <= SYMBOL_WAIT;
      end else if (lane_valid[4] && lane_last[4]) begin
        wait_count <= lane_late[4] ? CHIP_WAIT - HELD_CYCLES : CHIP_WAIT;
      end else if (wait_count != '0) begin
        wait_count <= wait_count - 4'd1;
      end
      x_valid <= wait_count == 4'd1;
      sum_done <= tdma_valid || (lane_valid[4] && lane_last[4]);
    end
  end

  // Keep the value from the cycle it is complete, because a held chip
  // starts its sum before the chip ahead of it is handed on.
  always_ff @(posedge clk) begin
    if (sum_done) begin
      x_i <= sum_i;
      x_q <= sum_q;
    end
  end

endmodule
