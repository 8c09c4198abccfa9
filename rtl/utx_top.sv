// Giulianova-UTX top level

module utx_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dac_clk,
  input  logic        dac_rst_n,
  input  logic [31:0] s_axis_tdata,
  input  logic [3:0]  s_axis_tkeep,
  input  logic [1:0]  s_axis_tdest,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  output logic [3:0]  s_axis_space,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        axil_phase,
  output logic [11:0] dac_data,
  output logic        irq,
  input  logic        test_mode,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [10:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [10:0] scan_out,
  input  logic        bist_mode,
  output logic        bist_done,
  output logic        bist_fail
);

  // The partitions sample the core reset as data
  // verilator lint_off SYNCASYNCNET
  logic              core_rst_n;
  // verilator lint_on SYNCASYNCNET
  logic              fifo_write_rst_n;
  logic              fifo_read_rst_n;
  logic              axil_clk;
  logic              axil_phase_core;
  logic              offset_write_open;

  logic [3:0]        queue_write;
  logic [3:0]        queue_write_zero;
  logic [31:0]       queue_write_data;
  logic [3:0][8:0]   queue_level;
  logic [3:0]        queue_full;
  logic [3:0]        queue_low;
  logic [3:0]        queue_read;
  logic [3:0][8:0]   queue_count;
  logic [3:0][31:0]  queue_data;
  logic [3:0]        framing_event;
  logic [3:0][23:0]  framing_count;

  logic [3:0][12:0]  ch_cfg;
  logic [3:0][31:0]  timing_offset;
  logic              ts_load;
  logic [31:0]       ts_load_value;
  logic [31:0]       timestamp;
  logic              tick;
  logic              sample;
  logic [3:0]        sync_tick;
  logic [3:0][15:0]  sync_index;
  logic [3:0]        late_event;
  logic [3:0][15:0]  late_count;

  logic [6:0]        cfg_addr;
  logic [31:0]       cfg_wdata;
  logic [3:0]        cfg_wr;
  logic [3:0]        cfg_rd;

  logic              queue_hold;
  logic              queue_bist_en;
  logic              queue_bist_write;
  logic              queue_bist_read;
  logic [7:0]        queue_bist_addr;
  logic              queue_bist_bg;
  logic              mb_en;
  logic [1:0]        mb_sel;
  logic [7:0]        mb_addr;
  logic              mb_wr;
  logic              mb_rd;
  logic              mb_bg;
  logic [31:0]       bist_status;

  logic              sum_valid;
  logic [11:0]       sum_data;
  logic              fifo_overflow;
  logic              fifo_underflow;

  // Partition ports, top side
  logic [3:0]        port_rst_n;
  logic [3:0]        port_tick;
  logic [3:0]        port_sample;
  logic [3:0]        port_sync_tick;
  logic [3:0][15:0]  port_sync_index;
  logic [3:0][6:0]   port_cfg_addr;
  logic [3:0][31:0]  port_cfg_wdata;
  logic [3:0]        port_cfg_wr;
  logic [3:0]        port_cfg_rd;
  logic [3:0]        port_mb_en;
  logic [3:0][1:0]   port_mb_sel;
  logic [3:0][7:0]   port_mb_addr;
  logic [3:0]        port_mb_wr;
  logic [3:0]        port_mb_rd;
  logic [3:0]        port_mb_bg;
  logic [3:0][31:0]  port_bi_data;
  logic [3:0]        port_bi_first;
  logic [3:0]        port_bi_last;
  logic [3:0]        port_bi_valid;

  // Partition ports, partition side
  logic [3:0]        chan_bi_ready;
  logic [3:0][31:0]  chan_cfg_rdata;
  logic [3:0]        chan_cfg_ack;
  logic [3:0][13:0]  chan_smp_data;
  // Channels 1 to 3 repeat channel 0's valid
  // verilator lint_off UNUSEDSIGNAL
  logic [3:0]        chan_smp_valid;
  // verilator lint_on UNUSEDSIGNAL
  logic [3:0]        chan_st_irq;
  logic [3:0][2:0]   chan_mb_fail;

  // Partition answers, registered in the strip
  logic [3:0][31:0]  back_cfg_rdata;
  logic [3:0]        back_cfg_ack;
  logic [3:0]        back_st_irq;
  logic [3:0][2:0]   back_mb_fail;

  // Make the clocks and resets
  utx_clocks u_clocks (
    .clk              (clk),
    .dac_clk          (dac_clk),
    .rst_n            (rst_n),
    .dac_rst_n        (dac_rst_n),
    .test_mode        (test_mode),
    .core_rst_n       (core_rst_n),
    .fifo_write_rst_n (fifo_write_rst_n),
    .fifo_read_rst_n  (fifo_read_rst_n),
    .axil_clk         (axil_clk),
    .axil_phase       (axil_phase),
    .axil_phase_core  (axil_phase_core)
  );

  // Take bursts from the MAC
  utx_ingress u_ingress (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tkeep     (s_axis_tkeep),
    .s_axis_tdest     (s_axis_tdest),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (s_axis_tready),
    .s_axis_space     (s_axis_space),
    .queue_write      (queue_write),
    .queue_write_zero (queue_write_zero),
    .queue_write_data (queue_write_data),
    .queue_full       (queue_full),
    .queue_low        (queue_low),
    .framing_event    (framing_event),
    .framing_count    (framing_count)
  );

  // Hold each channel's bursts
  utx_burst_queue u_queue0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .write      (queue_write[0]),
    .write_zero (queue_write_zero[0]),
    .write_data (queue_write_data),
    .level      (queue_level[0]),
    .full       (queue_full[0]),
    .low        (queue_low[0]),
    .read       (queue_read[0]),
    .count      (queue_count[0]),
    .read_data  (queue_data[0]),
    .bist_hold  (queue_hold),
    .bist_en    (queue_bist_en),
    .bist_write (queue_bist_write),
    .bist_read  (queue_bist_read),
    .bist_addr  (queue_bist_addr),
    .bist_bg    (queue_bist_bg)
  );

  utx_burst_queue u_queue1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .write      (queue_write[1]),
    .write_zero (queue_write_zero[1]),
    .write_data (queue_write_data),
    .level      (queue_level[1]),
    .full       (queue_full[1]),
    .low        (queue_low[1]),
    .read       (queue_read[1]),
    .count      (queue_count[1]),
    .read_data  (queue_data[1]),
    .bist_hold  (queue_hold),
    .bist_en    (queue_bist_en),
    .bist_write (queue_bist_write),
    .bist_read  (queue_bist_read),
    .bist_addr  (queue_bist_addr),
    .bist_bg    (queue_bist_bg)
  );

  utx_burst_queue u_queue2 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .write      (queue_write[2]),
    .write_zero (queue_write_zero[2]),
    .write_data (queue_write_data),
    .level      (queue_level[2]),
    .full       (queue_full[2]),
    .low        (queue_low[2]),
    .read       (queue_read[2]),
    .count      (queue_count[2]),
    .read_data  (queue_data[2]),
    .bist_hold  (queue_hold),
    .bist_en    (queue_bist_en),
    .bist_write (queue_bist_write),
    .bist_read  (queue_bist_read),
    .bist_addr  (queue_bist_addr),
    .bist_bg    (queue_bist_bg)
  );

  utx_burst_queue u_queue3 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .write      (queue_write[3]),
    .write_zero (queue_write_zero[3]),
    .write_data (queue_write_data),
    .level      (queue_level[3]),
    .full       (queue_full[3]),
    .low        (queue_low[3]),
    .read       (queue_read[3]),
    .count      (queue_count[3]),
    .read_data  (queue_data[3]),
    .bist_hold  (queue_hold),
    .bist_en    (queue_bist_en),
    .bist_write (queue_bist_write),
    .bist_read  (queue_bist_read),
    .bist_addr  (queue_bist_addr),
    .bist_bg    (queue_bist_bg)
  );

  // Release bursts on the timestamp
  utx_scheduler u_scheduler (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .ch_cfg        ({ch_cfg[3][11:0], ch_cfg[2][11:0], ch_cfg[1][11:0], ch_cfg[0][11:0]}),
    .timing_offset (timing_offset),
    .ts_load       (ts_load),
    .ts_load_value (ts_load_value),
    .timestamp     (timestamp),
    .tick_out      (tick),
    .sample_out    (sample),
    .sync_tick     (sync_tick),
    .sync_index    (sync_index),
    .queue_read    (queue_read),
    .queue_count   (queue_count),
    .queue_data    (queue_data),
    .bi_data       (port_bi_data),
    .bi_first      (port_bi_first),
    .bi_last       (port_bi_last),
    .bi_valid      (port_bi_valid),
    .bi_ready      (chan_bi_ready),
    .late_event    (late_event),
    .late_count    (late_count),
    .offset_write_open (offset_write_open)
  );

  // Serve the register bus
  utx_regs u_regs (
    .clk             (clk),
    .axil_clk        (axil_clk),
    .rst_n           (core_rst_n),
    .axil_phase_core (axil_phase_core),
    .offset_write_open (offset_write_open),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .ch_cfg          (ch_cfg),
    .timing_offset   (timing_offset),
    .ts_load         (ts_load),
    .ts_load_value   (ts_load_value),
    .timestamp       (timestamp),
    .queue_level     (queue_level),
    .late_count      (late_count),
    .framing_count   (framing_count),
    .framing_event   (framing_event),
    .late_event      (late_event),
    .channel_irq     (back_st_irq),
    .fifo_underflow  (fifo_underflow),
    .fifo_overflow   (fifo_overflow),
    .bist_status     (bist_status),
    .irq             (irq),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_wr          (cfg_wr),
    .cfg_rd          (cfg_rd),
    .cfg_rdata       (back_cfg_rdata),
    .cfg_ack         (back_cfg_ack)
  );

  // Test the memories
  utx_mbist u_mbist (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .bist_mode        (bist_mode),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .bist_status      (bist_status),
    .queue_hold       (queue_hold),
    .queue_bist_en    (queue_bist_en),
    .queue_bist_write (queue_bist_write),
    .queue_bist_read  (queue_bist_read),
    .queue_bist_addr  (queue_bist_addr),
    .queue_bist_bg    (queue_bist_bg),
    .queue_data       (queue_data),
    .mb_en            (mb_en),
    .mb_sel           (mb_sel),
    .mb_addr          (mb_addr),
    .mb_wr            (mb_wr),
    .mb_rd            (mb_rd),
    .mb_bg            (mb_bg),
    .mb_fail          (back_mb_fail)
  );

  // Give each partition a synchronous reset
  always_ff @(posedge clk) begin
    port_rst_n <= {4{core_rst_n}};
  end

  // Register every partition input in the strip below it
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      port_tick <= '0;
      port_sample <= '0;
      port_sync_tick <= '0;
      port_sync_index <= '0;
      port_cfg_wr <= '0;
      port_cfg_rd <= '0;
      port_mb_en <= '0;
      port_mb_wr <= '0;
      port_mb_rd <= '0;
    end else begin
      port_tick <= {4{tick}};
      port_sample <= {4{sample}};
      port_sync_tick <= sync_tick;
      port_sync_index <= sync_index;
      port_cfg_wr <= cfg_wr;
      port_cfg_rd <= cfg_rd;
      port_mb_en <= {4{mb_en}};
      port_mb_wr <= {4{mb_wr}};
      port_mb_rd <= {4{mb_rd}};
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (cfg_wr[c] || cfg_rd[c]) begin
        port_cfg_addr[c] <= cfg_addr;
        port_cfg_wdata[c] <= cfg_wdata;
      end
      port_mb_sel[c] <= mb_sel;
      port_mb_addr[c] <= mb_addr;
      port_mb_bg[c] <= mb_bg;
    end
  end

  // Register every partition output in the strip
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      back_cfg_ack <= '0;
      back_st_irq <= '0;
      back_mb_fail <= '0;
    end else begin
      back_cfg_ack <= chan_cfg_ack;
      back_st_irq <= chan_st_irq;
      back_mb_fail <= chan_mb_fail;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (chan_cfg_ack[c]) begin
        back_cfg_rdata[c] <= chan_cfg_rdata[c];
      end
    end
  end

  // Place the four channels
  utx_chan u_chan0 (
    .clk        (clk),
    .rst_n      (port_rst_n[0]),
    .tb_tick    (port_tick[0]),
    .tb_sample  (port_sample[0]),
    .sync_tick  (port_sync_tick[0]),
    .sync_index (port_sync_index[0]),
    .bi_data    (port_bi_data[0]),
    .bi_first   (port_bi_first[0]),
    .bi_last    (port_bi_last[0]),
    .bi_valid   (port_bi_valid[0]),
    .bi_ready   (chan_bi_ready[0]),
    .cfg_addr   (port_cfg_addr[0]),
    .cfg_wdata  (port_cfg_wdata[0]),
    .cfg_wr     (port_cfg_wr[0]),
    .cfg_rd     (port_cfg_rd[0]),
    .cfg_rdata  (chan_cfg_rdata[0]),
    .cfg_ack    (chan_cfg_ack[0]),
    .smp_data   (chan_smp_data[0]),
    .smp_valid  (chan_smp_valid[0]),
    .st_irq     (chan_st_irq[0]),
    .mb_en      (port_mb_en[0]),
    .mb_sel     (port_mb_sel[0]),
    .mb_addr    (port_mb_addr[0]),
    .mb_wr      (port_mb_wr[0]),
    .mb_rd      (port_mb_rd[0]),
    .mb_bg      (port_mb_bg[0]),
    .mb_fail    (chan_mb_fail[0]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1:0]),
    .scan_out   (scan_out[1:0])
  );

  utx_chan u_chan1 (
    .clk        (clk),
    .rst_n      (port_rst_n[1]),
    .tb_tick    (port_tick[1]),
    .tb_sample  (port_sample[1]),
    .sync_tick  (port_sync_tick[1]),
    .sync_index (port_sync_index[1]),
    .bi_data    (port_bi_data[1]),
    .bi_first   (port_bi_first[1]),
    .bi_last    (port_bi_last[1]),
    .bi_valid   (port_bi_valid[1]),
    .bi_ready   (chan_bi_ready[1]),
    .cfg_addr   (port_cfg_addr[1]),
    .cfg_wdata  (port_cfg_wdata[1]),
    .cfg_wr     (port_cfg_wr[1]),
    .cfg_rd     (port_cfg_rd[1]),
    .cfg_rdata  (chan_cfg_rdata[1]),
    .cfg_ack    (chan_cfg_ack[1]),
    .smp_data   (chan_smp_data[1]),
    .smp_valid  (chan_smp_valid[1]),
    .st_irq     (chan_st_irq[1]),
    .mb_en      (port_mb_en[1]),
    .mb_sel     (port_mb_sel[1]),
    .mb_addr    (port_mb_addr[1]),
    .mb_wr      (port_mb_wr[1]),
    .mb_rd      (port_mb_rd[1]),
    .mb_bg      (port_mb_bg[1]),
    .mb_fail    (chan_mb_fail[1]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:2]),
    .scan_out   (scan_out[3:2])
  );

  utx_chan u_chan2 (
    .clk        (clk),
    .rst_n      (port_rst_n[2]),
    .tb_tick    (port_tick[2]),
    .tb_sample  (port_sample[2]),
    .sync_tick  (port_sync_tick[2]),
    .sync_index (port_sync_index[2]),
    .bi_data    (port_bi_data[2]),
    .bi_first   (port_bi_first[2]),
    .bi_last    (port_bi_last[2]),
    .bi_valid   (port_bi_valid[2]),
    .bi_ready   (chan_bi_ready[2]),
    .cfg_addr   (port_cfg_addr[2]),
    .cfg_wdata  (port_cfg_wdata[2]),
    .cfg_wr     (port_cfg_wr[2]),
    .cfg_rd     (port_cfg_rd[2]),
    .cfg_rdata  (chan_cfg_rdata[2]),
    .cfg_ack    (chan_cfg_ack[2]),
    .smp_data   (chan_smp_data[2]),
    .smp_valid  (chan_smp_valid[2]),
    .st_irq     (chan_st_irq[2]),
    .mb_en      (port_mb_en[2]),
    .mb_sel     (port_mb_sel[2]),
    .mb_addr    (port_mb_addr[2]),
    .mb_wr      (port_mb_wr[2]),
    .mb_rd      (port_mb_rd[2]),
    .mb_bg      (port_mb_bg[2]),
    .mb_fail    (chan_mb_fail[2]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5:4]),
    .scan_out   (scan_out[5:4])
  );

  utx_chan u_chan3 (
    .clk        (clk),
    .rst_n      (port_rst_n[3]),
    .tb_tick    (port_tick[3]),
    .tb_sample  (port_sample[3]),
    .sync_tick  (port_sync_tick[3]),
    .sync_index (port_sync_index[3]),
    .bi_data    (port_bi_data[3]),
    .bi_first   (port_bi_first[3]),
    .bi_last    (port_bi_last[3]),
    .bi_valid   (port_bi_valid[3]),
    .bi_ready   (chan_bi_ready[3]),
    .cfg_addr   (port_cfg_addr[3]),
    .cfg_wdata  (port_cfg_wdata[3]),
    .cfg_wr     (port_cfg_wr[3]),
    .cfg_rd     (port_cfg_rd[3]),
    .cfg_rdata  (chan_cfg_rdata[3]),
    .cfg_ack    (chan_cfg_ack[3]),
    .smp_data   (chan_smp_data[3]),
    .smp_valid  (chan_smp_valid[3]),
    .st_irq     (chan_st_irq[3]),
    .mb_en      (port_mb_en[3]),
    .mb_sel     (port_mb_sel[3]),
    .mb_addr    (port_mb_addr[3]),
    .mb_wr      (port_mb_wr[3]),
    .mb_rd      (port_mb_rd[3]),
    .mb_bg      (port_mb_bg[3]),
    .mb_fail    (chan_mb_fail[3]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:6]),
    .scan_out   (scan_out[7:6])
  );

  // Sum the channels; the channels run in lockstep, so channel 0's valid stands for all
  utx_sample_path u_sample_path (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .smp_data  (chan_smp_data),
    .smp_valid (chan_smp_valid[0]),
    .sum_valid (sum_valid),
    .sum_data  (sum_data)
  );

  // Cross to the DAC clock
  utx_dac_fifo u_dac_fifo (
    .clk         (clk),
    .write_rst_n (fifo_write_rst_n),
    .write       (sum_valid),
    .write_data  (sum_data),
    .overflow    (fifo_overflow),
    .underflow   (fifo_underflow),
    .dac_clk     (dac_clk),
    .read_rst_n  (fifo_read_rst_n),
    .dac_data    (dac_data)
  );

  // Tie the top's own chains low until scan insertion stitches them
  assign scan_out[10:8] = 3'b000;

endmodule
