diff -ruN a/rtl/top/msa_bank.sv b/rtl/top/msa_bank.sv
--- a/rtl/top/msa_bank.sv
+++ b/rtl/top/msa_bank.sv
@@ -20,6 +20,7 @@
   // REGISTER OPERATION
   input  logic             op_valid,
   input  logic             op_write,         // budget write
+  input  logic             op_keep,          // budget write keeps the credit up to 16 x B
   input  logic             op_clear,         // drop count read and clear
   input  logic [6:0]       op_word,
   input  logic [15:0]      op_burst,
@@ -107,6 +108,7 @@
   logic [15:0]          drop_raised;
   logic [19:0]          copy_credit;
   logic [19:0]          other_credit;
+  logic                 keep_credit;
 
   // Result and write-back stage
   logic                 res_valid;
@@ -318,9 +320,13 @@
   assign at_limit    = current.headroom[16] | (current.credit[19:4] >= current.headroom[15:0]);
   assign drop_raised = current.drop + {15'b0, !(&current.drop)};
 
+  // A budget write with KEEP sets the credit to min(credit, 16 x B) with the
+  // new B: the current credit stands where it does not exceed 16 x B. Every
+  // other register operation keeps the credit.
+  assign keep_credit  = op_keep & (current.credit <= {op_burst, 4'b0});
   assign copy_credit  = passes ? debit[19:0] : current.credit;
   assign other_credit = dec_refill ? (at_limit ? {current.burst, 4'b0} : refill_sum[19:0])
-                                   : ((dec_reg & op_write) ? {op_burst, 4'b0} : current.credit);
+                                   : ((dec_reg & op_write & !keep_credit) ? {op_burst, 4'b0} : current.credit);
 
   always_comb begin
     next          = current;
diff -ruN a/rtl/top/msa_reg_core.sv b/rtl/top/msa_reg_core.sv
--- a/rtl/top/msa_reg_core.sv
+++ b/rtl/top/msa_reg_core.sv
@@ -27,6 +27,7 @@
   // BANK OPERATIONS
   output logic [7:0]       op_valid,
   output logic             op_write,
+  output logic             op_keep,
   output logic             op_clear,
   output logic [6:0]       op_word,
   output logic [15:0]      op_burst,
@@ -234,6 +235,7 @@
   // Taken straight from the captured command, which holds still until the
   // operation has completed.
   assign op_write    = write_q;
+  assign op_keep     = wdata_q[15];
   assign op_clear    = is_drops;
   assign op_word     = addr_q[9:3];
   assign op_burst    = wdata_q[31:16];
diff -ruN a/rtl/top/msa_top.sv b/rtl/top/msa_top.sv
--- a/rtl/top/msa_top.sv
+++ b/rtl/top/msa_top.sv
@@ -98,6 +98,7 @@
   // Register operations
   logic [7:0]       op_valid;
   logic             op_write;
+  logic             op_keep;
   logic             op_clear;
   logic [6:0]       op_word;
   logic [15:0]      op_burst;
@@ -282,6 +283,7 @@
       .head_grant    (head_grant[k]),
       .op_valid      (op_valid[k]),
       .op_write      (op_write),
+      .op_keep       (op_keep),
       .op_clear      (op_clear),
       .op_word       (op_word),
       .op_burst      (op_burst),
@@ -372,6 +374,7 @@
     .cfg_rdata   (cfg_rdata),
     .op_valid    (op_valid),
     .op_write    (op_write),
+    .op_keep     (op_keep),
     .op_clear    (op_clear),
     .op_word     (op_word),
     .op_burst    (op_burst),
