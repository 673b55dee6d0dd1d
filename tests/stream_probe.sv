// Prints the stream's valid flags at every rising clock edge of the workload.
module stream_probe (
  input logic clk,
  input logic smp_valid,
  input logic ring_in_valid,
  input logic ring_out_valid
);

  always @(posedge clk) begin
    $display("STREAM %0.3f %b %b %b", $realtime, smp_valid, ring_in_valid, ring_out_valid);
  end

endmodule

bind essence_bf stream_probe stream_probe_in_top (
  .clk(clk),
  .smp_valid(smp_valid),
  .ring_in_valid(ring_in_valid),
  .ring_out_valid(ring_out_valid)
);
