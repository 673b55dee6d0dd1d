// Complex multiplier of the sample by the weight, real products then sum and difference.
module bf_cmul (
  input  logic               clk,
  input  logic signed [7:0]  sample_i,
  input  logic signed [7:0]  sample_q,
  input  logic signed [9:0]  weight_real,
  input  logic signed [9:0]  weight_imaginary,
  output logic signed [17:0] product_i,
  output logic signed [17:0] product_q
);

  // REAL PRODUCTS
  // Each product fits 17 bits (|I|,|Q| <= 128, |C|,|S| <= 511), so the 18th bit is added at the sum.
  logic signed [16:0] partial_ic;
  logic signed [16:0] partial_qs;
  logic signed [16:0] partial_is;
  logic signed [16:0] partial_qc;

  always_ff @(posedge clk) begin
    partial_ic <= sample_i * weight_real;
    partial_qs <= sample_q * weight_imaginary;
    partial_is <= sample_i * weight_imaginary;
    partial_qc <= sample_q * weight_real;
  end

  // SUM AND DIFFERENCE
  always_ff @(posedge clk) begin
    product_i <= 18'(partial_ic) - 18'(partial_qs);
    product_q <= 18'(partial_is) + 18'(partial_qc);
  end

endmodule
