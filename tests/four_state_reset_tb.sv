// Four-state reset check of the top: control outputs known after both resets at their minimum lengths.
module four_state_reset_tb;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int PERIOD_PS = 709;
  localparam int CORE_RESET_EDGES = 8;        // rst_n low at 8 clk edges
  localparam int AXI_RESET_EDGES = 4;         // s_axi_aresetn low at 4 axi_clk edges
  localparam int AXI_START_LIMIT = 40;        // clk edges allowed for axi_clk_out to start
  localparam int CHECK_AFTER_RELEASE = 48;    // clk edges checked after the later release

  // CLOCK AND PINS
  // Payload inputs stay unknown: with every valid low they must not reach an output.
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic s_axi_aresetn = 1'b0;
  logic axi_clk_out;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic [63:0] smp_i = 'x;
  logic [63:0] smp_q = 'x;
  logic smp_valid = 1'b0;
  logic smp_frame_start = 'x;
  logic [9:0] smp_channel = 'x;

  logic ring_in_valid = 1'b0;
  logic [9:0] ring_in_channel = 'x;
  logic [191:0] ring_in_i = 'x;
  logic [191:0] ring_in_q = 'x;

  logic ring_out_valid;
  logic [9:0] ring_out_channel;
  logic [191:0] ring_out_i;
  logic [191:0] ring_out_q;

  logic [11:0] s_axi_awaddr = 'x;
  logic [2:0] s_axi_awprot = 'x;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = 'x;
  logic [3:0] s_axi_wstrb = 'x;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = 'x;
  logic [2:0] s_axi_arprot = 'x;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;

  always #(PERIOD_PS / 2) clk = !clk;

  essence_bf dut (.*);

  // SAMPLES
  // Each control output is sampled twice a cycle, in the high and the low phase of clk.
  typedef struct {
    int samples;
    int unknown;
    int nonzero;
    int first;
  } tally_t;

  localparam int ITEMS = 9;
  string names [ITEMS] = '{"ring_out_valid", "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_arready",
                           "s_axi_rvalid", "axi_clk_out", "scan_out", "ring_out_data_idle"};
  tally_t tally [ITEMS];

  function automatic void count(int item, logic [1023:0] value, int width, bit zero_wanted, int edge_index);
    logic [1023:0] mask;
    mask = (1024'(1) << width) - 1;
    tally[item].samples++;
    if ($isunknown(value & mask)) begin
      tally[item].unknown++;
      if (tally[item].first < 0) tally[item].first = edge_index;
    end else if (zero_wanted && (value & mask) != 0) begin
      tally[item].nonzero++;
      if (tally[item].first < 0) tally[item].first = edge_index;
    end
  endfunction

  function automatic void sample(int edge_index);
    count(0, 1024'(ring_out_valid), 1, 0, edge_index);
    count(1, 1024'(s_axi_awready), 1, 0, edge_index);
    count(2, 1024'(s_axi_wready), 1, 0, edge_index);
    count(3, 1024'(s_axi_bvalid), 1, 0, edge_index);
    count(4, 1024'(s_axi_arready), 1, 0, edge_index);
    count(5, 1024'(s_axi_rvalid), 1, 0, edge_index);
    count(6, 1024'(axi_clk_out), 1, 0, edge_index);
    count(7, 1024'(scan_out), 16, 0, edge_index);
    if (ring_out_valid === 1'b0) begin
      count(8, 1024'({ring_out_channel, ring_out_q, ring_out_i}), 394, 1, edge_index);
    end
  endfunction

  // RESET SEQUENCE
  // Edge a is the first clk edge, which samples rst_n low. axi_clk edges are the clk edges at which
  // axi_clk_out is high a quarter period later.
  int edge_index = 0;
  int axi_edges_low = 0;
  int core_release = -1;
  int axi_release = -1;
  int axi_acted = -1;
  int window_start = -1;
  int window_end = -1;

  initial begin
    foreach (tally[item]) tally[item] = '{0, 0, 0, -1};

    forever begin
      @(posedge clk);
      edge_index++;
      #(PERIOD_PS / 4);

      if (core_release < 0 && edge_index == CORE_RESET_EDGES) begin
        core_release = edge_index;
      end
      if (axi_release < 0 && axi_clk_out === 1'b1) begin
        axi_edges_low++;
        if (axi_edges_low == 3) axi_acted = edge_index;
        if (axi_edges_low == AXI_RESET_EDGES) axi_release = edge_index;
      end
      if (axi_release < 0 && edge_index == AXI_START_LIMIT) begin
        axi_release = edge_index;
        axi_acted = edge_index;
        $display("FOUR_STATE note axi_clk_out had %0d rising edges in %0d clk edges", axi_edges_low, edge_index);
      end

      // The checks start once the core reset has reached the tiles (a+5) and the AXI reset the slave (alpha+2).
      if (window_start < 0 && axi_acted > 0 && edge_index >= 6) begin
        window_start = edge_index;
      end
      if (window_start > 0) sample(edge_index);

      #(PERIOD_PS / 4);
      if (core_release == edge_index) rst_n = 1'b1;
      if (axi_release == edge_index) s_axi_aresetn = 1'b1;

      #(PERIOD_PS / 4);
      if (window_start > 0) sample(edge_index);

      if (core_release > 0 && axi_release > 0 && edge_index >= core_release + CHECK_AFTER_RELEASE
          && edge_index >= axi_release + CHECK_AFTER_RELEASE) begin
        window_end = edge_index;
        break;
      end
    end

    $display("FOUR_STATE resets rst_n low at edges 1 to %0d, s_axi_aresetn low at %0d axi_clk edges up to clk edge %0d",
             core_release, axi_edges_low, axi_release);
    $display("FOUR_STATE window clk edges %0d to %0d", window_start, window_end);
    foreach (tally[item]) begin
      $display("FOUR_STATE item %s samples %0d unknown %0d nonzero %0d first %0d",
               names[item], tally[item].samples, tally[item].unknown, tally[item].nonzero, tally[item].first);
    end
    $display("FOUR_STATE done");
    $finish;
  end

endmodule
