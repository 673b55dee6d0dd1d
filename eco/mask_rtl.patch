--- a/rtl/bf_register_port.sv
+++ b/rtl/bf_register_port.sv
@@ -58,6 +58,7 @@
   logic        apply_waiting;
   logic        unpaired;
   logic        saturated;
+  logic        saturation_mask;
 
   logic        tracking_hit;
   logic        control_hit;
@@ -150,7 +151,7 @@
       if (command_write || tracking_hit) begin
         acknowledge_read_data <= 32'h0000_0000;
       end else if (control_hit) begin
-        acknowledge_read_data <= {30'b0, apply_hold, upstream_enable};
+        acknowledge_read_data <= {29'b0, saturation_mask, apply_hold, upstream_enable};
       end else if (status_hit) begin
         acknowledge_read_data <= {28'b0, saturated, unpaired, apply_waiting, underrun};
       end else begin
@@ -166,9 +167,11 @@
     if (reset) begin
       upstream_enable <= 1'b0;
       apply_hold <= 1'b0;
+      saturation_mask <= 1'b0;
     end else if (control_write) begin
       upstream_enable <= command_data[0];
       apply_hold <= command_data[1];
+      saturation_mask <= command_data[2];
     end
   end
 
@@ -190,7 +193,7 @@
       end else if (status_write && command_data[2]) begin
         unpaired <= 1'b0;
       end
-      if (saturation_event) begin
+      if (saturation_event && !saturation_mask) begin
         saturated <= 1'b1;
       end else if (status_write && command_data[3]) begin
         saturated <= 1'b0;
