// Ring buffer of upstream channel pairs: six banks, written and tag bits, port arbitration and the pair register.
module bf_ring_buffer (
  input  logic         clock,
  input  logic         reset,

  // Read request from control pipeline ranks 6 and 7
  input  logic         next_read_valid,
  input  logic [8:0]   next_read_channel,
  input  logic         read_valid,
  input  logic [9:0]   read_channel,

  // Pair write from the ring input, with the write register's next state
  input  logic         write_valid,
  input  logic [7:0]   write_address,
  input  logic         write_tag,
  input  logic [767:0] write_data,
  input  logic         next_write_valid,
  input  logic [7:0]   next_write_address,
  output logic         write_done,

  // Pair register and upstream hit for the channel in the output stage
  output logic [767:0] pair_data,
  output logic         term_hit
);

  logic         read_request;
  logic         next_read_request;
  logic         write_waiting;
  logic         next_read_grant;
  logic         next_write_grant;
  logic         read_grant;
  logic         write_grant;
  logic         bank_enable;
  logic [7:0]   bank_address;
  logic [767:0] bank_read_data;
  logic [255:0] written;
  logic [255:0] tag;
  logic         read_attempted;
  logic         read_granted;
  logic         read_hit;
  logic [9:1]   read_pair_channel;
  logic         pair_hit;
  logic [9:1]   pair_channel;
  logic         next_pair_hit;
  logic [9:1]   next_pair_channel;

  // PORT ARBITRATION
  // Decided a cycle ahead, so the bank pins come straight from registers.
  // A read wins the port. A write that has already waited one cycle takes
  // the port instead, and that read misses.
  assign read_request = read_valid && !read_channel[0];
  assign next_read_request = next_read_valid && !next_read_channel[0];
  assign write_waiting = write_valid && !write_grant;
  assign next_read_grant = next_read_request && !write_waiting;
  assign next_write_grant = next_write_valid && (!next_read_request || write_waiting);

  always_ff @(posedge clock) begin
    if (reset) begin
      read_grant <= 1'b0;
      write_grant <= 1'b0;
      bank_enable <= 1'b0;
    end else begin
      read_grant <= next_read_grant;
      write_grant <= next_write_grant;
      bank_enable <= next_read_grant || next_write_grant;
    end
  end

  always_ff @(posedge clock) begin
    bank_address <= next_write_grant ? next_write_address : next_read_channel[8:1];
  end

  assign write_done = write_grant;

  // BANKS
  for (genvar bank = 0; bank < 6; bank++) begin : g_bank
    ring_bank u_ring_bank (
      .clock        (clock),
      .enable       (bank_enable),
      .write_enable (write_grant),
      .address      (bank_address),
      .write_data   (write_data[128*bank +: 128]),
      .read_data    (bank_read_data[128*bank +: 128])
    );
  end

  // WRITTEN AND TAG BITS
  always_ff @(posedge clock) begin
    if (reset) begin
      written <= '0;
    end else begin
      if (write_grant) begin
        written[write_address] <= 1'b1;
      end
      if (read_grant) begin
        written[read_channel[8:1]] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (write_grant) begin
      tag[write_address] <= write_tag;
    end
  end

  // READ EDGE
  always_ff @(posedge clock) begin
    read_hit <= read_grant && written[read_channel[8:1]] && (tag[read_channel[8:1]] == read_channel[9]);
    read_pair_channel <= read_channel[9:1];   // also the channel of rank 8
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      read_attempted <= 1'b0;
      read_granted <= 1'b0;
    end else begin
      read_attempted <= read_request;
      read_granted <= read_grant;
    end
  end

  // PAIR REGISTER
  // Loaded only after a granted read, because the bank output is undefined
  // after a cycle without access.
  always_ff @(posedge clock) begin
    if (read_granted) begin
      pair_data <= bank_read_data;
    end
  end

  assign next_pair_hit = read_attempted ? read_hit : pair_hit;
  assign next_pair_channel = read_attempted ? read_pair_channel : pair_channel;

  always_ff @(posedge clock) begin
    pair_channel <= next_pair_channel;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      pair_hit <= 1'b0;
    end else begin
      pair_hit <= next_pair_hit;
    end
  end

  // UPSTREAM HIT
  // Compared one cycle ahead of the output stage, against the channel that
  // enters it next, to keep the compare off the output adder path.
  always_ff @(posedge clock) begin
    term_hit <= next_pair_hit && (next_pair_channel == read_pair_channel);
  end

endmodule
