// Channel valid and index carried beside the sums to the east band, with the slow control bits between the west column and the band.
module bf_control_pipe #(
  parameter int WIRE_STAGES = 4   // registers on each west-east control wire
) (
  input  logic       clock,
  input  logic       reset,

  // R1 head from the feeder
  input  logic       channel_valid,
  input  logic [9:0] channel_index,

  // Rank 6 decides the ring buffer port, rank 7 reads, rank 9 the output stage
  output logic       next_read_valid,
  output logic [8:0] next_read_channel,
  output logic       read_valid,
  output logic [9:0] read_channel,
  output logic       output_valid,
  output logic [9:0] output_channel,

  // West to east
  input  logic       upstream_enable_west,
  output logic       upstream_enable_east,

  // East to west
  input  logic       underrun_east,
  input  logic       unpaired_east,
  output logic       underrun_west,
  output logic       unpaired_west
);

  logic       valid_rank [2:9];
  logic [9:0] channel_rank [2:9];
  logic [WIRE_STAGES-1:0] upstream_enable_stage;
  logic [WIRE_STAGES-1:0] underrun_stage;
  logic [WIRE_STAGES-1:0] unpaired_stage;

  // RANKS 2 TO 9
  always_ff @(posedge clock) begin
    channel_rank[2] <= channel_index;
    for (int rank = 3; rank <= 9; rank++) begin
      channel_rank[rank] <= channel_rank[rank-1];
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      for (int rank = 2; rank <= 9; rank++) begin
        valid_rank[rank] <= 1'b0;
      end
    end else begin
      valid_rank[2] <= channel_valid;
      for (int rank = 3; rank <= 9; rank++) begin
        valid_rank[rank] <= valid_rank[rank-1];
      end
    end
  end

  assign next_read_valid = valid_rank[6];
  assign next_read_channel = channel_rank[6][8:0];
  assign read_valid = valid_rank[7];
  assign read_channel = channel_rank[7];
  assign output_valid = valid_rank[9];
  assign output_channel = channel_rank[9];

  // CONTROL WIRES
  always_ff @(posedge clock) begin
    if (reset) begin
      upstream_enable_stage <= '0;
      underrun_stage <= '0;
      unpaired_stage <= '0;
    end else begin
      upstream_enable_stage <= {upstream_enable_stage[WIRE_STAGES-2:0], upstream_enable_west};
      underrun_stage <= {underrun_stage[WIRE_STAGES-2:0], underrun_east};
      unpaired_stage <= {unpaired_stage[WIRE_STAGES-2:0], unpaired_east};
    end
  end

  assign upstream_enable_east = upstream_enable_stage[WIRE_STAGES-1];
  assign underrun_west = underrun_stage[WIRE_STAGES-1];
  assign unpaired_west = unpaired_stage[WIRE_STAGES-1];

endmodule
