// Core reset synchronizer and the register stage toward each slice.
module msa_core_reset (
  input  logic       clk,
  input  logic       core_rst_n,
  output logic       rst_n,
  output logic       port_rst_n,    // enqueue valid mask, placed by the enq pins
  output logic [3:0] slice_rst_n
);

  msa_reset_sync u_sync (
    .clk      (clk),
    .rst_n_in (core_rst_n),
    .rst_n_out(rst_n)
  );

  // A second chain of its own masks the enqueue valids. The main reset fans
  // out over the whole top and would leave too little of the output budget.
  msa_reset_sync u_port_sync (
    .clk      (clk),
    .rst_n_in (core_rst_n),
    .rst_n_out(port_rst_n)
  );

  // One flop per slice, placed next to its reset pin
  always_ff @(posedge clk) begin
    slice_rst_n <= {4{rst_n}};
  end

endmodule
