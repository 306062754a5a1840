`timescale 1ns/1ps

module power_small_tb;

  logic       core_clk = 1'b0;
  logic       enable   = 1'b0;
  logic [7:0] data_in  = '0;
  wire  [7:0] data_out;

  always #0.625 core_clk = ~core_clk;

  power_small dut (
    .core_clk (core_clk),
    .scan_en  (1'b0),
    .enable   (enable),
    .data_in  (data_in),
    .data_out (data_out)
  );

  // +gates_open holds the clock gate's enable high, as a gate stuck open would.
  initial begin
    if ($test$plusargs("gates_open"))
      force dut.u_gate.ENA = 1'b1;

    repeat (20) @(posedge core_clk);
    $display("FIGURE idle_start_ns %0.3f", $realtime);
    repeat (100) @(posedge core_clk);
    $display("FIGURE idle_end_ns %0.3f", $realtime);

    @(negedge core_clk);
    enable = 1'b1;
    repeat (4) @(posedge core_clk);
    $display("FIGURE load_start_ns %0.3f", $realtime);
    repeat (100) begin
      @(negedge core_clk);
      data_in = 8'($urandom);
    end
    @(posedge core_clk);
    $display("FIGURE load_end_ns %0.3f", $realtime);
    repeat (4) @(posedge core_clk);
    $display("BENCH PASS");
    $finish;
  end

endmodule
