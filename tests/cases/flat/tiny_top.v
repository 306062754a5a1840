module tiny_top (clk, scan_en, data_in, data_out);
  input clk;
  input scan_en;
  input data_in;
  output data_out;
  wire clk_root;
  wire clk_top;
  wire input_n;
  wire part0_out;
  wire part1_out;
  wire top_n;
  BUFx4_ASAP7_75t_R clock_root (.A(clk), .Y(clk_root));
  BUFx4_ASAP7_75t_R clock_top (.A(clk_root), .Y(clk_top));
  DFFHQNx1_ASAP7_75t_R input_reg (.CLK(clk_top), .D(data_in), .QN(input_n));
  tiny_part u_part0 (.clk(clk_root), .scan_en(scan_en), .data_in(input_n), .data_out(part0_out));
  tiny_part u_part1 (.clk(clk_root), .scan_en(scan_en), .data_in(part0_out), .data_out(part1_out));
  DFFHQNx1_ASAP7_75t_R output_reg (.CLK(clk_top), .D(part1_out), .QN(top_n));
  BUFx2_ASAP7_75t_R output_buffer (.A(top_n), .Y(data_out));
endmodule
