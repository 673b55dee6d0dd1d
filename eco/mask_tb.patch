--- a/tb/essence_bf_tb.sv
+++ b/tb/essence_bf_tb.sv
@@ -153,7 +153,10 @@
 
     power_on();
     case (test_name)
-      "workload":    test_workload();
+      "workload":    begin
+        test_workload();
+        test_mask_workload();
+      end
       "tracking":    test_tracking();
       "apply_hold":  test_apply_hold();
       "ring_lead":   test_ring_lead();
@@ -163,8 +166,10 @@
       "resets_both": test_resets_both();
       "axi_errors":  test_axi_errors();
       "saturation":  begin
+        test_mask_reset_value();
         test_saturation();
         test_saturated_status();
+        test_saturation_mask();
       end
       "power_up":    test_power_up();
       default: begin
--- a/tb/essence_bf_tb_pkg.sv
+++ b/tb/essence_bf_tb_pkg.sv
@@ -41,6 +41,7 @@
   localparam int APPLY_WAITING_BIT = 1;
   localparam int UNPAIRED_BIT = 2;
   localparam int SATURATED_BIT = 3;
+  localparam int SATURATION_MASK_BIT = 2;        // of the control register
 
   // PIN BUNDLES
   typedef struct packed {
--- a/tb/essence_bf_tb_reference.svh
+++ b/tb/essence_bf_tb_reference.svh
@@ -223,7 +223,7 @@
 bit phase_defined [ANTENNAS];
 
 // Control and status registers after each edge; apply_waiting is filled in at the tile step.
-logic [1:0] control_after [HISTORY];             // {apply_hold, upstream_enable}
+logic [2:0] control_after [HISTORY];             // {saturation_mask, apply_hold, upstream_enable}
 bit underrun_after [HISTORY];
 bit unpaired_after [HISTORY];
 bit waiting_after [HISTORY];
@@ -677,8 +677,8 @@
     int id = register_queue.pop_front();
     if (executed(id) && transfers[id].strobe[0]) begin
       if (is_control(transfers[id].address)) begin
-        control_after[k % HISTORY] = transfers[id].data[1:0];
-        if ($test$plusargs("explain")) $display("  control %02b at edge %0d, accepted %0d", transfers[id].data[1:0], k, transfers[id].accept);
+        control_after[k % HISTORY] = transfers[id].data[2:0];
+        if ($test$plusargs("explain")) $display("  control %03b at edge %0d, accepted %0d", transfers[id].data[2:0], k, transfers[id].accept);
       end else begin
         if (transfers[id].data[UNDERRUN_BIT]) underrun_after[k % HISTORY] = 1'b0;
         if (transfers[id].data[UNPAIRED_BIT]) unpaired_after[k % HISTORY] = 1'b0;
@@ -688,7 +688,10 @@
   end
   if (underrun_event[(k - STATUS_DELAY) % HISTORY]) underrun_after[k % HISTORY] = 1'b1;
   if (unpaired_event[(k - STATUS_DELAY) % HISTORY]) unpaired_after[k % HISTORY] = 1'b1;
-  if (saturation_event[(k - SATURATION_DELAY) % HISTORY]) saturated_after[k % HISTORY] = 1'b1;
+  // the mask as the register holds it before edge k
+  if (saturation_event[(k - SATURATION_DELAY) % HISTORY] && !control_after[(k - 1) % HISTORY][SATURATION_MASK_BIT]) begin
+    saturated_after[k % HISTORY] = 1'b1;
+  end
   if (register_reset(k)) begin
     control_after[k % HISTORY] = '0;
     underrun_after[k % HISTORY] = 1'b0;
@@ -722,7 +725,7 @@
       if (is_tracking(address)) begin
         transfers[id].expected = beams[address[9:7]][address[6:4]].shadow[address[3:2]];
       end else if (is_control(address)) begin
-        transfers[id].expected = {30'b0, control_after[(t - 1) % HISTORY]};
+        transfers[id].expected = {29'b0, control_after[(t - 1) % HISTORY]};
       end else if (is_status(address)) begin
         transfers[id].expected = {28'b0, saturated_after[(t - 1) % HISTORY], unpaired_after[(t - 1) % HISTORY],
                                   waiting_after[(t - 1) % HISTORY], underrun_after[(t - 1) % HISTORY]};
--- a/tb/essence_bf_tb_tests.svh
+++ b/tb/essence_bf_tb_tests.svh
@@ -1233,6 +1233,219 @@
   test_saturated_resets();
 endtask
 
+// SATURATION MASK
+// Control bit 2 drops saturation events where they reach status bit 3. A channel that leaves at
+// edge O is judged by the mask held before edge O+6, so with the mask register changing at edge
+// E, channels leaving at E-6 or earlier see the old mask and those leaving at E-5 or later the new.
+localparam int MASK_OLD_LAST = 6;                // last channel on the old mask leaves at E-6
+localparam logic [31:0] UPSTREAM_ONLY = 32'h0000_0001;
+localparam logic [31:0] UPSTREAM_MASKED = 32'h0000_0005;
+
+task automatic expect_control(logic [2:0] value, string what);
+  logic [31:0] data;
+  axi_read(CONTROL_ADDRESS, data);
+  if (data !== {29'b0, value}) begin
+    report_error($sformatf("%s: control %08h, expected %08h", what, data, {29'b0, value}));
+  end
+endtask
+
+// A control write that the register port executes at the given edge, from an idle slave.
+task automatic control_write_at(int execute, logic [31:0] data, string what);
+  int present = execute - EXECUTE_OFFSET - 4;
+  if (!axi_edge_at(execute) || present - 1 < edge_count) begin
+    report_error($sformatf("bench: %s: control write for edge %0d planned at edge %0d", what, execute, edge_count));
+    return;
+  end
+  wait_settled(present - 1);
+  axi_write(CONTROL_ADDRESS, data);
+  if (transfers[last_transfer].accept + EXECUTE_OFFSET != execute) begin
+    report_error($sformatf("bench: %s: control write executed at edge %0d, planned for %0d", what,
+                           transfers[last_transfer].accept + EXECUTE_OFFSET, execute));
+  end
+endtask
+
+// Clamped channels in every cycle, lead 8, from the given channel on.
+function automatic void plan_clamped_frame(int first);
+  int start = plan_start(PAIR_LEAD);
+  void'(plan_frames(start, 1, 64, first, 0, 1'b1, PAIR_LEAD, FILL_HIGH, FILL_HIGH));
+endfunction
+
+// Run first in its run, straight after power-on.
+task automatic test_mask_reset_value();
+  $display("saturation mask test: mask_reset_value");
+  expect_control(3'b000, "mask_reset_value: after power-on");
+  for (int value = 0; value < 8; value++) begin
+    axi_write(CONTROL_ADDRESS, 32'(value));
+    expect_control(value[2:0], $sformatf("mask_reset_value: written %03b", value[2:0]));
+  end
+  axi_write(CONTROL_ADDRESS, 32'hffff_fff8 | 32'h3);
+  expect_control(3'b011, "mask_reset_value: bits 31:2 written 1 but the mask 0");
+  axi_write(CONTROL_ADDRESS, 32'hffff_fff8 | 32'h4);
+  expect_control(3'b100, "mask_reset_value: bits 31:3 read 0");
+  axi_write(CONTROL_ADDRESS, 32'h0000_0000);
+  expect_control(3'b000, "mask_reset_value: cleared");
+endtask
+
+task automatic test_mask_strobe();
+  $display("saturation mask test: mask_strobe");
+  axi_write(CONTROL_ADDRESS, UPSTREAM_ONLY);
+  axi_write(CONTROL_ADDRESS, UPSTREAM_MASKED, 4'b1110);
+  expect_control(3'b001, "mask_strobe: set with strobe 1110");
+  axi_write(CONTROL_ADDRESS, 32'hffff_ffff, 4'b0000);
+  expect_control(3'b001, "mask_strobe: set with strobe 0000");
+  axi_write(CONTROL_ADDRESS, UPSTREAM_MASKED, 4'b0001);
+  expect_control(3'b101, "mask_strobe: set with strobe 0001");
+  axi_write(CONTROL_ADDRESS, 32'h0000_0000, 4'b1110);
+  expect_control(3'b101, "mask_strobe: cleared with strobe 1110");
+  axi_write(CONTROL_ADDRESS, UPSTREAM_ONLY, 4'b0001);
+  expect_control(3'b001, "mask_strobe: cleared with strobe 0001");
+endtask
+
+task automatic test_mask_drops_event();
+  $display("saturation mask test: mask_drops_event");
+  axi_write(CONTROL_ADDRESS, UPSTREAM_MASKED);
+  clear_saturated();
+  void'(plan_clamp(directed_edge(0), 0, 1'b0, 1'b0));
+  void'(plan_clamp(directed_edge(1), BEAMS - 1, 1'b1, 1'b1));
+  wait_traffic();
+  expect_saturated(1'b0, "mask_drops_event: clamped channels with the mask at 1");
+  axi_write(CONTROL_ADDRESS, UPSTREAM_ONLY);
+  expect_saturated(1'b0, "mask_drops_event: the mask cleared afterwards");
+endtask
+
+// The mask written at each edge from the output edge O of a clamped channel to O+7.
+task automatic test_mask_boundary();
+  $display("saturation mask test: mask_boundary");
+  for (int set = 1; set >= 0; set--) begin
+    for (int offset = 0; offset <= 7; offset++) begin
+      int output_edge;
+      int change;
+      bit old_mask;
+      bit new_mask;
+      bit expected;
+      string action;
+      string name;
+      old_mask = !set;
+      new_mask = set;
+      action = set ? "set" : "cleared";
+      name = $sformatf("mask_boundary: mask %s at O+%0d", action, offset);
+      axi_write(CONTROL_ADDRESS, old_mask ? UPSTREAM_MASKED : UPSTREAM_ONLY);
+      clear_saturated();
+      output_edge = plan_clamp(directed_edge(offset % 2), offset % BEAMS, offset[1], offset[2]);
+      change = output_edge + offset;
+      control_write_at(change, new_mask ? UPSTREAM_MASKED : UPSTREAM_ONLY, name);
+      expected = (output_edge <= change - MASK_OLD_LAST) ? !old_mask : !new_mask;
+      expect_saturated(expected, name);
+    end
+  end
+  axi_write(CONTROL_ADDRESS, UPSTREAM_ONLY);
+endtask
+
+task automatic test_mask_keeps_set_bit();
+  $display("saturation mask test: mask_keeps_set_bit");
+  axi_write(CONTROL_ADDRESS, UPSTREAM_ONLY);
+  clear_saturated();
+  void'(plan_clamp(directed_edge(0), 2, 1'b0, 1'b1));
+  wait_traffic();
+  expect_saturated(1'b1, "mask_keeps_set_bit: set with the mask at 0");
+  axi_write(CONTROL_ADDRESS, UPSTREAM_MASKED);
+  expect_saturated(1'b1, "mask_keeps_set_bit: kept when the mask is set");
+  axi_write(CONTROL_ADDRESS, UPSTREAM_ONLY);
+  expect_saturated(1'b1, "mask_keeps_set_bit: kept when the mask is cleared");
+  axi_write(CONTROL_ADDRESS, UPSTREAM_MASKED);
+  axi_write(STATUS_ADDRESS, 32'hffff_fff7);
+  expect_saturated(1'b1, "mask_keeps_set_bit: bit 3 written 0 with the mask at 1");
+  axi_write(STATUS_ADDRESS, 32'h0000_0008);
+  expect_saturated(1'b0, "mask_keeps_set_bit: cleared with the mask at 1");
+
+  axi_write(CONTROL_ADDRESS, UPSTREAM_ONLY);
+  void'(plan_clamp(directed_edge(1), 6, 1'b1, 1'b0));
+  wait_traffic();
+  expect_saturated(1'b1, "mask_keeps_set_bit: set again");
+  axi_write(STATUS_ADDRESS, 32'h0000_0008);
+  expect_saturated(1'b0, "mask_keeps_set_bit: cleared with the mask at 0");
+endtask
+
+// With the bit set, a masked event arrives at the edge of a clear: the clear takes effect.
+task automatic test_mask_clear_at_event();
+  int arrival;
+  $display("saturation mask test: mask_clear_at_event");
+  axi_write(CONTROL_ADDRESS, UPSTREAM_ONLY);
+  void'(plan_clamp(directed_edge(0), 1, 1'b0, 1'b0));
+  wait_traffic();
+  expect_saturated(1'b1, "mask_clear_at_event: set before");
+  axi_write(CONTROL_ADDRESS, UPSTREAM_MASKED);
+  arrival = plan_clamp(directed_edge(0), 4, 1'b1, 1'b1) + SATURATION_DELAY;
+  write_status_at(arrival, 32'h0000_0008, 4'hf, "mask_clear_at_event: clear");
+  read_saturated_at(arrival + READ_GAP, 1'b0, "mask_clear_at_event: masked event at the edge of the clear");
+  axi_write(CONTROL_ADDRESS, UPSTREAM_ONLY);
+endtask
+
+// Clamped channels run through each reset with the mask at 1.
+task automatic test_mask_core_reset();
+  $display("saturation mask test: mask_core_reset");
+  axi_write(CONTROL_ADDRESS, UPSTREAM_MASKED);
+  clear_saturated();
+  plan_clamped_frame(100);
+  wait_settled(plan_horizon - 20);
+  core_reset(CORE_RESET_CYCLES);
+  expect_control(3'b000, "mask_core_reset: first access after the core reset");
+  wait_traffic();
+  expect_saturated(1'b0, "mask_core_reset: masked channels before the reset");
+
+  // the reset value lets clamped channels through again
+  axi_write(CONTROL_ADDRESS, UPSTREAM_ONLY);
+  plan_clamped_frame(200);
+  wait_traffic();
+  expect_saturated(1'b1, "mask_core_reset: set after the reset cleared the mask");
+  clear_saturated();
+endtask
+
+task automatic test_mask_axi_reset();
+  $display("saturation mask test: mask_axi_reset");
+  axi_write(CONTROL_ADDRESS, UPSTREAM_MASKED);
+  clear_saturated();
+  plan_clamped_frame(300);
+  wait_settled(plan_horizon - 30);
+  axi_edge();
+  axi_reset(AXI_RESET_CYCLES);
+  expect_control(3'b101, "mask_axi_reset: first access after the AXI reset");
+  wait_traffic();
+  expect_saturated(1'b0, "mask_axi_reset: clamped channels through the AXI reset");
+  axi_write(CONTROL_ADDRESS, UPSTREAM_ONLY);
+endtask
+
+// A write as the first access after each reset.
+task automatic test_mask_first_access();
+  $display("saturation mask test: mask_first_access");
+  axi_write(CONTROL_ADDRESS, UPSTREAM_MASKED);
+  core_reset(CORE_RESET_CYCLES);
+  axi_write(CONTROL_ADDRESS, 32'h0000_0004);
+  expect_control(3'b100, "mask_first_access: written first after the core reset");
+  axi_edge();
+  axi_reset(AXI_RESET_CYCLES);
+  axi_write(CONTROL_ADDRESS, UPSTREAM_ONLY);
+  expect_control(3'b001, "mask_first_access: written first after the AXI reset");
+endtask
+
+// Runs after the workload, which never sets the mask.
+task automatic test_mask_workload();
+  $display("saturation mask test: mask_workload");
+  expect_control(3'b001, "mask_workload: control after the workload");
+  expect_status(4'b1111, 4'b1000, "mask_workload: status with the mask at 0");
+endtask
+
+task automatic test_saturation_mask();
+  test_mask_strobe();
+  test_mask_drops_event();
+  test_mask_boundary();
+  test_mask_keeps_set_bit();
+  test_mask_clear_at_event();
+  test_mask_core_reset();
+  test_mask_axi_reset();
+  test_mask_first_access();
+endtask
+
 // POWER-UP
 // The start checks sit in the axi_clk_out monitor; here the clock must keep running through
 // later resets of either domain, and the block must work after them.
