// Essence-BF top: eight beamforming tiles, feeder, product chain, ring buffer and register access.
module essence_bf (
  // Clock, reset and test
  input  logic         clk,
  input  logic         rst_n,
  output logic         axi_clk_out,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // Samples
  input  logic [63:0]  smp_i,
  input  logic [63:0]  smp_q,
  input  logic         smp_valid,
  input  logic         smp_frame_start,
  input  logic [9:0]   smp_channel,

  // Ring input
  input  logic         ring_in_valid,
  input  logic [9:0]   ring_in_channel,
  input  logic [191:0] ring_in_i,
  input  logic [191:0] ring_in_q,

  // Ring output
  output logic         ring_out_valid,
  output logic [9:0]   ring_out_channel,
  output logic [191:0] ring_out_i,
  output logic [191:0] ring_out_q,

  // AXI4-Lite
  input  logic         s_axi_aresetn,
  input  logic [11:0]  s_axi_awaddr,
  input  logic [2:0]   s_axi_awprot,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic [2:0]   s_axi_arprot,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready
);

  localparam int PRODUCT_WIDTH = 8 * 18;

  // Clocks and resets
  logic         axi_clk;
  logic         core_reset_early;
  logic         core_reset;
  logic         feeder_reset;
  logic         band_reset;
  logic         tile_reset_n [2];
  logic         axi_reset;
  logic         core_reset_axi;

  // Request handshake
  logic         request;
  logic         request_write;
  logic [11:2]  request_address;
  logic [31:0]  request_write_data;
  logic [3:0]   request_write_strobe;
  logic         acknowledge;
  logic         acknowledge_error;
  logic [31:0]  acknowledge_read_data;

  // Register bus and control
  logic         bus_write;
  logic         bus_read;
  logic [2:0]   bus_antenna;
  logic [4:0]   bus_address;
  logic [31:0]  bus_write_data;
  logic [3:0]   bus_write_strobe;
  logic         upstream_enable;
  logic         apply_hold;
  logic         lane_write_entered;
  logic         lane_apply_entered;
  logic         underrun_west;
  logic         unpaired_west;

  // Feeder lanes, index 0 south row, index 1 north row
  logic [31:0]  feed_i [2];
  logic [31:0]  feed_q [2];
  logic         feed_valid [2];
  logic         feed_frame_start [2];
  logic         feed_apply_hold [2];
  logic         feed_reg_write [2];
  logic         feed_reg_read [2];
  logic [3:0]   feed_reg_select [2];
  logic [4:0]   feed_reg_address [2];
  logic [31:0]  feed_reg_write_data [2];
  logic [3:0]   feed_reg_write_strobe [2];
  logic         channel_valid;
  logic [9:0]   channel_index;

  // Tile lanes, index = tile
  logic [31:0]  lane_in_i [8];
  logic [31:0]  lane_in_q [8];
  logic         lane_in_valid [8];
  logic         lane_in_frame_start [8];
  logic         lane_in_apply_hold [8];
  logic         lane_in_reg_write [8];
  logic         lane_in_reg_read [8];
  logic [3:0]   lane_in_reg_select [8];
  logic [4:0]   lane_in_reg_address [8];
  logic [31:0]  lane_in_reg_write_data [8];
  logic [3:0]   lane_in_reg_write_strobe [8];
  logic [31:0]  lane_out_i [8];
  logic [31:0]  lane_out_q [8];
  logic         lane_out_valid [8];
  logic         lane_out_frame_start [8];
  logic         lane_out_apply_hold [8];
  logic         lane_out_reg_write [8];
  logic         lane_out_reg_read [8];
  logic [3:0]   lane_out_reg_select [8];
  logic [4:0]   lane_out_reg_address [8];
  logic [31:0]  lane_out_reg_write_data [8];
  logic [3:0]   lane_out_reg_write_strobe [8];
  logic         read_in_valid [8];
  logic [31:0]  read_in_data [8];
  logic         read_out_valid [8];
  logic [31:0]  read_out_data [8];
  logic         reply_valid [2];
  logic [31:0]  reply_data [2];
  logic [PRODUCT_WIDTH-1:0] prod_i [8];
  logic [PRODUCT_WIDTH-1:0] prod_q [8];
  logic [3:0]   tile_scan_out [8];

  // Product chain
  logic [8*19-1:0] column_0_i;
  logic [8*19-1:0] column_0_q;
  logic [8*20-1:0] column_1_i;
  logic [8*20-1:0] column_1_q;
  logic [8*21-1:0] column_2_i;
  logic [8*21-1:0] column_2_q;
  logic [8*21-1:0] column_3_i;
  logic [8*21-1:0] column_3_q;

  // East band
  logic         next_read_valid;
  logic [8:0]   next_read_channel;
  logic         read_valid;
  logic [9:0]   read_channel;
  logic         output_valid;
  logic [9:0]   output_channel;
  logic         upstream_enable_east;
  logic         underrun_east;
  logic         unpaired_east;
  logic         write_valid;
  logic [7:0]   write_address;
  logic         write_tag;
  logic [767:0] write_data;
  logic         next_write_valid;
  logic [7:0]   next_write_address;
  logic         write_done;
  logic [767:0] pair_data;
  logic         term_hit;

  // Open inputs and outputs
  logic         unused_top_inputs;
  logic         unused_lane_tail;

  // Scan chains are stitched by the flow
  assign scan_out = '0;
  assign unused_top_inputs = ^{scan_in, s_axi_awprot, s_axi_arprot, s_axi_awaddr[1:0], s_axi_araddr[1:0]};

  // RESETS AND AXI CLOCK
  bf_reset u_reset (
    .clock              (clk),
    .axi_clock          (axi_clk),
    .rst_n              (rst_n),
    .s_axi_aresetn      (s_axi_aresetn),
    .core_reset_early   (core_reset_early),
    .core_reset         (core_reset),
    .feeder_reset       (feeder_reset),
    .band_reset         (band_reset),
    .tile_reset_n_south (tile_reset_n[0]),
    .tile_reset_n_north (tile_reset_n[1]),
    .axi_reset          (axi_reset),
    .core_reset_axi     (core_reset_axi)
  );

  bf_clock_divider u_clock_divider (
    .clock      (clk),
    .core_reset (core_reset_early),
    .test_mode  (test_mode),
    .axi_clock  (axi_clk)
  );

  assign axi_clk_out = axi_clk;

  // REGISTER ACCESS
  axi_lite_slave u_axi_lite_slave (
    .clock                 (axi_clk),
    .axi_reset             (axi_reset),
    .core_reset            (core_reset_axi),
    .s_axi_awaddr          (s_axi_awaddr[11:2]),
    .s_axi_awvalid         (s_axi_awvalid),
    .s_axi_awready         (s_axi_awready),
    .s_axi_wdata           (s_axi_wdata),
    .s_axi_wstrb           (s_axi_wstrb),
    .s_axi_wvalid          (s_axi_wvalid),
    .s_axi_wready          (s_axi_wready),
    .s_axi_bresp           (s_axi_bresp),
    .s_axi_bvalid          (s_axi_bvalid),
    .s_axi_bready          (s_axi_bready),
    .s_axi_araddr          (s_axi_araddr[11:2]),
    .s_axi_arvalid         (s_axi_arvalid),
    .s_axi_arready         (s_axi_arready),
    .s_axi_rdata           (s_axi_rdata),
    .s_axi_rresp           (s_axi_rresp),
    .s_axi_rvalid          (s_axi_rvalid),
    .s_axi_rready          (s_axi_rready),
    .request               (request),
    .request_write         (request_write),
    .request_address       (request_address),
    .request_write_data    (request_write_data),
    .request_write_strobe  (request_write_strobe),
    .acknowledge           (acknowledge),
    .acknowledge_error     (acknowledge_error),
    .acknowledge_read_data (acknowledge_read_data)
  );

  bf_register_port u_register_port (
    .clock                 (clk),
    .reset                 (core_reset),
    .request               (request),
    .request_write         (request_write),
    .request_address       (request_address),
    .request_write_data    (request_write_data),
    .request_write_strobe  (request_write_strobe),
    .acknowledge           (acknowledge),
    .acknowledge_error     (acknowledge_error),
    .acknowledge_read_data (acknowledge_read_data),
    .bus_write             (bus_write),
    .bus_read              (bus_read),
    .bus_antenna           (bus_antenna),
    .bus_address           (bus_address),
    .bus_write_data        (bus_write_data),
    .bus_write_strobe      (bus_write_strobe),
    .reply_valid           (reply_valid),
    .reply_data            (reply_data),
    .upstream_enable       (upstream_enable),
    .apply_hold            (apply_hold),
    .lane_write_entered    (lane_write_entered),
    .lane_apply_entered    (lane_apply_entered),
    .underrun_event        (underrun_west),
    .unpaired_event        (unpaired_west)
  );

  // FEEDER
  bf_feeder u_feeder (
    .clock                 (clk),
    .reset                 (feeder_reset),
    .smp_i                 (smp_i),
    .smp_q                 (smp_q),
    .smp_valid             (smp_valid),
    .smp_frame_start       (smp_frame_start),
    .smp_channel           (smp_channel),
    .apply_hold            (apply_hold),
    .bus_write             (bus_write),
    .bus_read              (bus_read),
    .bus_antenna           (bus_antenna),
    .bus_address           (bus_address),
    .bus_write_data        (bus_write_data),
    .bus_write_strobe      (bus_write_strobe),
    .lane_i                (feed_i),
    .lane_q                (feed_q),
    .lane_valid            (feed_valid),
    .lane_frame_start      (feed_frame_start),
    .lane_apply_hold       (feed_apply_hold),
    .lane_reg_write        (feed_reg_write),
    .lane_reg_read         (feed_reg_read),
    .lane_reg_select       (feed_reg_select),
    .lane_reg_address      (feed_reg_address),
    .lane_reg_write_data   (feed_reg_write_data),
    .lane_reg_write_strobe (feed_reg_write_strobe),
    .channel_valid         (channel_valid),
    .channel_index         (channel_index),
    .lane_write_entered    (lane_write_entered),
    .lane_apply_entered    (lane_apply_entered)
  );

  // TILE LANES
  // Tile c of a row takes its lane from tile c-1 and passes read replies west.
  for (genvar tile = 0; tile < 8; tile++) begin : g_tile
    localparam int ROW = tile / 4;
    localparam int COLUMN = tile % 4;

    if (COLUMN == 0) begin : g_head
      assign lane_in_i[tile] = feed_i[ROW];
      assign lane_in_q[tile] = feed_q[ROW];
      assign lane_in_valid[tile] = feed_valid[ROW];
      assign lane_in_frame_start[tile] = feed_frame_start[ROW];
      assign lane_in_apply_hold[tile] = feed_apply_hold[ROW];
      assign lane_in_reg_write[tile] = feed_reg_write[ROW];
      assign lane_in_reg_read[tile] = feed_reg_read[ROW];
      assign lane_in_reg_select[tile] = feed_reg_select[ROW];
      assign lane_in_reg_address[tile] = feed_reg_address[ROW];
      assign lane_in_reg_write_data[tile] = feed_reg_write_data[ROW];
      assign lane_in_reg_write_strobe[tile] = feed_reg_write_strobe[ROW];
      assign reply_valid[ROW] = read_out_valid[tile];
      assign reply_data[ROW] = read_out_data[tile];
    end else begin : g_chain
      assign lane_in_i[tile] = lane_out_i[tile-1];
      assign lane_in_q[tile] = lane_out_q[tile-1];
      assign lane_in_valid[tile] = lane_out_valid[tile-1];
      assign lane_in_frame_start[tile] = lane_out_frame_start[tile-1];
      assign lane_in_apply_hold[tile] = lane_out_apply_hold[tile-1];
      assign lane_in_reg_write[tile] = lane_out_reg_write[tile-1];
      assign lane_in_reg_read[tile] = lane_out_reg_read[tile-1];
      assign lane_in_reg_select[tile] = lane_out_reg_select[tile-1];
      assign lane_in_reg_address[tile] = lane_out_reg_address[tile-1];
      assign lane_in_reg_write_data[tile] = lane_out_reg_write_data[tile-1];
      assign lane_in_reg_write_strobe[tile] = lane_out_reg_write_strobe[tile-1];
    end

    if (COLUMN == 3) begin : g_tail
      assign read_in_valid[tile] = 1'b0;
      assign read_in_data[tile] = 32'h0000_0000;
    end else begin : g_reply
      assign read_in_valid[tile] = read_out_valid[tile+1];
      assign read_in_data[tile] = read_out_data[tile+1];
    end
  end

  // TILES
  bf_tile u_tile_0 (
    .clk                       (clk),
    .rst_n                     (tile_reset_n[0]),
    .lane_in_i                 (lane_in_i[0]),
    .lane_in_q                 (lane_in_q[0]),
    .lane_in_valid             (lane_in_valid[0]),
    .lane_in_frame_start       (lane_in_frame_start[0]),
    .lane_in_apply_hold        (lane_in_apply_hold[0]),
    .lane_in_reg_write         (lane_in_reg_write[0]),
    .lane_in_reg_read          (lane_in_reg_read[0]),
    .lane_in_reg_select        (lane_in_reg_select[0]),
    .lane_in_reg_address       (lane_in_reg_address[0]),
    .lane_in_reg_write_data    (lane_in_reg_write_data[0]),
    .lane_in_reg_write_strobe  (lane_in_reg_write_strobe[0]),
    .lane_out_i                (lane_out_i[0]),
    .lane_out_q                (lane_out_q[0]),
    .lane_out_valid            (lane_out_valid[0]),
    .lane_out_frame_start      (lane_out_frame_start[0]),
    .lane_out_apply_hold       (lane_out_apply_hold[0]),
    .lane_out_reg_write        (lane_out_reg_write[0]),
    .lane_out_reg_read         (lane_out_reg_read[0]),
    .lane_out_reg_select       (lane_out_reg_select[0]),
    .lane_out_reg_address      (lane_out_reg_address[0]),
    .lane_out_reg_write_data   (lane_out_reg_write_data[0]),
    .lane_out_reg_write_strobe (lane_out_reg_write_strobe[0]),
    .read_in_valid             (read_in_valid[0]),
    .read_in_data              (read_in_data[0]),
    .read_out_valid            (read_out_valid[0]),
    .read_out_data             (read_out_data[0]),
    .prod_i                    (prod_i[0]),
    .prod_q                    (prod_q[0]),
    .scan_in                   (4'b0000),
    .scan_out                  (tile_scan_out[0]),
    .scan_en                   (scan_en),
    .test_mode                 (test_mode)
  );

  bf_tile u_tile_1 (
    .clk                       (clk),
    .rst_n                     (tile_reset_n[0]),
    .lane_in_i                 (lane_in_i[1]),
    .lane_in_q                 (lane_in_q[1]),
    .lane_in_valid             (lane_in_valid[1]),
    .lane_in_frame_start       (lane_in_frame_start[1]),
    .lane_in_apply_hold        (lane_in_apply_hold[1]),
    .lane_in_reg_write         (lane_in_reg_write[1]),
    .lane_in_reg_read          (lane_in_reg_read[1]),
    .lane_in_reg_select        (lane_in_reg_select[1]),
    .lane_in_reg_address       (lane_in_reg_address[1]),
    .lane_in_reg_write_data    (lane_in_reg_write_data[1]),
    .lane_in_reg_write_strobe  (lane_in_reg_write_strobe[1]),
    .lane_out_i                (lane_out_i[1]),
    .lane_out_q                (lane_out_q[1]),
    .lane_out_valid            (lane_out_valid[1]),
    .lane_out_frame_start      (lane_out_frame_start[1]),
    .lane_out_apply_hold       (lane_out_apply_hold[1]),
    .lane_out_reg_write        (lane_out_reg_write[1]),
    .lane_out_reg_read         (lane_out_reg_read[1]),
    .lane_out_reg_select       (lane_out_reg_select[1]),
    .lane_out_reg_address      (lane_out_reg_address[1]),
    .lane_out_reg_write_data   (lane_out_reg_write_data[1]),
    .lane_out_reg_write_strobe (lane_out_reg_write_strobe[1]),
    .read_in_valid             (read_in_valid[1]),
    .read_in_data              (read_in_data[1]),
    .read_out_valid            (read_out_valid[1]),
    .read_out_data             (read_out_data[1]),
    .prod_i                    (prod_i[1]),
    .prod_q                    (prod_q[1]),
    .scan_in                   (4'b0000),
    .scan_out                  (tile_scan_out[1]),
    .scan_en                   (scan_en),
    .test_mode                 (test_mode)
  );

  bf_tile u_tile_2 (
    .clk                       (clk),
    .rst_n                     (tile_reset_n[0]),
    .lane_in_i                 (lane_in_i[2]),
    .lane_in_q                 (lane_in_q[2]),
    .lane_in_valid             (lane_in_valid[2]),
    .lane_in_frame_start       (lane_in_frame_start[2]),
    .lane_in_apply_hold        (lane_in_apply_hold[2]),
    .lane_in_reg_write         (lane_in_reg_write[2]),
    .lane_in_reg_read          (lane_in_reg_read[2]),
    .lane_in_reg_select        (lane_in_reg_select[2]),
    .lane_in_reg_address       (lane_in_reg_address[2]),
    .lane_in_reg_write_data    (lane_in_reg_write_data[2]),
    .lane_in_reg_write_strobe  (lane_in_reg_write_strobe[2]),
    .lane_out_i                (lane_out_i[2]),
    .lane_out_q                (lane_out_q[2]),
    .lane_out_valid            (lane_out_valid[2]),
    .lane_out_frame_start      (lane_out_frame_start[2]),
    .lane_out_apply_hold       (lane_out_apply_hold[2]),
    .lane_out_reg_write        (lane_out_reg_write[2]),
    .lane_out_reg_read         (lane_out_reg_read[2]),
    .lane_out_reg_select       (lane_out_reg_select[2]),
    .lane_out_reg_address      (lane_out_reg_address[2]),
    .lane_out_reg_write_data   (lane_out_reg_write_data[2]),
    .lane_out_reg_write_strobe (lane_out_reg_write_strobe[2]),
    .read_in_valid             (read_in_valid[2]),
    .read_in_data              (read_in_data[2]),
    .read_out_valid            (read_out_valid[2]),
    .read_out_data             (read_out_data[2]),
    .prod_i                    (prod_i[2]),
    .prod_q                    (prod_q[2]),
    .scan_in                   (4'b0000),
    .scan_out                  (tile_scan_out[2]),
    .scan_en                   (scan_en),
    .test_mode                 (test_mode)
  );

  bf_tile u_tile_3 (
    .clk                       (clk),
    .rst_n                     (tile_reset_n[0]),
    .lane_in_i                 (lane_in_i[3]),
    .lane_in_q                 (lane_in_q[3]),
    .lane_in_valid             (lane_in_valid[3]),
    .lane_in_frame_start       (lane_in_frame_start[3]),
    .lane_in_apply_hold        (lane_in_apply_hold[3]),
    .lane_in_reg_write         (lane_in_reg_write[3]),
    .lane_in_reg_read          (lane_in_reg_read[3]),
    .lane_in_reg_select        (lane_in_reg_select[3]),
    .lane_in_reg_address       (lane_in_reg_address[3]),
    .lane_in_reg_write_data    (lane_in_reg_write_data[3]),
    .lane_in_reg_write_strobe  (lane_in_reg_write_strobe[3]),
    .lane_out_i                (lane_out_i[3]),
    .lane_out_q                (lane_out_q[3]),
    .lane_out_valid            (lane_out_valid[3]),
    .lane_out_frame_start      (lane_out_frame_start[3]),
    .lane_out_apply_hold       (lane_out_apply_hold[3]),
    .lane_out_reg_write        (lane_out_reg_write[3]),
    .lane_out_reg_read         (lane_out_reg_read[3]),
    .lane_out_reg_select       (lane_out_reg_select[3]),
    .lane_out_reg_address      (lane_out_reg_address[3]),
    .lane_out_reg_write_data   (lane_out_reg_write_data[3]),
    .lane_out_reg_write_strobe (lane_out_reg_write_strobe[3]),
    .read_in_valid             (read_in_valid[3]),
    .read_in_data              (read_in_data[3]),
    .read_out_valid            (read_out_valid[3]),
    .read_out_data             (read_out_data[3]),
    .prod_i                    (prod_i[3]),
    .prod_q                    (prod_q[3]),
    .scan_in                   (4'b0000),
    .scan_out                  (tile_scan_out[3]),
    .scan_en                   (scan_en),
    .test_mode                 (test_mode)
  );

  bf_tile u_tile_4 (
    .clk                       (clk),
    .rst_n                     (tile_reset_n[1]),
    .lane_in_i                 (lane_in_i[4]),
    .lane_in_q                 (lane_in_q[4]),
    .lane_in_valid             (lane_in_valid[4]),
    .lane_in_frame_start       (lane_in_frame_start[4]),
    .lane_in_apply_hold        (lane_in_apply_hold[4]),
    .lane_in_reg_write         (lane_in_reg_write[4]),
    .lane_in_reg_read          (lane_in_reg_read[4]),
    .lane_in_reg_select        (lane_in_reg_select[4]),
    .lane_in_reg_address       (lane_in_reg_address[4]),
    .lane_in_reg_write_data    (lane_in_reg_write_data[4]),
    .lane_in_reg_write_strobe  (lane_in_reg_write_strobe[4]),
    .lane_out_i                (lane_out_i[4]),
    .lane_out_q                (lane_out_q[4]),
    .lane_out_valid            (lane_out_valid[4]),
    .lane_out_frame_start      (lane_out_frame_start[4]),
    .lane_out_apply_hold       (lane_out_apply_hold[4]),
    .lane_out_reg_write        (lane_out_reg_write[4]),
    .lane_out_reg_read         (lane_out_reg_read[4]),
    .lane_out_reg_select       (lane_out_reg_select[4]),
    .lane_out_reg_address      (lane_out_reg_address[4]),
    .lane_out_reg_write_data   (lane_out_reg_write_data[4]),
    .lane_out_reg_write_strobe (lane_out_reg_write_strobe[4]),
    .read_in_valid             (read_in_valid[4]),
    .read_in_data              (read_in_data[4]),
    .read_out_valid            (read_out_valid[4]),
    .read_out_data             (read_out_data[4]),
    .prod_i                    (prod_i[4]),
    .prod_q                    (prod_q[4]),
    .scan_in                   (4'b0000),
    .scan_out                  (tile_scan_out[4]),
    .scan_en                   (scan_en),
    .test_mode                 (test_mode)
  );

  bf_tile u_tile_5 (
    .clk                       (clk),
    .rst_n                     (tile_reset_n[1]),
    .lane_in_i                 (lane_in_i[5]),
    .lane_in_q                 (lane_in_q[5]),
    .lane_in_valid             (lane_in_valid[5]),
    .lane_in_frame_start       (lane_in_frame_start[5]),
    .lane_in_apply_hold        (lane_in_apply_hold[5]),
    .lane_in_reg_write         (lane_in_reg_write[5]),
    .lane_in_reg_read          (lane_in_reg_read[5]),
    .lane_in_reg_select        (lane_in_reg_select[5]),
    .lane_in_reg_address       (lane_in_reg_address[5]),
    .lane_in_reg_write_data    (lane_in_reg_write_data[5]),
    .lane_in_reg_write_strobe  (lane_in_reg_write_strobe[5]),
    .lane_out_i                (lane_out_i[5]),
    .lane_out_q                (lane_out_q[5]),
    .lane_out_valid            (lane_out_valid[5]),
    .lane_out_frame_start      (lane_out_frame_start[5]),
    .lane_out_apply_hold       (lane_out_apply_hold[5]),
    .lane_out_reg_write        (lane_out_reg_write[5]),
    .lane_out_reg_read         (lane_out_reg_read[5]),
    .lane_out_reg_select       (lane_out_reg_select[5]),
    .lane_out_reg_address      (lane_out_reg_address[5]),
    .lane_out_reg_write_data   (lane_out_reg_write_data[5]),
    .lane_out_reg_write_strobe (lane_out_reg_write_strobe[5]),
    .read_in_valid             (read_in_valid[5]),
    .read_in_data              (read_in_data[5]),
    .read_out_valid            (read_out_valid[5]),
    .read_out_data             (read_out_data[5]),
    .prod_i                    (prod_i[5]),
    .prod_q                    (prod_q[5]),
    .scan_in                   (4'b0000),
    .scan_out                  (tile_scan_out[5]),
    .scan_en                   (scan_en),
    .test_mode                 (test_mode)
  );

  bf_tile u_tile_6 (
    .clk                       (clk),
    .rst_n                     (tile_reset_n[1]),
    .lane_in_i                 (lane_in_i[6]),
    .lane_in_q                 (lane_in_q[6]),
    .lane_in_valid             (lane_in_valid[6]),
    .lane_in_frame_start       (lane_in_frame_start[6]),
    .lane_in_apply_hold        (lane_in_apply_hold[6]),
    .lane_in_reg_write         (lane_in_reg_write[6]),
    .lane_in_reg_read          (lane_in_reg_read[6]),
    .lane_in_reg_select        (lane_in_reg_select[6]),
    .lane_in_reg_address       (lane_in_reg_address[6]),
    .lane_in_reg_write_data    (lane_in_reg_write_data[6]),
    .lane_in_reg_write_strobe  (lane_in_reg_write_strobe[6]),
    .lane_out_i                (lane_out_i[6]),
    .lane_out_q                (lane_out_q[6]),
    .lane_out_valid            (lane_out_valid[6]),
    .lane_out_frame_start      (lane_out_frame_start[6]),
    .lane_out_apply_hold       (lane_out_apply_hold[6]),
    .lane_out_reg_write        (lane_out_reg_write[6]),
    .lane_out_reg_read         (lane_out_reg_read[6]),
    .lane_out_reg_select       (lane_out_reg_select[6]),
    .lane_out_reg_address      (lane_out_reg_address[6]),
    .lane_out_reg_write_data   (lane_out_reg_write_data[6]),
    .lane_out_reg_write_strobe (lane_out_reg_write_strobe[6]),
    .read_in_valid             (read_in_valid[6]),
    .read_in_data              (read_in_data[6]),
    .read_out_valid            (read_out_valid[6]),
    .read_out_data             (read_out_data[6]),
    .prod_i                    (prod_i[6]),
    .prod_q                    (prod_q[6]),
    .scan_in                   (4'b0000),
    .scan_out                  (tile_scan_out[6]),
    .scan_en                   (scan_en),
    .test_mode                 (test_mode)
  );

  bf_tile u_tile_7 (
    .clk                       (clk),
    .rst_n                     (tile_reset_n[1]),
    .lane_in_i                 (lane_in_i[7]),
    .lane_in_q                 (lane_in_q[7]),
    .lane_in_valid             (lane_in_valid[7]),
    .lane_in_frame_start       (lane_in_frame_start[7]),
    .lane_in_apply_hold        (lane_in_apply_hold[7]),
    .lane_in_reg_write         (lane_in_reg_write[7]),
    .lane_in_reg_read          (lane_in_reg_read[7]),
    .lane_in_reg_select        (lane_in_reg_select[7]),
    .lane_in_reg_address       (lane_in_reg_address[7]),
    .lane_in_reg_write_data    (lane_in_reg_write_data[7]),
    .lane_in_reg_write_strobe  (lane_in_reg_write_strobe[7]),
    .lane_out_i                (lane_out_i[7]),
    .lane_out_q                (lane_out_q[7]),
    .lane_out_valid            (lane_out_valid[7]),
    .lane_out_frame_start      (lane_out_frame_start[7]),
    .lane_out_apply_hold       (lane_out_apply_hold[7]),
    .lane_out_reg_write        (lane_out_reg_write[7]),
    .lane_out_reg_read         (lane_out_reg_read[7]),
    .lane_out_reg_select       (lane_out_reg_select[7]),
    .lane_out_reg_address      (lane_out_reg_address[7]),
    .lane_out_reg_write_data   (lane_out_reg_write_data[7]),
    .lane_out_reg_write_strobe (lane_out_reg_write_strobe[7]),
    .read_in_valid             (read_in_valid[7]),
    .read_in_data              (read_in_data[7]),
    .read_out_valid            (read_out_valid[7]),
    .read_out_data             (read_out_data[7]),
    .prod_i                    (prod_i[7]),
    .prod_q                    (prod_q[7]),
    .scan_in                   (4'b0000),
    .scan_out                  (tile_scan_out[7]),
    .scan_en                   (scan_en),
    .test_mode                 (test_mode)
  );

  // The last column's lane outputs and every tile scan output stay open.
  assign unused_lane_tail = ^{lane_out_i[3], lane_out_q[3], lane_out_valid[3], lane_out_frame_start[3],
                              lane_out_apply_hold[3], lane_out_reg_write[3], lane_out_reg_read[3],
                              lane_out_reg_select[3], lane_out_reg_address[3], lane_out_reg_write_data[3],
                              lane_out_reg_write_strobe[3],
                              lane_out_i[7], lane_out_q[7], lane_out_valid[7], lane_out_frame_start[7],
                              lane_out_apply_hold[7], lane_out_reg_write[7], lane_out_reg_read[7],
                              lane_out_reg_select[7], lane_out_reg_address[7], lane_out_reg_write_data[7],
                              lane_out_reg_write_strobe[7],
                              tile_scan_out[0], tile_scan_out[1], tile_scan_out[2], tile_scan_out[3],
                              tile_scan_out[4], tile_scan_out[5], tile_scan_out[6], tile_scan_out[7]};

  // PRODUCT CHAIN
  bf_column_adder #(.PARTIAL_WIDTH(1), .SUM_WIDTH(19)) u_column_0 (
    .clock     (clk),
    .south_i   (prod_i[0]),
    .south_q   (prod_q[0]),
    .north_i   (prod_i[4]),
    .north_q   (prod_q[4]),
    .partial_i ('0),
    .partial_q ('0),
    .sum_i     (column_0_i),
    .sum_q     (column_0_q)
  );

  bf_column_adder #(.PARTIAL_WIDTH(19), .SUM_WIDTH(20)) u_column_1 (
    .clock     (clk),
    .south_i   (prod_i[1]),
    .south_q   (prod_q[1]),
    .north_i   (prod_i[5]),
    .north_q   (prod_q[5]),
    .partial_i (column_0_i),
    .partial_q (column_0_q),
    .sum_i     (column_1_i),
    .sum_q     (column_1_q)
  );

  bf_column_adder #(.PARTIAL_WIDTH(20), .SUM_WIDTH(21)) u_column_2 (
    .clock     (clk),
    .south_i   (prod_i[2]),
    .south_q   (prod_q[2]),
    .north_i   (prod_i[6]),
    .north_q   (prod_q[6]),
    .partial_i (column_1_i),
    .partial_q (column_1_q),
    .sum_i     (column_2_i),
    .sum_q     (column_2_q)
  );

  bf_column_adder #(.PARTIAL_WIDTH(21), .SUM_WIDTH(21)) u_column_3 (
    .clock     (clk),
    .south_i   (prod_i[3]),
    .south_q   (prod_q[3]),
    .north_i   (prod_i[7]),
    .north_q   (prod_q[7]),
    .partial_i (column_2_i),
    .partial_q (column_2_q),
    .sum_i     (column_3_i),
    .sum_q     (column_3_q)
  );

  // CONTROL PIPELINE
  bf_control_pipe u_control_pipe (
    .clock                (clk),
    .reset                (core_reset),
    .channel_valid        (channel_valid),
    .channel_index        (channel_index),
    .next_read_valid      (next_read_valid),
    .next_read_channel    (next_read_channel),
    .read_valid           (read_valid),
    .read_channel         (read_channel),
    .output_valid         (output_valid),
    .output_channel       (output_channel),
    .upstream_enable_west (upstream_enable),
    .upstream_enable_east (upstream_enable_east),
    .underrun_east        (underrun_east),
    .unpaired_east        (unpaired_east),
    .underrun_west        (underrun_west),
    .unpaired_west        (unpaired_west)
  );

  // RING BUFFER
  bf_ring_input u_ring_input (
    .clock              (clk),
    .reset              (band_reset),
    .ring_in_valid      (ring_in_valid),
    .ring_in_channel    (ring_in_channel),
    .ring_in_i          (ring_in_i),
    .ring_in_q          (ring_in_q),
    .write_done         (write_done),
    .write_valid        (write_valid),
    .write_address      (write_address),
    .write_tag          (write_tag),
    .write_data         (write_data),
    .next_write_valid   (next_write_valid),
    .next_write_address (next_write_address),
    .unpaired_event     (unpaired_east)
  );

  bf_ring_buffer u_ring_buffer (
    .clock              (clk),
    .reset              (band_reset),
    .next_read_valid    (next_read_valid),
    .next_read_channel  (next_read_channel),
    .read_valid         (read_valid),
    .read_channel       (read_channel),
    .write_valid        (write_valid),
    .write_address      (write_address),
    .write_tag          (write_tag),
    .write_data         (write_data),
    .next_write_valid   (next_write_valid),
    .next_write_address (next_write_address),
    .write_done         (write_done),
    .pair_data          (pair_data),
    .term_hit           (term_hit)
  );

  bf_ring_output u_ring_output (
    .clock            (clk),
    .reset            (band_reset),
    .valid            (output_valid),
    .channel          (output_channel),
    .sum_i            (column_3_i),
    .sum_q            (column_3_q),
    .upstream_enable  (upstream_enable_east),
    .pair_data        (pair_data),
    .term_hit         (term_hit),
    .ring_out_valid   (ring_out_valid),
    .ring_out_channel (ring_out_channel),
    .ring_out_i       (ring_out_i),
    .ring_out_q       (ring_out_q),
    .underrun_event   (underrun_east)
  );

endmodule
