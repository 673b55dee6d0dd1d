// Core-side executor of AXI4-Lite requests: decode, control and status registers, lane injection.
module bf_register_port (
  input  logic        clock,
  input  logic        reset,

  // Request from the AXI4-Lite slave
  input  logic        request,
  input  logic        request_write,
  input  logic [11:2] request_address,
  input  logic [31:0] request_write_data,
  input  logic [3:0]  request_write_strobe,
  output logic        acknowledge,
  output logic        acknowledge_error,
  output logic [31:0] acknowledge_read_data,

  // Register bus into the feeder
  output logic        bus_write,
  output logic        bus_read,
  output logic [2:0]  bus_antenna,
  output logic [4:0]  bus_address,
  output logic [31:0] bus_write_data,
  output logic [3:0]  bus_write_strobe,

  // Read replies from tile 0 and tile 4
  input  logic        reply_valid [2],
  input  logic [31:0] reply_data [2],

  // Control register
  output logic        upstream_enable,
  output logic        apply_hold,

  // Status events
  input  logic        lane_write_entered,
  input  logic        lane_apply_entered,
  input  logic        underrun_event,
  input  logic        unpaired_event
);

  typedef enum logic [3:0] {
    IDLE        = 4'b0001,
    EXECUTE     = 4'b0010,
    WAIT_REPLY  = 4'b0100,
    RESPOND     = 4'b1000
  } state_t;

  localparam logic [11:2] CONTROL_ADDRESS = 10'h200;
  localparam logic [11:2] STATUS_ADDRESS = 10'h201;

  state_t      state;
  logic        request_dropped;   // requester left, for example after an AXI reset
  logic        command_write;
  logic [11:2] command_address;
  logic [31:0] command_data;
  logic [3:0]  command_strobe;

  logic        underrun;
  logic        apply_waiting;
  logic        unpaired;

  logic        tracking_hit;
  logic        control_hit;
  logic        status_hit;
  logic        execute_write;
  logic        execute_read;
  logic        control_write;
  logic        status_write;
  logic        reply_seen;
  logic [31:0] reply_word;
  logic        finish;
  logic        still_requested;

  // DECODE
  assign tracking_hit = command_address[11:10] == 2'b00;
  assign control_hit = command_address == CONTROL_ADDRESS;
  assign status_hit = command_address == STATUS_ADDRESS;

  assign execute_write = (state == EXECUTE) && command_write;
  assign execute_read = (state == EXECUTE) && !command_write;
  assign control_write = execute_write && control_hit && command_strobe[0];
  assign status_write = execute_write && status_hit && command_strobe[0];

  // LANE INJECTION
  assign bus_write = execute_write && tracking_hit;
  assign bus_read = execute_read && tracking_hit;
  assign bus_antenna = command_address[9:7];
  assign bus_address = command_address[6:2];
  assign bus_write_data = command_data;
  assign bus_write_strobe = command_strobe;

  // HANDSHAKE
  assign reply_seen = reply_valid[0] || reply_valid[1];
  assign reply_word = reply_valid[1] ? reply_data[1] : reply_data[0];
  assign finish = ((state == EXECUTE) && !bus_read) || ((state == WAIT_REPLY) && reply_seen);
  assign still_requested = request && !request_dropped;

  always_ff @(posedge clock) begin
    if (reset) begin
      state <= IDLE;
      acknowledge <= 1'b0;
      request_dropped <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          request_dropped <= 1'b0;
          if (request) begin
            state <= EXECUTE;
          end
        end
        EXECUTE, WAIT_REPLY: begin
          if (!request) begin
            request_dropped <= 1'b1;
          end
          if (finish) begin
            if (still_requested) begin
              state <= RESPOND;
              acknowledge <= 1'b1;
            end else begin
              state <= IDLE;
            end
          end else if (state == EXECUTE) begin
            state <= WAIT_REPLY;
          end
        end
        default: begin
          if (!request) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // Command capture
  always_ff @(posedge clock) begin
    if (state == IDLE) begin
      command_write <= request_write;
      command_address <= request_address;
      command_data <= request_write_data;
      command_strobe <= request_write_strobe;
    end
  end

  // Response data
  always_ff @(posedge clock) begin
    if (state == EXECUTE) begin
      acknowledge_error <= !(tracking_hit || control_hit || status_hit);
      if (command_write || tracking_hit) begin
        acknowledge_read_data <= 32'h0000_0000;
      end else if (control_hit) begin
        acknowledge_read_data <= {30'b0, apply_hold, upstream_enable};
      end else if (status_hit) begin
        acknowledge_read_data <= {29'b0, unpaired, apply_waiting, underrun};
      end else begin
        acknowledge_read_data <= 32'h0000_0000;
      end
    end else if (state == WAIT_REPLY && reply_seen) begin
      acknowledge_read_data <= reply_word;
    end
  end

  // CONTROL REGISTER
  always_ff @(posedge clock) begin
    if (reset) begin
      upstream_enable <= 1'b0;
      apply_hold <= 1'b0;
    end else if (control_write) begin
      upstream_enable <= command_data[0];
      apply_hold <= command_data[1];
    end
  end

  // STATUS REGISTER
  // A new event wins over a clear in the same cycle, so no event is lost.
  always_ff @(posedge clock) begin
    if (reset) begin
      underrun <= 1'b0;
      unpaired <= 1'b0;
    end else begin
      if (underrun_event) begin
        underrun <= 1'b1;
      end else if (status_write && command_data[0]) begin
        underrun <= 1'b0;
      end
      if (unpaired_event) begin
        unpaired <= 1'b1;
      end else if (status_write && command_data[2]) begin
        unpaired <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      apply_waiting <= 1'b0;
    end else if (lane_write_entered) begin
      apply_waiting <= 1'b1;
    end else if (lane_apply_entered) begin
      apply_waiting <= 1'b0;
    end
  end

endmodule
