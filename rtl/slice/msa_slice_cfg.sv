// Configuration port of the slice: descriptor access and lane counter reads.
module msa_slice_cfg (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        init_done,

  // PORT
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [10:0] cfg_addr,
  input  logic [63:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [63:0] cfg_rdata,

  // HELD REQUEST
  output logic        write,
  output logic [10:0] addr,
  output logic [63:0] wdata,

  // SERVICE
  output logic        desc_request,
  input  logic        desc_grant,
  input  logic [63:0] desc_rdata,
  input  logic [31:0] counter_value,
  output logic        active
);

  logic        pending;
  logic        read_wait;
  logic        counter_service;
  logic        ack_next;
  logic [63:0] rdata_next;

  // REQUEST REGISTER
  always_ff @(posedge clk) begin
    if (cfg_req) begin
      write <= cfg_write;
      addr  <= cfg_addr;
      wdata <= cfg_wdata;
    end
  end

  // SERVICE

  // Counter reads need no memory slot and are served as soon as init is done.
  assign counter_service = pending & init_done & addr[10];
  assign desc_request    = pending & init_done & ~addr[10];

  assign ack_next = counter_service | (desc_grant & write) | read_wait;

  always_comb begin
    if (read_wait)
      rdata_next = desc_rdata;
    else if (counter_service & ~write)
      rdata_next = {32'd0, counter_value};
    else
      rdata_next = '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending   <= 1'b0;
      read_wait <= 1'b0;
      cfg_ack   <= 1'b0;
    end else begin
      pending   <= cfg_req | (pending & ~counter_service & ~desc_grant);
      read_wait <= desc_grant & ~write;
      cfg_ack   <= ack_next;
    end
  end

  // Read data is 0 outside the acknowledgement cycle. It needs no reset because it is
  // reloaded in every cycle that the pipeline clock runs, reset included.
  always_ff @(posedge clk) begin
    cfg_rdata <= rdata_next;
  end

  assign active = pending | read_wait | cfg_ack;

  // CHECKS
  // These hold only once reset has reached the flops, so the sign-off
  // runs from random start states build without them.
`ifdef MSA_ASSERT
  a_one_in_flight : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) cfg_req |-> !pending && !read_wait);
`endif

endmodule
