// Interface checks, bound into the RTL
`timescale 1ns/1ps

// Register block: transfer order, status clears, configuration requests
module utx_regs_checks (
  input logic       clk,
  input logic       axil_clk,
  input logic       rst_n,
  input logic       bus_idle,
  input logic       config_done,
  input logic       aw_held,
  input logic       w_held,
  input logic       ar_held,
  input logic       start_write,
  input logic       start_read,
  input logic [9:0] events,
  input logic [9:0] clears,
  input logic [9:0] flags,
  input logic [3:0] cfg_wr,
  input logic [3:0] cfg_rd,
  input logic [3:0] cfg_ack
);

  bit         reset_seen;
  bit         live;
  logic [9:0] met;
  logic [3:0] outstanding;
  int         notes;

  initial begin
    reset_seen = 1'b0;
    met = '0;
    outstanding = '0;
    notes = 0;
  end

  // Judge nothing before a reset has acted
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      reset_seen <= 1'b1;
    end
  end

  assign live = reset_seen && rst_n === 1'b1;

  // A complete write and a waiting read: the write goes first
  always @(posedge axil_clk) begin
    if (live && bus_idle && !config_done && aw_held && w_held && ar_held) begin
      if (!(start_write && !start_read)) begin
        $error("checks: %m: a read started ahead of a complete write");
      end
      if (notes < 20) begin
        notes++;
        $display("[%10.3f us] checks: %m: write and read wait together, write served first", $realtime / 1000.0);
      end
    end
  end

  // IRQ_STATUS: an event in the cycle of its clear stays set
  always @(posedge clk) begin
    if (live) begin
      if ((met & ~flags) != 10'd0) begin
        $error("checks: %m: IRQ_STATUS bits 0x%04h lost an event that met its clear",
               {met[9:8] & ~flags[9:8], 4'd0, met[7:0] & ~flags[7:0]});
      end
      if ((events & clears) != 10'd0 && notes < 20) begin
        notes++;
        $display("[%10.3f us] checks: %m: IRQ_STATUS bits 0x%04h set and cleared in one cycle, kept set",
                 $realtime / 1000.0, {events[9:8] & clears[9:8], 4'd0, events[7:0] & clears[7:0]});
      end
    end
    met <= live ? events & clears : '0;
  end

  // Configuration bus: one request at a time, answered before the next
  always @(posedge clk) begin
    if (!live) begin
      outstanding <= '0;
    end else begin
      if ((cfg_wr | cfg_rd) != 4'd0) begin
        if (!$onehot(cfg_wr | cfg_rd) || (cfg_wr & cfg_rd) != 4'd0 || outstanding != 4'd0) begin
          $error("checks: %m: configuration request %b/%b with %b outstanding", cfg_wr, cfg_rd, outstanding);
        end
      end
      outstanding <= (outstanding & ~cfg_ack) | cfg_wr | cfg_rd;
    end
  end

endmodule

// Timebase: TIMESTAMP loads at the next tick, and each judgement reads one whole TIMING_OFFSET
module utx_timestamp_checks (
  input logic             clk,
  input logic             rst_n,
  input logic             tick_end,
  input logic             ts_load,
  input logic [31:0]      ts_load_value,
  input logic [31:0]      timestamp,
  input logic [3:0]       phase,
  input logic [3:0][31:0] timing_offset
);

  bit               reset_seen;
  bit               live;
  bit               armed;
  logic             pending;
  logic [31:0]      loaded;
  logic [31:0]      wanted;
  int               notes;
  logic [3:0][31:0] offset_held;
  logic [3:0][31:0] offset_last;
  logic [3:0]       offset_watch;
  int               offset_notes;
  string            path;

  initial begin
    path = $sformatf("%m");
    reset_seen = 1'b0;
    armed = 1'b0;
    pending = 1'b0;
    notes = 0;
    offset_watch = '0;
    offset_notes = 0;
  end

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      reset_seen <= 1'b1;
    end
  end

  assign live = reset_seen && rst_n === 1'b1;

  // Follow the count and the loads
  always @(posedge clk) begin
    if (!live) begin
      armed <= 1'b0;
      pending <= 1'b0;
    end else begin
      if (armed && timestamp !== wanted) begin
        $error("checks: %m: TIMESTAMP is %0d, expected %0d", timestamp, wanted);
      end
      armed <= 1'b1;
      if (tick_end) begin
        wanted <= ts_load ? ts_load_value : pending ? loaded : timestamp + 32'd1;
        pending <= 1'b0;
        if (ts_load && notes < 20) begin
          notes++;
          $display("[%10.3f us] checks: %m: TIMESTAMP write met the tick, loaded at once", $realtime / 1000.0);
        end
      end else begin
        wanted <= timestamp;
        if (ts_load) begin
          pending <= 1'b1;
        end
      end
      if (ts_load) begin
        loaded <= ts_load_value;
        if (pending && notes < 20) begin
          notes++;
          $display("[%10.3f us] checks: %m: second TIMESTAMP write within one tick, the later one wins",
                   $realtime / 1000.0);
        end
      end
    end
  end

  // TIMING_OFFSET: one value from the grid copy's read to the fraction's
  // Judgement c takes the grid copy from the value of phase c - 1 (phase 12 of the tick before for channel 0),
  // the integer part in phase c and the fraction in phase 8, so the offset must not change between them.
  always @(posedge clk) begin
    if (!live) begin
      offset_watch <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (phase == 4'((c + 12) % 13)) begin
          offset_held[c] <= timing_offset[c];
          offset_watch[c] <= 1'b1;
        end else if (offset_watch[c]) begin
          if (timing_offset[c] !== offset_held[c]) begin
            $error("checks: %s: TIMING_OFFSET[%0d] is 0x%08h in phase %0d, 0x%08h when judgement %0d began to read it",
                   path, c, timing_offset[c], phase, offset_held[c], c);
          end
          if (phase == 4'd8 || timing_offset[c] !== offset_held[c]) begin
            offset_watch[c] <= 1'b0;
          end
        end
        if (timing_offset[c] !== offset_last[c] && offset_notes < 20) begin
          offset_notes++;
          $display("[%10.3f us] checks: %s: TIMING_OFFSET[%0d] changed to 0x%08h, first seen in phase %0d",
                   $realtime / 1000.0, path, c, timing_offset[c], phase);
        end
      end
    end
    offset_last <= timing_offset;
  end

endmodule

// Burst queue: the two SRAM ports never meet, reads take committed words only
module utx_queue_checks (
  input logic       clk,
  input logic       rst_n,
  input logic       port_a,
  input logic [7:0] write_addr,
  input logic       port_b,
  input logic [7:0] read_addr,
  input logic       read,
  input logic [8:0] count,
  input logic [8:0] level
);

  bit reset_seen;
  bit live;
  bit both_seen;

  initial begin
    reset_seen = 1'b0;
    both_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      reset_seen <= 1'b1;
    end
  end

  assign live = reset_seen && rst_n === 1'b1;

  always @(posedge clk) begin
    if (live) begin
      if (port_a && port_b && write_addr == read_addr) begin
        $error("checks: %m: port A writes and port B reads word %0d in one cycle", write_addr);
      end
      if (read && count == 9'd0) begin
        $error("checks: %m: read with no committed word");
      end
      if (level > 9'd255) begin
        $error("checks: %m: level %0d over 255", level);
      end
      if (port_a && port_b && !both_seen) begin
        both_seen <= 1'b1;
        $display("[%10.3f us] checks: %m: written and read in one cycle, words %0d and %0d", $realtime / 1000.0,
                 write_addr, read_addr);
      end
    end
  end

endmodule

// Memory test: functional ports off the macro from the cycle before BIST_EN rises to the cycle after it falls
module utx_test_port_checks #(
  parameter int PORTS = 1
) (
  input logic             clk,
  input logic             rst_n,
  input logic [PORTS-1:0] requested,
  input logic [PORTS-1:0] functional,
  input logic             bist_enable
);

  bit               reset_seen;
  bit               live;
  bit               blocked_seen;
  logic             bist_enable_q;
  logic [PORTS-1:0] functional_q;

  initial begin
    reset_seen = 1'b0;
    blocked_seen = 1'b0;
    bist_enable_q = 1'b0;
    functional_q = '0;
  end

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      reset_seen <= 1'b1;
    end
  end

  assign live = reset_seen && rst_n === 1'b1;

  always @(posedge clk) begin
    if (live) begin
      if ((bist_enable || bist_enable_q) && functional != '0) begin
        $error("checks: %m: functional access %b beside the test port", functional);
      end
      if (bist_enable && !bist_enable_q && functional_q != '0) begin
        $error("checks: %m: functional access %b in the cycle before the test port", functional_q);
      end
      if (bist_enable && requested != '0 && !blocked_seen) begin
        blocked_seen <= 1'b1;
        $display("[%10.3f us] checks: %m: functional request %b held off during the memory test",
                 $realtime / 1000.0, requested);
      end
    end
    bist_enable_q <= bist_enable;
    functional_q <= functional;
  end

endmodule

// Pre-equalizer: host access against the multiply-accumulate, commit while a commit is pending
module utx_preeq_checks (
  input logic clk,
  input logic rst_n,
  input logic host_pending,
  input logic commit,
  input logic commit_pending,
  input logic swap_now,
  input logic active_bank,
  input logic x_valid,
  input logic chip_taken,
  input logic acc_done,
  input logic y_valid
);

  // Longest wait: the 24 reads of one output, then the free cycle
  localparam int WAIT_LIMIT = 25;

  bit   reset_seen;
  bit   live;
  int   waited;
  int   longest;
  logic again;
  logic again_swap;
  logic again_bank;

  initial begin
    reset_seen = 1'b0;
    waited = 0;
    longest = 19;
    again = 1'b0;
  end

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      reset_seen <= 1'b1;
    end
  end

  assign live = reset_seen && rst_n === 1'b1;

  // Count the cycles a host request waits for the RAM
  always @(posedge clk) begin
    if (!live || !host_pending) begin
      waited <= 0;
    end else begin
      waited <= waited + 1;
      if (waited + 1 > WAIT_LIMIT) begin
        $error("checks: %m: coefficient access waiting %0d cycles", waited + 1);
      end
      if (waited + 1 > longest) begin
        longest <= waited + 1;
        $display("[%10.3f us] checks: %m: coefficient access waited %0d cycles for the multiply-accumulate",
                 $realtime / 1000.0, waited + 1);
      end
    end
  end

  // A commit while one is pending changes nothing; the pending one still swaps once
  always @(posedge clk) begin
    if (live && again) begin
      if (active_bank !== (again_swap ? !again_bank : again_bank) || commit_pending !== !again_swap) begin
        $error("checks: %m: commit while pending: bank %b, pending %b", active_bank, commit_pending);
      end
    end
    again <= live && commit && commit_pending;
    again_swap <= swap_now;
    again_bank <= active_bank;
    if (live && commit && commit_pending) begin
      $display("[%10.3f us] checks: %m: commit while a commit is pending, ignored", $realtime / 1000.0);
    end
  end

  // Every output is ready when it is handed on, and stays until the symbol line takes it
  // The symbol line takes an output PUSH_DELAY cycles after its y_valid
  // (utx_rrc_interp). At most two chips wait for the line.
  localparam int PUSH_DELAY = 8;
  localparam int CHIP_QUEUE = 2;

  int chips_waiting;
  int results;
  int outputs;
  int since_output;
  int most_waiting;

  initial begin
    chips_waiting = 0;
    results = 0;
    outputs = 0;
    since_output = PUSH_DELAY;
    most_waiting = 1;
  end

  always @(posedge clk) begin
    if (!live) begin
      chips_waiting <= 0;
      results <= 0;
      outputs <= 0;
      since_output <= PUSH_DELAY;
    end else begin
      if (x_valid && chips_waiting - int'(chip_taken) >= CHIP_QUEUE) begin
        $error("checks: %m: a chip arrives with %0d chips waiting for the line", chips_waiting);
      end
      if (x_valid && chips_waiting + 1 - int'(chip_taken) > most_waiting) begin
        most_waiting <= chips_waiting + 1 - int'(chip_taken);
        $display("[%10.3f us] checks: %m: %0d chips wait for the pre-equalizer's line",
                 $realtime / 1000.0, chips_waiting + 1 - int'(chip_taken));
      end
      if (chip_taken && chips_waiting == 0) begin
        $error("checks: %m: the line takes a chip that did not come");
      end
      chips_waiting <= chips_waiting + int'(x_valid) - int'(chip_taken);
      if (acc_done && results != outputs) begin
        $error("checks: %m: a result replaces one that was not handed on");
      end
      if (acc_done && since_output < PUSH_DELAY) begin
        $error("checks: %m: a result replaces the output of %0d cycles before, which the symbol line takes after %0d",
               since_output, PUSH_DELAY);
      end
      if (y_valid && results != outputs + 1) begin
        $error("checks: %m: an output is handed on before its result is ready");
      end
      results <= results + int'(acc_done);
      outputs <= outputs + int'(y_valid);
      since_output <= y_valid ? 1 : (since_output < PUSH_DELAY ? since_output + 1 : PUSH_DELAY);
    end
  end

endmodule

// Channel STATUS: an event in the cycle of its clear stays set
module utx_status_checks (
  input logic       clk,
  input logic       rst_n,
  input logic [2:0] events,
  input logic [2:0] clears,
  input logic [2:0] status
);

  bit         reset_seen;
  bit         live;
  logic [2:0] met;

  initial begin
    reset_seen = 1'b0;
    met = '0;
  end

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      reset_seen <= 1'b1;
    end
  end

  assign live = reset_seen && rst_n === 1'b1;

  always @(posedge clk) begin
    if (live) begin
      if ((met & ~status) != 3'd0) begin
        $error("checks: %m: STATUS bits %b lost an event that met its clear", met & ~status);
      end
      if ((events & clears) != 3'd0) begin
        $display("[%10.3f us] checks: %m: STATUS bits %b set and cleared in one cycle, kept set",
                 $realtime / 1000.0, events & clears);
      end
    end
    met <= live ? events & clears : '0;
  end

endmodule

// Attach the checks
bind utx_regs utx_regs_checks u_interface_checks (
  .clk         (clk),
  .axil_clk    (axil_clk),
  .rst_n       (rst_n),
  .bus_idle    (bus_state == BUS_IDLE),
  .config_done (config_done),
  .aw_held     (aw_held),
  .w_held      (w_held),
  .ar_held     (ar_held),
  .start_write (start_write),
  .start_read  (start_read),
  .events      ({fifo_overflow, fifo_underflow, late_event, framing_event}),
  .clears      ({overflow_clear, underflow_clear, late_clear, framing_clear}),
  .flags       ({overflow_flag, underflow_flag, late_flag, framing_flag}),
  .cfg_wr      (cfg_wr),
  .cfg_rd      (cfg_rd),
  .cfg_ack     (cfg_ack)
);

bind utx_scheduler utx_timestamp_checks u_interface_checks (
  .clk           (clk),
  .rst_n         (rst_n),
  .tick_end      (tick_end),
  .ts_load       (ts_load),
  .ts_load_value (ts_load_value),
  .timestamp     (timestamp),
  .phase         (phase),
  .timing_offset (timing_offset)
);

// The SRAM checks read the enables at the macro wrappers, below any gating in the parent.
bind utx_burst_queue utx_queue_checks u_interface_checks (
  .clk        (clk),
  .rst_n      (rst_n),
  .port_a     (u_sram.port_a_enable),
  .write_addr (u_sram.write_addr),
  .port_b     (u_sram.port_b_enable),
  .read_addr  (u_sram.read_addr),
  .read       (read),
  .count      (count),
  .level      (level)
);

bind utx_burst_queue utx_test_port_checks #(.PORTS(2)) u_test_port_checks (
  .clk         (clk),
  .rst_n       (rst_n),
  .requested   ({write_pending, read}),
  .functional  ({u_sram.port_a_enable, u_sram.port_b_enable}),
  .bist_enable (u_sram.bist_en)
);

bind utx_frame_buffers utx_test_port_checks #(.PORTS(2)) u_test_port_checks (
  .clk         (clk),
  .rst_n       (rst_n),
  .requested   ({pin_enable[1], pin_enable[0]}),
  .functional  ({g_buffer[1].u_sram.enable, g_buffer[0].u_sram.enable}),
  .bist_enable (g_buffer[0].u_sram.bist_enable)
);

bind utx_chan utx_test_port_checks #(.PORTS(1)) u_test_port_checks (
  .clk         (clk),
  .rst_n       (reset_n),
  .requested   (ram_enable),
  .functional  (u_coef_ram.enable),
  .bist_enable (u_coef_ram.bist_enable)
);

bind utx_preeq utx_preeq_checks u_interface_checks (
  .clk            (clk),
  .rst_n          (rst_n),
  .host_pending   (host_pending),
  .commit         (commit),
  .commit_pending (commit_pending),
  .swap_now       (swap_now),
  .active_bank    (active_bank),
  .x_valid        (x_valid),
  .chip_taken     (insert && flush_count == '0),
  .acc_done       (acc_done),
  .y_valid        (y_valid)
);

bind utx_chan_regs utx_status_checks u_interface_checks (
  .clk    (clk),
  .rst_n  (rst_n),
  .events ({refused, frame_cut, underrun}),
  .clears ({3{local_write && request_address == ADDR_STATUS}} & request_data[2:0]),
  .status (status)
);
