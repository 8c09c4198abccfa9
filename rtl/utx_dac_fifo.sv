// DAC FIFO

module utx_dac_fifo (
  input  logic        clk,
  input  logic        write_rst_n,
  input  logic        write,
  input  logic [11:0] write_data,
  output logic        overflow,
  output logic        underflow,
  input  logic        dac_clk,
  input  logic        read_rst_n,
  output logic [11:0] dac_data
);

  localparam logic [4:0] START_LEVEL = 5'd8;

  logic [15:0][11:0] memory;

  logic [4:0] write_ptr;
  logic [4:0] write_gray;
  logic [4:0] write_ptr_next;
  logic [4:0] read_gray_sync;
  logic       full;

  logic [4:0] read_ptr;
  logic [4:0] read_gray;
  logic [4:0] read_ptr_next;
  logic [4:0] write_gray_sync;
  logic [4:0] write_ptr_sync;
  logic [4:0] fill;
  logic       running;
  logic       read_now;
  logic       underflow_toggle;
  logic       underflow_toggle_sync;
  logic       underflow_toggle_seen;

  // Compare Gray pointers for full
  assign full = write_gray == {~read_gray_sync[4:3], read_gray_sync[2:0]};
  assign write_ptr_next = write_ptr + 5'd1;

  // Write one sample per strobe, dropping it when full
  always_ff @(posedge clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_ptr <= '0;
      write_gray <= '0;
      overflow <= 1'b0;
    end else begin
      overflow <= write && full;
      if (write && !full) begin
        write_ptr <= write_ptr_next;
        write_gray <= write_ptr_next ^ (write_ptr_next >> 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write && !full) begin
      memory[write_ptr[3:0]] <= write_data;
    end
  end

  // Bring each pointer into the other domain
  utx_sync2 #(.WIDTH(5)) u_read_gray_sync (
    .clk      (clk),
    .rst_n    (write_rst_n),
    .data_in  (read_gray),
    .data_out (read_gray_sync)
  );

  utx_sync2 #(.WIDTH(5)) u_write_gray_sync (
    .clk      (dac_clk),
    .rst_n    (read_rst_n),
    .data_in  (write_gray),
    .data_out (write_gray_sync)
  );

  // Convert the write pointer back to binary and measure the fill
  always_comb begin
    for (int i = 0; i < 5; i++) begin
      write_ptr_sync[i] = ^(write_gray_sync >> i);
    end
  end

  assign fill = write_ptr_sync - read_ptr;
  assign read_ptr_next = read_ptr + 5'd1;

  // Wait for eight words after each reset, then read one word a cycle from that cycle on
  assign read_now = (running || fill >= START_LEVEL) && fill != 5'd0;

  always_ff @(posedge dac_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_ptr <= '0;
      read_gray <= '0;
      running <= 1'b0;
      underflow_toggle <= 1'b0;
    end else begin
      if (fill >= START_LEVEL) begin
        running <= 1'b1;
      end
      if (running && fill == 5'd0) begin
        underflow_toggle <= ~underflow_toggle;
      end
      if (read_now) begin
        read_ptr <= read_ptr_next;
        read_gray <= read_ptr_next ^ (read_ptr_next >> 1);
      end
    end
  end

  // Send zero while waiting or empty. The output register takes the read side's reset, which also
  // clears the pointer and the flags that feed it, so that no edge can take a half-cleared word.
  always_ff @(posedge dac_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      dac_data <= '0;
    end else if (read_now) begin
      dac_data <= memory[read_ptr[3:0]];
    end else begin
      dac_data <= '0;
    end
  end

  // Return underflow to the core clock as a toggle
  utx_sync2 u_underflow_sync (
    .clk      (clk),
    .rst_n    (write_rst_n),
    .data_in  (underflow_toggle),
    .data_out (underflow_toggle_sync)
  );

  always_ff @(posedge clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      underflow_toggle_seen <= 1'b0;
      underflow <= 1'b0;
    end else begin
      underflow_toggle_seen <= underflow_toggle_sync;
      underflow <= underflow_toggle_sync ^ underflow_toggle_seen;
    end
  end

endmodule
