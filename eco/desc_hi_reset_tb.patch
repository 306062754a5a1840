diff -ruN a/tb/msa_tb.sv b/tb/msa_tb.sv
--- a/tb/msa_tb.sv
+++ b/tb/msa_tb.sv
@@ -1513,6 +1513,75 @@
     enq_mode = 0;
   endtask
 
+  // DESCRIPTOR COMMIT CUT BY A REGISTER RESET
+  // A DESC_HI write raised in init is cut off by reg_rst_n near the end of
+  // init. The reset is driven in the given core cycle, counted from the end
+  // of init, without regard to reg_clk, which is locked to rise in cycles
+  // phase, phase + 8, ... after core_rst_n. The descriptor must then read as
+  // init left it (outcome 0) or as the host wrote it (outcome 1).
+  task automatic desc_hi_cut(int phase, int offset, output int outcome);
+    logic [63:0] word;
+    logic [31:0] low;
+    logic [31:0] high;
+    int id;
+
+    word = 64'h3E76_6F6C_4B24_7413;
+    reg_write_word(desc_lo_addr(172), word[31:0]);
+    @(posedge reg_clk);
+    core_reset(16, 24 - phase);
+    id = post(1, desc_hi_addr(172), word[63:32]);
+    while (!(host_busy && host_current.id == id))
+      @(posedge reg_clk);
+    do
+      @(negedge core_clk);
+    while (cycle < core_rise + 260 + offset);
+
+    // The host drops its request with the reset
+    reg_rst_n = 1'b0;
+    reg_req = 1'b0;
+    reg_fall = reg_cycle;
+    reg_rise = 1 << 30;
+    reg_reset_request = 4;
+    wait_result(id);
+
+    reg_read_word(desc_lo_addr(172), low, 0);
+    reg_read_word(desc_hi_addr(172), high, 0);
+    if ({high, low} == word) begin
+      outcome = 1;
+      for (int p = 0; p < 4; p++)
+        model.desc[p][172] = word;
+    end else if ({high, low} == model.desc[0][172]) begin
+      outcome = 0;
+    end else begin
+      outcome = 2;
+      fail($sformatf("phase %0d, reset %0d cycles after core_rst_n rose: descriptor 172 reads %h",
+                     phase, 260 + offset, {high, low}));
+    end
+  endtask
+
+  task automatic test_desc_hi_reg_reset();
+    int counts [3];
+    int outcome;
+    string outcomes;
+
+    reg_locked = 1;
+    start_run();
+    counts = '{0, 0, 0};
+    for (int phase = 0; phase < 8; phase++) begin
+      outcomes = "";
+      for (int offset = -32; offset <= 8; offset++) begin
+        desc_hi_cut(phase, offset, outcome);
+        counts[outcome]++;
+        outcomes = {outcomes, (outcome == 0) ? "-" : (outcome == 1) ? "+" : "!"};
+      end
+      $display("%0.1f ns: reg_clk phase %0d, resets 32 before to 8 after the end of init: %s", $realtime,
+               phase, outcomes);
+    end
+    $display("DESC_HI cut off at %0d points, taken at %0d, neither at %0d", counts[0], counts[1], counts[2]);
+    if (counts[0] == 0 || counts[1] == 0)
+      fail("the resets did not cross the commit of DESC_HI");
+  endtask
+
   // BUDGET BANK
   task automatic test_bank();
     logic [31:0] data;
@@ -2435,6 +2504,7 @@
       "keep_reads":    test_keep_reads();
       "keep_spacing":  test_keep_spacing();
       "keep_reset":    test_keep_reset();
+      "desc_hi_reg_reset": test_desc_hi_reg_reset();
       default:         fail({"unknown test ", name});
     endcase
   endtask
