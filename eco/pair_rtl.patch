--- a/rtl/top/msa_reg_core.sv
+++ b/rtl/top/msa_reg_core.sv
@@ -63,12 +63,15 @@
   logic        is_desc;
   logic        is_budget;
   logic        is_drops;
+  logic        is_pair_range;
+  logic        pair_read;
   logic        is_counter;
   logic        commit;
   logic        slice_access;
   logic        bank_access;
   logic [9:0]  session;
   logic [2:0]  bank;
+  logic [2:0]  odd_bank;
   logic [1:0]  pipe;
   logic [3:0]  targets;
   logic [31:0] slice_value;
@@ -106,12 +109,18 @@
   assign is_desc      = addr_q[15:11] == 5'b00000;
   assign is_budget    = addr_q[15:10] == 6'b000100;
   assign is_drops     = addr_q[15:10] == 6'b001000;
+  // DROPS_PAIR[s] at 0x2400 + s for even s: sessions s and s + 1, whose
+  // counts lie at the same word of the even bank and the odd one after it.
+  // An odd address of the range reads 0 and a write has no effect.
+  assign is_pair_range = addr_q[15:10] == 6'b001001;
+  assign pair_read     = is_pair_range & !addr_q[0] & !write_q;
   assign is_counter   = (addr_q[15:6] == 10'b0011000000) & !addr_q[2] & !(addr_q[1] & addr_q[0]);
   assign commit       = is_desc & write_q & addr_q[0];
   assign slice_access = commit | (!write_q & (is_desc | is_counter));
-  assign bank_access  = is_budget | (is_drops & !write_q);
+  assign bank_access  = is_budget | (is_drops & !write_q) | pair_read;
   assign session      = is_desc ? addr_q[10:1] : addr_q[9:0];
   assign bank         = session[2:0];
+  assign odd_bank     = {session[2:1], 1'b1};
   assign pipe         = addr_q[5:4];
 
   always_comb begin
@@ -145,7 +154,10 @@
       end
       BANK: begin
         finish       = op_done[bank];
-        finish_value = write_q ? 32'b0 : op_rdata[bank];
+        // A pair's odd bank completes in the same cycle as the even one,
+        // so both halves are taken on the even bank's completion. A drop
+        // count read leaves the upper half of the even bank's data zero.
+        finish_value = write_q ? 32'b0 : op_rdata[bank] | {pair_read ? op_rdata[odd_bank][15:0] : 16'b0, 16'b0};
       end
       default: ;
     endcase
@@ -185,6 +197,8 @@
             end else if (bank_access) begin
               state          <= BANK;
               op_valid[bank] <= 1'b1;
+              if (pair_read)
+                op_valid[odd_bank] <= 1'b1;
             end else begin
               state     <= DONE;
               ack_level <= 1'b1;
@@ -236,7 +250,7 @@
   // operation has completed.
   assign op_write    = write_q;
   assign op_keep     = wdata_q[15];
-  assign op_clear    = is_drops;
+  assign op_clear    = is_drops | pair_read;
   assign op_word     = addr_q[9:3];
   assign op_burst    = wdata_q[31:16];
   assign op_rate     = wdata_q[11:0];
@@ -246,7 +260,11 @@
   // These hold only once reset has reached the flops, so the sign-off
   // runs from random start states build without them.
 `ifdef MSA_ASSERT
-  one_bank_operation: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $onehot0(op_valid));
+  // One bank operation at a time, or the two banks of a drop-count pair.
+  one_bank_operation: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+    $onehot0(op_valid) | (pair_read & (op_valid == (8'b11 << {bank[2:1], 1'b0}))));
+  pair_completes_together: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+    (state == BANK) & pair_read |-> op_done[bank] == op_done[odd_bank]);
   slice_ack_expected: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (|cfg_ack_q) |-> (cfg_ack_q & ~pending) == 4'b0000);
 `endif
 
