// Top-level testbench of utx_top
`timescale 1ns/1ps

module utx_tb;

  // register map
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] IRQ_STATUS_ADDRESS = 12'h008;
  localparam logic [11:0] IRQ_ENABLE_ADDRESS = 12'h00C;
  localparam logic [11:0] TIMESTAMP_ADDRESS = 12'h010;
  localparam logic [11:0] BIST_STATUS_ADDRESS = 12'h014;
  localparam logic [31:0] ID_VALUE = 32'h5554_5801;
  localparam int CH_CFG = 'h00;
  localparam int TIMING_OFFSET = 'h04;
  localparam int QUEUE_LEVEL = 'h08;
  localparam int LATE_COUNT = 'h0C;
  localparam int FRAMING_COUNT = 'h10;
  localparam int CARRIER = 'h02;
  localparam int FREQ_OFFSET = 'h03;
  localparam int GAIN = 'h04;
  localparam int EQ_CTRL = 'h05;
  localparam int STATUS = 'h06;
  localparam int PROFILE = 'h08;
  localparam int SHADOW = 'h40;
  localparam int ACTIVE = 'h60;

  // timing of the sample path and the DAC FIFO
  // A sample's phase reaches the partition ports 10 cycles after the top's
  // own phase, leaves the partition 9 cycles later and is written 5 after that.
  localparam int WRITE_DELAY = 24;
  localparam int DAC_DELAY = 8;
  localparam int ALIGN_SLACK = 3;

  // vector files
  localparam int COMMAND_SIZE = 1 << 18;
  localparam int SAMPLE_SIZE = 1 << 20;
  localparam int BURST_SIZE = 1 << 14;

  // clocks and resets
  logic clk;
  logic dac_clk;
  logic rst_n;
  logic dac_rst_n;
  real clk_period;
  real dac_period;
  real dac_start;

  // AXI4-Stream
  logic [31:0] s_axis_tdata;
  logic [3:0]  s_axis_tkeep;
  logic [1:0]  s_axis_tdest;
  logic        s_axis_tlast;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic [3:0]  s_axis_space;

  // AXI4-Lite
  logic [11:0] s_axil_awaddr;
  logic        s_axil_awvalid;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_wvalid;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic        s_axil_arvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready;
  logic        axil_phase;

  // DAC, interrupt and test
  logic [11:0] dac_data;
  logic        irq;
  logic        test_mode;
  logic        scan_en;
  logic [10:0] scan_in;
  logic [10:0] scan_out;
  logic        bist_mode;
  logic        bist_done;
  logic        bist_fail;

  utx_top dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .dac_clk           (dac_clk),
    .dac_rst_n         (dac_rst_n),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tkeep      (s_axis_tkeep),
    .s_axis_tdest      (s_axis_tdest),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (s_axis_tready),
    .s_axis_space      (s_axis_space),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .axil_phase        (axil_phase),
    .dac_data          (dac_data),
    .irq               (irq),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .bist_mode         (bist_mode),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail)
  );

  utx_tb_stream_driver u_stream (
    .clk    (clk),
    .tdata  (s_axis_tdata),
    .tkeep  (s_axis_tkeep),
    .tdest  (s_axis_tdest),
    .tlast  (s_axis_tlast),
    .tvalid (s_axis_tvalid),
    .tready (s_axis_tready),
    .space  (s_axis_space)
  );

  utx_tb_axil_master u_axil (
    .clk        (clk),
    .rst_n      (rst_n),
    .axil_phase (axil_phase),
    .awaddr     (s_axil_awaddr),
    .awvalid    (s_axil_awvalid),
    .awready    (s_axil_awready),
    .wdata      (s_axil_wdata),
    .wstrb      (s_axil_wstrb),
    .wvalid     (s_axil_wvalid),
    .wready     (s_axil_wready),
    .bresp      (s_axil_bresp),
    .bvalid     (s_axil_bvalid),
    .bready     (s_axil_bready),
    .araddr     (s_axil_araddr),
    .arvalid    (s_axil_arvalid),
    .arready    (s_axil_arready),
    .rdata      (s_axil_rdata),
    .rresp      (s_axil_rresp),
    .rvalid     (s_axil_rvalid),
    .rready     (s_axil_rready)
  );

  utx_tb_dac_monitor u_dac (
    .dac_clk   (dac_clk),
    .dac_rst_n (dac_rst_n),
    .rst_n     (rst_n),
    .dac_data  (dac_data)
  );

  // run state

  string test_name;
  int seed;
  int error_count;
  longint core_cycles;
  longint watchdog_cycles;
  logic [63:0] random_state;
  bit checks_on;
  logic last_axil_phase;
  int tready_low_cycles;
  int bist_quiet;
  int output_clear_checks;
  int output_clear_judged;

  // own copy of the timebase
  bit release_stage;
  bit live;
  int phase;
  logic [31:0] ts;
  int release_edges;
  int ts_load_request;
  int ts_load_served;
  logic [31:0] ts_load_value;

  // anchor of a DAC window
  int anchor_generation;
  bit anchor_ready;
  longint anchor_index;

  // expected window and its outcome
  logic [11:0] expected [SAMPLE_SIZE];
  logic [11:0] golden [SAMPLE_SIZE];
  int golden_count;
  int mismatch_sum [SAMPLE_SIZE + 1];
  longint window_base;
  bit window_aligned;
  real window_first_ns;
  real window_last_ns;

  // vector files
  logic [63:0] commands [COMMAND_SIZE];
  logic [31:0] dac_words [SAMPLE_SIZE + 2];

  // configuration as written, for the throughput figures
  logic [31:0] channel_config [4];
  logic [31:0] channel_profile [4][8];
  int beat_number [4];
  logic [31:0] header_start [4];
  int burst_total;
  int burst_channel [BURST_SIZE];
  logic [31:0] burst_start [BURST_SIZE];
  longint burst_span [BURST_SIZE];
  longint burst_chips [BURST_SIZE];
  bit frame_seen [longint];

  // reporting

  task automatic say(input string message);
    $display("[%10.3f us] %s", $realtime / 1000.0, message);
  endtask

  task automatic fail(input string message);
    error_count++;
    if (error_count <= 60) begin
      $display("[%10.3f us] ERROR %s", $realtime / 1000.0, message);
    end else if (error_count == 61) begin
      $display("[%10.3f us] ERROR further errors are counted, not printed", $realtime / 1000.0);
    end
  endtask

  task automatic finish_run();
    if (u_axil.unexpected_responses != 0) begin
      fail($sformatf("AXI4-Lite: %0d responses came with no request open", u_axil.unexpected_responses));
    end
    if (u_dac.reset_violations != 0) begin
      fail($sformatf("dac_data non-zero in %0d DAC cycles of dac_rst_n", u_dac.reset_violations));
    end
    if (u_dac.core_reset_violations != 0) begin
      fail($sformatf("dac_data non-zero after %0d DAC edges inside rst_n", u_dac.core_reset_violations));
    end
    if (output_clear_checks != 0) begin
      say($sformatf("dac_data checked at %0d falls of rst_n, %0d of them from a non-zero sample", output_clear_checks,
                    output_clear_judged));
    end
    $display("FIGURE cycles %0d", core_cycles);
    if (error_count == 0) begin
      $display("[%10.3f us] %s: no errors", $realtime / 1000.0, test_name);
      $display("BENCH PASS");
    end else begin
      $display("[%10.3f us] %s: %0d errors", $realtime / 1000.0, test_name, error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // stimulus helpers

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic logic [11:0] top_address(input int channel, input int offset);
    return 12'(12'h100 + 12'h020 * channel + offset);
  endfunction

  function automatic logic [11:0] channel_address(input int channel, input int index);
    return 12'(12'h800 + 12'h200 * channel + 4 * index);
  endfunction

  function automatic longint sample_number(input logic [31:0] stamp, input int tick_phase);
    return longint'(stamp) * 10 + tick_phase;
  endfunction

  // clocks

  task automatic drive_core_clock();
    real next_edge;
    next_edge = 0.0;
    clk = 1'b0;
    forever begin
      next_edge += clk_period / 2.0;
      #(next_edge - $realtime);
      clk = ~clk;
    end
  endtask

  // The DAC clock is locked to the core clock at 13 to 10, with an offset that keeps every edge at least 15% of a
  // tenth of a core period away from every core edge.
  task automatic drive_dac_clock();
    real next_edge;
    dac_clk = 1'b0;
    next_edge = dac_start;
    #(next_edge);
    forever begin
      next_edge += dac_period / 2.0;
      #(next_edge - $realtime);
      dac_clk = ~dac_clk;
    end
  endtask

  task automatic watch_time();
    forever begin
      #(1000.0 * clk_period);
      if (core_cycles > watchdog_cycles) begin
        fail($sformatf("watchdog: time-out after %0d core cycles", core_cycles));
        $display("BENCH FAIL");
        $finish;
      end
    end
  endtask

  always @(posedge clk) begin
    core_cycles++;
  end

  // Model the core reset synchronizer: the first cycle after its release is phase 0 of tick 0, with TS 0.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_stage <= 1'b0;
      live <= 1'b0;
      phase <= 0;
      ts <= '0;
      release_edges <= 0;
      ts_load_served <= ts_load_request;
    end else begin
      release_stage <= 1'b1;
      live <= release_stage;
      if (release_edges < 1000000) begin
        release_edges <= release_edges + 1;
      end
      if (live) begin
        if (phase == 12) begin
          phase <= 0;
          if (ts_load_request != ts_load_served) begin
            ts <= ts_load_value;
            ts_load_served <= ts_load_request;
          end else begin
            ts <= ts + 1;
          end
        end else begin
          phase <= phase + 1;
        end
      end
    end
  end

  // port rules in and after reset

  always @(negedge clk) begin
    if (checks_on) begin
      if (rst_n !== 1'b1 || release_edges < 2) begin
        if (s_axis_tready !== 1'b0) begin
          fail($sformatf("s_axis_tready is %b in reset or its release (edge %0d after release)", s_axis_tready,
                         release_edges + 1));
        end
        if (axil_phase === 1'b1) begin
          if (s_axil_awvalid && s_axil_awready === 1'b1) begin
            fail("AXI4-Lite write address taken in reset or its release");
          end
          if (s_axil_wvalid && s_axil_wready === 1'b1) begin
            fail("AXI4-Lite write data taken in reset or its release");
          end
          if (s_axil_arvalid && s_axil_arready === 1'b1) begin
            fail("AXI4-Lite read address taken in reset or its release");
          end
        end
      end
      if (rst_n !== 1'b1) begin
        if (s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0) begin
          fail("AXI4-Lite response valid in reset");
        end
      end
      if (rst_n === 1'b1 && release_edges > 4) begin
        if ($isunknown({s_axis_tready, s_axis_space, axil_phase, irq, s_axil_awready, s_axil_wready, s_axil_arready,
                        s_axil_bvalid, s_axil_rvalid, bist_done, bist_fail})) begin
          fail("a control output is unknown after reset");
        end
        if (release_edges > 6 && s_axis_tready !== 1'b1) begin
          tready_low_cycles++;
        end
        if (axil_phase === last_axil_phase) begin
          fail("axil_phase does not alternate");
        end
        if (bist_quiet > 4 && (bist_done !== 1'b0 || bist_fail !== 1'b0)) begin
          fail("bist_done or bist_fail high with bist_mode low");
        end
      end
    end
    last_axil_phase = axil_phase;
    bist_quiet = bist_mode ? 0 : bist_quiet + 1;
  end

  // rst_n clears dac_data asynchronously with the FIFO read side, so the port reads zero in the time step in which
  // rst_n falls. Falls that meet a zero output are counted apart, since they cannot show a missing clear.
  task automatic check_output_clear();
    logic [11:0] held;
    real fall_ns;
    bit edge_first;

    held = dac_data;
    fall_ns = $realtime;
    edge_first = 1'b0;
    fork
      wait (dac_data === 12'd0);
      begin
        @(posedge dac_clk);
        edge_first = 1'b1;
      end
    join_any
    disable fork;

    output_clear_checks++;
    if (held !== 12'd0 && !$isunknown(held)) begin
      output_clear_judged++;
    end
    if (edge_first || dac_data !== 12'd0) begin
      fail($sformatf("dac_data still %0d at the first dac_clk edge after rst_n fell at %0.3f ns, expected zero at once",
                     $signed(dac_data), fall_ns));
    end
  endtask

  always @(negedge rst_n) begin
    if (checks_on) begin
      check_output_clear();
    end
  end

  // waiting

  task automatic wait_cycles(input longint count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_live();
    while (!live) begin
      @(negedge clk);
    end
  endtask

  // wait for phase 0 of the first tick at or after stamp
  task automatic wait_stamp(input logic [31:0] stamp);
    @(negedge clk);
    while (!(live && ts >= stamp)) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_phase(input int wanted);
    @(negedge clk);
    while (!(live && phase == wanted)) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_stream_idle();
    int cycles;
    cycles = 0;
    @(negedge clk);
    while (!u_stream.idle()) begin
      @(negedge clk);
      cycles++;
      if (cycles == 2000000) begin
        fail("AXI4-Stream: beats still waiting after 2000000 cycles");
      end
    end
  endtask

  // resets

  // assert the chosen resets offset_ns after a core edge and hold them length_ns
  task automatic pulse_resets(input bit core, input bit dac, input real offset_ns, input real length_ns);
    @(posedge clk);
    #(offset_ns);
    if (core) begin
      rst_n = 1'b0;
    end
    if (dac) begin
      dac_rst_n = 1'b0;
    end
    #(length_ns);
    if (core) begin
      rst_n = 1'b1;
    end
    if (dac) begin
      dac_rst_n = 1'b1;
    end
  endtask

  // an offset that lands half way between two points of the tenth-period grid
  function automatic real grid_offset(input int steps);
    return (steps + 0.5) * clk_period / 10.0;
  endfunction

  function automatic real minimum_reset();
    real core_length;
    real dac_length;
    core_length = 8.0 * clk_period;
    dac_length = 8.0 * dac_period;
    return core_length > dac_length ? core_length : dac_length;
  endfunction

  task automatic power_up();
    rst_n = 1'b0;
    dac_rst_n = 1'b0;
    #(1.0);
    checks_on = 1'b1;
    #(20.0 * dac_period);
    @(posedge clk);
    #(grid_offset(random_range(0, 12)));
    dac_rst_n = 1'b1;
    @(posedge clk);
    #(grid_offset(random_range(0, 129)));
    rst_n = 1'b1;
    wait_live();
    wait_cycles(4);
  endtask

  // register access

  // One process serves every register access. Verilator inlines a task at each call site, and with the access
  // and its checks copied into some 170 calls, the bench took 13 minutes to compile.
  bit access_write;
  logic [11:0] access_write_address;
  logic [31:0] access_write_data;
  logic [3:0] access_strobes;
  bit access_read;
  logic [11:0] access_read_address;
  logic [31:0] access_read_data;
  int access_status;
  event access_start;
  event access_end;

  task automatic axil_access(input bit do_write, input logic [11:0] write_address, input logic [31:0] write_data,
                             input logic [3:0] strobes, input bit do_read, input logic [11:0] read_address,
                             output logic [31:0] read_data, output int status);
    access_write = do_write;
    access_write_address = write_address;
    access_write_data = write_data;
    access_strobes = strobes;
    access_read = do_read;
    access_read_address = read_address;
    -> access_start;
    @(access_end);
    read_data = access_read_data;
    status = access_status;
  endtask

  task automatic serve_access();
    logic [1:0] write_response;
    logic [1:0] read_response;
    u_axil.access(access_write, access_write_address, access_write_data, access_strobes, access_read,
                  access_read_address, write_response, access_read_data, read_response, access_status);
    if (access_status == 1) begin
      fail($sformatf("AXI4-Lite: time-out on %s 0x%03h", access_write ? "write" : "read",
                     access_write ? access_write_address : access_read_address));
    end
    if (access_status == 0) begin
      if (access_write && write_response !== 2'b00) begin
        fail($sformatf("AXI4-Lite: write 0x%03h answered %b, expected OKAY", access_write_address, write_response));
      end
      if (access_read && read_response !== 2'b00) begin
        fail($sformatf("AXI4-Lite: read 0x%03h answered %b, expected OKAY", access_read_address, read_response));
      end
      if (access_write && access_write_address == TIMESTAMP_ADDRESS && access_strobes == 4'hF) begin
        ts_load_value = access_write_data;
        ts_load_request++;
        follow_timestamp();
      end
      if (access_write && access_strobes == 4'hF) begin
        track_write(access_write_address, access_write_data);
      end
    end
  endtask

  initial begin : access_server
    forever begin
      @(access_start);
      serve_access();
      -> access_end;
    end
  end

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    int status;
    axil_access(1'b1, address, data, 4'hF, 1'b0, '0, unused, status);
  endtask

  task automatic reg_write_strobes(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes);
    logic [31:0] unused;
    int status;
    axil_access(1'b1, address, data, strobes, 1'b0, '0, unused, status);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    int status;
    axil_access(1'b0, '0, '0, 4'h0, 1'b1, address, data, status);
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] wanted, input string label);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== wanted) begin
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", label, address, data, wanted));
    end
  endtask

  // A TIMESTAMP write loads at the next tick, but where the write meets the tick is not visible at the ports. Read the
  // timestamp in mid-tick after that tick and follow it when it is within one tick of the own count.
  task automatic follow_timestamp();
    logic [31:0] data;
    logic [31:0] earlier;
    logic [31:0] difference;
    logic [1:0] write_response;
    logic [1:0] read_response;
    int status;
    for (int attempt = 0; attempt < 4; attempt++) begin
      wait_phase(12);
      wait_phase(3);
      earlier = ts;
      u_axil.access(1'b0, '0, '0, 4'h0, 1'b1, TIMESTAMP_ADDRESS, write_response, data, read_response, status);
      if (status != 0 || read_response !== 2'b00) begin
        fail("TIMESTAMP: read after a load failed");
        return;
      end
      if (ts != earlier) begin
        continue;
      end
      difference = data - ts;
      if (difference == 32'd0) begin
        return;
      end
      if (difference == 32'd1 || difference == 32'hFFFF_FFFF) begin
        say($sformatf("TIMESTAMP load took effect one tick %s the own count; following it",
                      difference == 32'd1 ? "ahead of" : "behind"));
        ts_load_value = data + 1;
        ts_load_request++;
        wait_phase(12);
        wait_phase(1);
        return;
      end
      if (attempt >= 1) begin
        fail($sformatf("TIMESTAMP: reads %0d after a load of %0d, own count %0d", data, ts_load_value, ts));
        return;
      end
    end
    fail("TIMESTAMP: no read within one tick");
  endtask

  // keep the configuration that the throughput figures need
  task automatic track_write(input logic [11:0] address, input logic [31:0] data);
    int channel;
    int index;
    if (address >= 12'h100 && address < 12'h180 && address[4:0] == 5'h00) begin
      channel = (address - 12'h100) / 12'h20;
      channel_config[channel] = data;
    end
    if (address >= 12'h800) begin
      channel = (address - 12'h800) / 12'h200;
      index = ((address - 12'h800) % 12'h200) / 4;
      if (index >= PROFILE && index < PROFILE + 8) begin
        channel_profile[channel][index - PROFILE] = data;
      end
    end
  endtask

  // bursts

  task automatic push_beat(input int dest, input bit last, input logic [3:0] keep, input logic [31:0] data,
                           input bit force_offer);
    logic [31:0] kept;
    kept = data;
    for (int b = 0; b < 4; b++) begin
      if (!keep[b]) begin
        kept[8 * b +: 8] = 8'h00;
      end
    end
    track_beat(dest, last, kept);
    u_stream.push(2'(dest), last, keep, data, force_offer);
  endtask

  function automatic int symbols_of(input int channel, input logic [31:0] header);
    logic [31:0] profile;
    int length;
    int bits;
    int preamble;
    int per_symbol;
    profile = channel_profile[channel][header[14:12]];
    length = int'(header[10:0]);
    bits = 32 * length;
    preamble = int'(profile[15:4]);
    if (preamble > bits) begin
      preamble = bits;
    end
    case (profile[2:0])
      3'd1: per_symbol = 3;
      3'd2: per_symbol = 4;
      3'd3: per_symbol = 5;
      3'd4: per_symbol = 6;
      default: per_symbol = 2;
    endcase
    return (preamble + 1) / 2 + (bits - preamble + per_symbol - 1) / per_symbol;
  endfunction

  // note each burst's air time and chips from its header and the channel's configuration
  task automatic track_beat(input int dest, input bit last, input logic [31:0] data);
    logic [31:0] config_word;
    int rate;
    int frame_size;
    longint frame_length;
    longint key;
    if (beat_number[dest] == 0) begin
      header_start[dest] = data;
    end
    if (beat_number[dest] == 1 && burst_total < BURST_SIZE) begin
      config_word = channel_config[dest];
      rate = int'(config_word[3:1]);
      frame_size = int'(config_word[6:4]);
      if (config_word[0] == 1'b0) begin
        burst_channel[burst_total] = dest;
        burst_start[burst_total] = header_start[dest];
        burst_chips[burst_total] = symbols_of(dest, data);
        burst_span[burst_total] = burst_chips[burst_total] << (rate + 1);
        burst_total++;
      end else begin
        frame_length = (longint'(128) << frame_size) << (rate + 1);
        key = (longint'(dest) << 40) | longint'(header_start[dest]);
        if (longint'(header_start[dest]) % frame_length == 0 && !frame_seen.exists(key)) begin
          frame_seen[key] = 1'b1;
          burst_channel[burst_total] = dest;
          burst_start[burst_total] = header_start[dest];
          burst_chips[burst_total] = longint'(128) << frame_size;
          burst_span[burst_total] = frame_length;
          burst_total++;
        end
      end
    end
    beat_number[dest] = last ? 0 : beat_number[dest] + 1;
  endtask

  // one TDMA packet: start, length and profile, then the payload
  task automatic send_burst(input int dest, input logic [31:0] start, input int length, input int profile,
                            input int sent_words, input bit force_offer);
    push_beat(dest, 1'b0, 4'hF, start, force_offer);
    push_beat(dest, sent_words == 0, 4'hF, {17'd0, 3'(profile), 1'b0, 11'(length)}, force_offer);
    for (int w = 0; w < sent_words; w++) begin
      push_beat(dest, w == sent_words - 1, 4'hF, w < 64 ? payload[w] : random32(), force_offer);
    end
  endtask

  // DAC windows

  // Find the DAC edge at which global sample number is written into the FIFO, WRITE_DELAY cycles after its phase.
  task automatic find_anchor(input longint number, input int generation);
    forever begin
      @(negedge clk);
      if (generation != anchor_generation) begin
        return;
      end
      if (live && phase < 10 && sample_number(ts, phase) == number) begin
        break;
      end
    end
    repeat (WRITE_DELAY) @(posedge clk);
    if (generation == anchor_generation) begin
      anchor_index = u_dac.edges;
      anchor_ready = 1'b1;
    end
  endtask

  task automatic arm_anchor(input longint number);
    int generation;
    anchor_generation++;
    anchor_ready = 1'b0;
    generation = anchor_generation;
    fork
      find_anchor(number, generation);
    join_none
  endtask

  // wait until the whole window, slack included, has left the DAC
  task automatic wait_window(input int count, output bit ok);
    longint cycles;
    cycles = 0;
    ok = 1'b1;
    while (!anchor_ready) begin
      @(negedge clk);
      cycles++;
      if (cycles > 4000000) begin
        fail("DAC window: its first sample never came");
        ok = 1'b0;
        return;
      end
    end
    while (u_dac.edges < anchor_index + DAC_DELAY + ALIGN_SLACK + count + 2) begin
      @(negedge dac_clk);
    end
  endtask

`ifdef UTX_LATENCY_CHECKS
  // Exact sample positions, only in the build with the latency checks bound into the RTL (tb/run_latency_checks.sh).
  // The DAC windows allow for the slack of the clock crossing, so a sample path that carries each sample one place
  // late reads as a shifted window. Here the summer's output register is read at the cycle in which it holds global
  // sample n, WRITE_DELAY - 1 core cycles after phase n mod 10 of its tick, and each window sample is compared with
  // the sum recorded under its own global sample number, with no slack.
  localparam int SUM_DELAY = WRITE_DELAY - 1;
  longint number_history [$];
  logic [11:0] summed [longint];

  always @(negedge clk) begin
    longint number;
    if (rst_n !== 1'b1) begin
      summed.delete();
    end
    number_history.push_back(live && phase < 10 ? sample_number(ts, phase) : -1);
    if (number_history.size() > SUM_DELAY) begin
      number = number_history.pop_front();
      if (number >= 0 && dut.u_sample_path.sum_valid === 1'b1) begin
        summed[number] = dut.u_sample_path.sum_data;
      end
    end
  end

  task automatic compare_summed(input string label, input longint first, input int count);
    int compared;
    int wrong;
    compared = 0;
    wrong = 0;
    for (int i = 0; i < count; i++) begin
      if (summed.exists(first + i)) begin
        compared++;
        if (summed[first + i] !== expected[i]) begin
          wrong++;
          if (wrong <= 8) begin
            fail($sformatf("%s: summed sample at global sample %0d is %0d, expected %0d", label, first + i,
                           $signed(summed[first + i]), $signed(expected[i])));
          end
        end
      end
    end
    if (compared == 0) begin
      fail($sformatf("%s: no summed sample of the window's %0d was recorded", label, count));
    end
    say($sformatf("%s: %0d of %0d samples compared at their exact global sample number in the summer, %0d wrong",
                  label, compared, count, wrong));
  endtask
`endif

  // Compare the window with expected[0..count-1], aligned by the first non-zero sample within ALIGN_SLACK samples
  // of where the latency puts it. The anchor is the window's first sample.
  task automatic check_window(input string label, input longint first, input int count, output int mismatches,
                              output int offset);
    int first_nonzero;
    longint nominal;
    longint base;
    int best;
    int best_offset;
    int found;
    int try_offset;
    bit ok;
    int shown;
    int run;
    logic [11:0] seen;

    mismatches = count;
    offset = 99;
    window_aligned = 1'b0;
    wait_window(count, ok);
    if (!ok) begin
      return;
    end
`ifdef UTX_LATENCY_CHECKS
    compare_summed(label, first, count);
`endif

    first_nonzero = -1;
    for (int i = 0; i < count; i++) begin
      if (expected[i] != 12'd0) begin
        first_nonzero = i;
        break;
      end
    end

    nominal = anchor_index + DAC_DELAY;
    best = count + 1;
    best_offset = 99;
    for (int t = 0; t <= 2 * ALIGN_SLACK; t++) begin
      try_offset = t % 2 == 0 ? t / 2 : -(t + 1) / 2;
      base = nominal + try_offset;
      ok = 1'b1;
      if (first_nonzero >= 0) begin
        for (int i = 0; i < first_nonzero; i++) begin
          if (u_dac.sample(base + i) != 12'd0) begin
            ok = 1'b0;
            break;
          end
        end
        if (ok && u_dac.sample(base + first_nonzero) == 12'd0) begin
          ok = 1'b0;
        end
      end
      if (ok) begin
        found = 0;
        for (int i = 0; i < count; i++) begin
          if (u_dac.sample(base + i) !== expected[i]) begin
            found++;
          end
        end
        if (found < best) begin
          best = found;
          best_offset = try_offset;
        end
      end
    end

    if (best_offset == 99) begin
      run = -1;
      for (int i = -ALIGN_SLACK; i < count + 1000; i++) begin
        if (u_dac.sample(nominal + i) != 12'd0) begin
          run = i;
          break;
        end
      end
      fail($sformatf("%s: first non-zero sample (expected at global sample %0d) not within %0d samples; the first non-zero DAC sample is %0d samples after the window start",
                     label, first + first_nonzero, ALIGN_SLACK, run));

      // find the best offset further out, to tell a shift from wrong samples
      best = count + 1;
      for (int shift = -200; shift <= 200; shift++) begin
        found = 0;
        for (int i = 0; i < count && found < best; i++) begin
          if (u_dac.sample(nominal + shift + i) !== expected[i]) begin
            found++;
          end
        end
        if (found < best) begin
          best = found;
          best_offset = shift;
        end
      end
      say($sformatf("%s: the closest fit lies %0d samples from the nominal position, with %0d of %0d samples wrong",
                    label, best_offset, best, count));
      return;
    end

    offset = best_offset;
    window_aligned = 1'b1;
    window_base = nominal + offset;
    mismatches = 0;
    shown = 0;
    mismatch_sum[0] = 0;
    for (int i = 0; i < count; i++) begin
      seen = u_dac.sample(window_base + i);
      mismatch_sum[i + 1] = mismatch_sum[i];
      if (seen !== expected[i]) begin
        mismatches++;
        mismatch_sum[i + 1]++;
        if (shown < 8) begin
          shown++;
          fail($sformatf("%s: DAC mismatch at global sample %0d (window sample %0d): got %0d, expected %0d",
                         label, first + i, i, $signed(seen), $signed(expected[i])));
        end
      end
    end
    window_first_ns = u_dac.edge_time(window_base);
    window_last_ns = u_dac.edge_time(window_base + count - 1);
    say($sformatf("%s: %0d samples from global sample %0d at offset %0d from the nominal DAC latency, %0d mismatches",
                  label, count, first, offset, mismatches));
    if (mismatches > 8) begin
      fail($sformatf("%s: %0d DAC mismatches in all", label, mismatches));
    end
  endtask

  // case files

  task automatic load_case(input string name, output bit ok, output int sample_count, output longint first);
    string command_file;
    string sample_file;
    int handle;

    ok = 1'b1;
    command_file = {"tests/cases/", name, ".cmd.hex"};
    sample_file = {"tests/cases/", name, ".dac.hex"};
    sample_count = 0;
    first = 0;

    handle = $fopen(command_file, "r");
    if (handle == 0) begin
      fail($sformatf("missing vector file %s", command_file));
      ok = 1'b0;
    end else begin
      $fclose(handle);
    end
    handle = $fopen(sample_file, "r");
    if (handle == 0) begin
      fail($sformatf("missing vector file %s", sample_file));
      ok = 1'b0;
    end else begin
      $fclose(handle);
    end
    if (!ok) begin
      return;
    end

    for (int i = 0; i < COMMAND_SIZE; i++) begin
      commands[i] = 64'd0;
    end
    for (int i = 0; i < SAMPLE_SIZE + 2; i++) begin
      dac_words[i] = 32'hFFFF_FFFF;
    end
    $readmemh(command_file, commands);
    $readmemh(sample_file, dac_words);

    first = longint'(dac_words[0]);
    if (dac_words[1] > SAMPLE_SIZE) begin
      fail($sformatf("%s: sample count %0d is not readable", sample_file, dac_words[1]));
      ok = 1'b0;
      return;
    end
    sample_count = int'(dac_words[1]);
    for (int i = 0; i < sample_count; i++) begin
      if (dac_words[i + 2][31:12] != 20'd0) begin
        fail($sformatf("%s: expected sample %0d reads 0x%08h", sample_file, i, dac_words[i + 2]));
        ok = 1'b0;
        return;
      end
      expected[i] = dac_words[i + 2][11:0];
    end
    say($sformatf("%s: %0d expected DAC samples from global sample %0d", name, sample_count, first));
  endtask

  // one command of a case; done is set by the end command
  task automatic run_command(input int line, input logic [63:0] command, input longint first, output bit done);
    logic [7:0] opcode;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] value;
    int status;

    done = 1'b0;
    opcode = command[63:56];
    address = command[43:32];
    value = command[31:0];
    if (opcode != 8'h03) begin
      wait_stream_idle();
    end
    case (opcode)
      8'h01: begin
        axil_access(1'b1, address, value, 4'hF, 1'b0, '0, data, status);
      end
      8'h02: begin
        axil_access(1'b0, '0, '0, 4'h0, 1'b1, address, data, status);
        if (status == 0) begin
          if (address == TIMESTAMP_ADDRESS) begin
            if (data !== value && data !== value + 1) begin
              fail($sformatf("command %0d: TIMESTAMP reads %0d, expected %0d (or one more)", line, data, value));
            end
          end else if (data !== value) begin
            fail($sformatf("command %0d: read 0x%03h gives 0x%08h, expected 0x%08h", line, address, data, value));
          end
        end
      end
      8'h03: begin
        push_beat(int'(command[41:40]), command[36], command[35:32], value, 1'b0);
      end
      8'h04: begin
        wait_stamp(value);
      end
      8'h05: begin
        wait_cycles(longint'(value));
      end
      8'h06: begin
        if (longint'(value) != first) begin
          fail($sformatf("command %0d: compare start %0d differs from the DAC file's %0d", line, value, first));
        end
      end
      8'hFF: begin
        done = 1'b1;
      end
      default: begin
        fail($sformatf("command %0d is not readable: %016h", line, command));
        done = 1'b1;
      end
    endcase
  endtask

  // half as long again as the case's own waits and window, and some room for every command
  function automatic longint case_length(input longint first, input int count);
    longint ticks;
    longint cycles;
    logic [7:0] opcode;
    ticks = (first + count) / 10;
    cycles = 0;
    for (int i = 0; i < COMMAND_SIZE; i++) begin
      opcode = commands[i][63:56];
      if (opcode == 8'hFF || opcode == 8'h00) begin
        break;
      end
      if (opcode == 8'h04 && longint'(commands[i][31:0]) > ticks) begin
        ticks = longint'(commands[i][31:0]);
      end
      if (opcode == 8'h05) begin
        cycles += longint'(commands[i][31:0]);
      end
      cycles += 200;
    end
    return (13 * ticks + cycles) * 3 / 2 + 20000;
  endfunction

  task automatic run_case(input string name);
    bit ok;
    bit done;
    int count;
    longint first;
    int mismatches;
    int offset;
    int line;
    longint start_cycle;
    int tready_low_start;

    load_case(name, ok, count, first);
    if (!ok) begin
      return;
    end
    watchdog_cycles = core_cycles + case_length(first, count);
    say($sformatf("%s: watchdog at %0d core cycles", name, watchdog_cycles));
    power_up();
    arm_anchor(first);
    start_cycle = core_cycles;
    tready_low_start = tready_low_cycles;

    done = 1'b0;
    line = 0;
    while (!done && line < COMMAND_SIZE) begin
      run_command(line, commands[line], first, done);
      line++;
      if (line % 2000 == 0) begin
        say($sformatf("%s: %0d commands done, TS %0d", name, line, ts));
      end
    end
    if (!done) begin
      fail($sformatf("%s: no end command in %0d lines", name, COMMAND_SIZE));
      return;
    end
    wait_stream_idle();
    say($sformatf("%s: %0d commands done in %0d cycles, TS %0d; waiting for the DAC window", name, line,
                  core_cycles - start_cycle, ts));
    if (tready_low_cycles != tready_low_start) begin
      fail($sformatf("%s: s_axis_tready low in %0d cycles although the MAC kept the s_axis_space rules", name,
                     tready_low_cycles - tready_low_start));
    end
    check_window(name, first, count, mismatches, offset);

    if (name == "workload") begin
      report_throughput(first, count, mismatches);
    end
  endtask

  function automatic bit known_case(input string name);
    case (name)
      "workload", "ranging", "late", "frames", "unfinished", "framing", "commit", "rates", "underrun", "overflow",
      "offset", "fraction", "grid", "boundary": begin
        return 1'b1;
      end
      default: begin
        return 1'b0;
      end
    endcase
  endfunction

  function automatic bit known_part(input string name);
    case (name)
      "resets", "ports", "bist", "bist_stuck": begin
        return 1'b1;
      end
      default: begin
        return known_case(name);
      end
    endcase
  endfunction

  task automatic run_part(input string name);
    case (name)
      "resets": begin
        run_resets();
      end
      "ports": begin
        run_ports();
      end
      "bist": begin
        run_bist();
      end
      "bist_stuck": begin
        run_bist_stuck();
      end
      default: begin
        run_case(name);
      end
    endcase
  endtask

  // Run the parts of a name such as late+underrun in order, each from its own reset. Sign-off allows twelve
  // runs, so a part that adds to the subject of another shares its run.
  task automatic run_parts(input string names);
    string parts [$];
    int from;
    from = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == "+") begin
        parts.push_back(names.substr(from, i - 1));
        from = i + 1;
      end
    end
    foreach (parts[i]) begin
      if (!known_part(parts[i])) begin
        fail($sformatf("unknown test %s", names));
        return;
      end
    end
    foreach (parts[i]) begin
      // Assert the next power-up reset clear of the falling edge, where the port rules are judged
      if (i > 0) begin
        @(posedge clk);
        #(grid_offset(2));
      end
      run_part(parts[i]);
    end
  endtask

  // Air time per chip of every burst whose samples all matched, per channel; and the sample rate of the window.
  task automatic report_throughput(input longint first, input int count, input int mismatches);
    longint ticks [4];
    longint chips [4];
    longint low;
    longint high;
    real worst;
    real per_chip;
    real per_ten;
    real cycles;
    int counted;

    for (int c = 0; c < 4; c++) begin
      ticks[c] = 0;
      chips[c] = 0;
    end
    counted = 0;
    for (int b = 0; b < burst_total; b++) begin
      low = longint'(burst_start[b]) * 10 - first;
      high = (longint'(burst_start[b]) + burst_span[b]) * 10 - first;
      if (window_aligned && low >= 0 && high <= count && burst_chips[b] > 0) begin
        if (mismatch_sum[high] == mismatch_sum[low]) begin
          ticks[burst_channel[b]] += burst_span[b];
          chips[burst_channel[b]] += burst_chips[b];
          counted++;
        end
      end
    end
    worst = 0.0;
    for (int c = 0; c < 4; c++) begin
      if (chips[c] > 0) begin
        per_chip = 13.0 * real'(ticks[c]) / real'(chips[c]);
        say($sformatf("workload: channel %0d sent %0d chips in %0d ticks of matched air time, %0.2f cycles a chip", c,
                      chips[c], ticks[c], per_chip));
        if (per_chip > worst) begin
          worst = per_chip;
        end
      end
    end
    if (counted == 0) begin
      fail("workload: no burst lies wholly in a matched part of the DAC window");
    end
    cycles = (window_last_ns - window_first_ns) / clk_period;
    per_ten = count - mismatches > 1 ? 10.0 * cycles / real'(count - mismatches - 1) : 0.0;
    say($sformatf("workload: %0d bursts counted, %0d matched samples over %0.1f cycles", counted, count - mismatches,
                  cycles));
    $display("FIGURE cycles_per_chip %0.1f", worst);
    $display("FIGURE cycles_per_ten_samples %0.1f", per_ten);
    $display("FIGURE sustained_start_ns %0.1f", window_first_ns);
    $display("FIGURE sustained_end_ns %0.1f", window_last_ns);
  endtask

  // directed runs

  logic [31:0] payload [64];
  bit axil_busy;

  task automatic fill_payload(input int words);
    for (int w = 0; w < 64; w++) begin
      payload[w] = w < words ? random32() : 32'd0;
    end
  endtask

  function automatic logic [31:0] legal_config();
    return {19'd0, 1'(random32()), 5'(random_range(0, 23)), 3'(random_range(0, 4)), 3'(random_range(0, 5)),
            1'(random32())};
  endfunction

  function automatic logic [31:0] legal_profile();
    return {16'd0, 11'(random_range(0, 2047)), 1'b0, 1'(random32()), 3'(random_range(0, 4))};
  endfunction

  task automatic read_value(input logic [11:0] address, output logic [31:0] data);
    reg_read(address, data);
  endtask

  // poll a port for up to count cycles
  task automatic wait_port(input string label, input int which, input logic wanted, input int count);
    logic seen;
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      case (which)
        0: seen = irq;
        1: seen = s_axis_space[0];
        2: seen = s_axis_tready;
        3: seen = bist_done;
        default: seen = 1'bx;
      endcase
      if (seen === wanted) begin
        return;
      end
    end
    fail($sformatf("%s: still not %b after %0d cycles", label, wanted, count));
  endtask

  // poll QUEUE_LEVEL until it reads wanted; the drain rate of a dropped burst is not specified
  task automatic wait_level(input int channel, input int wanted, input int count, input string label);
    logic [31:0] data;
    longint limit;
    limit = core_cycles + count;
    reg_read(top_address(channel, QUEUE_LEVEL), data);
    while (data != wanted && core_cycles < limit) begin
      wait_cycles(20);
      reg_read(top_address(channel, QUEUE_LEVEL), data);
    end
    if (data != wanted) begin
      fail($sformatf("%s: QUEUE_LEVEL %0d reads %0d, expected %0d within %0d cycles", label, channel, data, wanted,
                     count));
    end
  endtask

  task automatic check_axil_phase(input string label);
    logic previous;
    @(negedge clk);
    previous = axil_phase;
    for (int i = 0; i < 16; i++) begin
      @(negedge clk);
      if (axil_phase === previous || $isunknown(axil_phase)) begin
        fail($sformatf("%s: axil_phase does not alternate", label));
        return;
      end
      previous = axil_phase;
    end
  endtask

  task automatic check_timestamp(input string label);
    logic [31:0] data;
    logic [31:0] earlier;
    wait_phase(2);
    earlier = ts;
    reg_read(TIMESTAMP_ADDRESS, data);

    // a read that ends in the next tick may see either value
    if (data !== earlier && (ts == earlier || data !== earlier + 1)) begin
      fail($sformatf("%s: TIMESTAMP reads %0d, own count %0d", label, data, earlier));
    end
  endtask

  // drop every waiting burst by moving the timestamp far ahead
  task automatic jump_timestamp(input int ticks);
    reg_write(TIMESTAMP_ADDRESS, ts + ticks);
  endtask

  // register reset values and ports at rest
  task automatic check_reset_values(input string label);
    logic [11:0] unmapped [10];
    int unmapped_channel [8];

    expect_reg(ID_ADDRESS, ID_VALUE, label);
    expect_reg(IRQ_STATUS_ADDRESS, 32'd0, label);
    expect_reg(IRQ_ENABLE_ADDRESS, 32'd0, label);
    expect_reg(BIST_STATUS_ADDRESS, 32'd0, label);
    check_timestamp(label);
    for (int c = 0; c < 4; c++) begin
      expect_reg(top_address(c, CH_CFG), 32'd0, label);
      expect_reg(top_address(c, TIMING_OFFSET), 32'd0, label);
      expect_reg(top_address(c, QUEUE_LEVEL), 32'd0, label);
      expect_reg(top_address(c, LATE_COUNT), 32'd0, label);
      expect_reg(top_address(c, FRAMING_COUNT), 32'd0, label);
      expect_reg(channel_address(c, CH_CFG), 32'd0, label);
      expect_reg(channel_address(c, CARRIER), 32'd0, label);
      expect_reg(channel_address(c, FREQ_OFFSET), 32'd0, label);
      expect_reg(channel_address(c, GAIN), 32'd0, label);
      expect_reg(channel_address(c, EQ_CTRL), 32'd0, label);
      expect_reg(channel_address(c, STATUS), 32'd0, label);
      for (int p = 0; p < 8; p++) begin
        expect_reg(channel_address(c, PROFILE + p), 32'd0, label);
      end
    end

    unmapped = '{12'h004, 12'h018, 12'h0FC, 12'h114, 12'h11C, 12'h13C, 12'h17C, 12'h180, 12'h400, 12'h7FC};
    foreach (unmapped[i]) begin
      expect_reg(unmapped[i], 32'd0, {label, ", unmapped"});
    end
    unmapped_channel = '{'h01, 'h07, 'h10, 'h3F, 'h58, 'h5F, 'h78, 'h7F};
    foreach (unmapped_channel[i]) begin
      expect_reg(channel_address(i % 4, unmapped_channel[i]), 32'd0, {label, ", unmapped"});
    end

    @(negedge clk);
    if (irq !== 1'b0 || s_axis_space !== 4'hF || s_axis_tready !== 1'b1 || bist_done !== 1'b0
        || bist_fail !== 1'b0) begin
      fail($sformatf("%s: ports at rest read irq %b, s_axis_space %b, s_axis_tready %b, bist_done %b, bist_fail %b",
                     label, irq, s_axis_space, s_axis_tready, bist_done, bist_fail));
    end
  endtask

  // ports: registers, ingress rules and the AXI4-Lite clock

  task automatic check_rw_registers();
    logic [31:0] value;
    logic [31:0] earlier;
    logic [31:0] configs [4];
    int status;

    say("ports: read and write every register");
    value = random32() & 32'h3FFF;
    reg_write(IRQ_ENABLE_ADDRESS, value);
    expect_reg(IRQ_ENABLE_ADDRESS, value, "IRQ_ENABLE");
    reg_write(IRQ_ENABLE_ADDRESS, 32'd0);

    for (int c = 0; c < 4; c++) begin
      configs[c] = legal_config();
      reg_write(top_address(c, CH_CFG), configs[c]);
      expect_reg(channel_address(c, CH_CFG), configs[c], "channel CH_CFG after forwarding");
      expect_reg(top_address(c, CH_CFG), configs[c], "CH_CFG");
      value = random32();
      reg_write(top_address(c, TIMING_OFFSET), value);
      expect_reg(top_address(c, TIMING_OFFSET), value, "TIMING_OFFSET");
      value = random32();
      reg_write(channel_address(c, CARRIER), value);
      expect_reg(channel_address(c, CARRIER), value, "CARRIER");
      value = random32();
      reg_write(channel_address(c, FREQ_OFFSET), value);
      expect_reg(channel_address(c, FREQ_OFFSET), value, "FREQ_OFFSET");
      value = random32() & 32'hFFF;
      reg_write(channel_address(c, GAIN), value);
      expect_reg(channel_address(c, GAIN), value, "GAIN");
      for (int p = 0; p < 8; p++) begin
        value = legal_profile();
        reg_write(channel_address(c, PROFILE + p), value);
        expect_reg(channel_address(c, PROFILE + p), value, $sformatf("PROFILE[%0d]", p));
      end
    end

    // read-only registers ignore writes
    reg_write(ID_ADDRESS, ~ID_VALUE);
    expect_reg(ID_ADDRESS, ID_VALUE, "ID after a write");
    reg_write(BIST_STATUS_ADDRESS, 32'hFFFF_FFFF);
    expect_reg(BIST_STATUS_ADDRESS, 32'd0, "BIST_STATUS after a write");
    for (int c = 0; c < 4; c++) begin
      reg_write(top_address(c, QUEUE_LEVEL), 32'h1FF);
      expect_reg(top_address(c, QUEUE_LEVEL), 32'd0, "QUEUE_LEVEL after a write");
      reg_write(top_address(c, LATE_COUNT), 32'hFFFF);
      expect_reg(top_address(c, LATE_COUNT), 32'd0, "LATE_COUNT after a write");
      reg_write(top_address(c, FRAMING_COUNT), 32'hFF_FFFF);
      expect_reg(top_address(c, FRAMING_COUNT), 32'd0, "FRAMING_COUNT after a write");
      reg_write(channel_address(c, STATUS), 32'h7);
      expect_reg(channel_address(c, STATUS), 32'd0, "STATUS after a write of ones");
      reg_read(channel_address(c, ACTIVE + c), earlier);
      reg_write(channel_address(c, ACTIVE + c), ~earlier);
      expect_reg(channel_address(c, ACTIVE + c), earlier, "ACTIVE after a write");
    end

    // partial strobes change nothing
    say("ports: writes with partial strobes");
    for (int i = 0; i < 12; i++) begin
      logic [11:0] address;
      logic [3:0] strobes;
      case (i % 4)
        0: address = IRQ_ENABLE_ADDRESS;
        1: address = top_address(i % 4, TIMING_OFFSET);
        2: address = channel_address(i % 4, CARRIER);
        default: address = channel_address(i % 4, SHADOW + i);
      endcase
      reg_read(address, earlier);
      strobes = 4'(random_range(0, 14));
      reg_write_strobes(address, ~earlier, strobes);
      expect_reg(address, earlier, $sformatf("write with strobes %b", strobes));
    end
    reg_write_strobes(TIMESTAMP_ADDRESS, 32'h4000_0000, 4'h8);
    wait_cycles(40);
    check_timestamp("TIMESTAMP after a partial write");

    // write each pattern with one strobe low
    say("ports: writes with one strobe low");
    value = 32'hA5C3_3C5A;
    for (int low = 0; low < 4; low++) begin
      logic [3:0] strobes;
      logic [11:0] targets [2];
      strobes = 4'hF ^ (4'h1 << low);
      targets[0] = top_address(low, TIMING_OFFSET);
      targets[1] = channel_address(low, CARRIER);
      foreach (targets[t]) begin
        reg_write(targets[t], value);
        reg_write_strobes(targets[t], ~value, strobes);
        expect_reg(targets[t], value, $sformatf("write with strobes %b", strobes));
      end
    end

    // unmapped addresses answer OKAY and hold nothing
    say("ports: unmapped addresses");
    reg_write(12'h004, 32'hFFFF_FFFF);
    expect_reg(12'h004, 32'd0, "unmapped 0x004");
    reg_write(12'h118, 32'hFFFF_FFFF);
    expect_reg(12'h118, 32'd0, "unmapped 0x118");
    reg_write(12'h600, 32'hFFFF_FFFF);
    expect_reg(12'h600, 32'd0, "unmapped 0x600");
    reg_write(channel_address(2, 'h30), 32'hFFFF_FFFF);
    expect_reg(channel_address(2, 'h30), 32'd0, "unmapped channel word 0x30");

    // a write and a read in one cycle: the write goes first
    say("ports: write and read in the same cycle");
    value = random32() & 32'h3FFF;
    axil_access(1'b1, IRQ_ENABLE_ADDRESS, value, 4'hF, 1'b1, IRQ_ENABLE_ADDRESS, earlier, status);
    if (status == 0 && earlier !== value) begin
      fail($sformatf("IRQ_ENABLE read with its write gives 0x%08h, expected 0x%08h", earlier, value));
    end
    reg_write(IRQ_ENABLE_ADDRESS, 32'd0);
    value = random32();
    axil_access(1'b1, channel_address(1, CARRIER), value, 4'hF, 1'b1, channel_address(1, CARRIER), earlier, status);
    if (status == 0 && earlier !== value) begin
      fail($sformatf("CARRIER read with its write gives 0x%08h, expected 0x%08h", earlier, value));
    end

    // restore the channels
    for (int c = 0; c < 4; c++) begin
      reg_write(top_address(c, CH_CFG), 32'd0);
      reg_write(top_address(c, TIMING_OFFSET), 32'd0);
    end
  endtask

  // Coefficient sets while the channels are idle: a commit swaps them at once.
  task automatic check_coefficients();
    logic [31:0] first [24];
    logic [31:0] second [24];
    say("ports: shadow and active coefficients");
    for (int c = 0; c < 4; c++) begin
      for (int t = 0; t < 24; t++) begin
        first[t] = random32();
        second[t] = random32();
        reg_write(channel_address(c, SHADOW + t), first[t]);
      end
      for (int t = 0; t < 24; t++) begin
        expect_reg(channel_address(c, SHADOW + t), first[t], $sformatf("channel %0d SHADOW[%0d]", c, t));
      end
      reg_write(channel_address(c, EQ_CTRL), 32'd1);
      expect_reg(channel_address(c, EQ_CTRL), 32'd2, $sformatf("channel %0d EQ_CTRL after a commit", c));
      for (int t = 0; t < 24; t++) begin
        expect_reg(channel_address(c, ACTIVE + t), first[t], $sformatf("channel %0d ACTIVE[%0d]", c, t));
        reg_write(channel_address(c, SHADOW + t), second[t]);
      end
      for (int t = 0; t < 24; t++) begin
        expect_reg(channel_address(c, SHADOW + t), second[t], $sformatf("channel %0d SHADOW[%0d], second set", c, t));
        expect_reg(channel_address(c, ACTIVE + t), first[t], $sformatf("channel %0d ACTIVE[%0d] kept", c, t));
      end
      reg_write(channel_address(c, EQ_CTRL), 32'd1);
      expect_reg(channel_address(c, EQ_CTRL), 32'd0, $sformatf("channel %0d EQ_CTRL after a second commit", c));
      expect_reg(channel_address(c, ACTIVE + 23), second[23], $sformatf("channel %0d ACTIVE[23], second set", c));
      expect_reg(channel_address(c, STATUS), 32'd0, $sformatf("channel %0d STATUS", c));
    end
  endtask

  // irq follows IRQ_STATUS and IRQ_ENABLE; the framing cases count
  task automatic check_interrupts();
    logic [31:0] late_count_start [4];
    logic [31:0] far;

    say("ports: irq, IRQ_STATUS and the framing counts");
    reg_write(IRQ_ENABLE_ADDRESS, 32'h3FFF);
    @(negedge clk);
    if (irq !== 1'b0) begin
      fail("irq high with IRQ_STATUS clear");
    end

    // a one-beat packet is a runt
    push_beat(2, 1'b1, 4'hF, random32(), 1'b0);
    wait_stream_idle();
    wait_port("irq after a runt packet", 0, 1'b1, 40);
    expect_reg(IRQ_STATUS_ADDRESS, 32'h4, "IRQ_STATUS after a runt on queue 2");
    expect_reg(top_address(2, FRAMING_COUNT), 32'h01_0000, "FRAMING_COUNT after a runt");
    expect_reg(top_address(2, QUEUE_LEVEL), 32'd0, "QUEUE_LEVEL after a runt");

    // write-one-to-clear, and the read-only channel bits
    reg_write(IRQ_STATUS_ADDRESS, 32'hFFFF_FFFB);
    expect_reg(IRQ_STATUS_ADDRESS, 32'h4, "IRQ_STATUS after clearing other bits");
    reg_write(IRQ_STATUS_ADDRESS, 32'h4);
    expect_reg(IRQ_STATUS_ADDRESS, 32'h0, "IRQ_STATUS after clearing bit 2");
    wait_port("irq after the clear", 0, 1'b0, 20);

    // a set bit that is not enabled leaves irq low
    reg_write(IRQ_ENABLE_ADDRESS, 32'h3FFB);
    push_beat(2, 1'b1, 4'hF, random32(), 1'b0);
    wait_stream_idle();
    wait_cycles(30);
    expect_reg(IRQ_STATUS_ADDRESS, 32'h4, "IRQ_STATUS after a second runt");
    @(negedge clk);
    if (irq !== 1'b0) begin
      fail("irq high for a bit that is not enabled");
    end
    reg_write(IRQ_ENABLE_ADDRESS, 32'h0004);
    wait_port("irq once its bit is enabled", 0, 1'b1, 20);
    reg_write(IRQ_STATUS_ADDRESS, 32'h4);
    wait_port("irq after the second clear", 0, 1'b0, 20);
    expect_reg(top_address(2, FRAMING_COUNT), 32'h02_0000, "FRAMING_COUNT after two runts");

    // a short packet is padded and a long one cut, on queue 3
    reg_write(IRQ_ENABLE_ADDRESS, 32'h3FFF);
    far = ts + 30000;
    fill_payload(8);
    send_burst(3, far, 5, 0, 2, 1'b0);
    send_burst(3, far + 100, 2, 0, 5, 1'b0);
    wait_stream_idle();
    wait_cycles(40);
    expect_reg(top_address(3, FRAMING_COUNT), 32'h00_0101, "FRAMING_COUNT after a short and a long packet");
    expect_reg(top_address(3, QUEUE_LEVEL), 32'd9, "QUEUE_LEVEL after a short and a long packet");
    expect_reg(IRQ_STATUS_ADDRESS, 32'h8, "IRQ_STATUS after framing errors on queue 3");
    reg_write(IRQ_STATUS_ADDRESS, 32'h8);

    // moving the timestamp past both drops them as late
    for (int c = 0; c < 4; c++) begin
      reg_read(top_address(c, LATE_COUNT), late_count_start[c]);
    end
    jump_timestamp(40000);
    wait_level(3, 0, 3000, "late drops");
    expect_reg(top_address(3, LATE_COUNT), late_count_start[3] + 2, "LATE_COUNT after two late drops");
    expect_reg(IRQ_STATUS_ADDRESS, 32'h80, "IRQ_STATUS after late drops on channel 3");
    wait_port("irq after late drops", 0, 1'b1, 20);
    reg_write(IRQ_STATUS_ADDRESS, 32'h80);
    wait_port("irq after clearing late", 0, 1'b0, 20);
    reg_write(IRQ_ENABLE_ADDRESS, 32'h0);
  endtask

  // A beat for a full queue right after a beat for another queue: the other beat is taken, the stream stalls and
  // nothing is lost. The head burst's two header words leave the queue when the scheduler reads them, so queue 0 is
  // full with its header and 255 payload words sent.
  task automatic check_full_queue();
    logic [31:0] near;
    logic [31:0] far;
    logic [31:0] late_count_start;
    int taken_start [4];

    say("ports: a beat for a full queue after a beat for another queue");
    near = ts + 10000;
    far = ts + 60000;
    reg_read(top_address(0, LATE_COUNT), late_count_start);

    // headers waiting on queues 1 and 2
    push_beat(1, 1'b0, 4'hF, far, 1'b0);
    push_beat(1, 1'b0, 4'hF, 32'd4, 1'b0);
    push_beat(2, 1'b0, 4'hF, far + 10, 1'b0);
    push_beat(2, 1'b0, 4'hF, 32'd3, 1'b0);

    // queue 0 full with the start of a 300-word burst
    push_beat(0, 1'b0, 4'hF, near, 1'b1);
    push_beat(0, 1'b0, 4'hF, 32'd300, 1'b1);
    for (int w = 0; w < 255; w++) begin
      push_beat(0, 1'b0, 4'hF, random32(), 1'b1);
    end
    wait_stream_idle();
    wait_cycles(10);
    expect_reg(top_address(0, QUEUE_LEVEL), 32'd255, "QUEUE_LEVEL of a full queue");
    expect_reg(top_address(1, QUEUE_LEVEL), 32'd0, "QUEUE_LEVEL of queue 1 with its header read");
    @(negedge clk);
    if (s_axis_space[0] !== 1'b0 || s_axis_tready !== 1'b1) begin
      fail($sformatf("full queue 0: s_axis_space[0] %b, s_axis_tready %b", s_axis_space[0], s_axis_tready));
    end

    // queue 1, then the full queue 0, then queue 2, back to back
    for (int d = 0; d < 4; d++) begin
      taken_start[d] = u_stream.taken[d];
    end
    push_beat(1, 1'b0, 4'hF, random32(), 1'b0);
    push_beat(0, 1'b0, 4'hF, random32(), 1'b1);
    push_beat(2, 1'b0, 4'hF, random32(), 1'b1);
    wait_cycles(30);
    if (u_stream.taken[1] != taken_start[1] + 1 || u_stream.taken[0] != taken_start[0] + 1
        || u_stream.taken[2] != taken_start[2] + 1) begin
      fail($sformatf("beats taken for queues 1, 0 and 2: %0d, %0d, %0d, expected one each",
                     u_stream.taken[1] - taken_start[1], u_stream.taken[0] - taken_start[0],
                     u_stream.taken[2] - taken_start[2]));
    end
    @(negedge clk);
    if (s_axis_tready !== 1'b0) begin
      fail("s_axis_tready high with both skid entries waiting for a full queue");
    end
    expect_reg(top_address(1, QUEUE_LEVEL), 32'd1, "QUEUE_LEVEL of queue 1 past a stalled beat");
    expect_reg(top_address(2, QUEUE_LEVEL), 32'd0, "QUEUE_LEVEL of queue 2 behind the stall");

    // the rest of all three packets waits behind the stall
    for (int w = 1; w < 4; w++) begin
      push_beat(1, w == 3, 4'hF, random32(), 1'b1);
    end
    for (int w = 1; w < 3; w++) begin
      push_beat(2, w == 2, 4'hF, random32(), 1'b1);
    end
    for (int w = 0; w < 44; w++) begin
      push_beat(0, w == 43, 4'hF, random32(), 1'b0);
    end
    wait_cycles(100);
    expect_reg(top_address(2, QUEUE_LEVEL), 32'd0, "QUEUE_LEVEL of queue 2 still behind the stall");

    // dropping the burst drains queue 0 and releases the stream
    reg_write(TIMESTAMP_ADDRESS, near + 1000);
    wait_stream_idle();
    wait_level(0, 0, 3000, "full queue dropped");
    expect_reg(top_address(1, QUEUE_LEVEL), 32'd4, "QUEUE_LEVEL of queue 1 after the stall");
    expect_reg(top_address(2, QUEUE_LEVEL), 32'd3, "QUEUE_LEVEL of queue 2 after the stall");
    expect_reg(top_address(0, LATE_COUNT), late_count_start + 1, "LATE_COUNT of queue 0 after the drop");
    for (int c = 0; c < 4; c++) begin
      expect_reg(top_address(c, FRAMING_COUNT), c == 2 ? 32'h02_0000 : c == 3 ? 32'h00_0101 : 32'd0,
                 "FRAMING_COUNT after the stall");
    end
    jump_timestamp(100000);
    wait_level(1, 0, 3000, "queue 1 dropped");
    wait_level(2, 0, 3000, "queue 2 dropped");
  endtask

  // A packet for queue 0 that ends 490 words short while queue 0 is nearly full: space[0] stays low while the padding
  // waits, and queue 1 keeps flowing.
  task automatic check_padding_stall();
    logic [31:0] near;
    logic [31:0] far;
    logic [31:0] framing_start;
    longint first_cycle;
    int taken_start;
    int tready_low;
    int space_high;

    say("ports: padding stall on queue 0 while queue 1 flows");
    near = ts + 10000;
    far = ts + 60000;
    reg_read(top_address(0, FRAMING_COUNT), framing_start);
    fill_payload(64);

    // 228 words, then a packet of 500 words that ends after 10
    push_beat(0, 1'b0, 4'hF, near, 1'b0);
    push_beat(0, 1'b0, 4'hF, 32'd226, 1'b0);
    for (int w = 0; w < 226; w++) begin
      push_beat(0, w == 225, 4'hF, random32(), 1'b0);
    end
    send_burst(0, near + 50, 500, 0, 10, 1'b0);
    wait_stream_idle();
    wait_cycles(20);
    @(negedge clk);
    if (s_axis_space[0] !== 1'b0) begin
      fail("s_axis_space[0] high while padding waits for room");
    end
    expect_reg(top_address(0, QUEUE_LEVEL), 32'd255, "QUEUE_LEVEL of queue 0 while padding waits");

    // 62 beats for queue 1 go straight through
    taken_start = u_stream.taken[1];
    first_cycle = core_cycles;
    send_burst(1, far, 60, 0, 60, 1'b0);
    tready_low = 0;
    space_high = 0;
    while (u_stream.taken[1] < taken_start + 62 && core_cycles < first_cycle + 400) begin
      @(negedge clk);
      if (s_axis_tready !== 1'b1) begin
        tready_low++;
      end
      if (s_axis_space[0] !== 1'b0) begin
        space_high++;
      end
    end
    if (u_stream.taken[1] < taken_start + 62 || core_cycles > first_cycle + 70) begin
      fail($sformatf("queue 1 took %0d of 62 beats in %0d cycles while queue 0 pads", u_stream.taken[1] - taken_start,
                     core_cycles - first_cycle));
    end
    if (tready_low != 0 || space_high != 0) begin
      fail($sformatf("while queue 0 pads: s_axis_tready low %0d cycles, s_axis_space[0] high %0d cycles", tready_low,
                     space_high));
    end
    expect_reg(top_address(1, QUEUE_LEVEL), 32'd60, "QUEUE_LEVEL of queue 1 while queue 0 pads");
    expect_reg(top_address(0, FRAMING_COUNT), framing_start + 1, "FRAMING_COUNT of queue 0 after a short packet");

    // dropping both bursts lets the padding finish
    reg_write(TIMESTAMP_ADDRESS, near + 2000);
    wait_port("s_axis_space[0] after the padding ends", 1, 1'b1, 6000);
    wait_level(0, 0, 3000, "padded burst dropped");
    jump_timestamp(100000);
    wait_level(1, 0, 3000, "queue 1 dropped");
    reg_write(IRQ_STATUS_ADDRESS, 32'hFFFF);
  endtask

  // s_axis_space[3] is low with 11 words free in queue 3, and stays low through a padding of 190 words that has room,
  // where neither the full flag nor the level would hold it low.
  task automatic check_space_rules();
    logic [31:0] framing_start;
    int taken_start;
    int space_low;

    say("ports: s_axis_space with 11 words free, and through a padding with room");
    reg_read(top_address(3, FRAMING_COUNT), framing_start);

    // hold 245 payload words of a 250-word burst
    push_beat(3, 1'b0, 4'hF, ts + 60000, 1'b1);
    push_beat(3, 1'b0, 4'hF, 32'd250, 1'b1);
    for (int w = 0; w < 245; w++) begin
      push_beat(3, 1'b0, 4'hF, random32(), 1'b1);
    end
    wait_stream_idle();
    wait_cycles(10);
    expect_reg(top_address(3, QUEUE_LEVEL), 32'd245, "QUEUE_LEVEL of queue 3 with 11 words free");
    @(negedge clk);
    if (s_axis_space[3] !== 1'b0) begin
      fail("s_axis_space[3] high with 11 words free in queue 3");
    end
    for (int w = 0; w < 5; w++) begin
      push_beat(3, w == 4, 4'hF, random32(), 1'b1);
    end
    wait_stream_idle();
    jump_timestamp(100000);
    wait_level(3, 0, 3000, "burst of 250 words on queue 3 dropped");

    // send 10 words of a 200-word packet into the empty queue and time the padding
    fill_payload(10);
    taken_start = u_stream.taken[3];
    send_burst(3, ts + 60000, 200, 0, 10, 1'b0);
    while (u_stream.taken[3] < taken_start + 12) begin
      @(negedge clk);
    end
    space_low = 0;
    while (s_axis_space[3] !== 1'b1 && space_low < 2000) begin
      @(negedge clk);
      space_low++;
    end
    say($sformatf("ports: s_axis_space[3] low for %0d cycles after the tlast", space_low));
    if (space_low < 190 || space_low >= 2000) begin
      fail($sformatf("s_axis_space[3] low for %0d cycles after the tlast of a packet 190 words short", space_low));
    end
    expect_reg(top_address(3, QUEUE_LEVEL), 32'd200, "QUEUE_LEVEL of queue 3 after the padding");
    expect_reg(top_address(3, FRAMING_COUNT), framing_start + 1, "FRAMING_COUNT of queue 3 after a short packet");

    // drop the padded burst
    jump_timestamp(100000);
    wait_level(3, 0, 3000, "padded burst on queue 3 dropped");
    reg_write(IRQ_STATUS_ADDRESS, 32'hFFFF);
  endtask

  // packets for the four queues interleaved beat by beat
  task automatic check_interleaving();
    int lengths [4];
    int most;
    logic [31:0] far;
    logic [31:0] framing [4];

    say("ports: packets interleaved by tdest");
    far = ts + 40000;
    most = 0;
    for (int d = 0; d < 4; d++) begin
      lengths[d] = random_range(6, 24);
      most = lengths[d] > most ? lengths[d] : most;
      reg_read(top_address(d, FRAMING_COUNT), framing[d]);
    end
    for (int b = 0; b < most + 2; b++) begin
      for (int d = 0; d < 4; d++) begin
        if (b == 0) begin
          push_beat(d, 1'b0, 4'hF, far + 100 * d, 1'b0);
        end else if (b == 1) begin
          push_beat(d, 1'b0, 4'hF, 32'(lengths[d]), 1'b0);
        end else if (b < lengths[d] + 2) begin
          push_beat(d, b == lengths[d] + 1, 4'(random_range(1, 15)), random32(), 1'b0);
        end
      end
    end
    wait_stream_idle();
    wait_cycles(20);
    for (int d = 0; d < 4; d++) begin
      expect_reg(top_address(d, QUEUE_LEVEL), 32'(lengths[d]), $sformatf("QUEUE_LEVEL %0d after interleaving", d));
      expect_reg(top_address(d, FRAMING_COUNT), framing[d], $sformatf("FRAMING_COUNT %0d after interleaving", d));
    end
    jump_timestamp(100000);
    for (int d = 0; d < 4; d++) begin
      wait_level(d, 0, 3000, "interleaved bursts dropped");
    end
  endtask

  // TIMESTAMP reads back what was loaded and counts on
  task automatic check_timestamp_load();
    logic [31:0] value;
    say("ports: TIMESTAMP load");
    value = random32() & 32'h7FFF_FFFF;
    reg_write(TIMESTAMP_ADDRESS, value);
    if (ts - value > 3) begin
      fail($sformatf("TIMESTAMP: own count %0d some ticks after a load of %0d", ts, value));
    end
    wait_cycles(13 * 7);
    check_timestamp("TIMESTAMP seven ticks after a load");
    reg_write(TIMESTAMP_ADDRESS, 32'hFFFF_FFFE);
    wait_cycles(13 * 4);
    check_timestamp("TIMESTAMP across the wrap");
  endtask

  task automatic run_ports();
    logic [31:0] value;
    real length;

    watchdog_cycles = core_cycles + 100000;
    power_up();
    check_axil_phase("after power-up");

    // rst_n released at random offsets, the master on axil_phase
    for (int r = 0; r < 6; r++) begin
      length = minimum_reset() + grid_offset(random_range(0, 200)) - 0.05 * clk_period;
      say($sformatf("ports: rst_n for %0.3f ns", length));
      pulse_resets(1'b1, 1'b0, grid_offset(random_range(0, 9)), length);
      wait_live();
      check_axil_phase("after rst_n");
      expect_reg(ID_ADDRESS, ID_VALUE, "ID after rst_n");
      value = random32() & 32'h3FFF;
      reg_write(IRQ_ENABLE_ADDRESS, value);
      expect_reg(IRQ_ENABLE_ADDRESS, value, "IRQ_ENABLE after rst_n");
      value = random32() & 32'hFFF;
      reg_write(channel_address(r % 4, GAIN), value);
      expect_reg(channel_address(r % 4, GAIN), value, "GAIN after rst_n");
    end
    pulse_resets(1'b1, 1'b0, grid_offset(random_range(0, 9)), minimum_reset());
    wait_live();
    say("ports: reset values");
    check_reset_values("reset value");

    check_rw_registers();
    wait_stamp(90);
    check_coefficients();
    check_interrupts();
    check_interleaving();
    check_full_queue();
    check_padding_stall();
    check_space_rules();
    check_timestamp_load();
    expect_reg(IRQ_STATUS_ADDRESS, 32'h0, "IRQ_STATUS at the end, FIFO flags included");
  endtask

  // bist

  task automatic run_bist();
    longint started;
    logic [31:0] value;

    watchdog_cycles = core_cycles + 300000;
    power_up();
    expect_reg(BIST_STATUS_ADDRESS, 32'd0, "BIST_STATUS before BIST");

    for (int pass = 0; pass < 2; pass++) begin
      say($sformatf("bist: pass %0d, raising bist_mode", pass));
      @(negedge clk);
      bist_mode = 1'b1;
      started = core_cycles;
      while (bist_done !== 1'b1 && core_cycles < started + 100000) begin
        wait_cycles(64);
      end
      if (bist_done !== 1'b1) begin
        fail("bist: bist_done never rose");
        return;
      end
      say($sformatf("bist: done after about %0d cycles", core_cycles - started));
      if (bist_fail !== 1'b0) begin
        fail("bist: bist_fail is high on good memories");
      end
      expect_reg(BIST_STATUS_ADDRESS, 32'h1, "BIST_STATUS after BIST");
      wait_cycles(100);
      if (bist_done !== 1'b1 || bist_fail !== 1'b0) begin
        fail("bist: bist_done and bist_fail not held while bist_mode is high");
      end
      @(negedge clk);
      bist_mode = 1'b0;
      wait_port("bist_done after bist_mode falls", 3, 1'b0, 20);
      if (bist_fail !== 1'b0) begin
        fail("bist: bist_fail high after bist_mode fell");
      end
      wait_cycles(20);
    end

    // the function is back after a reset
    pulse_resets(1'b1, 1'b0, grid_offset(3), minimum_reset());
    wait_live();
    expect_reg(ID_ADDRESS, ID_VALUE, "ID after BIST");
    fill_payload(8);
    send_burst(1, ts + 5000, 8, 0, 8, 1'b0);
    wait_stream_idle();
    wait_cycles(20);
    expect_reg(top_address(1, QUEUE_LEVEL), 32'd8, "QUEUE_LEVEL after BIST");
    reg_read(BIST_STATUS_ADDRESS, value);
    say($sformatf("bist: BIST_STATUS after reset 0x%08h", value));
  endtask

  // bist with faulty memories: the [[extra_bench]] runs, whose SRAM models (tb/utx_tb_stuck_srams.sv) carry a stuck
  // read bit in the SRAMs set in +stuck_srams=HEX. bist_fail must rise, and BIST_STATUS must name those SRAMs alone.

  task automatic run_bist_stuck();
    longint started;
    logic [15:0] planted;
    logic [31:0] wanted;
    logic [31:0] value;

    if (!$value$plusargs("stuck_srams=%h", planted)) begin
      fail("bist_stuck: no +stuck_srams");
      return;
    end
    wanted = {planted, 14'd0, planted != 16'd0, 1'b1};
    watchdog_cycles = core_cycles + 300000;
    power_up();
    expect_reg(BIST_STATUS_ADDRESS, 32'd0, "BIST_STATUS before BIST");

    say($sformatf("bist_stuck: SRAMs 0x%04h stuck, raising bist_mode", planted));
    @(negedge clk);
    bist_mode = 1'b1;
    started = core_cycles;
    while (bist_done !== 1'b1 && core_cycles < started + 100000) begin
      wait_cycles(64);
    end
    if (bist_done !== 1'b1) begin
      fail("bist_stuck: bist_done never rose");
      return;
    end
    say($sformatf("bist_stuck: done after about %0d cycles, bist_fail %b", core_cycles - started, bist_fail));
    if (bist_fail !== (planted != 16'd0)) begin
      fail($sformatf("bist_stuck: bist_fail is %b with SRAMs 0x%04h stuck", bist_fail, planted));
    end
    expect_reg(BIST_STATUS_ADDRESS, wanted, "BIST_STATUS after BIST with stuck SRAMs");
    wait_cycles(100);
    if (bist_done !== 1'b1 || bist_fail !== (planted != 16'd0)) begin
      fail("bist_stuck: bist_done and bist_fail not held while bist_mode is high");
    end
    @(negedge clk);
    bist_mode = 1'b0;
    wait_port("bist_done after bist_mode falls", 3, 1'b0, 20);
    if (bist_fail !== 1'b0) begin
      fail("bist_stuck: bist_fail high after bist_mode fell");
    end
    expect_reg(BIST_STATUS_ADDRESS, wanted, "BIST_STATUS kept after bist_mode fell");
    reg_read(BIST_STATUS_ADDRESS, value);
    say($sformatf("bist_stuck: BIST_STATUS 0x%08h", value));
  endtask

  // resets

  localparam int BURST_START = 110;
  localparam int WINDOW_FIRST = 50;

  // channel 0, TDMA at the top rate, QPSK, unity gain
  task automatic configure_channel(input bit gain_done);
    if (!gain_done) begin
      reg_write(channel_address(0, GAIN), 32'd2048);
    end
    reg_write(channel_address(0, CARRIER), 32'h1999_999A);
  endtask

  // A core reset with traffic in flight, and an access on each port held from inside the reset.
  task automatic core_reset(input bit dac_too, input real offset_ns, input string label);
    int status;
    logic [31:0] data;
    bit gain_done;

    // traffic in flight: a long packet on queue 1 and a read on the configuration bus
    for (int w = 0; w < 80; w++) begin
      push_beat(1, w == 79, 4'hF, w == 0 ? ts + 50000 : w == 1 ? 32'd78 : random32(), 1'b0);
    end
    fork
      begin
        axil_busy = 1'b1;
        axil_access(1'b0, '0, '0, 4'h0, 1'b1, channel_address(2, ACTIVE + 5), data, status);
        axil_busy = 1'b0;
      end
    join_none
    wait_cycles(6);

    fork
      pulse_resets(1'b1, dac_too, offset_ns, minimum_reset());
      begin
        while (rst_n !== 1'b0) begin
          @(negedge clk);
        end
        checks_on = 1'b1;
        arm_anchor(WINDOW_FIRST);
        u_stream.discard();
        for (int d = 0; d < 4; d++) begin
          beat_number[d] = 0;
        end
        push_beat(0, 1'b0, 4'hF, BURST_START, 1'b1);
        while (axil_busy) begin
          @(negedge clk);
        end
        if (rst_n !== 1'b0) begin
          fail($sformatf("%s: reset ended before the probes were in place", label));
        end
        axil_access(1'b1, channel_address(0, GAIN), 32'd2048, 4'hF, 1'b1, ID_ADDRESS, data, status);
        gain_done = status == 0;
        if (status == 0 && data !== ID_VALUE) begin
          fail($sformatf("%s: ID read through the reset gives 0x%08h", label, data));
        end
      end
    join

    // rest of the burst, then the registers
    push_beat(0, 1'b0, 4'hF, 32'd2, 1'b0);
    push_beat(0, 1'b0, 4'hF, payload[0], 1'b0);
    push_beat(0, 1'b1, 4'hF, payload[1], 1'b0);
    configure_channel(gain_done);
    expect_reg(channel_address(0, GAIN), 32'd2048, {label, ": GAIN written through the reset"});
    expect_reg(IRQ_STATUS_ADDRESS, 32'd0, {label, ": IRQ_STATUS"});
    expect_reg(top_address(1, QUEUE_LEVEL), 32'd0, {label, ": QUEUE_LEVEL of the cut queue"});
    expect_reg(top_address(0, LATE_COUNT), 32'd0, {label, ": LATE_COUNT"});
    expect_reg(top_address(1, FRAMING_COUNT), 32'd0, {label, ": FRAMING_COUNT"});
    expect_reg(channel_address(2, CARRIER), 32'd0, {label, ": CARRIER of channel 2"});
    check_timestamp({label, ": TIMESTAMP"});
    if (ts >= BURST_START - 30) begin
      fail($sformatf("%s: set-up after reset ran until TS %0d", label, ts));
    end
  endtask

  task automatic compare_reference(input string label);
    int mismatches;
    int offset;
    for (int i = 0; i < golden_count; i++) begin
      expected[i] = golden[i];
    end
    check_window(label, WINDOW_FIRST, golden_count, mismatches, offset);
  endtask

  // a burst on air, cut by a reset part way through
  task automatic burst_in_flight();
    logic [31:0] start;
    start = ts + 40;
    send_burst(0, start, 2, 0, 2, 1'b0);
    wait_stamp(start + 20);
  endtask

  // dac_rst_n alone, at ten points of the 13-cycle frame, during one long burst
  task automatic dac_resets();
    logic [31:0] start;
    longint first;
    int count;
    longint nominal;
    longint cut_from [10];
    longint cut_to [10];
    longint low;
    longint high;
    int matched;
    bit segment_ok;
    logic [31:0] data;

    count = 10 * (6 * 16 * 2 + 60);
    fill_payload(6);

    // reference run
    start = ts + 100;
    first = sample_number(start - 30, 0);
    arm_anchor(first);
    send_burst(0, start, 6, 0, 6, 1'b0);
    wait_window(count, segment_ok);
    for (int i = 0; i < count; i++) begin
      golden[i] = u_dac.sample(anchor_index + DAC_DELAY + i);
    end

    // same burst again, with the DAC side reset ten times
    start = ts + 100;
    first = sample_number(start - 30, 0);
    arm_anchor(first);
    send_burst(0, start, 6, 0, 6, 1'b0);
    for (int j = 0; j < 10; j++) begin
      wait_stamp(start + 10 + 16 * j);
      @(negedge clk);
      cut_from[j] = u_dac.edges;
      fork
        pulse_resets(1'b0, 1'b1, grid_offset(13 * j + 4), minimum_reset());
      join
      cut_to[j] = u_dac.edges + 40;
      expect_reg(ID_ADDRESS, ID_VALUE, "ID read as dac_rst_n ends");
    end
    wait_window(count, segment_ok);
    nominal = anchor_index + DAC_DELAY;

    // every stretch between resets matches the reference at one offset
    for (int j = 0; j <= 10; j++) begin
      low = j == 0 ? 0 : cut_to[j - 1] - nominal;
      high = j == 10 ? count : cut_from[j] - nominal;
      if (high - low < 20) begin
        fail($sformatf("dac_rst_n %0d: stretch of %0d samples too short to judge", j, high - low));
        continue;
      end
      matched = 99;
      for (int offset = -ALIGN_SLACK; offset <= ALIGN_SLACK && matched == 99; offset++) begin
        segment_ok = 1'b1;
        for (longint i = low; i < high; i++) begin
          if (u_dac.sample(nominal + offset + i) !== golden[i]) begin
            segment_ok = 1'b0;
            break;
          end
        end
        if (segment_ok) begin
          matched = offset;
        end
      end
      if (matched == 99) begin
        fail($sformatf("DAC samples %0d to %0d after dac_rst_n %0d match the reference at no offset within %0d", low,
                       high, j, ALIGN_SLACK));
      end else begin
        say($sformatf("dac_rst_n: stretch %0d (%0d samples) matches at offset %0d", j, high - low, matched));
      end
    end

    // the core did not notice
    check_timestamp("TIMESTAMP after DAC resets");
    expect_reg(channel_address(0, GAIN), 32'd2048, "GAIN after DAC resets");
    reg_read(IRQ_STATUS_ADDRESS, data);
    say($sformatf("resets: IRQ_STATUS after DAC resets 0x%08h", data));
  endtask

  // The core clock at a fifth of its rate during one burst, so that the DAC side finds the FIFO empty between any
  // two writes: it sends a zero each time, and no sample is lost or repeated.
  task automatic slow_core();
    logic [31:0] start;
    logic [31:0] data;
    logic [11:0] seen;
    real nominal_period;
    longint index;
    longint stop;
    int count;
    int matched;
    int inserted;
    bit window_ok;
    bit stray;

    count = 10 * (8 * 16 * 2 + 60);
    fill_payload(8);
    nominal_period = clk_period;

    // record the burst at the nominal rate
    start = ts + 100;
    arm_anchor(sample_number(start - 30, 0));
    send_burst(0, start, 8, 0, 8, 1'b0);
    wait_window(count, window_ok);
    for (int i = 0; i < count; i++) begin
      golden[i] = u_dac.sample(anchor_index + DAC_DELAY + i);
    end

    // send it again with the core clock slowed down
    say("resets: core clock at a fifth of its rate");
    reg_write(IRQ_STATUS_ADDRESS, 32'h3000);
    start = ts + 100;
    arm_anchor(sample_number(start - 30, 0));
    send_burst(0, start, 8, 0, 8, 1'b0);
    wait_stream_idle();
    clk_period = 5.0 * nominal_period;
    wait_window(count, window_ok);
    stop = anchor_index + 6 * count;
    while (u_dac.edges <= stop) begin
      @(negedge dac_clk);
    end
    clk_period = nominal_period;

    // walk the DAC samples through the reference, skipping inserted zeros
    index = anchor_index;
    matched = 0;
    inserted = 0;
    stray = 1'b0;
    while (matched < count && index < stop && !stray) begin
      seen = u_dac.sample(index);
      if (seen === golden[matched]) begin
        matched++;
      end else if (seen === 12'd0) begin
        inserted++;
      end else begin
        stray = 1'b1;
        fail($sformatf("slow core: DAC sample %0d after the window start reads %0d, expected %0d or an inserted zero",
                       index - anchor_index, $signed(seen), $signed(golden[matched])));
      end
      index++;
    end
    if (!stray && matched < count) begin
      fail($sformatf("slow core: %0d of %0d reference samples found at the DAC", matched, count));
    end
    say($sformatf("resets: slow core, %0d samples matched with %0d zeros between", matched, inserted));
    reg_read(IRQ_STATUS_ADDRESS, data);
    if (data[13:12] !== 2'b01) begin
      fail($sformatf("slow core: IRQ_STATUS 0x%08h, expected fifo_underflow and no fifo_overflow", data));
    end

    // restart the read side at the nominal rate
    pulse_resets(1'b0, 1'b1, grid_offset(4), minimum_reset());
    wait_cycles(100);
    reg_write(IRQ_STATUS_ADDRESS, 32'h3000);
    wait_cycles(13 * 50);
    reg_read(IRQ_STATUS_ADDRESS, data);
    if (data[13:12] !== 2'b00) begin
      fail($sformatf("slow core: IRQ_STATUS 0x%08h after dac_rst_n at the nominal rate", data));
    end
  endtask

  task automatic run_resets();
    bit window_ok;
    int data;
    int reference_count;
    int judged_start;

    watchdog_cycles = core_cycles + 200000;
    fill_payload(2);

    // an undefined start: no reset, random beats, then both resets at their minimum length
    rst_n = 1'b1;
    dac_rst_n = 1'b1;
    repeat (random_range(60, 200)) begin
      @(negedge clk);
      if (u_stream.pending < 4) begin
        u_stream.push(2'(random32()), 1'(random32()), 4'(random32()), random32(), 1'b1);
      end
    end
    say("resets: both resets at their minimum length from an undefined state");
    core_reset(1'b1, grid_offset(random_range(0, 9)), "power-up");
    reference_count = 10 * (BURST_START + 32 + 30) - WINDOW_FIRST;
    wait_window(reference_count, window_ok);
    if (!window_ok) begin
      return;
    end
    golden_count = reference_count;
    data = 0;
    for (int i = 0; i < golden_count; i++) begin
      golden[i] = u_dac.sample(anchor_index + DAC_DELAY + i);
      if (golden[i] != 12'd0) begin
        data++;
      end
    end
    say($sformatf("resets: reference burst has %0d non-zero samples of %0d", data, golden_count));
    if (data < 100) begin
      fail("resets: the reference burst is missing at the DAC");
    end

    // rst_n alone in each cycle of the tick
    judged_start = output_clear_judged;
    for (int i = 0; i < 13; i++) begin
      burst_in_flight();
      wait_phase(0);
      say($sformatf("resets: rst_n at cycle %0d of the tick", i));
      core_reset(1'b0, grid_offset(10 * i + random_range(0, 9)), $sformatf("rst_n at cycle %0d", i));
      compare_reference($sformatf("burst after rst_n at cycle %0d", i));
    end

    // Require most falls to meet a non-zero sample, since a zero output proves nothing about the clear
    say($sformatf("resets: %0d of 13 rst_n falls met a non-zero dac_data", output_clear_judged - judged_start));
    if (output_clear_judged - judged_start < 10) begin
      fail($sformatf("resets: only %0d of 13 rst_n falls in a burst met a non-zero dac_data",
                     output_clear_judged - judged_start));
    end

    // both resets together
    for (int i = 0; i < 3; i++) begin
      burst_in_flight();
      wait_phase(0);
      say("resets: rst_n and dac_rst_n together");
      core_reset(1'b1, grid_offset(random_range(0, 129)), "both resets");
      compare_reference($sformatf("burst after both resets, %0d", i));
    end

    dac_resets();
    slow_core();
  endtask

  // main

  initial begin : main
    error_count = 0;
    core_cycles = 0;
    watchdog_cycles = 4000000;
    checks_on = 1'b0;
    last_axil_phase = 1'b0;
    tready_low_cycles = 0;
    bist_quiet = 0;
    output_clear_checks = 0;
    output_clear_judged = 0;
    ts_load_request = 0;
    ts_load_served = 0;
    ts_load_value = '0;
    anchor_generation = 0;
    anchor_ready = 1'b0;
    anchor_index = 0;
    golden_count = 0;
    burst_total = 0;
    window_base = 0;
    window_aligned = 1'b0;
    window_first_ns = 0.0;
    window_last_ns = 0.0;
    for (int c = 0; c < 4; c++) begin
      channel_config[c] = '0;
      beat_number[c] = 0;
      header_start[c] = '0;
      for (int p = 0; p < 8; p++) begin
        channel_profile[c][p] = '0;
      end
    end

    rst_n = 1'b0;
    dac_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    bist_mode = 1'b0;

    clk_period = 7.512;
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 7.512;
    end
    dac_period = clk_period * 1.3;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 17) ^ 64'(seed);
    void'(random32());
    void'(random32());
    dac_start = (random_range(0, 9) + 0.15 + 0.2 * real'(random_range(0, 100)) / 100.0) * clk_period / 10.0;
    say($sformatf("test %s, seed %0d, clk %0.3f ns, dac_clk %0.4f ns starting at %0.3f ns", test_name, seed,
                  clk_period, dac_period, dac_start));

    fork
      drive_core_clock();
      drive_dac_clock();
      watch_time();
    join_none

    run_parts(test_name);
    finish_run();
  end

endmodule
