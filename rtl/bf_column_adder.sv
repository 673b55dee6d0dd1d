// One column of the product chain: both tiles' products added to the partial sum from the west.
module bf_column_adder #(
  parameter int BEAM_COUNT = 8,
  parameter int PRODUCT_WIDTH = 18,
  parameter int PARTIAL_WIDTH = 19,
  parameter int SUM_WIDTH = 20
) (
  input  logic                                clock,
  input  logic [BEAM_COUNT*PRODUCT_WIDTH-1:0] south_i,
  input  logic [BEAM_COUNT*PRODUCT_WIDTH-1:0] south_q,
  input  logic [BEAM_COUNT*PRODUCT_WIDTH-1:0] north_i,
  input  logic [BEAM_COUNT*PRODUCT_WIDTH-1:0] north_q,
  input  logic [BEAM_COUNT*PARTIAL_WIDTH-1:0] partial_i,
  input  logic [BEAM_COUNT*PARTIAL_WIDTH-1:0] partial_q,
  output logic [BEAM_COUNT*SUM_WIDTH-1:0]     sum_i,
  output logic [BEAM_COUNT*SUM_WIDTH-1:0]     sum_q
);

  for (genvar beam = 0; beam < BEAM_COUNT; beam++) begin : g_beam
    logic signed [SUM_WIDTH-1:0] next_i;
    logic signed [SUM_WIDTH-1:0] next_q;

    assign next_i = SUM_WIDTH'($signed(south_i[beam*PRODUCT_WIDTH +: PRODUCT_WIDTH]))
                  + SUM_WIDTH'($signed(north_i[beam*PRODUCT_WIDTH +: PRODUCT_WIDTH]))
                  + SUM_WIDTH'($signed(partial_i[beam*PARTIAL_WIDTH +: PARTIAL_WIDTH]));
    assign next_q = SUM_WIDTH'($signed(south_q[beam*PRODUCT_WIDTH +: PRODUCT_WIDTH]))
                  + SUM_WIDTH'($signed(north_q[beam*PRODUCT_WIDTH +: PRODUCT_WIDTH]))
                  + SUM_WIDTH'($signed(partial_q[beam*PARTIAL_WIDTH +: PARTIAL_WIDTH]));

    // Sum register, no reset
    always_ff @(posedge clock) begin
      sum_i[beam*SUM_WIDTH +: SUM_WIDTH] <= next_i;
      sum_q[beam*SUM_WIDTH +: SUM_WIDTH] <= next_q;
    end
  end

endmodule
