// Fill record of one lane FIFO over a bench run, bound into every lane FIFO.
module lane_fifo_fill_probe #(
  parameter int DEPTH   = 20,
  parameter int COUNT_W = 5
) (
  input logic               clk,
  input logic               rst_n,
  input logic               accept,
  input logic               in_valid,
  input logic               ready_q,
  input logic               push,
  input logic [COUNT_W-1:0] count
);

  int   most = 0;            // most entries held at once
  int   full_cycles = 0;
  int   ready_falls = 0;
  int   offered_while_low = 0;
  int   taken_while_low = 0;
  int   ready_mismatches = 0;  // ready low with an entry free, or high while full
  logic settled = 1'b0;        // ready was last set out of reset with init done
  logic ready_before = 1'b0;

  // Sampled on the free-running clock, before the edge updates the FIFO.
  always @(posedge clk) begin
    if (int'(count) > most)
      most <= int'(count);
    if (rst_n && int'(count) == DEPTH)
      full_cycles <= full_cycles + 1;
    if (rst_n && settled && ready_before && !ready_q)
      ready_falls <= ready_falls + 1;
    if (rst_n && settled && in_valid && !ready_q)
      offered_while_low <= offered_while_low + 1;
    if (push && !ready_q)
      taken_while_low <= taken_while_low + 1;
    if (rst_n && settled && (ready_q != (int'(count) != DEPTH)))
      ready_mismatches <= ready_mismatches + 1;
    settled      <= rst_n & accept & (settled | ready_q);
    ready_before <= ready_q;
  end

  final
    $display("- lane fifo %m depth %0d most %0d full_cycles %0d ready_falls %0d offered_while_low %0d taken_while_low %0d ready_mismatches %0d",
             DEPTH, most, full_cycles, ready_falls, offered_while_low, taken_while_low, ready_mismatches);

endmodule

bind msa_slice_lane_fifo lane_fifo_fill_probe #(
  .DEPTH  (DEPTH),
  .COUNT_W(COUNT_W)
) u_fill_probe (
  .clk     (clk),
  .rst_n   (rst_n),
  .accept  (accept),
  .in_valid(in_valid),
  .ready_q (ready_q),
  .push    (push),
  .count   (count)
);
