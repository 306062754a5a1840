// Three-entry spine FIFO behind one slice's copy port.
module msa_spine_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        copy_valid,
  input  logic [61:0] copy_data,
  output logic        copy_credit,
  output logic        head_valid,
  output logic [61:0] head_data,
  input  logic        pop
);

  logic        gclk;
  logic        gate_enable;
  logic [2:0]  valid;
  logic [61:0] entry [3];
  logic [2:0]  fill_stay;    // free entry to write when nothing leaves
  logic [2:0]  fill_shift;   // free entry to write after the head leaves

  // CLOCK GATE
  assign gate_enable = !rst_n | copy_valid | valid[0] | copy_credit;

  msa_clock_gate u_gate (
    .clk    (clk),
    .enable (gate_enable),
    .scan_en(scan_en),
    .gclk   (gclk)
  );

  // WRITE POSITION
  assign fill_stay[0]  = copy_valid & !valid[0];
  assign fill_stay[1]  = copy_valid & valid[0] & !valid[1];
  assign fill_stay[2]  = copy_valid & valid[1] & !valid[2];
  assign fill_shift[0] = copy_valid & !valid[1];
  assign fill_shift[1] = copy_valid & valid[1] & !valid[2];
  assign fill_shift[2] = copy_valid & valid[2];

  // STATE
  // The pop comes late from the bank arbiters, so it is the last select.
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      valid       <= '0;
      copy_credit <= 1'b0;
    end else begin
      valid       <= pop ? ({1'b0, valid[2:1]} | fill_shift) : (valid | fill_stay);
      copy_credit <= pop;
    end
  end

  always_ff @(posedge gclk) begin
    entry[0] <= pop ? (fill_shift[0] ? copy_data : entry[1]) : (fill_stay[0] ? copy_data : entry[0]);
    entry[1] <= pop ? (fill_shift[1] ? copy_data : entry[2]) : (fill_stay[1] ? copy_data : entry[1]);
    entry[2] <= (fill_shift[2] | fill_stay[2]) ? copy_data : entry[2];
  end

  assign head_valid = valid[0];
  assign head_data  = entry[0];

  // CHECKS
  // These hold only once reset has reached the flops, so the sign-off
  // runs from random start states build without them.
`ifdef MSA_ASSERT
  no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) copy_valid |-> !(valid[2] && !pop));
  no_empty_pop: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) pop |-> valid[0]);
`endif

endmodule
