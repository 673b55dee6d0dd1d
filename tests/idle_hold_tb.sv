module idle_hold_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // RUN SETTINGS
  localparam int BEATS = 400;
  localparam int MIN_HOLDS = 100;                // per port, so a short run cannot pass unseen
  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXI_RESET_CYCLES = 6;

  int unsigned seed = 1;
  int unsigned random_state;
  real period_ns = 0.709;
  real high_ns;
  real low_ns;
  real skew_ns;
  int edge_count = 0;
  int error_count = 0;

  // PINS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic s_axi_aresetn = 1'b0;
  logic axi_clk_out;
  logic [15:0] scan_out;

  logic [63:0] smp_i = '0;
  logic [63:0] smp_q = '0;
  logic smp_valid = 1'b0;
  logic smp_frame_start = 1'b0;
  logic [9:0] smp_channel = '0;

  logic ring_in_valid = 1'b0;
  logic [9:0] ring_in_channel = '0;
  logic [191:0] ring_in_i = '0;
  logic [191:0] ring_in_q = '0;

  logic ring_out_valid;
  logic [9:0] ring_out_channel;
  logic [191:0] ring_out_i;
  logic [191:0] ring_out_q;

  logic s_axi_awready;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;

  essence_bf dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .axi_clk_out      (axi_clk_out),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (16'h0000),
    .scan_out         (scan_out),
    .smp_i            (smp_i),
    .smp_q            (smp_q),
    .smp_valid        (smp_valid),
    .smp_frame_start  (smp_frame_start),
    .smp_channel      (smp_channel),
    .ring_in_valid    (ring_in_valid),
    .ring_in_channel  (ring_in_channel),
    .ring_in_i        (ring_in_i),
    .ring_in_q        (ring_in_q),
    .ring_out_valid   (ring_out_valid),
    .ring_out_channel (ring_out_channel),
    .ring_out_i       (ring_out_i),
    .ring_out_q       (ring_out_q),
    .s_axi_aresetn    (s_axi_aresetn),
    .s_axi_awaddr     (12'h000),
    .s_axi_awprot     (3'b000),
    .s_axi_awvalid    (1'b0),
    .s_axi_awready    (s_axi_awready),
    .s_axi_wdata      (32'h0000_0000),
    .s_axi_wstrb      (4'b0000),
    .s_axi_wvalid     (1'b0),
    .s_axi_wready     (s_axi_wready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (1'b0),
    .s_axi_araddr     (12'h000),
    .s_axi_arprot     (3'b000),
    .s_axi_arvalid    (1'b0),
    .s_axi_arready    (s_axi_arready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (1'b0)
  );

  // RANDOM NUMBERS
  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic logic [191:0] random_ring_word();
    logic [191:0] word;
    for (int k = 0; k < 6; k++) begin
      word[32*k +: 32] = random_word();
    end
    return word;
  endfunction

  // ERRORS
  function automatic void report_error(string message);
    error_count++;
    if (error_count <= 10) begin
      $display("ERROR at edge %0d: %s", edge_count, message);
    end
  endfunction

  // CLOCK
  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $display("note: no +period_ns given, using %0.3f ns", period_ns);
    end
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ns = real'(period_ps / 2) / 1000.0;
    low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    skew_ns = real'(period_ps / 4) / 1000.0;
    forever begin
      #(low_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    edge_count = edge_count + 1;
  end

  // WATCHDOG
  initial begin
    #(50000.0);
    $display("ERROR watchdog: still going after 50 us at edge %0d", edge_count);
    $display("BENCH FAIL");
    $finish;
  end

  // TRAFFIC PATTERN
  // Each port alternates bursts of valid beats with gaps of idle beats.
  bit sample_burst = 1'b0;
  int sample_left = 0;
  bit ring_burst = 1'b0;
  int ring_left = 0;

  function automatic bit next_valid(ref bit burst, ref int left);
    if (left == 0) begin
      burst = !burst;
      left = burst ? random_range(1, 4) : random_range(2, 8);
    end
    left--;
    return burst;
  endfunction

  // EXPECTED REGISTERS
  logic [63:0] held_sample_i;
  logic [63:0] held_sample_q;
  logic held_frame_start;
  logic [9:0] held_sample_channel;
  logic [9:0] held_ring_channel;
  logic [191:0] held_ring_i;
  logic [191:0] held_ring_q;
  bit sample_loaded = 1'b0;
  bit ring_loaded = 1'b0;
  bit sample_was_valid = 1'b0;
  bit ring_was_valid = 1'b0;
  int sample_holds = 0;
  int sample_loads = 0;
  int ring_holds = 0;
  int ring_loads = 0;

  // BEAT DRIVERS
  // The first idle beat after a burst carries the complement of the held fields, so that a load
  // on that beat flips every bit of the lane and input registers.
  task automatic drive_sample(bit valid);
    smp_valid = valid;
    if (valid) begin
      smp_i = {random_word(), random_word()};
      smp_q = {random_word(), random_word()};
      smp_frame_start = random_word() % 2;
      smp_channel = random_word();
    end else if (sample_was_valid) begin
      smp_i = ~held_sample_i;
      smp_q = ~held_sample_q;
      smp_frame_start = ~held_frame_start;
      smp_channel = ~held_sample_channel;
    end else begin
      smp_i = {random_word(), random_word()};
      smp_q = {random_word(), random_word()};
      smp_frame_start = random_word() % 2;
      smp_channel = random_word();
    end
    sample_was_valid = valid;
  endtask

  task automatic drive_ring(bit valid);
    ring_in_valid = valid;
    if (!valid && ring_was_valid) begin
      ring_in_channel = ~held_ring_channel;
      ring_in_i = ~held_ring_i;
      ring_in_q = ~held_ring_q;
    end else begin
      ring_in_channel = random_word();
      ring_in_i = random_ring_word();
      ring_in_q = random_ring_word();
    end
    ring_was_valid = valid;
  endtask

  // CHECKS
  function automatic void check_sample(bit valid);
    string what = valid ? "loads the valid beat" : "holds through an idle beat";
    for (int row = 0; row < 2; row++) begin
      if (dut.u_feeder.lane_i[row] !== held_sample_i[32*row +: 32]) begin
        report_error($sformatf("feeder lane_i[%0d] %h, expected %h: %s", row, dut.u_feeder.lane_i[row], held_sample_i[32*row +: 32], what));
      end
      if (dut.u_feeder.lane_q[row] !== held_sample_q[32*row +: 32]) begin
        report_error($sformatf("feeder lane_q[%0d] %h, expected %h: %s", row, dut.u_feeder.lane_q[row], held_sample_q[32*row +: 32], what));
      end
      if (dut.u_feeder.lane_frame_start[row] !== held_frame_start) begin
        report_error($sformatf("feeder lane_frame_start[%0d] %b, expected %b: %s", row, dut.u_feeder.lane_frame_start[row], held_frame_start, what));
      end
    end
    if (dut.u_feeder.channel_index !== held_sample_channel) begin
      report_error($sformatf("feeder channel_index %0d, expected %0d: %s", dut.u_feeder.channel_index, held_sample_channel, what));
    end
  endfunction

  function automatic void check_ring(bit valid);
    string what = valid ? "loads the valid beat" : "holds through an idle beat";
    if (dut.u_ring_input.input_channel !== held_ring_channel) begin
      report_error($sformatf("ring input_channel %0d, expected %0d: %s", dut.u_ring_input.input_channel, held_ring_channel, what));
    end
    if (dut.u_ring_input.input_data !== {held_ring_q, held_ring_i}) begin
      report_error($sformatf("ring input_data differs in bits %h: %s", dut.u_ring_input.input_data ^ {held_ring_q, held_ring_i}, what));
    end
  endfunction

  // MAIN
  initial begin
    int axi_edges = 0;
    bit sample_valid;
    bit ring_valid;

    void'($value$plusargs("seed=%d", seed));
    random_state = seed * 32'h9E3779B9 + 32'h1234567;
    if (random_state == 0) begin
      random_state = 1;
    end
    $display("idle hold seed %0d period %0.3f ns", seed, period_ns);

    // Both resets
    // The AXI reset stays low over the first axi_clk edges, which start only during the core reset.
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #(skew_ns);
    rst_n = 1'b1;
    while (axi_edges < AXI_RESET_CYCLES) begin
      @(posedge axi_clk_out);
      axi_edges++;
    end
    #(skew_ns);
    s_axi_aresetn = 1'b1;
    repeat (8) @(posedge clk);
    #(skew_ns);

    // Beats
    for (int beat = 0; beat < BEATS; beat++) begin
      sample_valid = next_valid(sample_burst, sample_left);
      ring_valid = next_valid(ring_burst, ring_left);
      drive_sample(sample_valid);
      drive_ring(ring_valid);
      if (sample_valid) begin
        held_sample_i = smp_i;
        held_sample_q = smp_q;
        held_frame_start = smp_frame_start;
        held_sample_channel = smp_channel;
      end
      if (ring_valid) begin
        held_ring_channel = ring_in_channel;
        held_ring_i = ring_in_i;
        held_ring_q = ring_in_q;
      end

      @(posedge clk);
      #(skew_ns);

      if (sample_valid) begin
        sample_loaded = 1'b1;
        sample_loads++;
      end else if (sample_loaded) begin
        sample_holds++;
      end
      if (sample_loaded) begin
        check_sample(sample_valid);
      end
      if (ring_valid) begin
        ring_loaded = 1'b1;
        ring_loads++;
      end else if (ring_loaded) begin
        ring_holds++;
      end
      if (ring_loaded) begin
        check_ring(ring_valid);
      end
    end

    // Summary
    smp_valid = 1'b0;
    ring_in_valid = 1'b0;
    if (sample_holds < MIN_HOLDS || ring_holds < MIN_HOLDS) begin
      report_error($sformatf("too few idle beats checked: %0d sample, %0d ring", sample_holds, ring_holds));
    end
    $display("idle hold: sample %0d loads %0d holds, ring %0d loads %0d holds, %0d errors",
             sample_loads, sample_holds, ring_loads, ring_holds, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
