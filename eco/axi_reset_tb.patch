--- a/tb/essence_bf_tb_reference.svh
+++ b/tb/essence_bf_tb_reference.svh
@@ -169,13 +169,14 @@
 endfunction
 
 // A handshake can complete at x, and again from the first axi_clk edge at or after R+4 plus one
-// cycle. For the AXI reset (alpha and omega in clk edges) from alpha+3 to omega+3 in axi_clk cycles.
+// cycle. For the AXI reset (alpha and omega in clk edges) it is forbidden from alpha+2 to omega+3
+// in axi_clk cycles.
 function automatic bit accept_forbidden(int edge_index);
   for (int k = 0; k < core_fall.size(); k++) begin
     if (edge_index > core_close(k) && edge_index <= core_rise_of(k) + 5) return 1'b1;
   end
   for (int k = 0; k < axi_fall.size(); k++) begin
-    if (edge_index >= axi_fall[k] + 6 && edge_index <= axi_rise_of(k) + 6) return 1'b1;
+    if (edge_index >= axi_fall[k] + 4 && edge_index <= axi_rise_of(k) + 6) return 1'b1;
   end
   return 1'b0;
 endfunction
@@ -190,6 +191,7 @@
   logic signed [31:0] accept;                    // acceptance edge A
   logic signed [31:0] done;                      // first axi_clk edge that saw the response valid
   logic               lost;                      // response lost to s_axi_aresetn
+  logic               masked;                    // loaded at alpha+1 with its valid at 0
   logic               finished;
   logic [31:0]        expected;                  // read data the reference expects
   logic               expected_set;
@@ -788,13 +790,32 @@
 endfunction
 
 // TRANSFER CHECKS
+// Edge at which the response valid of a transfer rises, with its code and read data. The data
+// of a read is known once the reference has passed its execute edge.
+function automatic void expected_response(int id, output int rise, output logic [1:0] code, output logic [31:0] data);
+  transfer_t transfer = transfers[id];
+  bit tracking_read = !transfer.write && is_tracking(transfer.address);
+  int column = transfer.address[8:7];
+  int cut = core_cut(transfer.accept, tracking_read, column);
+  if (cut >= 0) begin
+    rise = core_close(cut) + 2;
+    code = RESPONSE_SLVERR;
+    data = '0;
+  end else if (!address_mapped(transfer.address)) begin
+    rise = transfer.accept + RESPONSE_OFFSET;
+    code = RESPONSE_SLVERR;
+    data = '0;
+  end else begin
+    rise = tracking_read ? transfer.accept + TRACKING_READ_OFFSET + 2 * column : transfer.accept + RESPONSE_OFFSET;
+    code = RESPONSE_OKAY;
+    data = transfer.expected;
+  end
+endfunction
+
 function automatic void check_transfers(int k);
   while (check_queue.size() > 0) begin
     int id = check_queue[0];
     transfer_t transfer = transfers[id];
-    bit tracking_read = !transfer.write && is_tracking(transfer.address);
-    int column = transfer.address[8:7];
-    int cut;
     int rise_expected;
     int rise_seen;
     logic [1:0] response_expected;
@@ -803,25 +824,28 @@
     if (k < transfer.accept + LATENCY + 2) begin
       break;
     end
+    expected_response(id, rise_expected, response_expected, data_expected);
+
+    // a lost response may still be loaded at its rise edge, so wait for the output rules to see it
+    if (transfer.lost && k <= rise_expected) begin
+      break;
+    end
     void'(check_queue.pop_front());
-    if (transfer.lost) begin
+    if (transfer.lost && !transfer.masked) begin
       continue;
     end
     kind = $sformatf("%s %03h accepted at %0d", transfer.write ? "write" : "read", transfer.address, transfer.accept);
 
-    cut = core_cut(transfer.accept, tracking_read, column);
-    if (cut >= 0) begin
-      rise_expected = core_close(cut) + 2;
-      response_expected = RESPONSE_SLVERR;
-      data_expected = '0;
-    end else if (!address_mapped(transfer.address)) begin
-      rise_expected = transfer.accept + RESPONSE_OFFSET;
-      response_expected = RESPONSE_SLVERR;
-      data_expected = '0;
-    end else begin
-      rise_expected = tracking_read ? transfer.accept + TRACKING_READ_OFFSET + 2 * column : transfer.accept + RESPONSE_OFFSET;
-      response_expected = RESPONSE_OKAY;
-      data_expected = transfer.expected;
+    if (transfer.masked) begin
+      if (transfer.response !== response_expected) begin
+        report_kind("masked response code", $sformatf("%s: response %b loaded at edge %0d with its valid at 0, expected %b", kind, transfer.response,
+                    rise_expected, response_expected));
+      end
+      if (!transfer.write && transfer.data !== data_expected) begin
+        report_kind("masked read data", $sformatf("%s: data %08h loaded at edge %0d with its valid at 0, expected %08h", kind, transfer.data,
+                    rise_expected, data_expected));
+      end
+      continue;
     end
 
     // a valid that rises at edge e is first seen at the axi_clk edge after it
@@ -1082,23 +1106,33 @@
   return result;
 endfunction
 
-// The master is reset with the slave, so it drops its valids at once. A transfer is
-// taken only by a handshake, valid and ready both 1 at an axi_clk edge.
-task automatic axi_reset(int cycles);
-  axi_abort = 1'b1;
+// Both ends of an AXI reset. The valids drop with the pin, and BREADY and RREADY are left as
+// they are.
+function automatic void axi_reset_start();
   s_axi_aresetn = 1'b0;
   s_axi_awvalid = 1'b0;
   s_axi_wvalid = 1'b0;
   s_axi_arvalid = 1'b0;
+  axi_fall.push_back(next_axi_edge(edge_count + 1));
+endfunction
+
+function automatic void axi_reset_end();
+  s_axi_aresetn = 1'b1;
+  axi_rise.push_back(next_axi_edge(edge_count + 1));
+  if ($test$plusargs("explain")) $display("  axi reset alpha %0d omega %0d", axi_fall[$], axi_rise[$]);
+endfunction
+
+// The master is reset with the slave, so it drops its valids and readies at once. A transfer is
+// taken only by a handshake, valid and ready both 1 at an axi_clk edge.
+task automatic axi_reset(int cycles);
+  axi_abort = 1'b1;
   s_axi_bready = 1'b0;
   s_axi_rready = 1'b0;
-  axi_fall.push_back(next_axi_edge(edge_count + 1));
+  axi_reset_start();
   repeat (cycles) @(posedge axi_clk_out);
   #(skew_ns);
-  s_axi_aresetn = 1'b1;
-  axi_rise.push_back(next_axi_edge(edge_count + 1));
+  axi_reset_end();
   axi_abort = 1'b0;
-  if ($test$plusargs("explain")) $display("  axi reset alpha %0d omega %0d", axi_fall[$], axi_rise[$]);
 endtask
 
 task automatic wait_edges(int count);
@@ -1170,6 +1204,24 @@
 logic [31:0] held_rdata = '0;
 bit rdata_known = 1'b0;                          // no read response yet
 
+// The transfer whose response reaches the slave at edge alpha+1 of an AXI reset, or -1. The slave
+// serves one transfer at a time and every response rises within 16 edges of its acceptance.
+function automatic int masked_transfer();
+  int rise;
+  logic [1:0] code;
+  logic [31:0] data;
+  bit at_alpha1 = 1'b0;
+  foreach (axi_fall[k]) if (edge_count == axi_fall[k] + 2) at_alpha1 = 1'b1;
+  if (!at_alpha1) return -1;
+  for (int id = transfers.size() - 1; id >= 0; id--) begin
+    if (transfers[id].accept < 0) continue;
+    if (transfers[id].accept < edge_count - 16) break;
+    expected_response(id, rise, code, data);
+    if (rise == edge_count) return id;
+  end
+  return -1;
+endfunction
+
 always @(negedge clk) begin
   if (reference_running) begin
     if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, ring_out_valid, axi_clk_out})) begin
@@ -1190,21 +1242,42 @@
       end
     end
 
-    // AXI reset: readies 0 from alpha+2, valids 0 from alpha+3, held to omega+2 (axi_clk cycles)
+    // AXI reset: readies and valids 0 from alpha+1 to omega+2, responses OKAY from alpha+2 (axi_clk cycles)
     for (int k = 0; k < axi_fall.size(); k++) begin
-      if (last_axi_edge >= axi_fall[k] + 4 && last_axi_edge <= axi_rise_of(k) + 4
-          && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)) begin
-        report_kind("ready during AXI reset", $sformatf("a ready is 1 after axi_clk edge %0d, AXI reset alpha %0d omega %0d", last_axi_edge, axi_fall[k], axi_rise_of(k)));
-      end
-      if (last_axi_edge >= axi_fall[k] + 6 && last_axi_edge <= axi_rise_of(k) + 4) begin
+      if (last_axi_edge >= axi_fall[k] + 2 && last_axi_edge <= axi_rise_of(k) + 4) begin
+        if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0) begin
+          report_kind("ready during AXI reset", $sformatf("a ready is 1 after axi_clk edge %0d, AXI reset alpha %0d omega %0d", last_axi_edge, axi_fall[k], axi_rise_of(k)));
+        end
         if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0) begin
           report_kind("valid during AXI reset", $sformatf("BVALID %b RVALID %b after axi_clk edge %0d, AXI reset alpha %0d omega %0d", s_axi_bvalid, s_axi_rvalid, last_axi_edge, axi_fall[k], axi_rise_of(k)));
         end
+      end
+      if (last_axi_edge >= axi_fall[k] + 4 && last_axi_edge <= axi_rise_of(k) + 4) begin
         held_bresp = RESPONSE_OKAY;
         held_rresp = RESPONSE_OKAY;
       end
     end
 
+    // A response loaded at alpha+1 shows its code and data with the valid at 0. The reference
+    // checks them against the transfer later, once the read data is known.
+    begin
+      int id;
+      id = masked_transfer();
+      if (id >= 0) begin
+        transfers[id].masked = 1'b1;
+        if (transfers[id].write) begin
+          transfers[id].response = s_axi_bresp;
+          held_bresp = s_axi_bresp;
+        end else begin
+          transfers[id].response = s_axi_rresp;
+          transfers[id].data = s_axi_rdata;
+          held_rresp = s_axi_rresp;
+          held_rdata = s_axi_rdata;
+          rdata_known = 1'b1;
+        end
+      end
+    end
+
     if (s_axi_bvalid === 1'b1) begin
       held_bresp = s_axi_bresp;
     end else if (s_axi_bresp !== held_bresp) begin
--- a/tb/essence_bf_tb_tests.svh
+++ b/tb/essence_bf_tb_tests.svh
@@ -669,6 +669,330 @@
   end
   wait_traffic();
   expect_status(3'b101, 3'b000, "status after AXI resets");
+
+  test_reset_held_response();
+  test_reset_ready_alpha1();
+  test_reset_late_ready();
+  test_reset_masked_response();
+  test_reset_dropped_response();
+  read_all_tracking();
+endtask
+
+// RESPONSES AT THE AXI RESET
+// Directed cases around a minimum AXI reset that starts just after an axi_clk edge, so that alpha
+// is the next one. Each case ends with an access presented as s_axi_aresetn rises.
+localparam int READY_HELD = -1;                  // ready 0 through the reset
+localparam logic [11:0] UNMAPPED_ADDRESS = 12'h404;
+
+function automatic string access_text(bit write);
+  if (write) return "write";
+  return "read";
+endfunction
+
+function automatic void set_response_ready(bit write, bit ready);
+  if (write) s_axi_bready = ready;
+  else s_axi_rready = ready;
+endfunction
+
+function automatic string alpha_text(int n);
+  if (n == 0) return "alpha";
+  if (n < 0) return $sformatf("alpha%0d", n);
+  return $sformatf("alpha+%0d", n);
+endfunction
+
+// Response pins of the transfer's channel after axi_clk edge alpha+n.
+function automatic void check_response_pins(string name, bit write, int n, bit valid, logic [1:0] code, logic [31:0] data);
+  logic pin_valid = write ? s_axi_bvalid : s_axi_rvalid;
+  logic other_valid = write ? s_axi_rvalid : s_axi_bvalid;
+  logic [1:0] pin_code = write ? s_axi_bresp : s_axi_rresp;
+  string where = $sformatf("after axi_clk edge %s (edge %0d)", alpha_text(n), edge_count);
+  if (pin_valid !== valid) begin
+    report_error($sformatf("%s: %s %b %s, expected %b", name, write ? "BVALID" : "RVALID", pin_valid, where, valid));
+  end
+  if (other_valid !== 1'b0) begin
+    report_error($sformatf("%s: %s %b %s, no response is due there", name, write ? "RVALID" : "BVALID", other_valid, where));
+  end
+  if (pin_code !== code) begin
+    report_error($sformatf("%s: %s %b %s, expected %b", name, write ? "BRESP" : "RRESP", pin_code, where, code));
+  end
+  if (!write && s_axi_rdata !== data) begin
+    report_error($sformatf("%s: RDATA %08h %s, expected %08h", name, s_axi_rdata, where, data));
+  end
+endfunction
+
+// Presents a transfer at once, not at the next axi_clk edge, and returns after its handshake with
+// the valids dropped. The slave is idle, so a response valid on either channel is an error.
+task automatic directed_present(string name, bit write, logic [11:0] address, logic [31:0] data, output int id);
+  int wait_count = 0;
+  id = new_transfer(write, address, write ? data : '0, write ? 4'hf : 4'h0);
+  if (write) begin
+    s_axi_awaddr = address;
+    s_axi_awprot = random_word();
+    s_axi_wdata = data;
+    s_axi_wstrb = 4'hf;
+    s_axi_awvalid = 1'b1;
+    s_axi_wvalid = 1'b1;
+  end else begin
+    s_axi_araddr = address;
+    s_axi_arprot = random_word();
+    s_axi_arvalid = 1'b1;
+  end
+  forever begin
+    axi_edge();
+    if (pre_bvalid !== 1'b0 || pre_rvalid !== 1'b0) begin
+      report_error($sformatf("%s: BVALID %b RVALID %b before edge %0d, while the slave is idle", name, pre_bvalid, pre_rvalid, edge_count));
+    end
+    if (write ? (pre_awready === 1'b1 && pre_wready === 1'b1) : pre_arready === 1'b1) break;
+    if (++wait_count > 64) begin
+      report_error($sformatf("%s: %s %03h never accepted", name, access_text(write), address));
+      break;
+    end
+  end
+  s_axi_awvalid = 1'b0;
+  s_axi_wvalid = 1'b0;
+  s_axi_arvalid = 1'b0;
+  if (wait_count <= 64) accepted(id, edge_count);
+endtask
+
+// Waits for the response valid with the ready as the caller left it, and records the response as
+// the pins show it at the first edge that sees the valid.
+task automatic directed_response(string name, int id, output bit handshake);
+  bit write = transfers[id].write;
+  int wait_count = 0;
+  handshake = 1'b0;
+  forever begin
+    axi_edge();
+    if ((write ? pre_rvalid : pre_bvalid) !== 1'b0) begin
+      report_error($sformatf("%s: %s before edge %0d, while a %s response is due", name, write ? "RVALID" : "BVALID", edge_count,
+                             access_text(write)));
+    end
+    if ((write ? pre_bvalid : pre_rvalid) === 1'b1) break;
+    if (++wait_count > 64) begin
+      report_error($sformatf("%s: %s %03h never answered", name, access_text(write), transfers[id].address));
+      return;
+    end
+  end
+  transfers[id].done = edge_count;
+  transfers[id].response = write ? pre_bresp : pre_rresp;
+  if (!write) transfers[id].data = pre_rdata;
+  handshake = write ? s_axi_bready : s_axi_rready;
+  if (handshake) last_handshake = edge_count;
+endtask
+
+// Access presented as s_axi_aresetn rises: ready at omega+3, accepted at omega+4, then served
+// normally. After a write it reads the written register, or control for an unmapped address.
+task automatic access_after_reset(string name, bit write, logic [11:0] address);
+  int id;
+  bit handshake;
+  bit next_write = !write;
+  logic [11:0] next_address = tracking_address(random_range(0, 7), random_range(0, 7), random_range(0, 3));
+  if (write) next_address = address_mapped(address) ? address : CONTROL_ADDRESS;
+  axi_reset_end();
+  directed_present(name, next_write, next_address, random_word(), id);
+  if (transfers[id].accept < 0) return;
+  if (transfers[id].accept != axi_rise[$] + 8) begin
+    report_error($sformatf("%s: %s presented as s_axi_aresetn rose accepted at edge %0d, expected omega+4 (edge %0d)", name,
+                           access_text(next_write), transfers[id].accept, axi_rise[$] + 8));
+  end
+  set_response_ready(next_write, 1'b1);
+  directed_response(name, id, handshake);
+  s_axi_bready = 1'b0;
+  s_axi_rready = 1'b0;
+  transfers[id].finished = 1'b1;
+  check_queue.push_back(id);
+  last_transfer = id;
+endtask
+
+// The response has waited at the pins since before alpha-1 and the ready is first 1 at edge
+// alpha+ready_edge. Responses seen at the pins go to the reference's checks, handshake or not.
+task automatic reset_response_case(string name, bit write, logic [11:0] address, int ready_edge);
+  int id;
+  int present;
+  bit ready = 1'b0;
+  bit answered = 1'b0;
+  bit handshake;
+  logic [1:0] code;
+  logic [31:0] data;
+
+  // the response, held at the pins until the reset
+  axi_edge();
+  present = edge_count;
+  directed_present(name, write, address, random_word(), id);
+  if (transfers[id].accept < 0) return;
+  check_accept_edge(id, present);
+  directed_response(name, id, handshake);
+  if (transfers[id].done < 0) return;
+  code = transfers[id].response;
+  data = write ? s_axi_rdata : transfers[id].data;
+  check_response_pins(name, write, -1, 1'b1, code, data);
+
+  // reset, edge by edge
+  axi_reset_start();
+  for (int n = 0; n < AXI_RESET_CYCLES; n++) begin
+    ready = ready_edge != READY_HELD && n >= ready_edge && !answered;
+    set_response_ready(write, ready);
+    axi_edge();
+    if ((write ? pre_bvalid : pre_rvalid) === 1'b1 && ready) begin
+      if (n == 1) begin
+        answered = 1'b1;
+        last_handshake = edge_count;
+      end else begin
+        report_error($sformatf("%s: response handshake at axi_clk edge %s (edge %0d)", name, alpha_text(n), edge_count));
+      end
+    end
+    check_response_pins(name, write, n, n == 0, n >= 2 ? RESPONSE_OKAY : code, data);
+  end
+  if (ready_edge == 1 && !answered) begin
+    report_error($sformatf("%s: no response handshake at alpha+1 with the ready at 1", name));
+  end
+  transfers[id].finished = 1'b1;
+  check_queue.push_back(id);
+  access_after_reset(name, write, address);
+endtask
+
+// The transfer is accepted at edge alpha-lead and the ready is 1 from then on. Its response is
+// due at alpha+1 or later, so it is never valid at the pins. With load set it reaches the slave at
+// alpha+1, and the pins then show its code and load_data with the valid at 0 (SLVERR and data 0
+// for an unmapped address). Otherwise the pins keep the last response until the codes turn OKAY.
+task automatic reset_flight_case(string name, bit write, logic [11:0] address, int lead, bit load, logic [31:0] load_data);
+  int id;
+  int present;
+  logic [1:0] code;
+  logic [31:0] data;
+
+  // the transfer, and the response that the pins hold before it
+  axi_edge();
+  code = write ? s_axi_bresp : s_axi_rresp;
+  data = s_axi_rdata;
+  present = edge_count;
+  directed_present(name, write, address, random_word(), id);
+  if (transfers[id].accept < 0) return;
+  check_accept_edge(id, present);
+  set_response_ready(write, 1'b1);
+  check_response_pins(name, write, -lead, 1'b0, code, data);
+  for (int n = 1 - lead; n < 0; n++) begin
+    axi_edge();
+    check_response_pins(name, write, n, 1'b0, code, data);
+  end
+
+  // reset, edge by edge
+  axi_reset_start();
+  for (int n = 0; n < AXI_RESET_CYCLES; n++) begin
+    axi_edge();
+    if ((write ? pre_bvalid : pre_rvalid) === 1'b1) begin
+      report_error($sformatf("%s: response handshake at axi_clk edge %s (edge %0d)", name, alpha_text(n), edge_count));
+    end
+    if (n == 1 && load) begin
+      code = address_mapped(address) ? RESPONSE_OKAY : RESPONSE_SLVERR;
+      if (!write) data = address_mapped(address) ? load_data : '0;
+    end
+    check_response_pins(name, write, n, 1'b0, n >= 2 ? RESPONSE_OKAY : code, data);
+  end
+  set_response_ready(write, 1'b0);
+  transfers[id].lost = 1'b1;
+  transfers[id].finished = 1'b1;
+  check_queue.push_back(id);
+  access_after_reset(name, write, address);
+endtask
+
+// Write to a tracking register (OKAY) and to an unmapped address (SLVERR), read of the status
+// register (OKAY) and of an unmapped address (SLVERR, data 0).
+function automatic logic [11:0] response_case_address(bit write, bit mapped);
+  if (!mapped) return UNMAPPED_ADDRESS;
+  return write ? tracking_address(random_range(0, 7), random_range(0, 7), random_range(0, 3)) : STATUS_ADDRESS;
+endfunction
+
+function automatic string response_case_name(string test, bit write, logic [11:0] address, string ready);
+  return $sformatf("%s: %s %03h, %s", test, access_text(write), address, ready);
+endfunction
+
+task automatic test_reset_held_response();
+  $display("AXI reset test: reset_held_response");
+  for (int write = 1; write >= 0; write--) begin
+    for (int mapped = 1; mapped >= 0; mapped--) begin
+      logic [11:0] address = response_case_address(write[0], mapped[0]);
+      reset_response_case(response_case_name("reset_held_response", write[0], address, write ? "BREADY 0" : "RREADY 0"),
+                          write[0], address, READY_HELD);
+    end
+  end
+endtask
+
+task automatic test_reset_ready_alpha1();
+  $display("AXI reset test: reset_ready_alpha1");
+  for (int write = 1; write >= 0; write--) begin
+    for (int mapped = 1; mapped >= 0; mapped--) begin
+      logic [11:0] address = response_case_address(write[0], mapped[0]);
+      reset_response_case(response_case_name("reset_ready_alpha1", write[0], address, write ? "BREADY 1 at alpha+1" : "RREADY 1 at alpha+1"),
+                          write[0], address, 1);
+    end
+  end
+endtask
+
+task automatic test_reset_late_ready();
+  $display("AXI reset test: reset_late_ready");
+  for (int ready_edge = 2; ready_edge <= 3; ready_edge++) begin
+    for (int write = 1; write >= 0; write--) begin
+      for (int mapped = 1; mapped >= 0; mapped--) begin
+        logic [11:0] address = response_case_address(write[0], mapped[0]);
+        reset_response_case(response_case_name("reset_late_ready", write[0], address,
+                                               $sformatf("%s from alpha+%0d", write ? "BREADY" : "RREADY", ready_edge)),
+                            write[0], address, ready_edge);
+      end
+    end
+  end
+endtask
+
+// Responses due at alpha+1. Before each case an access of the other kind leaves a different code,
+// and for a read different data, on the channel, so that the load at alpha+1 shows.
+task automatic test_reset_masked_response();
+  logic [31:0] data;
+  logic [31:0] control;
+  logic [31:0] unmapped_data;
+  logic [11:0] address;
+  $display("AXI reset test: reset_masked_response");
+
+  // writes, accepted at alpha-1
+  address = tracking_address(random_range(0, 7), random_range(0, 7), random_range(0, 3));
+  axi_write(UNMAPPED_ADDRESS, random_word());
+  reset_flight_case(response_case_name("reset_masked_response", 1'b1, address, "accepted at alpha-1"), 1'b1, address, 1, 1'b1, '0);
+  axi_write(tracking_address(3, 1, SLOPE), random_word());
+  reset_flight_case(response_case_name("reset_masked_response", 1'b1, UNMAPPED_ADDRESS, "accepted at alpha-1"), 1'b1, UNMAPPED_ADDRESS,
+                    1, 1'b1, '0);
+
+  // control and unmapped reads, accepted at alpha-1
+  axi_read(CONTROL_ADDRESS, control);
+  axi_read(UNMAPPED_ADDRESS, data);
+  reset_flight_case(response_case_name("reset_masked_response", 1'b0, CONTROL_ADDRESS, "accepted at alpha-1"), 1'b0, CONTROL_ADDRESS,
+                    1, 1'b1, control);
+  axi_write(tracking_address(3, 1, SLOPE), 32'hc3a5_9617);
+  axi_read(tracking_address(3, 1, SLOPE), data);
+  reset_flight_case(response_case_name("reset_masked_response", 1'b0, UNMAPPED_ADDRESS, "accepted at alpha-1"), 1'b0, UNMAPPED_ADDRESS,
+                    1, 1'b1, '0);
+
+  // tracking reads of each column, accepted at alpha-2-c
+  for (int column = 0; column < 4; column++) begin
+    address = tracking_address(column + 4 * random_range(0, 1), random_range(0, 7), random_range(0, 3));
+    data = random_word() | 32'h1;
+    axi_write(address, data);
+    axi_read(UNMAPPED_ADDRESS, unmapped_data);
+    reset_flight_case(response_case_name("reset_masked_response", 1'b0, address, $sformatf("accepted at alpha-%0d", 2 + column)), 1'b0,
+                      address, 2 + column, 1'b1, data);
+  end
+endtask
+
+// Tracking reads accepted at alpha-1, due at alpha+2+c, are dropped before they reach the slave. A
+// write and a read of a tracking register before each case leave OKAY on both channels and known
+// read data. The pins keep the codes until alpha+2 and RDATA throughout.
+task automatic test_reset_dropped_response();
+  logic [31:0] data;
+  logic [11:0] address;
+  $display("AXI reset test: reset_dropped_response");
+  for (int column = 0; column < 4; column++) begin
+    address = tracking_address(column + 4 * random_range(0, 1), random_range(0, 7), random_range(0, 3));
+    axi_write(tracking_address(6, 5, START), 32'h5a5a_0ff0 ^ 32'(column));
+    axi_read(tracking_address(6, 5, START), data);
+    reset_flight_case(response_case_name("reset_dropped_response", 1'b0, address, "accepted at alpha-1"), 1'b0, address, 1, 1'b0, '0);
+  end
 endtask
 
 task automatic both_resets(int core_length, int axi_length);
