// Ring input register and pairing of even and odd channels into buffer writes.
module bf_ring_input (
  input  logic         clock,
  input  logic         reset,

  // Ring input ports
  input  logic         ring_in_valid,
  input  logic [9:0]   ring_in_channel,
  input  logic [191:0] ring_in_i,
  input  logic [191:0] ring_in_q,

  // Pair write to the ring buffer, word {odd {q, i}, even {q, i}}
  input  logic         write_done,
  output logic         write_valid,
  output logic [7:0]   write_address,
  output logic         write_tag,
  output logic [767:0] write_data,
  output logic         next_write_valid,
  output logic [7:0]   next_write_address,

  output logic         unpaired_event
);

  logic         input_valid;
  logic [9:0]   input_channel;
  logic [383:0] input_data;
  logic         even_held;
  logic [9:1]   even_channel;
  logic [383:0] even_data;
  logic         input_even;
  logic         input_odd;
  logic         partner_held;
  logic         pair_arriving;

  // INPUT REGISTER
  // Loaded only with a valid channel, so that idle beats do not toggle the pairing registers' inputs.
  always_ff @(posedge clock) begin
    if (ring_in_valid) begin
      input_channel <= ring_in_channel;
      input_data <= {ring_in_q, ring_in_i};
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= ring_in_valid;
    end
  end

  // PAIRING
  assign input_even = input_valid && !input_channel[0];
  assign input_odd = input_valid && input_channel[0];
  assign partner_held = even_held && (even_channel == input_channel[9:1]);
  assign pair_arriving = input_odd && partner_held;

  always_ff @(posedge clock) begin
    if (input_even) begin
      even_channel <= input_channel[9:1];
      even_data <= input_data;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      even_held <= 1'b0;
      unpaired_event <= 1'b0;
    end else begin
      if (input_even) begin
        even_held <= 1'b1;
      end else if (pair_arriving) begin
        even_held <= 1'b0;
      end
      unpaired_event <= (input_even && even_held) || (input_odd && !partner_held);
    end
  end

  // WRITE REGISTER
  // A pair never meets an unwritten one here. Pairs complete at most every
  // second cycle, and a write waits at most one cycle for the port.
  assign next_write_valid = pair_arriving || (write_valid && !write_done);
  assign next_write_address = pair_arriving ? input_channel[8:1] : write_address;

  always_ff @(posedge clock) begin
    if (pair_arriving) begin
      write_address <= input_channel[8:1];
      write_tag <= input_channel[9];
      write_data <= {input_data, even_data};
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= next_write_valid;
    end
  end

endmodule
