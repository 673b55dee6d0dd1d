// One beam of a tile: tracking, phase, weight and complex product.
module bf_beam (
  input  logic               clk,
  input  logic               reset,
  input  logic               test_mode,
  input  logic               valid,
  input  logic               frame_start,
  input  logic               apply_hold,
  input  logic               register_write,
  input  logic [1:0]         register_address,
  input  logic [31:0]        write_data,
  input  logic [3:0]         write_strobe,
  input  logic signed [7:0]  sample_i,      // R3 sample of the tile
  input  logic signed [7:0]  sample_q,
  output logic [31:0]        read_data,
  output logic signed [17:0] product_i,
  output logic signed [17:0] product_q
);

  // TRACKING
  logic [31:0] start_next;
  logic [31:0] slope;

  bf_tracking u_tracking (
    .clk               (clk),
    .reset             (reset),
    .test_mode         (test_mode),
    .register_write    (register_write),
    .register_address  (register_address),
    .write_data        (write_data),
    .write_strobe      (write_strobe),
    .frame_start_valid (valid & frame_start),
    .apply_hold        (apply_hold),
    .read_data         (read_data),
    .start_next        (start_next),
    .slope             (slope)
  );

  // PHASE (R2)
  logic [9:0] phase_index;
  logic       phase_defined;

  bf_phase u_phase (
    .clk           (clk),
    .reset         (reset),
    .test_mode     (test_mode),
    .valid         (valid),
    .frame_start   (frame_start),
    .start_next    (start_next),
    .slope         (slope),
    .phase_index   (phase_index),
    .phase_defined (phase_defined)
  );

  // WEIGHT (R3)
  logic signed [9:0] weight_real;
  logic signed [9:0] weight_imaginary;

  bf_sincos u_sincos (
    .clk              (clk),
    .phase_index      (phase_index),
    .phase_defined    (phase_defined),
    .weight_real      (weight_real),
    .weight_imaginary (weight_imaginary)
  );

  // PRODUCT (R4, R5)
  bf_cmul u_cmul (
    .clk              (clk),
    .sample_i         (sample_i),
    .sample_q         (sample_q),
    .weight_real      (weight_real),
    .weight_imaginary (weight_imaginary),
    .product_i        (product_i),
    .product_q        (product_q)
  );

endmodule
