Compact derivative of the 800 MHz grade (release 1.5): the lane FIFO depth at
12, the low end of its accepted range of 12 to 20. Applied by make after the
1.2 patches, to a copy of the sources.

--- a/rtl/slice/msa_slice.sv
+++ b/rtl/slice/msa_slice.sv
@@ -2,7 +2,7 @@
 module msa_slice
   import msa_pkg::*;
 #(
-  parameter int LANE_FIFO_DEPTH = 20
+  parameter int LANE_FIFO_DEPTH = 12
 ) (
   input  logic                  core_clk,
   input  logic                  core_rst_n,
