// Clears the descriptor SRAMs and counter register files after reset.
module msa_slice_init (
  input  logic       clk,
  input  logic       rst_n,
  output logic       write,
  output logic       rf_write,
  output logic [7:0] addr,
  output logic       done,
  output logic       done_next,
  output logic       active
);

  // Memories stay idle while the slice is held in reset.
  assign write     = active & rst_n;
  assign rf_write  = write & ~addr[7];
  assign done_next = rst_n & (done | (active & (addr == 8'hff)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b1;
      addr   <= '0;
      done   <= 1'b0;
    end else begin
      done <= done_next;
      if (active) begin
        addr <= addr + 8'd1;
        if (addr == 8'hff)
          active <= 1'b0;
      end
    end
  end

endmodule
