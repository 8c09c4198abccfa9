// Timebase and burst scheduler

module utx_scheduler
  import utx_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic [3:0][11:0]  ch_cfg,
  input  logic [3:0][31:0]  timing_offset,
  input  logic              ts_load,
  input  logic [31:0]       ts_load_value,
  output logic [31:0]       timestamp,
  output logic              tick_out,
  output logic              sample_out,
  output logic [3:0]        sync_tick,
  output logic [3:0][15:0]  sync_index,
  output logic [3:0]        queue_read,
  input  logic [3:0][8:0]   queue_count,
  input  logic [3:0][31:0]  queue_data,
  output logic [3:0][31:0]  bi_data,
  output logic [3:0]        bi_first,
  output logic [3:0]        bi_last,
  output logic [3:0]        bi_valid,
  input  logic [3:0]        bi_ready,
  output logic [3:0]        late_event,
  output logic [3:0][15:0]  late_count,
  output logic              offset_write_open
);

  // Channel c enters the shared judgement pipeline on phase c, and all four results are in by this phase
  localparam logic [3:0] JUDGE_PHASE = 4'd8;
  localparam logic [3:0] LAST_PHASE = 4'(TICK_CYCLES - 1);
  localparam int LEAD_SYMBOLS = RRC_SPAN / 2 + 1;

  typedef enum logic [1:0] {
    HEAD,
    WAIT,
    SEND,
    DRAIN
  } burst_state_t;

  typedef enum logic [1:0] {
    TAG_START,
    TAG_HEADER,
    TAG_PAYLOAD,
    TAG_DISCARD
  } read_tag_t;

  logic [3:0]  phase;
  logic        tick_end;
  logic        load_pending;
  logic [31:0] load_value;
  logic        judge_phase;

  // Per channel values that the shared pipeline reads
  logic [3:0][31:0] start_word;
  logic [3:0][26:0] grid_ticks_used;
  logic [3:0]       release_now;

  // Results of the shared pipeline
  logic [3:0]       aligned;
  logic [3:0]       below;
  logic [3:0]       grid_below;
  logic [3:0]       negative;
  logic [3:0]       grid_tick;
  logic [3:0][15:0] grid_index;

  // Count phases and ticks
  assign tick_end = phase == LAST_PHASE;
  assign judge_phase = phase == JUDGE_PHASE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      timestamp <= '0;
      load_pending <= 1'b0;
    end else begin
      phase <= tick_end ? 4'd0 : phase + 4'd1;
      if (tick_end) begin
        if (ts_load) begin
          timestamp <= ts_load_value;
        end else if (load_pending) begin
          timestamp <= load_value;
        end else begin
          timestamp <= timestamp + 32'd1;
        end
      end
      load_pending <= !tick_end && (ts_load || load_pending);
    end
  end

  // Hold a timestamp write for the next tick
  always_ff @(posedge clk) begin
    if (ts_load) begin
      load_value <= ts_load_value;
    end
  end

  // Open TIMING_OFFSET writes in phases 9 and 10
  // Judgement c reads the integer part in phase c and the fraction in phase 8. A write taken at the
  // end of phase 9 or 10 is first read in phase 10 or 11, so every judgement sees one whole offset.
  // The window is registered because the register block lies far from the phase counter.
  always_ff @(posedge clk) begin
    offset_write_open <= phase == 4'd8 || phase == 4'd9;
  end

  // Issue the strobes aligned with the judgement. The ten sample phases wrap past the tick end.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_out <= 1'b0;
      sample_out <= 1'b0;
    end else begin
      tick_out <= judge_phase;
      sample_out <= phase >= JUDGE_PHASE || phase < JUDGE_PHASE + 4'd10 - 4'(TICK_CYCLES);
    end
  end

  // Judgement pipeline, shared by the channels in turn
  logic        slot_valid;
  logic [1:0]  slot;
  logic [11:0] slot_cfg;

  logic [1:0]  select_channel;
  logic        select_mode;
  logic [2:0]  select_rate;
  logic [13:0] select_lead;
  logic [4:0]  select_exponent;
  logic [26:0] slot_ticks;
  logic [26:0] select_ticks;
  logic [26:0] select_grid_ticks;

  logic [1:0]  offset_channel;
  logic        offset_mode;
  logic [2:0]  offset_rate;
  logic [4:0]  offset_exponent;
  logic [31:0] offset_total;
  logic [31:0] offset_grid_base;
  logic [31:0] offset_grid_total;
  logic [31:0] offset_start;

  logic [1:0]  place_channel;
  logic        place_mode;
  logic [2:0]  place_rate;
  logic [4:0]  place_exponent;
  logic [31:0] place_release_offset;
  logic [31:0] place_grid_time;
  logic [31:0] place_grid_release_offset;
  logic        place_aligned;

  logic [1:0]  compare_channel;
  logic        compare_mode;
  logic [4:0]  compare_exponent;
  logic [31:0] compare_difference;
  logic [31:0] compare_grid_difference;
  logic        compare_aligned;
  logic        compare_grid_tick;
  logic [15:0] compare_grid_index;

  logic [3:0]  compare_valid;
  logic [31:0] offset_frame;
  logic [31:0] offset_window;
  logic [31:0] place_frame_mask;
  logic [31:0] compare_window;

  assign slot_valid = phase < 4'd4;
  assign slot = phase[1:0];
  assign slot_cfg = ch_cfg[slot];

  // Select the channel's values, its lead in ticks from release to the DAC and its frame exponent
  always_ff @(posedge clk) begin
    select_channel <= slot;
    select_mode <= slot_cfg[0];
    select_rate <= slot_cfg[3:1];
    select_lead <= 14'(LEAD_FIXED) + (14'(LEAD_SYMBOLS + 32'(slot_cfg[11:7])) << ({1'b0, slot_cfg[3:1]} + 4'd1));
    select_exponent <= 5'(slot_cfg[6:4]) + 5'(slot_cfg[3:1]) + 5'd8;
    select_ticks <= slot_ticks;
    select_grid_ticks <= grid_ticks_used[slot];
  end

  assign slot_ticks = 27'(timing_offset[slot] >> 5);

  // Add the offsets, one frame more for S-CDMA
  assign offset_frame = select_mode ? 32'd1 << select_exponent : 32'd0;

  always_ff @(posedge clk) begin
    offset_channel <= select_channel;
    offset_mode <= select_mode;
    offset_rate <= select_rate;
    offset_exponent <= select_exponent;
    offset_total <= {5'd0, select_ticks} + 32'(select_lead) + offset_frame;
    offset_grid_base <= {5'd0, select_grid_ticks} + 32'(select_lead);
    offset_grid_total <= {5'd0, select_grid_ticks} + 32'(select_lead) + offset_frame;
    offset_start <= start_word[select_channel];
  end

  // Place the release time and the frame grid against the timestamp
  assign offset_window = offset_mode ? (32'd1 << offset_exponent) - 32'd1 : 32'd0;

  always_ff @(posedge clk) begin
    place_channel <= offset_channel;
    place_mode <= offset_mode;
    place_rate <= offset_rate;
    place_exponent <= offset_exponent;
    place_release_offset <= offset_total - offset_start;
    place_grid_time <= timestamp + offset_grid_base;
    place_grid_release_offset <= offset_grid_total - offset_start;
    place_aligned <= (offset_start & offset_window) == 32'd0;
  end

  assign place_frame_mask = (32'd1 << place_exponent) - 32'd1;

  always_ff @(posedge clk) begin
    compare_channel <= place_channel;
    compare_mode <= place_mode;
    compare_exponent <= place_exponent;
    compare_difference <= timestamp + place_release_offset;
    compare_grid_difference <= timestamp + place_grid_release_offset;
    compare_aligned <= place_aligned;
    compare_grid_tick <= (place_grid_time & place_frame_mask) == 32'd0;
    compare_grid_index <= 16'(place_grid_time >> (5'(place_rate) + 5'd8));
  end

  // Keep each channel's result until its judgement
  assign compare_window = compare_mode ? (32'd1 << compare_exponent) - 32'd1 : 32'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid <= '0;
    end else begin
      compare_valid <= {compare_valid[2:0], slot_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (compare_valid[3]) begin
      aligned[compare_channel] <= compare_aligned;
      below[compare_channel] <= (compare_difference & ~compare_window) == 32'd0;
      grid_below[compare_channel] <= (compare_grid_difference & ~compare_window) == 32'd0;
      negative[compare_channel] <= compare_difference[31];
      grid_tick[compare_channel] <= compare_grid_tick;
      grid_index[compare_channel] <= compare_grid_index;
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_channel

    logic        mode;
    logic        grid_follow;
    logic        armed;
    logic        judge;
    logic        drop_now;

    burst_state_t state;
    logic [1:0]  header_reads;
    logic [26:0] header_word;
    logic [10:0] length;
    logic [4:0]  fraction;

    logic        read_issue;
    read_tag_t   read_tag_next;
    read_tag_t   tag_q;
    read_tag_t   tag_d1;
    read_tag_t   tag_d2;
    logic        read_d1;
    logic        read_d2;
    logic        available;
    logic [1:0]  in_flight;
    logic [2:0]  occupancy;
    logic        room;
    logic [10:0] reads_left;
    logic [10:0] returns_left;
    logic        descriptor_pending;
    logic        descriptor_ready;

    logic        push_descriptor;
    logic        push_payload;
    logic        push;
    logic [31:0] push_data;
    logic        push_first;
    logic        push_last;
    logic        pop;
    logic        skid_valid;
    logic [31:0] skid_data;
    logic        skid_first;
    logic        skid_last;

    assign mode = ch_cfg[c][0];
    assign length = header_word[10:0];

    // Place the frame grid with the integer of the last S-CDMA release's offset, the value whose fraction
    // the channel's frames carry; follow the register only until the first S-CDMA release after reset or
    // after a switch to S-CDMA. At the judgement phase TIMING_OFFSET holds the value that the release read.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        grid_follow <= 1'b1;
      end else if (!mode) begin
        grid_follow <= 1'b1;
      end else if (release_now[c]) begin
        grid_follow <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (grid_follow || (release_now[c] && mode)) begin
        grid_ticks_used[c] <= timing_offset[c][31:5];
      end
    end

    // Judge a burst whose header was in when the tick began
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        armed <= 1'b0;
      end else if (tick_end) begin
        armed <= state == WAIT;
      end
    end

    assign judge = judge_phase && state == WAIT && armed;
    // Release an S-CDMA burst only in its fill frame on the grid in use as well, so that moving the grid
    // to the new Oi neither skips the boundary ahead nor brings back one that has passed. A burst that
    // the register's offset alone would release waits, and is dropped once that offset makes it late.
    assign release_now[c] = judge && aligned[c] && below[c] && (!mode || grid_below[c]);
    assign drop_now = judge && !(aligned[c] && below[c]) && (!aligned[c] || !negative[c]);

    // Drive the channel's tick-aligned strobes
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sync_tick[c] <= 1'b0;
        sync_index[c] <= '0;
      end else begin
        sync_tick[c] <= judge_phase && (mode ? grid_tick[c] : release_now[c]);
        if (judge_phase && mode) begin
          sync_index[c] <= grid_index[c];
        end else if (judge_phase) begin
          sync_index[c] <= {11'd0, timing_offset[c][4:0]};
        end
      end
    end

    // Issue queue reads
    assign available = queue_count[c] > {8'd0, queue_read[c]};
    assign in_flight = 2'(queue_read[c] && tag_q == TAG_PAYLOAD) +
                       2'(read_d1 && tag_d1 == TAG_PAYLOAD) +
                       2'(read_d2 && tag_d2 == TAG_PAYLOAD);
    assign occupancy = 3'(bi_valid[c]) + 3'(skid_valid) + 3'(in_flight);
    assign room = occupancy < 3'd2;

    always_comb begin
      read_issue = 1'b0;
      read_tag_next = TAG_PAYLOAD;
      case (state)
        HEAD: begin
          read_issue = header_reads != 2'd2 && available;
          if (header_reads == 2'd0) begin
            read_tag_next = TAG_START;
          end else begin
            read_tag_next = TAG_HEADER;
          end
        end
        SEND: begin
          read_issue = !descriptor_pending && reads_left != 11'd0 && available && room;
          read_tag_next = TAG_PAYLOAD;
        end
        DRAIN: begin
          read_issue = reads_left != 11'd0 && available;
          read_tag_next = TAG_DISCARD;
        end
        default: begin
          read_issue = 1'b0;
        end
      endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_read[c] <= 1'b0;
        read_d1 <= 1'b0;
        read_d2 <= 1'b0;
      end else begin
        queue_read[c] <= read_issue;
        read_d1 <= queue_read[c];
        read_d2 <= read_d1;
      end
    end

    always_ff @(posedge clk) begin
      tag_q <= read_tag_next;
      tag_d1 <= tag_q;
      tag_d2 <= tag_d1;
    end

    // Capture the header words
    always_ff @(posedge clk) begin
      if (read_d2 && tag_d2 == TAG_START) begin
        start_word[c] <= queue_data[c];
      end
      if (read_d2 && tag_d2 == TAG_HEADER) begin
        header_word <= queue_data[c][26:0];
      end
    end

    // Step through header, wait, send and drain
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state <= HEAD;
        header_reads <= '0;
        reads_left <= '0;
        returns_left <= '0;
        descriptor_pending <= 1'b0;
        descriptor_ready <= 1'b0;
      end else begin
        descriptor_ready <= descriptor_pending;
        if (read_issue && state != HEAD) begin
          reads_left <= reads_left - 11'd1;
        end
        if (push_payload) begin
          returns_left <= returns_left - 11'd1;
        end
        case (state)
          HEAD: begin
            if (read_issue) begin
              header_reads <= header_reads + 2'd1;
            end
            if (read_d2 && tag_d2 == TAG_HEADER) begin
              state <= WAIT;
              header_reads <= '0;
            end
          end
          WAIT: begin
            if (release_now[c]) begin
              state <= SEND;
              descriptor_pending <= 1'b1;
              reads_left <= length;
              returns_left <= length;
            end else if (drop_now) begin
              state <= DRAIN;
              reads_left <= length;
            end
          end
          SEND: begin
            if (push_descriptor) begin
              descriptor_pending <= 1'b0;
            end
            if (!descriptor_pending && returns_left == 11'd0) begin
              state <= HEAD;
            end
          end
          default: begin
            if (reads_left == 11'd0) begin
              state <= HEAD;
            end
          end
        endcase
      end
    end

    // Carry the offset fraction with the burst
    always_ff @(posedge clk) begin
      if (release_now[c]) begin
        fraction <= timing_offset[c][4:0];
      end
    end

    // Push the descriptor one cycle after release, then the payload words
    assign push_descriptor = state == SEND && descriptor_pending && descriptor_ready && room;
    assign push_payload = read_d2 && tag_d2 == TAG_PAYLOAD;
    assign push = push_descriptor | push_payload;
    assign push_data = push_descriptor ? {fraction, header_word} : queue_data[c];
    assign push_first = push_descriptor;
    assign push_last = push_descriptor ? length == 11'd0 : returns_left == 11'd1;

    // Hold words for the channel port in the port register and one skid entry
    assign pop = bi_valid[c] && bi_ready[c];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bi_valid[c] <= 1'b0;
        skid_valid <= 1'b0;
      end else if (!bi_valid[c] || pop) begin
        bi_valid[c] <= skid_valid || push;
        skid_valid <= skid_valid && push;
      end else if (push) begin
        skid_valid <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!bi_valid[c] || pop) begin
        if (skid_valid) begin
          bi_data[c] <= skid_data;
          bi_first[c] <= skid_first;
          bi_last[c] <= skid_last;
        end else begin
          bi_data[c] <= push_data;
          bi_first[c] <= push_first;
          bi_last[c] <= push_last;
        end
      end
      if (push && skid_valid != (bi_valid[c] && !pop)) begin
        skid_data <= push_data;
        skid_first <= push_first;
        skid_last <= push_last;
      end
    end

    // Count late drops, saturating
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        late_event[c] <= 1'b0;
        late_count[c] <= '0;
      end else begin
        late_event[c] <= drop_now;
        if (drop_now && late_count[c] != 16'hffff) begin
          late_count[c] <= late_count[c] + 16'd1;
        end
      end
    end

  end

endmodule
