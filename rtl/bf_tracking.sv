// Tracking registers of one beam: shadow copies, pending bits and the active group.
module bf_tracking (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_mode,
  input  logic        register_write,     // write addressed to this beam
  input  logic [1:0]  register_address,
  input  logic [31:0] write_data,
  input  logic [3:0]  write_strobe,
  input  logic        frame_start_valid,
  input  logic        apply_hold,
  output logic [31:0] read_data,
  output logic [31:0] start_next,         // start phase after a frame start at this edge
  output logic [31:0] slope
);

  localparam int START = 0;
  localparam int START_RATE = 1;
  localparam int SLOPE = 2;
  localparam int SLOPE_RATE = 3;

  // SHADOW REGISTERS
  logic [3:0]       shadow_write;
  logic [3:0][31:0] shadow;

  for (genvar r = 0; r < 4; r++) begin : g_shadow
    logic        shadow_clock;
    logic [31:0] value;

    assign shadow_write[r] = register_write & (register_address == r) & (|write_strobe);

    clock_gate u_gate (
      .clock       (clk),
      .enable      (shadow_write[r] | reset),
      .test_enable (test_mode),
      .gated_clock (shadow_clock)
    );

    always_ff @(posedge shadow_clock) begin
      if (reset) begin
        value <= '0;
      end else begin
        for (int k = 0; k < 4; k++) begin
          if (write_strobe[k]) begin
            value[8*k +: 8] <= write_data[8*k +: 8];
          end
        end
      end
    end

    assign shadow[r] = value;
  end

  assign read_data = shadow[register_address];

  // PENDING BITS
  // A write in the cycle of a frame start sets its bit after the apply, so it waits for the next frame start.
  logic [3:0] pending;
  logic       apply;

  assign apply = frame_start_valid & !apply_hold;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= '0;
    end else begin
      pending <= shadow_write | (apply ? 4'b0000 : pending);
    end
  end

  // ACTIVE GROUP
  logic        active_clock;
  logic [3:0]  take;
  logic [31:0] start;
  logic [31:0] start_rate;
  logic [31:0] slope_rate;
  logic [31:0] start_advanced;
  logic [31:0] slope_advanced;

  assign take = apply_hold ? 4'b0000 : pending;
  assign start_advanced = start + start_rate;
  assign slope_advanced = slope + slope_rate;
  assign start_next = take[START] ? shadow[START] : start_advanced;

  clock_gate u_active_gate (
    .clock       (clk),
    .enable      (frame_start_valid | reset),
    .test_enable (test_mode),
    .gated_clock (active_clock)
  );

  always_ff @(posedge active_clock) begin
    if (reset) begin
      start <= '0;
      start_rate <= '0;
      slope <= '0;
      slope_rate <= '0;
    end else begin
      start <= start_next;
      start_rate <= take[START_RATE] ? shadow[START_RATE] : start_rate;
      slope <= take[SLOPE] ? shadow[SLOPE] : slope_advanced;
      slope_rate <= take[SLOPE_RATE] ? shadow[SLOPE_RATE] : slope_rate;
    end
  end

endmodule
