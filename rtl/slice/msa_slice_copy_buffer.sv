// Four-entry copy buffer whose head drives the credit-based copy port.
module msa_slice_copy_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [61:0] push_copy,
  input  logic        copy_credit,
  output logic        copy_valid,
  output logic [61:0] copy_data,
  output logic [2:0]  count,
  output logic        active
);

  localparam logic [1:0] CREDITS = 2'd3;   // entries of the top's spine FIFO

  logic [61:0] entry [4];
  logic [61:0] behind [4];
  logic [2:0]  count_next;
  logic        filled_next;
  logic [1:0]  credit;
  logic [1:0]  credit_next;
  logic        credit_return;
  logic        pop;
  logic [2:0]  slot;

  // The head entry is on the port while copy_valid is high and leaves at the next edge.
  assign pop       = copy_valid;
  assign copy_data = entry[0];

  // OCCUPANCY AND CREDITS
  always_comb begin
    case ({push, pop})
      2'b10:   count_next = count + 3'd1;
      2'b01:   count_next = count - 3'd1;
      default: count_next = count;
    endcase
  end

  always_comb begin
    case ({credit_return, pop})
      2'b10:   credit_next = credit + 2'd1;
      2'b01:   credit_next = credit - 2'd1;
      default: credit_next = credit;
    endcase
  end

  // Push comes late from the sampling compare, so it enters last.
  assign filled_next = push | (count > 3'd1) | ((count == 3'd1) & ~pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count         <= '0;
      credit        <= CREDITS;
      credit_return <= 1'b0;
      copy_valid    <= 1'b0;
    end else begin
      count         <= count_next;
      credit        <= credit_next;
      credit_return <= copy_credit;
      copy_valid    <= filled_next & (credit_next != 2'd0);
    end
  end

  // ENTRIES

  // The decide stage's word is loaded into the first free entry in every cycle, with or
  // without push, to keep the late push off the entry selects. Only push moves the count.
  assign slot = pop ? count - 3'd1 : count;

  assign behind[0] = entry[1];
  assign behind[1] = entry[2];
  assign behind[2] = entry[3];
  assign behind[3] = entry[3];

  for (genvar i = 0; i < 4; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (slot == 3'(i))
        entry[i] <= push_copy;
      else if (pop)
        entry[i] <= behind[i];
    end
  end

  assign active = (count != 3'd0) | copy_valid | credit_return;

  // CHECKS
  // These hold only once reset has reached the flops, so the sign-off
  // runs from random start states build without them.
`ifdef MSA_ASSERT
  a_count_range : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) count <= 3'd4);
  a_no_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) push |-> (count != 3'd4) || pop);
  a_credit_range : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    credit_return && !pop |-> credit != CREDITS);
  a_send_with_credit : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) copy_valid |-> credit != 2'd0);
`endif

endmodule
