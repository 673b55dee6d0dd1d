--- a/rtl/bf_control_pipe.sv
+++ b/rtl/bf_control_pipe.sv
@@ -24,8 +24,10 @@
   // East to west
   input  logic       underrun_east,
   input  logic       unpaired_east,
+  input  logic       saturated_east,
   output logic       underrun_west,
-  output logic       unpaired_west
+  output logic       unpaired_west,
+  output logic       saturated_west
 );
 
   logic       valid_rank [2:9];
@@ -33,6 +35,7 @@
   logic [WIRE_STAGES-1:0] upstream_enable_stage;
   logic [WIRE_STAGES-1:0] underrun_stage;
   logic [WIRE_STAGES-1:0] unpaired_stage;
+  logic [WIRE_STAGES-1:0] saturated_stage;
 
   // RANKS 2 TO 9
   always_ff @(posedge clock) begin
@@ -68,15 +71,18 @@
       upstream_enable_stage <= '0;
       underrun_stage <= '0;
       unpaired_stage <= '0;
+      saturated_stage <= '0;
     end else begin
       upstream_enable_stage <= {upstream_enable_stage[WIRE_STAGES-2:0], upstream_enable_west};
       underrun_stage <= {underrun_stage[WIRE_STAGES-2:0], underrun_east};
       unpaired_stage <= {unpaired_stage[WIRE_STAGES-2:0], unpaired_east};
+      saturated_stage <= {saturated_stage[WIRE_STAGES-2:0], saturated_east};
     end
   end
 
   assign upstream_enable_east = upstream_enable_stage[WIRE_STAGES-1];
   assign underrun_west = underrun_stage[WIRE_STAGES-1];
   assign unpaired_west = unpaired_stage[WIRE_STAGES-1];
+  assign saturated_west = saturated_stage[WIRE_STAGES-1];
 
 endmodule
--- a/rtl/bf_register_port.sv
+++ b/rtl/bf_register_port.sv
@@ -33,7 +33,8 @@
   input  logic        lane_write_entered,
   input  logic        lane_apply_entered,
   input  logic        underrun_event,
-  input  logic        unpaired_event
+  input  logic        unpaired_event,
+  input  logic        saturation_event
 );
 
   typedef enum logic [3:0] {
@@ -56,6 +57,7 @@
   logic        underrun;
   logic        apply_waiting;
   logic        unpaired;
+  logic        saturated;
 
   logic        tracking_hit;
   logic        control_hit;
@@ -150,7 +152,7 @@
       end else if (control_hit) begin
         acknowledge_read_data <= {30'b0, apply_hold, upstream_enable};
       end else if (status_hit) begin
-        acknowledge_read_data <= {29'b0, unpaired, apply_waiting, underrun};
+        acknowledge_read_data <= {28'b0, saturated, unpaired, apply_waiting, underrun};
       end else begin
         acknowledge_read_data <= 32'h0000_0000;
       end
@@ -176,6 +178,7 @@
     if (reset) begin
       underrun <= 1'b0;
       unpaired <= 1'b0;
+      saturated <= 1'b0;
     end else begin
       if (underrun_event) begin
         underrun <= 1'b1;
@@ -187,6 +190,11 @@
       end else if (status_write && command_data[2]) begin
         unpaired <= 1'b0;
       end
+      if (saturation_event) begin
+        saturated <= 1'b1;
+      end else if (status_write && command_data[3]) begin
+        saturated <= 1'b0;
+      end
     end
   end
 
--- a/rtl/bf_ring_output.sv
+++ b/rtl/bf_ring_output.sv
@@ -22,7 +22,8 @@
   output logic [9:0]                         ring_out_channel,
   output logic [BEAM_COUNT*OUTPUT_WIDTH-1:0] ring_out_i,
   output logic [BEAM_COUNT*OUTPUT_WIDTH-1:0] ring_out_q,
-  output logic                               underrun_event
+  output logic                               underrun_event,
+  output logic                               saturation_event
 );
 
   localparam int HALF_WIDTH = 2 * BEAM_COUNT * OUTPUT_WIDTH;
@@ -35,6 +36,7 @@
   logic [HALF_WIDTH-1:0]         term;
   logic [BEAM_COUNT*OUTPUT_WIDTH-1:0] term_i;
   logic [BEAM_COUNT*OUTPUT_WIDTH-1:0] term_q;
+  logic [BEAM_COUNT-1:0]         overflow_flag;   // a beam's sum clamped, at the output edge
 
   // UPSTREAM TERM
   assign live = valid && !reset;
@@ -68,6 +70,12 @@
       ring_out_i[beam*OUTPUT_WIDTH +: OUTPUT_WIDTH] <= live ? limited_i : '0;
       ring_out_q[beam*OUTPUT_WIDTH +: OUTPUT_WIDTH] <= live ? limited_q : '0;
     end
+
+    // Clamp flag beside the output registers
+    always_ff @(posedge clock) begin
+      overflow_flag[beam] <= live && ((total_i[OUTPUT_WIDTH] != total_i[OUTPUT_WIDTH-1])
+                                   || (total_q[OUTPUT_WIDTH] != total_q[OUTPUT_WIDTH-1]));
+    end
   end
 
   always_ff @(posedge clock) begin
@@ -84,4 +92,13 @@
     end
   end
 
+  // Flags of all beams, one edge after the output edge
+  always_ff @(posedge clock) begin
+    if (reset) begin
+      saturation_event <= 1'b0;
+    end else begin
+      saturation_event <= |overflow_flag;
+    end
+  end
+
 endmodule
--- a/rtl/essence_bf.sv
+++ b/rtl/essence_bf.sv
@@ -86,6 +86,7 @@
   logic         lane_apply_entered;
   logic         underrun_west;
   logic         unpaired_west;
+  logic         saturated_west;
 
   // Feeder lanes, index 0 south row, index 1 north row
   logic [31:0]  feed_i [2];
@@ -155,6 +156,7 @@
   logic         upstream_enable_east;
   logic         underrun_east;
   logic         unpaired_east;
+  logic         saturated_east;
   logic         write_valid;
   logic [7:0]   write_address;
   logic         write_tag;
@@ -254,7 +256,8 @@
     .lane_write_entered    (lane_write_entered),
     .lane_apply_entered    (lane_apply_entered),
     .underrun_event        (underrun_west),
-    .unpaired_event        (unpaired_west)
+    .unpaired_event        (unpaired_west),
+    .saturation_event      (saturated_west)
   );
 
   // FEEDER
@@ -707,8 +710,10 @@
     .upstream_enable_east (upstream_enable_east),
     .underrun_east        (underrun_east),
     .unpaired_east        (unpaired_east),
+    .saturated_east       (saturated_east),
     .underrun_west        (underrun_west),
-    .unpaired_west        (unpaired_west)
+    .unpaired_west        (unpaired_west),
+    .saturated_west       (saturated_west)
   );
 
   // RING BUFFER
@@ -761,7 +766,8 @@
     .ring_out_channel (ring_out_channel),
     .ring_out_i       (ring_out_i),
     .ring_out_q       (ring_out_q),
-    .underrun_event   (underrun_east)
+    .underrun_event   (underrun_east),
+    .saturation_event (saturated_east)
   );
 
 endmodule
