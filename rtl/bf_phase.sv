// Phase accumulator of one beam, loaded at a frame start and stepped by the slope.
module bf_phase (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_mode,
  input  logic        valid,
  input  logic        frame_start,
  input  logic [31:0] start_next,
  input  logic [31:0] slope,
  output logic [9:0]  phase_index,
  output logic        phase_defined
);

  logic        phase_clock;
  logic [31:0] phase;

  clock_gate u_gate (
    .clock       (clk),
    .enable      (valid | reset),
    .test_enable (test_mode),
    .gated_clock (phase_clock)
  );

  // The gate opens only on valid channels, so frame_start needs no further qualification here.
  always_ff @(posedge phase_clock) begin
    if (reset) begin
      phase <= '0;
      phase_defined <= 1'b0;
    end else if (frame_start) begin
      phase <= start_next;
      phase_defined <= 1'b1;
    end else begin
      phase <= phase + slope;
    end
  end

  assign phase_index = phase[31:22];

endmodule
