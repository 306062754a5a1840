--- a/rtl/top/msa_reg_core.sv
+++ b/rtl/top/msa_reg_core.sv
@@ -64,11 +64,16 @@
   logic        is_budget;
   logic        is_drops;
   logic        is_counter;
+  logic        cmd_pair;
+  logic        pair_q;
+  logic        pair_done;
+  logic [15:0] pair_half;
   logic        commit;
   logic        slice_access;
   logic        bank_access;
   logic [9:0]  session;
   logic [2:0]  bank;
+  logic [2:0]  odd_bank;
   logic [1:0]  pipe;
   logic [3:0]  targets;
   logic [31:0] slice_value;
@@ -112,6 +117,27 @@
   assign bank_access  = is_budget | (is_drops & !write_q);
   assign session      = is_desc ? addr_q[10:1] : addr_q[9:0];
   assign bank         = session[2:0];
+
+  // DROPS_PAIR[s] at 0x2400 + s for even s: sessions s and s + 1, whose
+  // counts lie at the same word of the even bank and of the odd one after it.
+  // The command is taken as the drop-count read of the even session, with
+  // bit 10 of the address cleared, and pair_q is set beside it, so that the
+  // decode above serves it as it stands and the pair adds no logic between
+  // the captured address and the banks. An odd address of the range reads 0
+  // and a write has no effect.
+  assign cmd_pair  = cmd_addr[15:10] == 6'b001001 & !cmd_addr[0] & !cmd_write;
+  assign odd_bank  = {addr_q[2:1], 1'b1};
+  assign pair_done = state == BANK & pair_q & (op_done[0] | op_done[2] | op_done[4] | op_done[6]);
+
+  // The odd half: the count of the odd bank beside the even bank that
+  // completes. Only a pair's two banks have an operation, so that is the pair
+  // that was read.
+  always_comb begin
+    pair_half = '0;
+    for (int pair = 0; pair < 4; pair++)
+      if (op_done[2 * pair])
+        pair_half = pair_half | op_rdata[2 * pair + 1][15:0];
+  end
   assign pipe         = addr_q[5:4];
 
   always_comb begin
@@ -208,6 +234,9 @@
           end
         end
       endcase
+      // The odd bank of a pair read starts with the even one.
+      if (state == WAIT && req_seen && init_done && pair_q)
+        op_valid[odd_bank] <= 1'b1;
     end
   end
 
@@ -216,7 +245,7 @@
     cfg_rdata_q <= cfg_rdata;
     if (state == IDLE && req_seen) begin
       write_q    <= cmd_write;
-      addr_q     <= cmd_addr;
+      addr_q     <= {cmd_addr[15:11], cmd_addr[10] & !cmd_pair, cmd_addr[9:0]};
       wdata_q    <= cmd_wdata;
       headroom_q <= cmd_headroom;
       low_q      <= staging;
@@ -229,6 +258,19 @@
     end
     if (finish)
       rdata <= finish_value;
+    // Both banks of a pair complete in the same cycle, so the odd bank's
+    // count joins the upper half of what the even bank's completion takes;
+    // a drop-count read leaves that half zero.
+    if (pair_done)
+      rdata[31:16] <= (finish ? finish_value[31:16] : rdata[31:16]) | pair_half;
+  end
+
+  // The pair flag is taken with the command. It runs on the ungated clock:
+  // a take while the gate is shut is taken again on the edge that leaves
+  // IDLE, which the gate passes, so it always names the captured command.
+  always_ff @(posedge clk) begin
+    if (state == IDLE && req_seen)
+      pair_q <= cmd_pair;
   end
 
   // BANK OPERATION FIELDS
@@ -246,7 +288,11 @@
   // These hold only once reset has reached the flops, so the sign-off
   // runs from random start states build without them.
 `ifdef MSA_ASSERT
-  one_bank_operation: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $onehot0(op_valid));
+  // One bank operation at a time, or the two banks of a drop-count pair.
+  one_bank_operation: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+    $onehot0(op_valid) | (pair_q & (op_valid == (8'b11 << {addr_q[2:1], 1'b0}))));
+  pair_completes_together: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+    (state == BANK) & pair_q |-> op_done[bank] == op_done[odd_bank]);
   slice_ack_expected: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (|cfg_ack_q) |-> (cfg_ack_q & ~pending) == 4'b0000);
 `endif
 
