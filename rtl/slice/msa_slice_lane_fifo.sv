// Skid FIFO of one lane in flops, written on a clock gated by the lane's valid.
module msa_slice_lane_fifo #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 48
) (
  input  logic             clk,
  input  logic             pipe_clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             accept,     // init done from the next edge on
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             taken,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_pop
);

  localparam int PTR_W   = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  localparam logic [PTR_W-1:0]   LAST_ENTRY  = PTR_W'(DEPTH - 1);
  localparam logic [COUNT_W-1:0] FULL        = COUNT_W'(DEPTH);
  localparam logic [COUNT_W-1:0] ALMOST_FULL = COUNT_W'(DEPTH - 1);
  localparam logic [COUNT_W-1:0] ONE         = COUNT_W'(1);

  logic               write_clk;
  logic               ready_q;
  logic               push;
  logic [PTR_W-1:0]   write_ptr;
  logic [PTR_W-1:0]   read_ptr;
  logic [COUNT_W-1:0] count;
  logic [COUNT_W-1:0] count_if_push;
  logic [COUNT_W-1:0] count_if_idle;
  logic [COUNT_W-1:0] count_next;
  logic               full_next;
  logic               nonempty_next;
  logic [WIDTH-1:0]   entry [DEPTH];

  // WRITE SIDE

  // The gate also opens in reset, so the write pointer clears even with valid low.
  msa_clock_gate u_write_gate (
    .clk    (clk),
    .enable (in_valid | ~rst_n),
    .scan_en(scan_en),
    .gclk   (write_clk)
  );

  // Ready is held low in the first cycle of reset, before its own flop clears.
  assign in_ready = ready_q & rst_n;
  assign push     = in_valid & in_ready;
  assign taken    = push;

  always_ff @(posedge write_clk) begin
    if (!rst_n)
      write_ptr <= '0;
    else if (push)
      write_ptr <= (write_ptr == LAST_ENTRY) ? '0 : write_ptr + 1'b1;
  end

  // The entry under the write pointer is loaded whenever the lane is ready, so the late
  // valid stays off the entry enables. That entry holds no request until the pointer moves on.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    always_ff @(posedge write_clk) begin
      if (ready_q && write_ptr == PTR_W'(i))
        entry[i] <= in_data;
    end
  end

  // READ SIDE
  assign out_data = entry[read_ptr];

  always_ff @(posedge pipe_clk) begin
    if (!rst_n)
      read_ptr <= '0;
    else if (out_pop)
      read_ptr <= (read_ptr == LAST_ENTRY) ? '0 : read_ptr + 1'b1;
  end

  // OCCUPANCY AND READY

  // Valid arrives late, so it only selects between terms formed ahead of it.
  assign count_if_push = out_pop ? count : count + ONE;
  assign count_if_idle = out_pop ? count - ONE : count;
  assign count_next    = push ? count_if_push : count_if_idle;

  assign full_next     = ~out_pop & ((count == FULL) | (push & (count == ALMOST_FULL)));
  assign nonempty_next = push | (count > ONE) | ((count == ONE) & ~out_pop);

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      count     <= '0;
      out_valid <= 1'b0;
      ready_q   <= 1'b0;
    end else begin
      count     <= count_next;
      out_valid <= nonempty_next;
      ready_q   <= accept & ~full_next;
    end
  end

  // CHECKS
  // These hold only once reset has reached the flops, so the sign-off
  // runs from random start states build without them.
`ifdef MSA_ASSERT
  a_no_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) push |-> count != FULL);
  a_no_underflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) out_pop |-> out_valid);
`endif

endmodule
