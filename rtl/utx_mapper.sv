// Burst symbol mapper
module utx_mapper (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         scdma,
  input  logic [2:0]   frame_size,
  input  logic [127:0] profiles,
  input  logic         anchor,
  input  logic         symbol_due,
  input  logic         functional_block,

  input  logic         word_valid,
  input  logic [31:0]  word_data,
  input  logic         word_first,
  input  logic         word_last,
  output logic         word_ready,

  input  logic         clear_done,
  output logic         symbol_write,
  output logic [10:0]  symbol_position,
  output logic [7:0]   symbol_value,

  output logic         tdma_valid,
  output logic [7:0]   tdma_symbol,

  output logic         spread_burst,
  output logic         burst_start,
  output logic [4:0]   anchor_frac,
  output logic         mapper_busy,
  output logic         burst_due,
  output logic         underrun,
  output logic         frame_cut
);

  // Word queue, three deep, so that bi_ready can stay high with one word
  // held while two more may still be on the way through the port registers.
  logic [33:0] queue [3];
  logic [1:0]  queue_count;
  logic        ready_previous;
  logic        push;
  logic        pop;

  logic [31:0] head_data;
  logic        head_first;
  logic        head_last;
  logic        head_valid;
  logic        head_payload;
  logic [5:0]  tail_top;
  logic        tail_payload;

  // Burst state
  logic        active;
  logic        armed;
  logic        late;
  logic        words_done;
  logic [15:0] bits_left;
  logic [10:0] preamble_left;
  logic        in_preamble;
  logic        bits_short;
  logic        bits_zero;
  logic [4:0]  used;
  logic [4:0]  used_next;
  logic        near_end;
  logic [2:0]  room;
  logic [2:0]  modulation;
  logic        wide_preamble;
  logic [11:0] position;
  logic [11:0] position_next;
  logic        frame_full;
  logic        symbol_ready;
  logic [7:0]  symbol_level;
  logic        fill_burst;
  logic [4:0]  fill_frac;
  logic [4:0]  frac_hold;

  logic [3:0]  profile_format;
  logic [10:0] profile_preamble;
  logic [2:0]  symbol_bits;
  logic [2:0]  take_bits;
  logic        crossing;
  logic        exhausts;
  logic        bits_ready;
  logic [37:0] window_source;
  logic [5:0]  window;
  logic [5:0]  pad_mask;
  logic [5:0]  symbol_field;
  logic [3:0]  level_i;
  logic [3:0]  level_q;
  logic        slot_free;
  logic        take_descriptor;
  logic        make;
  logic        due_miss;
  logic        phantom;
  logic        discard;
  logic        finished;
  logic        swap_cut;
  logic        overflow_cut;

  function automatic logic [3:0] level_one(logic value, logic wide);
    case ({value, wide})
      2'b00:   level_one = 4'sd5;
      2'b01:   level_one = 4'sd7;
      2'b10:   level_one = -4'sd5;
      default: level_one = -4'sd7;
    endcase
  endfunction

  function automatic logic [3:0] level_two(logic [1:0] value);
    case (value)
      2'b00:   level_two = -4'sd6;
      2'b01:   level_two = -4'sd2;
      2'b11:   level_two = 4'sd2;
      default: level_two = 4'sd6;
    endcase
  endfunction

  function automatic logic [3:0] level_three(logic [2:0] value);
    case (value)
      3'b000:  level_three = -4'sd7;
      3'b001:  level_three = -4'sd5;
      3'b011:  level_three = -4'sd3;
      3'b010:  level_three = -4'sd1;
      3'b110:  level_three = 4'sd1;
      3'b111:  level_three = 4'sd3;
      3'b101:  level_three = 4'sd5;
      default: level_three = 4'sd7;
    endcase
  endfunction

  // Look at the head and the next word
  assign head_valid = queue_count != 2'd0;
  assign head_data = queue[0][31:0];
  assign head_last = queue[0][32];
  assign head_first = queue[0][33];
  assign head_payload = head_valid && !head_first;
  assign tail_top = queue[1][31:26];
  assign tail_payload = queue_count[1] && !queue[1][33];

  // Size the next symbol
  always_comb begin
    if (in_preamble) begin
      symbol_bits = 3'd2;
    end else begin
      case (modulation)
        3'd0:    symbol_bits = 3'd2;
        3'd1:    symbol_bits = 3'd3;
        3'd2:    symbol_bits = 3'd4;
        3'd3:    symbol_bits = 3'd5;
        default: symbol_bits = 3'd6;
      endcase
    end
  end

  // Keep the short-count flags in registers, so that the step decision
  // below stays a few gates deep.
  assign bits_zero = bits_short && bits_left[2:0] == 3'd0;
  assign take_bits = (bits_short && bits_left[2:0] < symbol_bits) ? bits_left[2:0] : symbol_bits;
  assign crossing = near_end && take_bits > room;
  assign exhausts = near_end && take_bits >= room;
  assign bits_ready = head_payload && (!crossing || tail_payload);

  // Extract the symbol bits, zero past the end of the burst
  assign window_source = {head_data, tail_top};
  assign window = window_source[6'd37 - 6'(used) -: 6];
  assign pad_mask = 6'b111111 << (3'd6 - take_bits);
  assign symbol_field = window & pad_mask;

  // Map the axis bits to levels
  always_comb begin
    if (in_preamble) begin
      level_i = level_one(symbol_field[5], wide_preamble);
      level_q = level_one(symbol_field[4], wide_preamble);
    end else begin
      case (modulation)
        3'd0: begin
          level_i = level_one(symbol_field[5], 1'b0);
          level_q = level_one(symbol_field[4], 1'b0);
        end
        3'd1: begin
          level_i = level_two(symbol_field[5:4]);
          level_q = level_one(symbol_field[3], 1'b0);
        end
        3'd2: begin
          level_i = level_two(symbol_field[5:4]);
          level_q = level_two(symbol_field[3:2]);
        end
        3'd3: begin
          level_i = level_three(symbol_field[5:3]);
          level_q = level_two(symbol_field[2:1]);
        end
        default: begin
          level_i = level_three(symbol_field[5:3]);
          level_q = level_three(symbol_field[2:0]);
        end
      endcase
    end
  end

  // Decide the step of this cycle
  assign slot_free = scdma ? (clear_done && !anchor && !frame_full && !functional_block) : !symbol_ready;
  assign due_miss = !scdma && symbol_due && ((armed && !late) || (active && !late && !symbol_ready && !bits_zero));
  assign phantom = !scdma && symbol_due && active && (late || due_miss) && !bits_zero;
  assign make = active && !late && !bits_zero && bits_ready && slot_free && !due_miss;
  assign discard = active && !words_done && (late || bits_zero);
  assign take_descriptor = head_valid && head_first && !active && !anchor && !functional_block;
  assign finished = active && bits_zero && words_done && !symbol_ready;
  assign swap_cut = scdma && anchor && active && !bits_zero;
  assign overflow_cut = scdma && active && !bits_zero && frame_full && !anchor;
  assign pop = take_descriptor || (make && exhausts) || (discard && head_payload);
  assign push = word_valid && ready_previous;

  // Queue the burst words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      word_ready <= 1'b0;
      ready_previous <= 1'b0;
    end else begin
      queue_count <= queue_count + 2'(push) - 2'(pop);
      word_ready <= (3'(queue_count) + 3'(push) + 3'(word_ready)) <= 3'd2;
      ready_previous <= word_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      queue[0] <= queue[1];
      queue[1] <= queue[2];
    end
    if (push) begin
      queue[queue_count - 2'(pop)] <= {word_first, word_last, word_data};
    end
  end

  // Read the descriptor fields
  assign profile_format = profiles[16 * head_data[14:12] +: 4];
  assign profile_preamble = profiles[16 * head_data[14:12] + 5 +: 11];

  // Step through the burst
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      armed <= 1'b0;
      late <= 1'b0;
      words_done <= 1'b0;
      bits_left <= '0;
      bits_short <= 1'b1;
      preamble_left <= '0;
      in_preamble <= 1'b0;
      symbol_ready <= 1'b0;
    end else begin
      if (take_descriptor) begin
        active <= 1'b1;
        armed <= 1'b0;
        late <= late || (!scdma && !armed);
        words_done <= head_last;
        bits_left <= {head_data[10:0], 5'd0};
        bits_short <= head_data[10:0] == '0;
        preamble_left <= profile_preamble;
        in_preamble <= profile_preamble != '0;
      end

      if (make || phantom) begin
        bits_left <= bits_left - 16'(take_bits);
        bits_short <= bits_left[15:4] == '0 && bits_left[3:0] < 4'd8 + 4'(take_bits);
        if (in_preamble) begin
          preamble_left <= preamble_left - 11'd1;
          in_preamble <= preamble_left != 11'd1;
        end
      end

      if (make) begin
        if (exhausts) begin
          words_done <= head_last;
        end
        if (!scdma) begin
          symbol_ready <= 1'b1;
        end
      end

      if (discard && head_valid) begin
        if (head_first || head_last) begin
          words_done <= 1'b1;
        end
      end

      if (!scdma && symbol_due) begin
        symbol_ready <= 1'b0;
      end

      if (due_miss) begin
        late <= 1'b1;
      end

      if (swap_cut || overflow_cut) begin
        bits_left <= '0;
        bits_short <= 1'b1;
      end

      if (finished) begin
        active <= 1'b0;
        if (!armed) begin
          late <= 1'b0;
        end
      end

      // Let a new TDMA burst end what is left of the previous one
      if (!scdma && anchor) begin
        armed <= 1'b1;
        late <= 1'b0;
        symbol_ready <= 1'b0;
        if (active) begin
          bits_left <= '0;
          bits_short <= 1'b1;
        end
      end
    end
  end

  // Track the bit position in the head word and in the frame
  assign used_next = used + 5'(take_bits);
  assign position_next = position + 12'd1;

  always_ff @(posedge clk) begin
    if (take_descriptor) begin
      used <= '0;
      near_end <= 1'b0;
      modulation <= profile_format[2:0];
      wide_preamble <= profile_format[3];
      position <= {1'b0, head_data[26:16]};
      frame_full <= (12'(head_data[26:16]) >> (4'd7 + 4'(frame_size))) != '0;
    end else if (make) begin
      used <= used_next;
      near_end <= used_next >= 5'd26;
      room <= 3'(6'd32 - 6'(used_next));
      position <= position_next;
      frame_full <= (position_next >> (4'd7 + 4'(frame_size))) != '0;
    end
  end

  // Hold the TDMA symbol for its deadline
  always_ff @(posedge clk) begin
    if (make && !scdma) begin
      symbol_level <= {level_i, level_q};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tdma_valid <= 1'b0;
    end else begin
      tdma_valid <= !scdma && symbol_due;
    end
  end

  always_ff @(posedge clk) begin
    if (!scdma && symbol_due) begin
      tdma_symbol <= symbol_ready ? symbol_level : 8'd0;
    end
  end

  // Write S-CDMA symbols into the frame buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_write <= 1'b0;
    end else begin
      symbol_write <= make && scdma;
    end
  end

  always_ff @(posedge clk) begin
    if (make && scdma) begin
      symbol_position <= position[10:0];
      symbol_value <= {level_i, level_q};
    end
  end

  // Keep the frame flags and the timing fraction
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_burst <= 1'b0;
      spread_burst <= 1'b0;
      fill_frac <= '0;
      frac_hold <= '0;
    end else if (functional_block) begin
      fill_burst <= 1'b0;
      spread_burst <= 1'b0;
    end else begin
      if (scdma && anchor) begin
        spread_burst <= fill_burst;
        fill_burst <= 1'b0;
        frac_hold <= fill_frac;
      end
      if (take_descriptor) begin
        if (scdma) begin
          fill_burst <= 1'b1;
          fill_frac <= head_data[31:27];
        end else begin
          frac_hold <= head_data[31:27];
        end
      end
    end
  end

  assign burst_start = anchor && (!scdma || fill_burst);
  assign anchor_frac = (scdma && anchor) ? fill_frac : frac_hold;

  // Report the burst state
  assign mapper_busy = active || armed;
  assign burst_due = symbol_due && (scdma ? spread_burst : (armed || (active && (symbol_ready || !bits_zero))));
  assign underrun = due_miss;
  assign frame_cut = swap_cut || overflow_cut;

endmodule
