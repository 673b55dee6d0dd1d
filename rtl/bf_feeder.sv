// Sample registers feeding the lanes of tile 0 and tile 4 and the control pipeline.
module bf_feeder (
  input  logic        clock,
  input  logic        reset,

  // Sample ports
  input  logic [63:0] smp_i,
  input  logic [63:0] smp_q,
  input  logic        smp_valid,
  input  logic        smp_frame_start,
  input  logic [9:0]  smp_channel,

  // Register bus from the register port
  input  logic        apply_hold,
  input  logic        bus_write,
  input  logic        bus_read,
  input  logic [2:0]  bus_antenna,
  input  logic [4:0]  bus_address,
  input  logic [31:0] bus_write_data,
  input  logic [3:0]  bus_write_strobe,

  // Lanes, index 0 south row, index 1 north row
  output logic [31:0] lane_i [2],
  output logic [31:0] lane_q [2],
  output logic        lane_valid [2],
  output logic        lane_frame_start [2],
  output logic        lane_apply_hold [2],
  output logic        lane_reg_write [2],
  output logic        lane_reg_read [2],
  output logic [3:0]  lane_reg_select [2],
  output logic [4:0]  lane_reg_address [2],
  output logic [31:0] lane_reg_write_data [2],
  output logic [3:0]  lane_reg_write_strobe [2],

  // Control pipeline head
  output logic        channel_valid,
  output logic [9:0]  channel_index,

  // Lane events for the status register
  output logic        lane_write_entered,
  output logic        lane_apply_entered
);

  logic [3:0] column_select;

  assign column_select = 4'b0001 << bus_antenna[1:0];

  // R1 LANE REGISTERS
  // The sample fields load only with a valid channel. Idle beats carry no data, and holding the
  // lanes keeps them from toggling the tiles' multipliers and the column adders.
  for (genvar row = 0; row < 2; row++) begin : g_row
    always_ff @(posedge clock) begin
      if (smp_valid) begin
        lane_i[row] <= smp_i[32*row +: 32];
        lane_q[row] <= smp_q[32*row +: 32];
        lane_frame_start[row] <= smp_frame_start;
      end
    end

    always_ff @(posedge clock) begin
      lane_apply_hold[row] <= apply_hold;
      lane_reg_select[row] <= column_select;
      lane_reg_address[row] <= bus_address;
      lane_reg_write_data[row] <= bus_write_data;
      lane_reg_write_strobe[row] <= bus_write_strobe;
    end

    always_ff @(posedge clock) begin
      if (reset) begin
        lane_valid[row] <= 1'b0;
        lane_reg_write[row] <= 1'b0;
        lane_reg_read[row] <= 1'b0;
      end else begin
        lane_valid[row] <= smp_valid;
        lane_reg_write[row] <= bus_write && (bus_antenna[2] == row[0]);
        lane_reg_read[row] <= bus_read && (bus_antenna[2] == row[0]);
      end
    end
  end

  // R1 CONTROL PIPELINE
  always_ff @(posedge clock) begin
    if (smp_valid) begin
      channel_index <= smp_channel;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      channel_valid <= 1'b0;
    end else begin
      channel_valid <= smp_valid;
    end
  end

  // Lane events
  assign lane_write_entered = (lane_reg_write[0] || lane_reg_write[1]) && (lane_reg_write_strobe[0] != 4'b0000);
  assign lane_apply_entered = lane_valid[0] && lane_frame_start[0] && !lane_apply_hold[0];

endmodule
