// Enqueue port: round-robin over the bank heads, skid entry and output register.
module msa_enqueue_port
  import msa_pkg::*;
#(
  parameter logic [1:0] PORT = 2'd0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,
  input  logic             scan_en,
  input  logic [7:0]       bank_valid,
  input  logic [7:0][63:0] bank_data,
  output logic [7:0]       bank_pop,
  output logic             enq_valid,
  output logic [63:0]      enq_data,
  input  logic             enq_ready
);

  logic        gclk;
  logic        gate_enable;
  logic [7:0]  request;
  logic [7:0]  winner;
  logic        take;
  logic [63:0] chosen;
  logic        sent;
  logic        out_load;
  logic        skid_load;
  logic        out_valid;
  logic        skid_valid;
  logic [63:0] skid_data;

  // CLOCK GATE
  assign gate_enable = !rst_n | (|request) | out_valid | skid_valid;

  msa_clock_gate u_gate (
    .clk    (clk),
    .enable (gate_enable),
    .scan_en(scan_en),
    .gclk   (gclk)
  );

  // ARBITER
  // A new copy is taken only while the skid entry is free, so the arbiter
  // never needs the ready of this cycle.
  always_comb begin
    for (int k = 0; k < 8; k++)
      request[k] = bank_valid[k] & (bank_data[k][COPY_DEST_LSB + 10 +: 2] == PORT);
  end

  assign take = !skid_valid & (|request);

  msa_rr_arbiter #(
    .N(8)
  ) u_arbiter (
    .clk    (gclk),
    .rst_n  (rst_n),
    .request(request),
    .advance(take),
    .grant  (winner)
  );

  assign bank_pop = winner & {8{take}};

  always_comb begin
    chosen = '0;
    for (int k = 0; k < 8; k++)
      chosen = chosen | ({64{winner[k]}} & bank_data[k]);
  end

  // OUTPUT REGISTER AND SKID ENTRY
  // The output register moves on valid and ready at the pin. Its data and
  // the free skid entry load whatever is offered, so the pin ready reaches
  // the data enables through one gate and valid alone marks a copy.
  assign sent      = enq_valid & enq_ready;
  assign out_load  = !out_valid | enq_ready;
  assign skid_load = take & out_valid & !sent;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      out_valid  <= skid_valid | take | (out_valid & !sent);
      skid_valid <= skid_valid ? !sent : skid_load;
    end
  end

  // The synchronized reset also holds valid low. The port then offers
  // nothing from the cycle in which the reset leaves the synchronizer, one
  // edge before the output flop clears.
  assign enq_valid = out_valid & port_rst_n;

  always_ff @(posedge gclk) begin
    if (out_load)
      enq_data <= skid_valid ? skid_data : chosen;
    if (!skid_valid)
      skid_data <= chosen;
  end

  // CHECKS
  // These hold only once reset has reached the flops, so the sign-off
  // runs from random start states build without them.
`ifdef MSA_ASSERT
  held_while_stalled: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    enq_valid && !enq_ready |=> enq_valid && $stable(enq_data));
`endif

endmodule
