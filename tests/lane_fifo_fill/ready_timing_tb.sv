// Lane FIFO ready against its fill, with the pipe offering a request in every cycle.
`timescale 1ns / 1ps
module lane_fifo_ready_tb #(
  parameter int DEPTH = 20
);

  localparam int WIDTH     = 16;
  localparam int HOLD      = 8;     // cycles of offers kept up after ready falls

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             accept = 1'b0;
  logic             valid = 1'b0;
  logic [WIDTH-1:0] data = '0;
  logic             pop = 1'b0;
  logic             ready;
  logic             taken;
  logic             out_valid;
  logic [WIDTH-1:0] out_data;

  // The slice's pipeline gate is open whenever a lane offers, so the FIFO runs on
  // the plain clock here.
  msa_slice_lane_fifo #(
    .DEPTH(DEPTH),
    .WIDTH(WIDTH)
  ) u_fifo (
    .clk      (clk),
    .pipe_clk (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .accept   (accept),
    .in_valid (valid),
    .in_ready (ready),
    .in_data  (data),
    .taken    (taken),
    .out_valid(out_valid),
    .out_data (out_data),
    .out_pop  (pop)
  );

  always #0.625 clk = ~clk;

  // TRANSFER RECORD
  // The bench drives and looks at the falling edge, as the system bench does, so
  // it sees in each cycle the flops set by the rising edge before it.
  int               transfers = 0;
  int               taken_while_low = 0;
  int               offered_while_low = 0;
  int               read_words = 0;
  int               order_errors = 0;
  logic [WIDTH-1:0] stored [$];

  always @(posedge clk) begin
    if (rst_n && valid && ready) begin
      transfers <= transfers + 1;
      stored.push_back(data);
    end
    if (rst_n && pop && out_valid) begin
      read_words <= read_words + 1;
      if (stored.size() == 0 || out_data !== stored.pop_front())
        order_errors <= order_errors + 1;
    end
    if (rst_n && valid && !ready)
      offered_while_low <= offered_while_low + 1;
    if (rst_n && taken && !ready)
      taken_while_low <= taken_while_low + 1;
  end

  // STIMULUS
  int errors = 0;

  task automatic miss(string message);
    errors++;
    $display("MISS depth %0d: %s", DEPTH, message);
  endtask

  initial begin
    int fall_transfers;
    int fall_count;
    bit rise_after_pop;

    // Reset, then init done
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    accept = 1'b1;
    while (!ready) @(negedge clk);

    // Fill with no pops until ready is first seen low
    valid = 1'b1;
    for (int n = 0; n < DEPTH + 4 && ready; n++) begin
      data = WIDTH'(n + 1);
      @(negedge clk);
    end
    fall_transfers = transfers;
    fall_count = int'(u_fifo.count);
    if (ready)
      miss("ready never fell");
    if (fall_transfers != DEPTH || fall_count != DEPTH)
      miss($sformatf("ready fell after %0d transfers with %0d entries", fall_transfers, fall_count));

    // Keep offering new words while ready is low
    for (int n = 0; n < HOLD; n++) begin
      data = WIDTH'(16'hA000 + n);
      @(negedge clk);
      if (ready)
        miss("ready rose with no pop");
    end
    if (offered_while_low != HOLD)
      miss($sformatf("%0d offers seen while ready was low, %0d expected", offered_while_low, HOLD));

    // One pop: ready is high in the cycle after the popping edge
    data = WIDTH'(DEPTH + 1);
    pop = 1'b1;
    @(negedge clk);
    pop = 1'b0;
    rise_after_pop = ready;
    if (!ready)
      miss("ready still low in the cycle after a pop");
    @(negedge clk);
    if (ready || int'(u_fifo.count) != DEPTH)
      miss($sformatf("after the refill ready is %b with %0d entries", ready, u_fifo.count));

    // Pop and push in one cycle with one entry free: ready stays high
    data = WIDTH'(16'hB000);
    pop = 1'b1;
    @(negedge clk);
    data = WIDTH'(DEPTH + 2);
    @(negedge clk);
    pop = 1'b0;
    if (!ready || int'(u_fifo.count) != DEPTH - 1)
      miss($sformatf("push and pop at %0d entries left ready %b and %0d entries", DEPTH - 1, ready,
                     u_fifo.count));
    data = WIDTH'(DEPTH + 3);
    @(negedge clk);
    valid = 1'b0;
    if (ready || int'(u_fifo.count) != DEPTH)
      miss($sformatf("last push left ready %b and %0d entries", ready, u_fifo.count));

    // Drain: every word read is the next one transferred
    pop = 1'b1;
    while (out_valid) @(negedge clk);
    pop = 1'b0;
    if (order_errors != 0 || stored.size() != 0 || read_words != transfers)
      miss($sformatf("%0d words read of %0d transferred, %0d out of order", read_words, transfers, order_errors));
    if (taken_while_low != 0)
      miss($sformatf("%0d requests taken while ready was low", taken_while_low));

    $display("depth %0d: ready fell at transfer %0d with %0d entries, %0d of %0d offers taken while low, ready %s in the cycle after a pop, %0d of %0d words read in order",
             DEPTH, fall_transfers, fall_count, taken_while_low, offered_while_low, rise_after_pop ? "high" : "low",
             read_words - order_errors, transfers);
    $display("%s", errors == 0 ? "READY PASS" : "READY FAIL");
    $finish;
  end

endmodule
