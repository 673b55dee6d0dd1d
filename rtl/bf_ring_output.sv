// Output stage: upstream term added to the beam sums, saturated to 24 bits and zeroed when not valid.
module bf_ring_output #(
  parameter int BEAM_COUNT = 8,
  parameter int SUM_WIDTH = 21,
  parameter int OUTPUT_WIDTH = 24
) (
  input  logic                               clock,
  input  logic                               reset,

  // Rank 9 of the control pipeline and the last column
  input  logic                               valid,
  input  logic [9:0]                         channel,
  input  logic [BEAM_COUNT*SUM_WIDTH-1:0]    sum_i,
  input  logic [BEAM_COUNT*SUM_WIDTH-1:0]    sum_q,

  // Upstream pair
  input  logic                               upstream_enable,
  input  logic [767:0]                       pair_data,
  input  logic                               term_hit,

  output logic                               ring_out_valid,
  output logic [9:0]                         ring_out_channel,
  output logic [BEAM_COUNT*OUTPUT_WIDTH-1:0] ring_out_i,
  output logic [BEAM_COUNT*OUTPUT_WIDTH-1:0] ring_out_q,
  output logic                               underrun_event
);

  localparam int HALF_WIDTH = 2 * BEAM_COUNT * OUTPUT_WIDTH;
  localparam logic [OUTPUT_WIDTH-1:0] MAXIMUM = {1'b0, {(OUTPUT_WIDTH-1){1'b1}}};
  localparam logic [OUTPUT_WIDTH-1:0] MINIMUM = {1'b1, {(OUTPUT_WIDTH-1){1'b0}}};

  logic                          live;
  logic                          use_even;
  logic                          use_odd;
  logic [HALF_WIDTH-1:0]         term;
  logic [BEAM_COUNT*OUTPUT_WIDTH-1:0] term_i;
  logic [BEAM_COUNT*OUTPUT_WIDTH-1:0] term_q;

  // UPSTREAM TERM
  assign live = valid && !reset;
  assign use_even = upstream_enable && term_hit && !channel[0];
  assign use_odd = upstream_enable && term_hit && channel[0];
  assign term = ({HALF_WIDTH{use_even}} & pair_data[0 +: HALF_WIDTH])
              | ({HALF_WIDTH{use_odd}} & pair_data[HALF_WIDTH +: HALF_WIDTH]);
  assign term_i = term[0 +: BEAM_COUNT*OUTPUT_WIDTH];
  assign term_q = term[BEAM_COUNT*OUTPUT_WIDTH +: BEAM_COUNT*OUTPUT_WIDTH];

  // ADD AND SATURATE
  for (genvar beam = 0; beam < BEAM_COUNT; beam++) begin : g_beam
    logic signed [OUTPUT_WIDTH:0]   total_i;
    logic signed [OUTPUT_WIDTH:0]   total_q;
    logic signed [OUTPUT_WIDTH-1:0] limited_i;
    logic signed [OUTPUT_WIDTH-1:0] limited_q;

    assign total_i = (OUTPUT_WIDTH+1)'($signed(sum_i[beam*SUM_WIDTH +: SUM_WIDTH]))
                   + (OUTPUT_WIDTH+1)'($signed(term_i[beam*OUTPUT_WIDTH +: OUTPUT_WIDTH]));
    assign total_q = (OUTPUT_WIDTH+1)'($signed(sum_q[beam*SUM_WIDTH +: SUM_WIDTH]))
                   + (OUTPUT_WIDTH+1)'($signed(term_q[beam*OUTPUT_WIDTH +: OUTPUT_WIDTH]));

    // Overflow when the two top bits differ, the top bit then gives the sign
    assign limited_i = (total_i[OUTPUT_WIDTH] == total_i[OUTPUT_WIDTH-1]) ? total_i[OUTPUT_WIDTH-1:0]
                     : (total_i[OUTPUT_WIDTH] ? MINIMUM : MAXIMUM);
    assign limited_q = (total_q[OUTPUT_WIDTH] == total_q[OUTPUT_WIDTH-1]) ? total_q[OUTPUT_WIDTH-1:0]
                     : (total_q[OUTPUT_WIDTH] ? MINIMUM : MAXIMUM);

    // Output registers, zero when not valid
    always_ff @(posedge clock) begin
      ring_out_i[beam*OUTPUT_WIDTH +: OUTPUT_WIDTH] <= live ? limited_i : '0;
      ring_out_q[beam*OUTPUT_WIDTH +: OUTPUT_WIDTH] <= live ? limited_q : '0;
    end
  end

  always_ff @(posedge clock) begin
    ring_out_channel <= live ? channel : 10'd0;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      ring_out_valid <= 1'b0;
      underrun_event <= 1'b0;
    end else begin
      ring_out_valid <= valid;
      underrun_event <= valid && upstream_enable && !term_hit;
    end
  end

endmodule
