Release 1.1's functional fix, on release 1.0's RTL (rtl/, which stays as release 1.0 froze it).
A TIMING_OFFSET write waits for the scheduler's window in tick phases 9 and 10, so that every
judgement of a channel reads one whole offset (doc/interface.rst, TIMING_OFFSET). make eco-offset-rtl
applies this patch with no fuzz to copies of the files that it names, in build/eco/offset.
The layout side of the fix is flow/utx_top/eco_offset.tcl, on round 6's database.

--- a/rtl/utx_regs.sv
+++ b/rtl/utx_regs.sv
@@ -5,6 +5,7 @@
   input  logic              axil_clk,
   input  logic              rst_n,
   input  logic              axil_phase_core,
+  input  logic              offset_write_open,
   // verilator lint_off UNUSEDSIGNAL
   input  logic [11:0]       s_axil_awaddr,
   // verilator lint_on UNUSEDSIGNAL
@@ -79,6 +80,7 @@
   logic        ar_held_next;
   logic        start_write;
   logic        start_read;
+  logic        offset_write;
 
   logic        aw_top_channel;
   logic [1:0]  aw_channel;
@@ -122,7 +124,10 @@
   assign ar_offset = ar_addr[4:2];
 
   // Serve one transfer at a time, a complete write ahead of a read
-  assign start_write = bus_state == BUS_IDLE && !config_done && aw_held && w_held;
+  // A TIMING_OFFSET write waits for the scheduler's window, so that no judgement meets half of it.
+  assign offset_write = aw_top_channel && aw_offset == 3'd1;
+  assign start_write = bus_state == BUS_IDLE && !config_done && aw_held && w_held &&
+                       (offset_write_open || !offset_write);
   assign start_read = bus_state == BUS_IDLE && !config_done && ar_held && !(aw_held && w_held);
 
   // Hold address and data, with each ready registered as the inverse of its held flag
--- a/rtl/utx_scheduler.sv
+++ b/rtl/utx_scheduler.sv
@@ -23,7 +23,8 @@
   output logic [3:0]        bi_valid,
   input  logic [3:0]        bi_ready,
   output logic [3:0]        late_event,
-  output logic [3:0][15:0]  late_count
+  output logic [3:0][15:0]  late_count,
+  output logic              offset_write_open
 );
 
   // Channel c enters the shared judgement pipeline on phase c, and all four results are in by this phase
@@ -94,6 +95,14 @@
     end
   end
 
+  // Open TIMING_OFFSET writes in phases 9 and 10
+  // Judgement c reads the integer part in phase c and the fraction in phase 8. A write taken at the
+  // end of phase 9 or 10 is first read in phase 10 or 11, so every judgement sees one whole offset.
+  // The window is registered because the register block lies far from the phase counter.
+  always_ff @(posedge clk) begin
+    offset_write_open <= phase == 4'd8 || phase == 4'd9;
+  end
+
   // Issue the strobes aligned with the judgement. The ten sample phases wrap past the tick end.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
--- a/rtl/utx_top.sv
+++ b/rtl/utx_top.sv
@@ -52,6 +52,7 @@
   logic              fifo_read_rst_n;
   logic              axil_clk;
   logic              axil_phase_core;
+  logic              offset_write_open;
 
   logic [3:0]        queue_write;
   logic [3:0]        queue_write_zero;
@@ -279,7 +280,8 @@
     .bi_valid      (port_bi_valid),
     .bi_ready      (chan_bi_ready),
     .late_event    (late_event),
-    .late_count    (late_count)
+    .late_count    (late_count),
+    .offset_write_open (offset_write_open)
   );
 
   // Serve the register bus
@@ -288,6 +290,7 @@
     .axil_clk        (axil_clk),
     .rst_n           (core_rst_n),
     .axil_phase_core (axil_phase_core),
+    .offset_write_open (offset_write_open),
     .s_axil_awaddr   (s_axil_awaddr),
     .s_axil_awvalid  (s_axil_awvalid),
     .s_axil_awready  (s_axil_awready),
