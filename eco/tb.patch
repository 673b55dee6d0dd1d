--- a/tb/bf_tile_lane_tb.sv
+++ b/tb/bf_tile_lane_tb.sv
@@ -0,0 +1,187 @@
+// Lane hop and read-reply chain checked at the tile's own pins, which the top leaves open at the last column.
+module bf_tile_lane_tb;
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  localparam int CYCLES = 4000;
+
+  real period_ns = 0.709;
+  real skew_ns;
+  int unsigned seed = 1;
+  int errors = 0;
+  int checks = 0;
+  int edge_count = 0;
+
+  // PINS
+  logic          clk = 1'b0;
+  logic          rst_n = 1'b0;
+  logic [31:0]   lane_in_i = '0;
+  logic [31:0]   lane_in_q = '0;
+  logic          lane_in_valid = 1'b0;
+  logic          lane_in_frame_start = 1'b0;
+  logic          lane_in_apply_hold = 1'b0;
+  logic          lane_in_reg_write = 1'b0;
+  logic          lane_in_reg_read = 1'b0;
+  logic [3:0]    lane_in_reg_select = '0;
+  logic [4:0]    lane_in_reg_address = '0;
+  logic [31:0]   lane_in_reg_write_data = '0;
+  logic [3:0]    lane_in_reg_write_strobe = '0;
+  logic [31:0]   lane_out_i;
+  logic [31:0]   lane_out_q;
+  logic          lane_out_valid;
+  logic          lane_out_frame_start;
+  logic          lane_out_apply_hold;
+  logic          lane_out_reg_write;
+  logic          lane_out_reg_read;
+  logic [3:0]    lane_out_reg_select;
+  logic [4:0]    lane_out_reg_address;
+  logic [31:0]   lane_out_reg_write_data;
+  logic [3:0]    lane_out_reg_write_strobe;
+  logic          read_in_valid = 1'b0;
+  logic [31:0]   read_in_data = '0;
+  logic          read_out_valid;
+  logic [31:0]   read_out_data;
+  logic [143:0]  prod_i;
+  logic [143:0]  prod_q;
+  logic [3:0]    scan_out;
+
+  bf_tile dut (
+    .clk                       (clk),
+    .rst_n                     (rst_n),
+    .lane_in_i                 (lane_in_i),
+    .lane_in_q                 (lane_in_q),
+    .lane_in_valid             (lane_in_valid),
+    .lane_in_frame_start       (lane_in_frame_start),
+    .lane_in_apply_hold        (lane_in_apply_hold),
+    .lane_in_reg_write         (lane_in_reg_write),
+    .lane_in_reg_read          (lane_in_reg_read),
+    .lane_in_reg_select        (lane_in_reg_select),
+    .lane_in_reg_address       (lane_in_reg_address),
+    .lane_in_reg_write_data    (lane_in_reg_write_data),
+    .lane_in_reg_write_strobe  (lane_in_reg_write_strobe),
+    .lane_out_i                (lane_out_i),
+    .lane_out_q                (lane_out_q),
+    .lane_out_valid            (lane_out_valid),
+    .lane_out_frame_start      (lane_out_frame_start),
+    .lane_out_apply_hold       (lane_out_apply_hold),
+    .lane_out_reg_write        (lane_out_reg_write),
+    .lane_out_reg_read         (lane_out_reg_read),
+    .lane_out_reg_select       (lane_out_reg_select),
+    .lane_out_reg_address      (lane_out_reg_address),
+    .lane_out_reg_write_data   (lane_out_reg_write_data),
+    .lane_out_reg_write_strobe (lane_out_reg_write_strobe),
+    .read_in_valid             (read_in_valid),
+    .read_in_data              (read_in_data),
+    .read_out_valid            (read_out_valid),
+    .read_out_data             (read_out_data),
+    .prod_i                    (prod_i),
+    .prod_q                    (prod_q),
+    .scan_in                   (4'b0000),
+    .scan_en                   (1'b0),
+    .scan_out                  (scan_out),
+    .test_mode                 (1'b0)
+  );
+
+  // CLOCK
+  initial begin
+    void'($value$plusargs("period_ns=%f", period_ns));
+    skew_ns = period_ns / 4.0;
+    forever begin
+      #(period_ns / 2.0);
+      clk = ~clk;
+    end
+  end
+
+  // WATCHDOG
+  initial begin
+    #(real'(CYCLES + 100) * period_ns * 4.0);
+    $display("ERROR watchdog at edge %0d", edge_count);
+    $display("BENCH FAIL");
+    $finish;
+  end
+
+  // REFERENCE
+  // The pins before each edge give the outputs after it. Lane fields move through registered,
+  // with slots and select bits rotated by one. The control fields and the reply valid clear at
+  // the edge after an edge that samples rst_n low. This tile is never read (select bit 0 is low
+  // on every read), so the reply chain copies read_in.
+  typedef struct packed {
+    logic [31:0] i;
+    logic [31:0] q;
+    logic [4:0]  control;                         // valid, frame start, apply hold, write, read
+    logic [3:0]  select;
+    logic [4:0]  address;
+    logic [31:0] write_data;
+    logic [3:0]  write_strobe;
+    logic        read_valid;
+    logic [31:0] read_data;
+  } east_t;
+
+  east_t expected;
+  bit reset_now = 1'b1;                           // rst_n was low at the edge before
+
+  always @(posedge clk) begin
+    edge_count++;
+    expected.i = {lane_in_i[7:0], lane_in_i[31:8]};
+    expected.q = {lane_in_q[7:0], lane_in_q[31:8]};
+    expected.control = reset_now ? 5'b00000
+                     : {lane_in_valid, lane_in_frame_start, lane_in_apply_hold, lane_in_reg_write, lane_in_reg_read};
+    expected.select = {lane_in_reg_select[0], lane_in_reg_select[3:1]};
+    expected.address = lane_in_reg_address;
+    expected.write_data = lane_in_reg_write_data;
+    expected.write_strobe = lane_in_reg_write_strobe;
+    expected.read_valid = reset_now ? 1'b0 : read_in_valid;
+    expected.read_data = read_in_data;
+    reset_now = !rst_n;
+  end
+
+  always @(negedge clk) begin
+    east_t seen;
+    seen = {lane_out_i, lane_out_q, lane_out_valid, lane_out_frame_start, lane_out_apply_hold, lane_out_reg_write,
+            lane_out_reg_read, lane_out_reg_select, lane_out_reg_address, lane_out_reg_write_data, lane_out_reg_write_strobe,
+            read_out_valid, read_out_data};
+    if (edge_count >= 3) begin
+      checks++;
+      if (seen !== expected) begin
+        errors++;
+        if (errors <= 10) begin
+          $display("ERROR at edge %0d: east pins %h, expected %h", edge_count, seen, expected);
+        end
+      end
+    end
+  end
+
+  // STIMULUS
+  initial begin
+    void'($value$plusargs("seed=%d", seed));
+    void'($urandom(seed));
+    repeat (4) @(posedge clk);
+    for (int n = 0; n < CYCLES; n++) begin
+      #(skew_ns);
+      rst_n = ($urandom % 400) != 0;
+      lane_in_i = $urandom;
+      lane_in_q = $urandom;
+      {lane_in_valid, lane_in_frame_start, lane_in_apply_hold, lane_in_reg_write} = 4'($urandom);
+      lane_in_reg_select = 4'($urandom);
+      lane_in_reg_read = lane_in_reg_select[0] ? 1'b0 : 1'($urandom);
+      lane_in_reg_address = 5'($urandom);
+      lane_in_reg_write_data = $urandom;
+      lane_in_reg_write_strobe = 4'($urandom);
+      read_in_valid = 1'($urandom);
+      read_in_data = $urandom;
+      @(posedge clk);
+    end
+    #(skew_ns);
+    rst_n = 1'b1;
+    repeat (2) @(posedge clk);
+    @(negedge clk);
+    $display("run lane seed %0d: %0d edges checked, %0d errors", seed, checks, errors);
+    if (errors == 0) begin
+      $display("BENCH PASS");
+    end else begin
+      $display("BENCH FAIL");
+    end
+    $finish;
+  end
+
+endmodule
--- a/tb/essence_bf_tb.sv
+++ b/tb/essence_bf_tb.sv
@@ -162,7 +162,10 @@
       "resets_axi":  test_resets_axi();
       "resets_both": test_resets_both();
       "axi_errors":  test_axi_errors();
-      "saturation":  test_saturation();
+      "saturation":  begin
+        test_saturation();
+        test_saturated_status();
+      end
       "power_up":    test_power_up();
       default: begin
         report_error($sformatf("unknown test %s", test_name));
--- a/tb/essence_bf_tb_pkg.sv
+++ b/tb/essence_bf_tb_pkg.sv
@@ -21,6 +21,7 @@
   localparam int TRACKING_READ_OFFSET = 6;       // plus 2 per column
   localparam int UPSTREAM_OFFSET = 5;            // output edge minus the control edge it uses
   localparam int STATUS_DELAY = 5;               // underrun and unpaired events to the status bits
+  localparam int SATURATION_DELAY = 6;           // output edge of a clamped channel to the saturated bit
 
   localparam int SUM_MAX = 8388607;
   localparam int SUM_MIN = -8388608;
@@ -39,6 +40,7 @@
   localparam int UNDERRUN_BIT = 0;
   localparam int APPLY_WAITING_BIT = 1;
   localparam int UNPAIRED_BIT = 2;
+  localparam int SATURATED_BIT = 3;
 
   // PIN BUNDLES
   typedef struct packed {
--- a/tb/essence_bf_tb_reference.svh
+++ b/tb/essence_bf_tb_reference.svh
@@ -227,7 +227,9 @@
 bit underrun_after [HISTORY];
 bit unpaired_after [HISTORY];
 bit waiting_after [HISTORY];
+bit saturated_after [HISTORY];
 bit underrun_event [HISTORY];                    // registered at the output edge
+bit saturation_event [HISTORY];                  // a valid channel clamped at its output edge
 bit unpaired_event [HISTORY];                    // registered at the ring input edge u+1
 
 // Ring buffer as specified: pairs, written bits, tags, one port where a write waits at most once.
@@ -271,7 +273,9 @@
     underrun_after[k] = 1'b0;
     unpaired_after[k] = 1'b0;
     waiting_after[k] = 1'b0;
+    saturated_after[k] = 1'b0;
     underrun_event[k] = 1'b0;
+    saturation_event[k] = 1'b0;
     unpaired_event[k] = 1'b0;
   end
 endfunction
@@ -616,6 +620,16 @@
   end
 endfunction
 
+// Some beam's I or Q sum, upstream term included, lies outside the 24-bit range before the clamp.
+function automatic bit clamped();
+  for (int b = 0; b < BEAMS; b++) begin
+    longint total_i = event_sum_i[b] + longint'(ring_of(term_i, b));
+    longint total_q = event_sum_q[b] + longint'(ring_of(term_q, b));
+    if (total_i != longint'(saturate(total_i)) || total_q != longint'(saturate(total_q))) return 1'b1;
+  end
+  return 1'b0;
+endfunction
+
 // One call per edge k, once the ring output of edge k is on the pins. The output stage
 // and ring buffer are modelled at edge k; the tiles at the capture edge t of the channel leaving now.
 function automatic void reference_edge(int k);
@@ -658,6 +672,7 @@
   control_after[k % HISTORY] = control_after[(k - 1) % HISTORY];
   underrun_after[k % HISTORY] = underrun_after[(k - 1) % HISTORY];
   unpaired_after[k % HISTORY] = unpaired_after[(k - 1) % HISTORY];
+  saturated_after[k % HISTORY] = saturated_after[(k - 1) % HISTORY];
   while (register_queue.size() > 0 && transfers[register_queue[0]].accept + EXECUTE_OFFSET <= k) begin
     int id = register_queue.pop_front();
     if (executed(id) && transfers[id].strobe[0]) begin
@@ -667,15 +682,18 @@
       end else begin
         if (transfers[id].data[UNDERRUN_BIT]) underrun_after[k % HISTORY] = 1'b0;
         if (transfers[id].data[UNPAIRED_BIT]) unpaired_after[k % HISTORY] = 1'b0;
+        if (transfers[id].data[SATURATED_BIT]) saturated_after[k % HISTORY] = 1'b0;
       end
     end
   end
   if (underrun_event[(k - STATUS_DELAY) % HISTORY]) underrun_after[k % HISTORY] = 1'b1;
   if (unpaired_event[(k - STATUS_DELAY) % HISTORY]) unpaired_after[k % HISTORY] = 1'b1;
+  if (saturation_event[(k - SATURATION_DELAY) % HISTORY]) saturated_after[k % HISTORY] = 1'b1;
   if (register_reset(k)) begin
     control_after[k % HISTORY] = '0;
     underrun_after[k % HISTORY] = 1'b0;
     unpaired_after[k % HISTORY] = 1'b0;
+    saturated_after[k % HISTORY] = 1'b0;
   end
 
   // OUTPUT STAGE AND RING BUFFER AT EDGE k
@@ -693,6 +711,7 @@
     process_event(beat, control_after[(t - 1) % HISTORY][1]);
   end
   expected_word(expect_i, expect_q);
+  saturation_event[k % HISTORY] = !dropped && beat.valid && clamped();
 
   // reads return the values before edge A+2
   foreach (read_queue[n]) begin
@@ -705,7 +724,8 @@
       end else if (is_control(address)) begin
         transfers[id].expected = {30'b0, control_after[(t - 1) % HISTORY]};
       end else if (is_status(address)) begin
-        transfers[id].expected = {29'b0, unpaired_after[(t - 1) % HISTORY], waiting_after[(t - 1) % HISTORY], underrun_after[(t - 1) % HISTORY]};
+        transfers[id].expected = {28'b0, saturated_after[(t - 1) % HISTORY], unpaired_after[(t - 1) % HISTORY],
+                                  waiting_after[(t - 1) % HISTORY], underrun_after[(t - 1) % HISTORY]};
       end else begin
         transfers[id].expected = '0;
       end
--- a/tb/essence_bf_tb_tests.svh
+++ b/tb/essence_bf_tb_tests.svh
@@ -128,12 +128,12 @@
 endtask
 
 // Reads the status once the reference has caught up and compares the named bits.
-task automatic expect_status(logic [2:0] mask, logic [2:0] value, string what);
+task automatic expect_status(logic [3:0] mask, logic [3:0] value, string what);
   logic [31:0] data;
   wait_edges(2 * LATENCY);
   axi_read(STATUS_ADDRESS, data);
-  if ((data[2:0] & mask) !== (value & mask)) begin
-    report_error($sformatf("%s: status %03b, expected %03b under mask %03b", what, data[2:0], value, mask));
+  if ((data[3:0] & mask) !== (value & mask)) begin
+    report_error($sformatf("%s: status %04b, expected %04b under mask %04b", what, data[3:0], value, mask));
   end
 endtask
 
@@ -198,7 +198,7 @@
       report_error($sformatf("workload: latency %0d cycles, the specification gives %0d", latency_measured, LATENCY));
     end
   end
-  expect_status(3'b111, 3'b000, "workload status after the run");
+  expect_status(4'b1111, 4'b1000, "workload status after the run, saturated by its clamped samples");
 endtask
 
 // TRACKING
@@ -899,6 +899,340 @@
   end
 endtask
 
+// SATURATED STATUS
+// Each directed case gives its channels known sums. Every start phase is 0 and every directed
+// channel is a frame start, so each antenna weighs its samples with (511, 0) on every beam, and a
+// sample level of s on all eight antennas sums to s * 4088 on every beam before the upstream term.
+localparam int LEVEL_SUM = 8 * 511;
+localparam int PAIR_LEAD = 8;                    // ring pair ahead of its even sample channel
+localparam int ALL_BEAMS = -1;
+localparam int READ_GAP = 12;                    // closest spacing of two timed status accesses
+
+int directed_channel = 2;                        // next even channel of a directed case
+
+function automatic bit axi_edge_at(int edge_index);
+  return axi_at_or_after(edge_index) == edge_index;
+endfunction
+
+function automatic logic [191:0] beam_word(int beam, int value);
+  logic [191:0] word = '0;
+  for (int b = 0; b < BEAMS; b++) begin
+    if (beam == ALL_BEAMS || b == beam) word[24*b +: 24] = 24'(value);
+  end
+  return word;
+endfunction
+
+function automatic sample_beat_t level_sample(int channel, int level_i, int level_q);
+  sample_beat_t beat;
+  beat.valid = 1'b1;
+  beat.frame_start = 1'b1;
+  beat.channel = channel[9:0];
+  beat.i = {8{8'(level_i)}};
+  beat.q = {8{8'(level_q)}};
+  return beat;
+endfunction
+
+// First free capture edge of a directed channel whose event reaches the status register at an
+// axi_clk edge (phase 0) or at the clk edge between two (phase 1).
+function automatic int directed_edge(int phase);
+  int t = ((plan_horizon > edge_count) ? plan_horizon : edge_count) + PAIR_LEAD + 4;
+  if (axi_edge_at(t + LATENCY - 1 + SATURATION_DELAY) != (phase == 0)) t++;
+  return t;
+endfunction
+
+// Ring pair of the next directed channel, PAIR_LEAD edges ahead of capture edge t. Returns the
+// even channel.
+function automatic int directed_pair(int t, logic [191:0] even_i, logic [191:0] even_q,
+                                     logic [191:0] odd_i = '0, logic [191:0] odd_q = '0);
+  int channel = directed_channel;
+  ring_beat_t beat;
+  directed_channel = (directed_channel + 2) % 1024;
+  beat.valid = 1'b1;
+  beat.channel = channel[9:0];
+  beat.i = even_i;
+  beat.q = even_q;
+  plan_ring(t - PAIR_LEAD, beat);
+  beat.channel = 10'(channel + 1);
+  beat.i = odd_i;
+  beat.q = odd_q;
+  plan_ring(t - PAIR_LEAD + 1, beat);
+  return channel;
+endfunction
+
+// Even channel captured at t with one beam of I or Q a step past its limit. Returns its output edge.
+function automatic int plan_clamp(int t, int beam, bit on_q, bit low);
+  int level = low ? -1 : 1;
+  logic [191:0] word = beam_word(beam, low ? SUM_MIN + LEVEL_SUM - 1 : SUM_MAX - LEVEL_SUM + 1);
+  int channel;
+  channel = directed_pair(t, on_q ? '0 : word, on_q ? word : '0);
+  plan_sample(t, level_sample(channel, on_q ? 0 : level, on_q ? level : 0));
+  return t + LATENCY - 1;
+endfunction
+
+// Unlike wait_until, reads edge_count only after the skew, where it has settled for the edge.
+task automatic wait_settled(int edge_index);
+  while (edge_count < edge_index) begin
+    @(posedge clk);
+    #(skew_ns);
+  end
+endtask
+
+// Status accesses that the register port executes at a given edge. The slave is idle, so a
+// transfer presented after axi_clk edge P is accepted at P+4 and executed at P+6.
+task automatic timed_status_access(bit write, int execute, logic [31:0] data, logic [3:0] strobe, string what,
+                                   output logic [31:0] read_value);
+  int present = execute - EXECUTE_OFFSET - 4;
+  read_value = 'x;
+  if (!axi_edge_at(execute) || present - 1 < edge_count) begin
+    report_error($sformatf("bench: %s: status access for edge %0d planned at edge %0d", what, execute, edge_count));
+    return;
+  end
+  wait_settled(present - 1);
+  if (write) axi_write(STATUS_ADDRESS, data, strobe);
+  else axi_read(STATUS_ADDRESS, read_value);
+  if (transfers[last_transfer].accept + EXECUTE_OFFSET != execute) begin
+    report_error($sformatf("bench: %s: status access executed at edge %0d, planned for %0d", what,
+                           transfers[last_transfer].accept + EXECUTE_OFFSET, execute));
+  end
+endtask
+
+// A read executed at edge X returns the bit as it stood after edge X-1.
+task automatic read_saturated_at(int execute, bit expected, string what);
+  logic [31:0] data;
+  timed_status_access(1'b0, execute, '0, '0, what, data);
+  if (data[SATURATED_BIT] !== expected) begin
+    report_error($sformatf("%s: saturated %b in the status read executed at edge %0d, expected %b", what,
+                           data[SATURATED_BIT], execute, expected));
+  end
+endtask
+
+task automatic write_status_at(int execute, logic [31:0] data, logic [3:0] strobe, string what);
+  logic [31:0] unused;
+  timed_status_access(1'b1, execute, data, strobe, what, unused);
+endtask
+
+task automatic clear_saturated();
+  axi_write(STATUS_ADDRESS, 32'h0000_0008);
+endtask
+
+task automatic expect_saturated(bit expected, string what);
+  expect_status(4'b1000, {expected, 3'b000}, what);
+endtask
+
+// Start phases to 0, applied by the first directed channel, which also shows the level sums.
+task automatic saturated_setup();
+  int t;
+  int channel;
+  for (int a = 0; a < ANTENNAS; a++) begin
+    for (int b = 0; b < BEAMS; b++) begin
+      axi_write(tracking_address(a, b, START), 32'h0000_0000);
+    end
+  end
+  set_control(1'b1, 1'b0);
+  t = directed_edge(0);
+  channel = directed_pair(t, '0, '0);
+  plan_sample(t, level_sample(channel, 1, -1));
+  wait_settled(t + LATENCY - 1);
+  for (int b = 0; b < BEAMS; b++) begin
+    if (ring_of(ring_out_i, b) != LEVEL_SUM || ring_of(ring_out_q, b) != -LEVEL_SUM) begin
+      report_error($sformatf("bench: saturated setup: beam %0d sums I %0d Q %0d, the directed cases take %0d and %0d",
+                             b, ring_of(ring_out_i, b), ring_of(ring_out_q, b), LEVEL_SUM, -LEVEL_SUM));
+    end
+  end
+  clear_saturated();
+  expect_saturated(1'b0, "saturated setup: cleared");
+endtask
+
+// One step past the limit, on I and Q, high and low, on the first and the last beam. The event
+// reaches the bit 6 edges after the output edge E. Half the cases read at E+6 (the value before
+// that edge, 0), the other half at E+7 (1), the two sides of the arrival edge on both phases of
+// axi_clk. Each case reads the other side as well, READ_GAP edges away.
+task automatic test_saturated_edge();
+  $display("saturation test: saturated_edge");
+  for (int n = 0; n < 8; n++) begin
+    bit on_q;
+    bit low;
+    int beam;
+    int phase;
+    int arrival;
+    string name;
+    on_q = n[0];
+    low = n[1];
+    beam = n[2] ? BEAMS - 1 : 0;
+    phase = n[0] ^ n[1] ^ n[2];
+    name = $sformatf("saturated_edge: %s %s, beam %0d", on_q ? "Q" : "I", low ? "low" : "high", beam);
+    clear_saturated();
+    arrival = plan_clamp(directed_edge(phase), beam, on_q, low) + SATURATION_DELAY;
+    if (phase == 0) begin
+      read_saturated_at(arrival, 1'b0, {name, ", read at the arrival edge"});
+      read_saturated_at(arrival + READ_GAP, 1'b1, {name, ", read after"});
+    end else begin
+      read_saturated_at(arrival + 1 - READ_GAP, 1'b0, {name, ", read before"});
+      read_saturated_at(arrival + 1, 1'b1, {name, ", read one edge after the arrival"});
+    end
+  end
+endtask
+
+// Sums exactly at the limits, every beam, on the even channel and its odd partner.
+task automatic test_saturated_limits();
+  int t;
+  int channel;
+  logic [191:0] at_max = beam_word(ALL_BEAMS, SUM_MAX - LEVEL_SUM);
+  logic [191:0] at_min = beam_word(ALL_BEAMS, SUM_MIN + LEVEL_SUM);
+  $display("saturation test: saturated_limits");
+  clear_saturated();
+  t = directed_edge(0);
+  channel = directed_pair(t, at_max, at_min, at_min, at_max);
+  plan_sample(t, level_sample(channel, 1, -1));
+  plan_sample(t + 1, level_sample(channel + 1, -1, 1));
+  for (int half = 0; half < 2; half++) begin
+    wait_settled(t + LATENCY - 1 + half);
+    for (int b = 0; b < BEAMS; b++) begin
+      if (ring_of(ring_out_i, b) != (half ? SUM_MIN : SUM_MAX) || ring_of(ring_out_q, b) != (half ? SUM_MAX : SUM_MIN)) begin
+        report_error($sformatf("saturated_limits: channel %0d beam %0d I %0d Q %0d, not at the limits", channel + half, b,
+                               ring_of(ring_out_i, b), ring_of(ring_out_q, b)));
+      end
+    end
+  end
+  expect_saturated(1'b0, "saturated_limits: sums at 2^23-1 and -2^23");
+endtask
+
+// A clamped channel, then idle beats while the output stage holds its sums and its pair's term,
+// which still hits. A clear after the arrival must hold through them.
+task automatic test_saturated_idle_beats();
+  int t;
+  int arrival;
+  $display("saturation test: saturated_idle_beats");
+  clear_saturated();
+  t = directed_edge(0);
+  arrival = plan_clamp(t, ALL_BEAMS, 1'b0, 1'b0) + SATURATION_DELAY;
+  write_status_at(arrival + 2, 32'h0000_0008, 4'hf, "saturated_idle_beats: clear");
+  read_saturated_at(arrival + 2 + READ_GAP, 1'b0, "saturated_idle_beats: read during the idle beats");
+  read_saturated_at(arrival + 2 + 2 * READ_GAP, 1'b0, "saturated_idle_beats: read after the idle beats");
+endtask
+
+// Clears one edge before and one edge after an event that arrives between two axi_clk edges, and
+// at the arrival edge of one that arrives on an axi_clk edge.
+task automatic test_saturated_axi_phases();
+  int arrival;
+  $display("saturation test: saturated_axi_phases");
+  clear_saturated();
+  arrival = plan_clamp(directed_edge(1), 0, 1'b1, 1'b0) + SATURATION_DELAY;
+  write_status_at(arrival - 1, 32'h0000_0008, 4'hf, "saturated_axi_phases: clear one edge before");
+  read_saturated_at(arrival - 1 + READ_GAP, 1'b1, "saturated_axi_phases: event between axi_clk edges after a clear");
+
+  clear_saturated();
+  arrival = plan_clamp(directed_edge(1), BEAMS - 1, 1'b0, 1'b1) + SATURATION_DELAY;
+  write_status_at(arrival + 1, 32'h0000_0008, 4'hf, "saturated_axi_phases: clear one edge after");
+  read_saturated_at(arrival + 1 + READ_GAP, 1'b0, "saturated_axi_phases: cleared one edge after the event");
+
+  clear_saturated();
+  arrival = plan_clamp(directed_edge(0), 0, 1'b0, 1'b1) + SATURATION_DELAY;
+  write_status_at(arrival, 32'h0000_0008, 4'hf, "saturated_axi_phases: clear at the arrival edge");
+  read_saturated_at(arrival + READ_GAP, 1'b1, "saturated_axi_phases: event on an axi_clk edge wins over the clear");
+endtask
+
+// Clamped channels on consecutive cycles: the second event arrives at the edge of a clear that
+// follows the first.
+task automatic test_saturated_consecutive();
+  int t;
+  int channel;
+  int arrival;
+  logic [191:0] high = beam_word(0, SUM_MAX - LEVEL_SUM + 1);
+  logic [191:0] low = beam_word(BEAMS - 1, SUM_MIN + LEVEL_SUM - 1);
+  $display("saturation test: saturated_consecutive");
+  clear_saturated();
+  t = directed_edge(1);
+  channel = directed_pair(t, high, '0, '0, low);
+  plan_sample(t, level_sample(channel, 1, 0));
+  plan_sample(t + 1, level_sample(channel + 1, 0, -1));
+  arrival = t + LATENCY - 1 + SATURATION_DELAY;
+  read_saturated_at(arrival + 1 - READ_GAP, 1'b0, "saturated_consecutive: read before");
+  write_status_at(arrival + 1, 32'h0000_0008, 4'hf, "saturated_consecutive: clear at the second arrival");
+  read_saturated_at(arrival + 1 + READ_GAP, 1'b1, "saturated_consecutive: second event kept");
+  clear_saturated();
+  expect_saturated(1'b0, "saturated_consecutive: cleared");
+endtask
+
+// Clear without an event, writes that must leave the bit, and a clear at an event's arrival edge.
+task automatic test_saturated_clear();
+  int arrival;
+  $display("saturation test: saturated_clear");
+  clear_saturated();
+  arrival = plan_clamp(directed_edge(0), 3, 1'b0, 1'b0) + SATURATION_DELAY;
+  write_status_at(arrival, 32'h0000_0008, 4'hf, "saturated_clear: clear at the arrival edge");
+  read_saturated_at(arrival + READ_GAP, 1'b1, "saturated_clear: event wins over the clear");
+  axi_write(STATUS_ADDRESS, 32'hffff_fff7);
+  expect_saturated(1'b1, "saturated_clear: bit 3 written 0, every other bit 1");
+  axi_write(STATUS_ADDRESS, 32'h0000_0008);
+  expect_saturated(1'b0, "saturated_clear: clear without an event");
+endtask
+
+task automatic test_saturated_strobes();
+  int arrival;
+  $display("saturation test: saturated_strobes");
+  clear_saturated();
+  arrival = plan_clamp(directed_edge(0), 5, 1'b1, 1'b1) + SATURATION_DELAY;
+  read_saturated_at(arrival + READ_GAP, 1'b1, "saturated_strobes: set");
+  axi_write(STATUS_ADDRESS, 32'h0000_0008, 4'b0000);
+  expect_saturated(1'b1, "saturated_strobes: clear with strobe 0000");
+  axi_write(STATUS_ADDRESS, 32'hffff_ffff, 4'b1110);
+  expect_saturated(1'b1, "saturated_strobes: clear with strobe 1110");
+  axi_write(STATUS_ADDRESS, 32'h0000_0008, 4'b0001);
+  expect_saturated(1'b0, "saturated_strobes: clear with strobe 0001");
+endtask
+
+// Each reset with the bit set, then a stream of clamped channels that runs into a core reset.
+task automatic test_saturated_resets();
+  int arrival;
+  int t;
+  $display("saturation test: saturated_resets");
+  arrival = plan_clamp(directed_edge(0), 0, 1'b0, 1'b0) + SATURATION_DELAY;
+  read_saturated_at(arrival + READ_GAP, 1'b1, "saturated_resets: set before the core reset");
+  core_reset(CORE_RESET_CYCLES);
+  expect_saturated(1'b0, "saturated_resets: after the core reset");
+
+  set_control(1'b1, 1'b0);
+  arrival = plan_clamp(directed_edge(0), 0, 1'b1, 1'b0) + SATURATION_DELAY;
+  read_saturated_at(arrival + READ_GAP, 1'b1, "saturated_resets: set before the AXI reset");
+  axi_edge();
+  axi_reset(AXI_RESET_CYCLES);
+  expect_saturated(1'b1, "saturated_resets: kept through the AXI reset");
+
+  arrival = plan_clamp(directed_edge(0), 0, 1'b0, 1'b1) + SATURATION_DELAY;
+  wait_settled(arrival + 1);
+  both_resets(CORE_RESET_CYCLES, AXI_RESET_CYCLES);
+  expect_saturated(1'b0, "saturated_resets: after both resets");
+
+  // clamped channels in every cycle up to and into the reset: none reaches the bit after it
+  set_control(1'b1, 1'b0);
+  t = directed_edge(0);
+  for (int n = 0; n < 16; n++) begin
+    int channel;
+    channel = directed_pair(t + 2 * n, beam_word(ALL_BEAMS, SUM_MAX), beam_word(ALL_BEAMS, SUM_MAX),
+                            beam_word(ALL_BEAMS, SUM_MIN), beam_word(ALL_BEAMS, SUM_MIN));
+    plan_sample(t + 2 * n, level_sample(channel, 1, 1));
+    plan_sample(t + 2 * n + 1, level_sample(channel + 1, -1, -1));
+  end
+  wait_settled(t + 12);
+  core_reset(CORE_RESET_CYCLES);
+  expect_saturated(1'b0, "saturated_resets: clamped channels in flight at the core reset");
+  wait_traffic();
+  expect_saturated(1'b0, "saturated_resets: channels after the reset, upstream term off");
+endtask
+
+task automatic test_saturated_status();
+  saturated_setup();
+  test_saturated_edge();
+  test_saturated_limits();
+  test_saturated_idle_beats();
+  test_saturated_axi_phases();
+  test_saturated_consecutive();
+  test_saturated_clear();
+  test_saturated_strobes();
+  test_saturated_resets();
+endtask
+
 // POWER-UP
 // The start checks sit in the axi_clk_out monitor; here the clock must keep running through
 // later resets of either domain, and the block must work after them.
--- a/tb/unit/essence_bf_unit_tb.sv
+++ b/tb/unit/essence_bf_unit_tb.sv
@@ -281,14 +281,14 @@
       $error("%0d ring outputs, expected 12", outputs_seen);
       errors++;
     end
-    axi_read(12'h804, 32'h0, 2'b00);
+    axi_read(12'h804, 32'h0000_0008, 2'b00);
 
     // Samples without upstream words underrun
     run_stream(20, 21, 1'b0);
     repeat (20) @(posedge clk);
-    axi_read(12'h804, 32'h0000_0001, 2'b00);
+    axi_read(12'h804, 32'h0000_0009, 2'b00);
     axi_write(12'h804, 32'h0000_0001, 4'b0001, 2'b00);
-    axi_read(12'h804, 32'h0, 2'b00);
+    axi_read(12'h804, 32'h0000_0008, 2'b00);
 
     // Tracking register of antenna 5, beam 3, start-phase rate
     axi_write(12'h2B4, 32'hDEAD_BEEF, 4'b1111, 2'b00);
@@ -296,7 +296,7 @@
     axi_read(12'h2B4, 32'hDEAD_5678, 2'b00);
     axi_write(12'h044, 32'h0000_0100, 4'b1111, 2'b00);
     axi_read(12'h044, 32'h0000_0100, 2'b00);
-    axi_read(12'h804, 32'h0000_0002, 2'b00);
+    axi_read(12'h804, 32'h0000_000A, 2'b00);
 
     // A lone odd ring channel
     @(posedge clk);
@@ -307,7 +307,7 @@
     #1;
     ring_in_valid = 1'b0;
     repeat (20) @(posedge clk);
-    axi_read(12'h804, 32'h0000_0006, 2'b00);
+    axi_read(12'h804, 32'h0000_000E, 2'b00);
 
     // Core reset while a tracking read waits for its reply
     fork
