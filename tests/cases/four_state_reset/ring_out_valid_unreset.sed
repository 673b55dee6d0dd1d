s/ring_out_valid <= 1'b0;/ring_out_valid <= ring_out_valid;/
