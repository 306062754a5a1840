// Round-robin arbiter whose search starts after the last grant taken.
module msa_rr_arbiter #(
  parameter int N = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic         advance,   // the grant of this cycle was taken
  output logic [N-1:0] grant
);

  logic [N-1:0] last;
  logic [N-1:0] after_last;
  logic [N-1:0] masked;
  logic [N-1:0] first_masked;
  logic [N-1:0] first_any;

  // REQUESTS ABOVE THE LAST GRANT FIRST
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < N; i++) begin
      after_last[i] = seen;
      seen          = seen | last[i];
    end
  end

  assign masked       = request & after_last;
  assign first_masked = masked & (~masked + 1'b1);
  assign first_any    = request & (~request + 1'b1);
  assign grant        = (|masked) ? first_masked : first_any;

  // POINTER
  always_ff @(posedge clk) begin
    if (!rst_n)
      last <= {1'b1, {(N-1){1'b0}}};
    else if (advance)
      last <= grant;
  end

endmodule
