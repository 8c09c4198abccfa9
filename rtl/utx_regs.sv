// Register block and configuration bus master

module utx_regs (
  input  logic              clk,
  input  logic              axil_clk,
  input  logic              rst_n,
  input  logic              axil_phase_core,
  input  logic              offset_write_open,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]       s_axil_awaddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic              s_axil_awvalid,
  output logic              s_axil_awready,
  input  logic [31:0]       s_axil_wdata,
  input  logic [3:0]        s_axil_wstrb,
  input  logic              s_axil_wvalid,
  output logic              s_axil_wready,
  output logic [1:0]        s_axil_bresp,
  output logic              s_axil_bvalid,
  input  logic              s_axil_bready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]       s_axil_araddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic              s_axil_arvalid,
  output logic              s_axil_arready,
  output logic [31:0]       s_axil_rdata,
  output logic [1:0]        s_axil_rresp,
  output logic              s_axil_rvalid,
  input  logic              s_axil_rready,
  output logic [3:0][12:0]  ch_cfg,
  output logic [3:0][31:0]  timing_offset,
  output logic              ts_load,
  output logic [31:0]       ts_load_value,
  input  logic [31:0]       timestamp,
  input  logic [3:0][8:0]   queue_level,
  input  logic [3:0][15:0]  late_count,
  input  logic [3:0][23:0]  framing_count,
  input  logic [3:0]        framing_event,
  input  logic [3:0]        late_event,
  input  logic [3:0]        channel_irq,
  input  logic              fifo_underflow,
  input  logic              fifo_overflow,
  input  logic [31:0]       bist_status,
  output logic              irq,
  output logic [6:0]        cfg_addr,
  output logic [31:0]       cfg_wdata,
  output logic [3:0]        cfg_wr,
  output logic [3:0]        cfg_rd,
  input  logic [3:0][31:0]  cfg_rdata,
  input  logic [3:0]        cfg_ack
);

  localparam logic [31:0] ID_VALUE = 32'h5554_5801;

  typedef enum logic [1:0] {
    BUS_IDLE,
    BUS_CONFIG,
    BUS_WRITE_RESPONSE,
    BUS_READ_RESPONSE
  } bus_state_t;

  typedef enum logic [1:0] {
    CONFIG_IDLE,
    CONFIG_WAIT,
    CONFIG_DONE
  } config_state_t;

  bus_state_t    bus_state;
  config_state_t config_state;

  logic        aw_held;
  logic [11:2] aw_addr;
  logic        w_held;
  logic [31:0] w_data;
  logic        w_complete;
  logic        ar_held;
  logic [11:2] ar_addr;
  logic        aw_held_next;
  logic        w_held_next;
  logic        ar_held_next;
  logic        start_write;
  logic        start_read;
  logic        offset_write;

  logic        aw_top_channel;
  logic [1:0]  aw_channel;
  logic [2:0]  aw_offset;
  logic        ar_global;
  logic [5:0]  ar_word;
  logic        ar_top_channel;
  logic [1:0]  ar_channel;
  logic [2:0]  ar_offset;
  logic [31:0] read_value;

  logic [13:0] irq_enable;
  logic [9:0]  irq_clear;
  logic        ts_write;
  logic [3:0]  framing_clear;
  logic [3:0]  late_clear;
  logic        underflow_clear;
  logic        overflow_clear;
  logic [3:0]  framing_flag;
  logic [3:0]  late_flag;
  logic        underflow_flag;
  logic        overflow_flag;
  logic [13:0] irq_view;

  logic        config_request;
  logic        config_write;
  logic [1:0]  config_channel;
  logic [6:0]  config_word;
  logic [31:0] config_data;
  logic        config_done;
  logic [31:0] config_read_data;

  // Decode the held addresses
  assign aw_top_channel = aw_addr[11:8] == 4'h1 && !aw_addr[7];
  assign aw_channel = aw_addr[6:5];
  assign aw_offset = aw_addr[4:2];
  assign ar_global = ar_addr[11:8] == 4'h0;
  assign ar_word = ar_addr[7:2];
  assign ar_top_channel = ar_addr[11:8] == 4'h1 && !ar_addr[7];
  assign ar_channel = ar_addr[6:5];
  assign ar_offset = ar_addr[4:2];

  // Serve one transfer at a time, a complete write ahead of a read
  // A TIMING_OFFSET write waits for the scheduler's window, so that no judgement meets half of it.
  assign offset_write = aw_top_channel && aw_offset == 3'd1;
  assign start_write = bus_state == BUS_IDLE && !config_done && aw_held && w_held &&
                       (offset_write_open || !offset_write);
  assign start_read = bus_state == BUS_IDLE && !config_done && ar_held && !(aw_held && w_held);

  // Hold address and data, with each ready registered as the inverse of its held flag
  assign aw_held_next = (aw_held && !start_write) || (s_axil_awvalid && s_axil_awready);
  assign w_held_next = (w_held && !start_write) || (s_axil_wvalid && s_axil_wready);
  assign ar_held_next = (ar_held && !start_read) || (s_axil_arvalid && s_axil_arready);

  always_ff @(posedge axil_clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_arready <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      ar_held <= ar_held_next;
      s_axil_awready <= !aw_held_next;
      s_axil_wready <= !w_held_next;
      s_axil_arready <= !ar_held_next;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (s_axil_awvalid && s_axil_awready) begin
      aw_addr <= s_axil_awaddr[11:2];
    end
    if (s_axil_wvalid && s_axil_wready) begin
      w_data <= s_axil_wdata;
      w_complete <= s_axil_wstrb == 4'hf;
    end
    if (s_axil_arvalid && s_axil_arready) begin
      ar_addr <= s_axil_araddr[11:2];
    end
  end

  // Select the read value of a top register
  always_comb begin
    read_value = 32'd0;
    if (ar_global) begin
      case (ar_word)
        6'h00: read_value = ID_VALUE;
        6'h02: read_value = {18'd0, irq_view};
        6'h03: read_value = {18'd0, irq_enable};
        6'h04: read_value = timestamp;
        6'h05: read_value = bist_status;
        default: read_value = 32'd0;
      endcase
    end else if (ar_top_channel) begin
      case (ar_offset)
        3'd0: read_value = {19'd0, ch_cfg[ar_channel]};
        3'd1: read_value = timing_offset[ar_channel];
        3'd2: read_value = {23'd0, queue_level[ar_channel]};
        3'd3: read_value = {16'd0, late_count[ar_channel]};
        3'd4: read_value = {8'd0, framing_count[ar_channel]};
        default: read_value = 32'd0;
      endcase
    end
  end

  // Run the transfer and its response
  always_ff @(posedge axil_clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_state <= BUS_IDLE;
      s_axil_bvalid <= 1'b0;
      s_axil_rvalid <= 1'b0;
      irq_enable <= '0;
      irq_clear <= '0;
      ts_write <= 1'b0;
      ch_cfg <= '0;
      timing_offset <= '0;
      config_request <= 1'b0;
    end else begin
      irq_clear <= '0;
      ts_write <= 1'b0;
      case (bus_state)
        BUS_IDLE: begin
          if (start_write) begin
            bus_state <= BUS_WRITE_RESPONSE;
            s_axil_bvalid <= 1'b1;
            if (w_complete) begin
              if (aw_addr[11]) begin
                bus_state <= BUS_CONFIG;
                s_axil_bvalid <= 1'b0;
                config_request <= 1'b1;
              end else if (aw_addr[11:2] == 10'h002) begin
                irq_clear <= {w_data[13:12], w_data[7:0]};
              end else if (aw_addr[11:2] == 10'h003) begin
                irq_enable <= w_data[13:0];
              end else if (aw_addr[11:2] == 10'h004) begin
                ts_write <= 1'b1;
              end else if (aw_top_channel && aw_offset == 3'd0) begin
                ch_cfg[aw_channel] <= w_data[12:0];
                bus_state <= BUS_CONFIG;
                s_axil_bvalid <= 1'b0;
                config_request <= 1'b1;
              end else if (aw_top_channel && aw_offset == 3'd1) begin
                timing_offset[aw_channel] <= w_data;
              end
            end
          end else if (start_read) begin
            bus_state <= BUS_READ_RESPONSE;
            s_axil_rvalid <= 1'b1;
            if (ar_addr[11]) begin
              bus_state <= BUS_CONFIG;
              s_axil_rvalid <= 1'b0;
              config_request <= 1'b1;
            end
          end
        end
        BUS_CONFIG: begin
          if (config_done) begin
            config_request <= 1'b0;
            if (config_write) begin
              bus_state <= BUS_WRITE_RESPONSE;
              s_axil_bvalid <= 1'b1;
            end else begin
              bus_state <= BUS_READ_RESPONSE;
              s_axil_rvalid <= 1'b1;
            end
          end
        end
        BUS_WRITE_RESPONSE: begin
          if (s_axil_bready) begin
            bus_state <= BUS_IDLE;
            s_axil_bvalid <= 1'b0;
          end
        end
        default: begin
          if (s_axil_rready) begin
            bus_state <= BUS_IDLE;
            s_axil_rvalid <= 1'b0;
          end
        end
      endcase
    end
  end

  // Latch the read data and the configuration request
  always_ff @(posedge axil_clk) begin
    if (start_read) begin
      s_axil_rdata <= read_value;
    end else if (bus_state == BUS_CONFIG && config_done && !config_write) begin
      s_axil_rdata <= config_read_data;
    end
    if (start_write) begin
      ts_load_value <= w_data;
      config_write <= 1'b1;
      config_channel <= aw_addr[11] ? aw_addr[10:9] : aw_channel;
      config_word <= aw_addr[11] ? aw_addr[8:2] : 7'd0;
      config_data <= aw_addr[11] ? w_data : {19'd0, w_data[12:0]};
    end else if (start_read) begin
      config_write <= 1'b0;
      config_channel <= ar_addr[10:9];
      config_word <= ar_addr[8:2];
    end
  end

  assign s_axil_bresp = 2'b00;
  assign s_axil_rresp = 2'b00;

  // Act on write strobes once, in the second core cycle of the AXI4-Lite cycle
  assign ts_load = ts_write & axil_phase_core;

  // Keep the interrupt status on the core clock. An event wins over a clear in the same cycle.
  assign framing_clear = irq_clear[3:0] & {4{axil_phase_core}};
  assign late_clear = irq_clear[7:4] & {4{axil_phase_core}};
  assign underflow_clear = irq_clear[8] & axil_phase_core;
  assign overflow_clear = irq_clear[9] & axil_phase_core;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framing_flag <= '0;
      late_flag <= '0;
      underflow_flag <= 1'b0;
      overflow_flag <= 1'b0;
      irq <= 1'b0;
    end else begin
      framing_flag <= framing_event | (framing_flag & ~framing_clear);
      late_flag <= late_event | (late_flag & ~late_clear);
      underflow_flag <= fifo_underflow | (underflow_flag & ~underflow_clear);
      overflow_flag <= fifo_overflow | (overflow_flag & ~overflow_clear);
      irq <= |(irq_view & irq_enable);
    end
  end

  assign irq_view = {overflow_flag, underflow_flag, channel_irq, late_flag, framing_flag};

  // Issue one configuration request and wait for its answer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_state <= CONFIG_IDLE;
      config_done <= 1'b0;
      cfg_wr <= '0;
      cfg_rd <= '0;
    end else begin
      cfg_wr <= '0;
      cfg_rd <= '0;
      case (config_state)
        CONFIG_IDLE: begin
          if (config_request) begin
            config_state <= CONFIG_WAIT;
            cfg_wr[config_channel] <= config_write;
            cfg_rd[config_channel] <= !config_write;
          end
        end
        CONFIG_WAIT: begin
          if (cfg_ack[config_channel]) begin
            config_state <= CONFIG_DONE;
            config_done <= 1'b1;
          end
        end
        default: begin
          if (!config_request) begin
            config_state <= CONFIG_IDLE;
            config_done <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (config_state == CONFIG_IDLE && config_request) begin
      cfg_addr <= config_word;
      cfg_wdata <= config_data;
    end
    if (config_state == CONFIG_WAIT && cfg_ack[config_channel]) begin
      config_read_data <= cfg_rdata[config_channel];
    end
  end

endmodule
