// Lane hop of a tile: registered, rotated copy of the lane and the read-reply chain.
module bf_lane (
  input  logic        clk,
  input  logic        reset,

  // LANE IN
  input  logic [31:0] lane_in_i,
  input  logic [31:0] lane_in_q,
  input  logic        lane_in_valid,
  input  logic        lane_in_frame_start,
  input  logic        lane_in_apply_hold,
  input  logic        lane_in_reg_write,
  input  logic        lane_in_reg_read,
  input  logic [3:0]  lane_in_reg_select,
  input  logic [4:0]  lane_in_reg_address,
  input  logic [31:0] lane_in_reg_write_data,
  input  logic [3:0]  lane_in_reg_write_strobe,

  // LANE OUT
  output logic [31:0] lane_out_i,
  output logic [31:0] lane_out_q,
  output logic        lane_out_valid,
  output logic        lane_out_frame_start,
  output logic        lane_out_apply_hold,
  output logic        lane_out_reg_write,
  output logic        lane_out_reg_read,
  output logic [3:0]  lane_out_reg_select,
  output logic [4:0]  lane_out_reg_address,
  output logic [31:0] lane_out_reg_write_data,
  output logic [3:0]  lane_out_reg_write_strobe,

  // READ REPLY
  input  logic [31:0] local_read_data,
  input  logic        read_in_valid,
  input  logic [31:0] read_in_data,
  output logic        read_out_valid,
  output logic [31:0] read_out_data
);

  // LANE CONTROL
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_out_valid <= 1'b0;
      lane_out_frame_start <= 1'b0;
      lane_out_apply_hold <= 1'b0;
      lane_out_reg_write <= 1'b0;
      lane_out_reg_read <= 1'b0;
    end else begin
      lane_out_valid <= lane_in_valid;
      lane_out_frame_start <= lane_in_frame_start;
      lane_out_apply_hold <= lane_in_apply_hold;
      lane_out_reg_write <= lane_in_reg_write;
      lane_out_reg_read <= lane_in_reg_read;
    end
  end

  // LANE DATA
  // Slots and select bits move down by one, so slot 0 and select bit 0 always belong to the next tile.
  always_ff @(posedge clk) begin
    lane_out_i <= {lane_in_i[7:0], lane_in_i[31:8]};
    lane_out_q <= {lane_in_q[7:0], lane_in_q[31:8]};
    lane_out_reg_select <= {lane_in_reg_select[0], lane_in_reg_select[3:1]};
    lane_out_reg_address <= lane_in_reg_address;
    lane_out_reg_write_data <= lane_in_reg_write_data;
    lane_out_reg_write_strobe <= lane_in_reg_write_strobe;
  end

  // READ REPLY
  logic local_read;

  assign local_read = lane_in_reg_read & lane_in_reg_select[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      read_out_valid <= 1'b0;
    end else begin
      read_out_valid <= local_read | read_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_out_data <= local_read ? local_read_data : read_in_data;
  end

endmodule
