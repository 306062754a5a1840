`timescale 1ns/1ps

module msa_xcheck_tb;

  localparam real CORE_PERIOD_NS = 1.25;
  localparam real REG_PERIOD_NS  = 10.0;
  localparam int  CORE_RESET_CYCLES = 16;
  localparam int  REG_RESET_CYCLES  = 4;
  localparam int  RUN_CYCLES = 1200;   // core cycles after reset; init takes 256

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic reg_clk  = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n  = 1'b0;

  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;

  // reg_clk starts a third of a core period late so that its edges never line up with core_clk's.
  initial begin
    #(CORE_PERIOD_NS / 3);
    forever #(REG_PERIOD_NS / 2) reg_clk = ~reg_clk;
  end

  // INPUTS
  logic [3:0][1:0]        lane_valid = '0;
  logic [3:0][1:0][95:0]  lane_data  = '0;
  logic [3:0]             enq_ready  = '1;
  logic                   reg_req    = 1'b0;
  logic                   reg_write  = 1'b0;
  logic [15:0]            reg_addr   = '0;
  logic [31:0]            reg_wdata  = '0;
  logic                   scan_en    = 1'b0;
  logic [7:0]             scan_in    = '0;

  // OUTPUTS
  wire  [3:0][1:0]        lane_ready;
  wire  [3:0]             enq_valid;
  wire  [3:0][63:0]       enq_data;
  wire                    reg_ack;
  wire  [31:0]            reg_rdata;
  wire  [7:0]             scan_out;

  msa_top dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .reg_clk           (reg_clk),
    .reg_rst_n         (reg_rst_n),
    .pipe0_lane0_valid (lane_valid[0][0]),
    .pipe0_lane0_ready (lane_ready[0][0]),
    .pipe0_lane0_data  (lane_data[0][0]),
    .pipe0_lane1_valid (lane_valid[0][1]),
    .pipe0_lane1_ready (lane_ready[0][1]),
    .pipe0_lane1_data  (lane_data[0][1]),
    .pipe1_lane0_valid (lane_valid[1][0]),
    .pipe1_lane0_ready (lane_ready[1][0]),
    .pipe1_lane0_data  (lane_data[1][0]),
    .pipe1_lane1_valid (lane_valid[1][1]),
    .pipe1_lane1_ready (lane_ready[1][1]),
    .pipe1_lane1_data  (lane_data[1][1]),
    .pipe2_lane0_valid (lane_valid[2][0]),
    .pipe2_lane0_ready (lane_ready[2][0]),
    .pipe2_lane0_data  (lane_data[2][0]),
    .pipe2_lane1_valid (lane_valid[2][1]),
    .pipe2_lane1_ready (lane_ready[2][1]),
    .pipe2_lane1_data  (lane_data[2][1]),
    .pipe3_lane0_valid (lane_valid[3][0]),
    .pipe3_lane0_ready (lane_ready[3][0]),
    .pipe3_lane0_data  (lane_data[3][0]),
    .pipe3_lane1_valid (lane_valid[3][1]),
    .pipe3_lane1_ready (lane_ready[3][1]),
    .pipe3_lane1_data  (lane_data[3][1]),
    .enq0_valid        (enq_valid[0]),
    .enq0_ready        (enq_ready[0]),
    .enq0_data         (enq_data[0]),
    .enq1_valid        (enq_valid[1]),
    .enq1_ready        (enq_ready[1]),
    .enq1_data         (enq_data[1]),
    .enq2_valid        (enq_valid[2]),
    .enq2_ready        (enq_ready[2]),
    .enq2_data         (enq_data[2]),
    .enq3_valid        (enq_valid[3]),
    .enq3_ready        (enq_ready[3]),
    .enq3_data         (enq_data[3]),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // RESET SEQUENCE
  bit core_out_of_reset = 1'b0;
  bit reg_out_of_reset  = 1'b0;

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_out_of_reset = 1'b1;
  end

  initial begin
    repeat (REG_RESET_CYCLES) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    reg_out_of_reset = 1'b1;
  end

  // CHECKS
  // Outputs settle after the rising edge, so they are sampled on the falling edge.
  int core_checks = 0;
  int reg_checks  = 0;
  int failures    = 0;
  int ready_high  = 0;

  task automatic report(input string what);
    failures++;
    if (failures <= 20)
      $error("XCHECK %s unknown at %0t", what, $realtime);
  endtask

  always @(negedge core_clk) begin
    if (core_out_of_reset) begin
      core_checks++;
      for (int p = 0; p < 4; p++)
        for (int l = 0; l < 2; l++) begin
          if ($isunknown(lane_ready[p][l]))
            report($sformatf("pipe%0d_lane%0d_ready", p, l));
          else if (lane_ready[p][l])
            ready_high++;
        end
      for (int q = 0; q < 4; q++) begin
        if ($isunknown(enq_valid[q]))
          report($sformatf("enq%0d_valid", q));
        else if (enq_valid[q] && $isunknown(enq_data[q]))
          report($sformatf("enq%0d_data with valid high", q));
      end
    end
  end

  always @(negedge reg_clk) begin
    if (reg_out_of_reset) begin
      reg_checks++;
      if ($isunknown(reg_ack))
        report("reg_ack");
      else if (reg_ack && $isunknown(reg_rdata))
        report("reg_rdata with reg_ack high");
    end
  end

  // REGISTER READ
  // With +register_read, one read of DESC_LO of session 0 follows the idle run,
  // so that state behind the register port shows at reg_ack and reg_rdata.
  task automatic register_read();
    int waited = 0;
    @(negedge reg_clk);
    reg_req = 1'b1;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 100);
    if (reg_ack !== 1'b1) begin
      failures++;
      $error("XCHECK no reg_ack within %0d reg_clk cycles", waited);
    end
    reg_req = 1'b0;
    repeat (4) @(negedge reg_clk);
  endtask

  // RUN
  // Every lane must be ready by the end, or init has not finished and the run
  // has not covered the steady idle state.
  initial begin
    $timeformat(-9, 3, " ns", 0);
    wait (core_out_of_reset);
    repeat (RUN_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    if (lane_ready !== '1) begin
      failures++;
      $error("XCHECK lanes not all ready after %0d cycles: %b", RUN_CYCLES, lane_ready);
    end
    if ($test$plusargs("register_read"))
      register_read();
    $display("XCHECK %0d core samples, %0d reg samples, %0d ready samples high, %0d failures",
             core_checks, reg_checks, ready_high, failures);
    if (failures == 0 && core_checks >= RUN_CYCLES && reg_checks > 0)
      $display("XCHECK PASS");
    else
      $error("XCHECK FAIL");
    $finish;
  end

endmodule
