// Wrapping per-lane counters of requests taken, copies sent and copies truncated.
module msa_slice_lane_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  taken,
  input  logic        sent,
  input  logic        truncated,
  input  logic        lane,
  input  logic [3:0]  read_index,   // {lane, counter}
  output logic [31:0] read_value,
  output logic        active
);

  logic [1:0]       taken_q;
  logic [1:0]       sent_q;
  logic [1:0]       truncated_q;
  logic [1:0][31:0] taken_count;
  logic [1:0][31:0] sent_count;
  logic [1:0][31:0] truncated_count;

  // EVENTS

  // Events are registered first so that the increments stay off the decide path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_q     <= '0;
      sent_q      <= '0;
      truncated_q <= '0;
    end else begin
      taken_q     <= taken;
      sent_q      <= {sent & lane, sent & ~lane};
      truncated_q <= {truncated & lane, truncated & ~lane};
    end
  end

  // COUNTERS
  for (genvar l = 0; l < 2; l++) begin : g_lane
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        taken_count[l]     <= '0;
        sent_count[l]      <= '0;
        truncated_count[l] <= '0;
      end else begin
        if (taken_q[l])
          taken_count[l] <= taken_count[l] + 32'd1;
        if (sent_q[l])
          sent_count[l] <= sent_count[l] + 32'd1;
        if (truncated_q[l])
          truncated_count[l] <= truncated_count[l] + 32'd1;
      end
    end
  end

  // READ
  always_comb begin
    case (read_index[2:0])
      3'd0:    read_value = taken_count[read_index[3]];
      3'd1:    read_value = sent_count[read_index[3]];
      3'd2:    read_value = truncated_count[read_index[3]];
      default: read_value = '0;
    endcase
  end

  assign active = (|taken_q) | (|sent_q) | (|truncated_q);

endmodule
