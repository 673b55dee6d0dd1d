// Divide-by-two AXI clock from a toggling enable on a clock gate.
module bf_clock_divider (
  input  logic clock,
  input  logic core_reset,   // synchronizer output
  input  logic test_mode,
  output logic axi_clock
);

  logic running;
  logic phase;

  // Run flag and phase
  // Written as if/else so that an unknown run flag loads phase with 0 in a
  // four-state simulation, and the divider resolves at the first core reset.
  always_ff @(posedge clock) begin
    if (core_reset) begin
      running <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (running) begin
      phase <= !phase;
    end else begin
      phase <= 1'b0;
    end
  end

  clock_gate u_axi_clock_gate (
    .clock       (clock),
    .enable      (phase),
    .test_enable (test_mode),
    .gated_clock (axi_clock)
  );

endmodule
