// Reset synchronizers and registered reset copies for both clock domains.
module bf_reset (
  input  logic clock,
  input  logic axi_clock,
  input  logic rst_n,
  input  logic s_axi_aresetn,
  output logic core_reset_early,   // synchronizer output, starts the divider
  output logic core_reset,         // register port and control pipeline
  output logic feeder_reset,       // sample lanes, released with the tiles
  output logic band_reset,         // east band
  output logic tile_reset_n_south,
  output logic tile_reset_n_north,
  output logic axi_reset,
  output logic core_reset_axi      // core reset as seen by the AXI slave
);

  logic core_reset_n_sync;
  logic axi_reset_n_sync;

  // CORE DOMAIN
  sync_cell u_sync_core (
    .clock    (clock),
    .data_in  (rst_n),
    .data_out (core_reset_n_sync)
  );

  assign core_reset_early = !core_reset_n_sync;

  // The core logic enters reset two edges after the synchronizer, so that the
  // AXI slave, which sees the synchronizer's output on its own clock, has
  // closed its readies by then whatever the phase of axi_clk.
  logic core_reset_delayed;

  always_ff @(posedge clock) begin
    core_reset_delayed <= !core_reset_n_sync;
    core_reset <= core_reset_delayed;
  end

  // Each copy is one register after core_reset, so that the feeder accepts its
  // first sample only when tile 0 and tile 4 are out of their own reset.
  always_ff @(posedge clock) begin
    feeder_reset <= core_reset;
    band_reset <= core_reset;
    tile_reset_n_south <= !core_reset;
    tile_reset_n_north <= !core_reset;
  end

  // AXI DOMAIN
  sync_cell u_sync_axi (
    .clock    (axi_clock),
    .data_in  (s_axi_aresetn),
    .data_out (axi_reset_n_sync)
  );

  always_ff @(posedge axi_clock) begin
    axi_reset <= !axi_reset_n_sync;
    core_reset_axi <= core_reset_early;
  end

endmodule
