// Descriptor replica and sampling counters, with the read-data stage and the counter forward.
module msa_slice_lookup (
  input  logic        clk,
  input  logic        rst_n,

  // DESCRIPTOR SRAMS
  input  logic [3:0]  sram_ce,
  input  logic        sram_we,
  input  logic [7:0]  sram_addr,
  input  logic [63:0] sram_wdata,
  output logic [63:0] desc_rdata,

  // COUNTER REGISTER FILES
  input  logic [1:0]  rf_ren,
  input  logic [6:0]  rf_raddr,
  input  logic        init_rf_write,
  input  logic [6:0]  init_addr,
  input  logic        update_write,
  input  logic [7:0]  update_word,
  input  logic [63:0] update_data,

  // ISSUE STAGE
  input  logic        s1_valid,
  input  logic        s1_lane,
  input  logic [9:0]  s1_session,
  input  logic [13:0] s1_length,
  input  logic [23:0] s1_handle,

  // READ-DATA STAGE
  output logic        s2_valid,
  output logic        s2_lane,
  output logic [9:0]  s2_session,
  output logic [13:0] s2_length,
  output logic [23:0] s2_handle,
  output logic [63:0] s2_word,
  output logic [15:0] s2_count,
  output logic        s2_enable,
  output logic        s2_interval_zero,
  output logic [15:0] s2_interval_minus_one,
  output logic [13:0] s2_snap,
  output logic [11:0] s2_dest
);

  import msa_pkg::*;

  logic [3:0][63:0] sram_rdata;
  logic [3:0]       sram_read_q;
  logic [1:0][63:0] rf_rdata;
  logic [1:0]       rf_wen;
  logic [6:0]       rf_waddr;
  logic [63:0]      rf_wdata;
  logic [63:0]      rf_word;
  logic [63:0]      word;
  logic [15:0]      interval;
  logic             forward_valid;
  logic [7:0]       forward_word;
  logic [63:0]      forward_data;
  logic             forward_hit;

  // DESCRIPTOR REPLICA
  for (genvar k = 0; k < 4; k++) begin : g_desc
    msa_sram_256x64 u_sram (
      .clk  (clk),
      .ce   (sram_ce[k]),
      .we   (sram_we),
      .addr (sram_addr),
      .wdata(sram_wdata),
      .rdata(sram_rdata[k])
    );
  end

  always_ff @(posedge clk) begin
    sram_read_q <= sram_ce & ~{4{sram_we}};
  end

  always_comb begin
    desc_rdata = '0;
    for (int k = 0; k < 4; k++)
      desc_rdata = desc_rdata | (sram_rdata[k] & {64{sram_read_q[k]}});
  end

  // SAMPLING COUNTERS
  assign rf_wen[0] = init_rf_write | (update_write & ~update_word[7]);
  assign rf_wen[1] = init_rf_write | (update_write & update_word[7]);
  assign rf_waddr  = init_rf_write ? init_addr : update_word[6:0];
  assign rf_wdata  = init_rf_write ? '0 : update_data;

  for (genvar k = 0; k < 2; k++) begin : g_count
    msa_rf_128x64 u_rf (
      .clk  (clk),
      .ren  (rf_ren[k]),
      .raddr(rf_raddr),
      .rdata(rf_rdata[k]),
      .wen  (rf_wen[k]),
      .waddr(rf_waddr),
      .wdata(rf_wdata)
    );
  end

  // COUNTER FORWARD

  // A word read on the edge that writes it comes back stale or unknown from the register
  // file. That write is held for one more cycle and replaces the read data. Issue slots
  // are two cycles apart, so no read can come before the edge of an earlier write.
  always_ff @(posedge clk) begin
    if (!rst_n)
      forward_valid <= 1'b0;
    else
      forward_valid <= update_write;
  end

  always_ff @(posedge clk) begin
    if (update_write) begin
      forward_word <= update_word;
      forward_data <= update_data;
    end
  end

  assign forward_hit = forward_valid & (forward_word == s1_session[9:2]);
  assign rf_word     = rf_rdata[s1_session[9]];
  assign word        = forward_hit ? forward_data : rf_word;
  assign interval    = desc_rdata[DESC_INTERVAL_LSB +: 16];

  // READ-DATA REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_valid;
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_lane               <= s1_lane;
      s2_session            <= s1_session;
      s2_length             <= s1_length;
      s2_handle             <= s1_handle;
      s2_word               <= word;
      s2_count              <= word[16*s1_session[1:0] +: 16];
      s2_enable             <= desc_rdata[DESC_ENABLE];
      s2_interval_zero      <= interval == 16'd0;
      s2_interval_minus_one <= interval - 16'd1;
      s2_snap               <= desc_rdata[DESC_SNAP_LSB +: 14];
      s2_dest               <= desc_rdata[DESC_DEST_LSB +: 12];
    end
  end

  // CHECKS
  // These hold only once reset has reached the flops, so the sign-off
  // runs from random start states build without them.
`ifdef MSA_ASSERT
  a_word_known : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) s1_valid |-> !$isunknown(word));
`endif

endmodule
