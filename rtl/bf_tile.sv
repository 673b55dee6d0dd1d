// Beamformer tile: weights its antenna's sample for every beam and passes the lane east.
module bf_tile #(
  parameter int BEAMS = 8
) (
  input  logic          clk,
  input  logic          rst_n,

  // LANE IN (WEST)
  input  logic [31:0]   lane_in_i,
  input  logic [31:0]   lane_in_q,
  input  logic          lane_in_valid,
  input  logic          lane_in_frame_start,
  input  logic          lane_in_apply_hold,
  input  logic          lane_in_reg_write,
  input  logic          lane_in_reg_read,
  input  logic [3:0]    lane_in_reg_select,
  input  logic [4:0]    lane_in_reg_address,
  input  logic [31:0]   lane_in_reg_write_data,
  input  logic [3:0]    lane_in_reg_write_strobe,

  // LANE OUT (EAST)
  output logic [31:0]   lane_out_i,
  output logic [31:0]   lane_out_q,
  output logic          lane_out_valid,
  output logic          lane_out_frame_start,
  output logic          lane_out_apply_hold,
  output logic          lane_out_reg_write,
  output logic          lane_out_reg_read,
  output logic [3:0]    lane_out_reg_select,
  output logic [4:0]    lane_out_reg_address,
  output logic [31:0]   lane_out_reg_write_data,
  output logic [3:0]    lane_out_reg_write_strobe,

  // READ REPLY
  input  logic          read_in_valid,
  input  logic [31:0]   read_in_data,
  output logic          read_out_valid,
  output logic [31:0]   read_out_data,

  // PRODUCTS (NORTH)
  output logic [143:0]  prod_i,
  output logic [143:0]  prod_q,

  // TEST
  // Scan chains are stitched by the flow, so scan_in and scan_en have no load here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]    scan_in,
  input  logic          scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]    scan_out,
  input  logic          test_mode
);

  // RESET
  logic reset_n_local;
  logic reset;

  always_ff @(posedge clk) begin
    reset_n_local <= rst_n;
  end

  assign reset = !reset_n_local;

  // LANE AND READ REPLY
  logic [31:0] local_read_data;

  bf_lane u_lane (
    .clk                       (clk),
    .reset                     (reset),
    .lane_in_i                 (lane_in_i),
    .lane_in_q                 (lane_in_q),
    .lane_in_valid             (lane_in_valid),
    .lane_in_frame_start       (lane_in_frame_start),
    .lane_in_apply_hold        (lane_in_apply_hold),
    .lane_in_reg_write         (lane_in_reg_write),
    .lane_in_reg_read          (lane_in_reg_read),
    .lane_in_reg_select        (lane_in_reg_select),
    .lane_in_reg_address       (lane_in_reg_address),
    .lane_in_reg_write_data    (lane_in_reg_write_data),
    .lane_in_reg_write_strobe  (lane_in_reg_write_strobe),
    .lane_out_i                (lane_out_i),
    .lane_out_q                (lane_out_q),
    .lane_out_valid            (lane_out_valid),
    .lane_out_frame_start      (lane_out_frame_start),
    .lane_out_apply_hold       (lane_out_apply_hold),
    .lane_out_reg_write        (lane_out_reg_write),
    .lane_out_reg_read         (lane_out_reg_read),
    .lane_out_reg_select       (lane_out_reg_select),
    .lane_out_reg_address      (lane_out_reg_address),
    .lane_out_reg_write_data   (lane_out_reg_write_data),
    .lane_out_reg_write_strobe (lane_out_reg_write_strobe),
    .local_read_data           (local_read_data),
    .read_in_valid             (read_in_valid),
    .read_in_data              (read_in_data),
    .read_out_valid            (read_out_valid),
    .read_out_data             (read_out_data)
  );

  // SAMPLE REGISTER
  // Lane slot 3 holds this tile's sample at R2, so it doubles as the R2 sample register.
  // The R3 sample register feeds every beam's multiplier, and the flow clones it from placed timing.
  logic signed [7:0] sample_i_weight;
  logic signed [7:0] sample_q_weight;

  always_ff @(posedge clk) begin
    sample_i_weight <= lane_out_i[31:24];
    sample_q_weight <= lane_out_q[31:24];
  end

  // REGISTER BUS DECODE
  logic       bus_write;
  logic [2:0] bus_beam;

  assign bus_write = lane_in_reg_write & lane_in_reg_select[0];
  assign bus_beam = lane_in_reg_address[4:2];

  // BEAMS
  logic [7:0][31:0] beam_read_data;
  genvar            b;

  for (b = 0; b < 8; b++) begin : g_beam
    if (b < BEAMS) begin : g_used
      logic signed [17:0] product_i;
      logic signed [17:0] product_q;

      bf_beam u_beam (
        .clk              (clk),
        .reset            (reset),
        .test_mode        (test_mode),
        .valid            (lane_in_valid),
        .frame_start      (lane_in_frame_start),
        .apply_hold       (lane_in_apply_hold),
        .register_write   (bus_write & (bus_beam == b)),
        .register_address (lane_in_reg_address[1:0]),
        .write_data       (lane_in_reg_write_data),
        .write_strobe     (lane_in_reg_write_strobe),
        .sample_i         (sample_i_weight),
        .sample_q         (sample_q_weight),
        .read_data        (beam_read_data[b]),
        .product_i        (product_i),
        .product_q        (product_q)
      );

      assign prod_i[18*b +: 18] = product_i;
      assign prod_q[18*b +: 18] = product_q;
    end else begin : g_unused
      assign beam_read_data[b] = '0;
      assign prod_i[18*b +: 18] = '0;
      assign prod_q[18*b +: 18] = '0;
    end
  end

  assign local_read_data = beam_read_data[bus_beam];

  // SCAN
  assign scan_out = '0;

endmodule
