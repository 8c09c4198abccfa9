// S-CDMA ping-pong frame buffers
module utx_frame_buffers (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        swap,
  input  logic [2:0]  frame_size,
  output logic        clear_done,

  input  logic        symbol_write,
  input  logic [10:0] symbol_position,
  input  logic [7:0]  symbol_value,

  input  logic        spread_read,
  input  logic [7:0]  spread_address,
  output logic [63:0] spread_word,

  input  logic        functional_block,
  input  logic        bist_enable,
  input  logic [1:0]  bist_access,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_address,
  input  logic        bist_background,
  output logic [63:0] buffer_word [2]
);

  logic       fill_select;
  logic       clearing;
  logic [7:0] clear_address;
  logic [7:0] clear_last;
  logic       read_select;
  logic       read_target;
  logic       fill_reading;
  logic [2:0] spread_select;

  logic       pin_enable [2];
  logic       pin_write [2];
  logic       pin_read [2];
  logic [7:0] pin_address [2];
  logic [7:0] pin_data [2];
  logic [7:0] pin_bytes [2];

  logic [63:0] read_data [2];

  // Swap the roles at each frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_select <= 1'b0;
    end else if (swap) begin
      fill_select <= !fill_select;
    end
  end

  // Read each chip from the buffer that was on air at its first read
  // The last chip of a frame that a release shortened is still being read
  // for a few cycles after the swap, from the buffer that is now filling.
  assign read_target = spread_address[3:0] == 4'd0 ? !fill_select : read_select;
  assign fill_reading = spread_read && read_target == fill_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select <= 1'b0;
    end else if (spread_read && spread_address[3:0] == 4'd0) begin
      read_select <= !fill_select;
    end
  end

  // Clear the fill buffer, all of it after reset and memory test
  // Clearing waits while a chip of the frame before is still read.
  always_ff @(posedge clk) begin
    if (!rst_n || functional_block) begin
      clearing <= 1'b1;
      clear_address <= '0;
      clear_last <= 8'd255;
    end else if (swap) begin
      clearing <= 1'b1;
      clear_address <= '0;
      clear_last <= 8'((9'd16 << frame_size) - 9'd1);
    end else if (clearing && !fill_reading) begin
      clear_address <= clear_address + 8'd1;
      if (clear_address == clear_last) begin
        clearing <= 1'b0;
      end
    end
  end

  assign clear_done = !clearing;

  // Register the requests at the macro pins
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    logic filling;
    logic reading;
    logic [63:0] bit_mask;

    assign filling = fill_select == 1'(buffer) && !reading;
    assign reading = spread_read && read_target == 1'(buffer);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pin_enable[buffer] <= 1'b0;
        pin_write[buffer] <= 1'b0;
        pin_read[buffer] <= 1'b0;
      end else if (filling) begin
        pin_enable[buffer] <= clearing || symbol_write;
        pin_write[buffer] <= clearing || symbol_write;
        pin_read[buffer] <= 1'b0;
      end else begin
        pin_enable[buffer] <= reading;
        pin_write[buffer] <= 1'b0;
        pin_read[buffer] <= reading;
      end
    end

    always_ff @(posedge clk) begin
      if (filling) begin
        if (clearing) begin
          pin_address[buffer] <= clear_address;
          pin_data[buffer] <= '0;
          pin_bytes[buffer] <= 8'hff;
        end else begin
          pin_address[buffer] <= symbol_position[10:3];
          pin_data[buffer] <= symbol_value;
          pin_bytes[buffer] <= 8'h01 << symbol_position[2:0];
        end
      end else begin
        pin_address[buffer] <= spread_address;
      end
    end

    // Spread each byte enable over its eight mask bits
    for (genvar lane = 0; lane < 8; lane++) begin : g_mask
      assign bit_mask[8 * lane +: 8] = {8{pin_bytes[buffer][lane]}};
    end

    // Keep functional access off the macro around each memory test
    utx_sram_1p256x64 u_sram (
      .clk             (clk),
      .enable          (pin_enable[buffer] && !functional_block),
      .write           (pin_write[buffer]),
      .read            (pin_read[buffer]),
      .address         (pin_address[buffer]),
      .write_data      ({8{pin_data[buffer]}}),
      .bit_mask        (bit_mask),
      .read_data       (read_data[buffer]),
      .bist_enable     (bist_enable),
      .bist_access     (bist_access[buffer]),
      .bist_write      (bist_write),
      .bist_read       (bist_read),
      .bist_address    (bist_address),
      .bist_background (bist_background)
    );

    // Capture every read word right at the macro
    always_ff @(posedge clk) begin
      buffer_word[buffer] <= read_data[buffer];
    end
  end

  // Follow the spread buffer to its read word
  always_ff @(posedge clk) begin
    spread_select <= {spread_select[1:0], read_target};
  end

  assign spread_word = spread_select[2] ? buffer_word[1] : buffer_word[0];

endmodule
