--- a/rtl/bf_reset.sv
+++ b/rtl/bf_reset.sv
@@ -10,6 +10,7 @@
   output logic band_reset,         // east band
   output logic tile_reset_n_south,
   output logic tile_reset_n_north,
+  output logic axi_reset_early,    // AXI synchronizer output: response valids low
   output logic axi_reset,
   output logic core_reset_axi      // core reset as seen by the AXI slave
 );
@@ -52,6 +53,10 @@
     .data_out (axi_reset_n_sync)
   );
 
+  // The AXI4-Lite rule holds BVALID and RVALID low during the reset: the slave takes them low from
+  // the synchronizer's output, one edge before the register below.
+  assign axi_reset_early = !axi_reset_n_sync;
+
   always_ff @(posedge axi_clock) begin
     axi_reset <= !axi_reset_n_sync;
     core_reset_axi <= core_reset_early;
--- a/rtl/axi_lite_slave.sv
+++ b/rtl/axi_lite_slave.sv
@@ -1,6 +1,7 @@
 // AXI4-Lite slave on the AXI clock, one transfer at a time, handing requests to the core.
 module axi_lite_slave (
   input  logic        clock,
+  input  logic        axi_reset_early, // synchronizer output, one edge before axi_reset
   input  logic        axi_reset,
   input  logic        core_reset,    // core reset sampled on this clock
 
@@ -49,12 +50,16 @@
   state_t state;
   logic   write_ready;
   logic   read_ready;
+  logic   restart;
   logic   in_reset;
   logic   write_handshake;
   logic   read_handshake;
   logic   response_error;
 
-  assign in_reset = axi_reset || core_reset;
+  // The state machine restarts from the synchronizer's output until the register after it falls,
+  // so that it counts no response handshake while the valids at the pins are 0 (essence_bf).
+  assign restart = axi_reset || axi_reset_early;
+  assign in_reset = restart || core_reset;
 
   // The ready registers are masked by the reset registers, so that no address
   // handshake can complete in a cycle in which this state machine restarts.
@@ -68,7 +73,7 @@
 
   // STATE MACHINE
   always_ff @(posedge clock) begin
-    if (axi_reset) begin
+    if (restart) begin
       state <= IDLE;
       write_ready <= 1'b0;
       read_ready <= 1'b0;
@@ -154,7 +159,7 @@
 
   // Read data
   always_ff @(posedge clock) begin
-    if (!axi_reset && state == WAIT_CORE && !request_write && (core_reset || acknowledge)) begin
+    if (!restart && state == WAIT_CORE && !request_write && (core_reset || acknowledge)) begin
       s_axi_rdata <= response_error ? 32'h0000_0000 : acknowledge_read_data;
     end
   end
--- a/rtl/essence_bf.sv
+++ b/rtl/essence_bf.sv
@@ -60,7 +60,10 @@
   logic         feeder_reset;
   logic         band_reset;
   logic         tile_reset_n [2];
+  logic         axi_reset_early;
   logic         axi_reset;
+  logic         slave_bvalid;
+  logic         slave_rvalid;
   logic         core_reset_axi;
 
   // Request handshake
@@ -187,6 +190,7 @@
     .band_reset         (band_reset),
     .tile_reset_n_south (tile_reset_n[0]),
     .tile_reset_n_north (tile_reset_n[1]),
+    .axi_reset_early    (axi_reset_early),
     .axi_reset          (axi_reset),
     .core_reset_axi     (core_reset_axi)
   );
@@ -201,8 +205,14 @@
   assign axi_clk_out = axi_clk;
 
   // REGISTER ACCESS
+  // As the AXI4-Lite reset rule asks, the response valids at the pins are 0 while the AXI
+  // synchronizer's output is 1, one edge before the slave's reset register.
+  assign s_axi_bvalid = slave_bvalid && !axi_reset_early;
+  assign s_axi_rvalid = slave_rvalid && !axi_reset_early;
+
   axi_lite_slave u_axi_lite_slave (
     .clock                 (axi_clk),
+    .axi_reset_early       (axi_reset_early),
     .axi_reset             (axi_reset),
     .core_reset            (core_reset_axi),
     .s_axi_awaddr          (s_axi_awaddr[11:2]),
@@ -213,14 +223,14 @@
     .s_axi_wvalid          (s_axi_wvalid),
     .s_axi_wready          (s_axi_wready),
     .s_axi_bresp           (s_axi_bresp),
-    .s_axi_bvalid          (s_axi_bvalid),
+    .s_axi_bvalid          (slave_bvalid),
     .s_axi_bready          (s_axi_bready),
     .s_axi_araddr          (s_axi_araddr[11:2]),
     .s_axi_arvalid         (s_axi_arvalid),
     .s_axi_arready         (s_axi_arready),
     .s_axi_rdata           (s_axi_rdata),
     .s_axi_rresp           (s_axi_rresp),
-    .s_axi_rvalid          (s_axi_rvalid),
+    .s_axi_rvalid          (slave_rvalid),
     .s_axi_rready          (s_axi_rready),
     .request               (request),
     .request_write         (request_write),
