// Register port front end on reg_clk, with the request handshake toward the core.
module msa_reg_front (
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  // HOST
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // CORE SIDE
  output logic        req_level,
  output logic        cmd_write,
  output logic [15:0] cmd_addr,
  output logic [31:0] cmd_wdata,
  output logic [16:0] cmd_headroom,     // burst - rate of a budget write
  output logic [31:0] staging,          // DESC_LO write data
  input  logic        ack_level,
  input  logic        idle_level,
  input  logic [31:0] core_rdata
);

  logic rst_n;
  logic ack_seen;
  logic idle_seen;
  logic launch;
  logic finish;
  logic desc_low_write;

  // SYNCHRONIZERS
  msa_reset_sync u_reset_sync (
    .clk      (reg_clk),
    .rst_n_in (reg_rst_n),
    .rst_n_out(rst_n)
  );

  msa_sync2 u_ack_sync (
    .clk  (reg_clk),
    .rst_n(rst_n),
    .d    (ack_level),
    .q    (ack_seen)
  );

  // The idle level reads as busy out of reset. A request cut off by reset is
  // then never followed by a new one until the core has dropped it.
  msa_sync2 u_idle_sync (
    .clk  (reg_clk),
    .rst_n(rst_n),
    .d    (idle_level),
    .q    (idle_seen)
  );

  // HANDSHAKE
  // Only a request still held at the pin is acknowledged, so a host that
  // drops its request with reg_rst_n sees no acknowledgement while the reset
  // passes through the synchronizer.
  assign launch         = reg_req & !req_level & !reg_ack & !ack_seen & idle_seen;
  assign finish         = req_level & ack_seen & reg_req;
  assign desc_low_write = cmd_write & (cmd_addr[15:11] == 5'd0) & !cmd_addr[0];

  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      req_level <= 1'b0;
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
      staging   <= '0;
    end else begin
      req_level <= launch | (req_level & !ack_seen);
      reg_ack   <= finish;
      reg_rdata <= finish ? core_rdata : 32'b0;
      if (finish & desc_low_write)
        staging <= cmd_wdata;
    end
  end

  // The command stays unchanged from launch until the next launch, which
  // waits for the core side to be idle. The headroom of a budget write is
  // formed here, where the slow clock leaves time for it.
  always_ff @(posedge reg_clk) begin
    if (launch) begin
      cmd_write    <= reg_write;
      cmd_addr     <= reg_addr;
      cmd_wdata    <= reg_wdata;
      cmd_headroom <= {1'b0, reg_wdata[31:16]} - {5'b0, reg_wdata[11:0]};
    end
  end

endmodule
