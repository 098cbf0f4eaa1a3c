diff --git a/rtl/cbe.sv b/rtl/cbe.sv
index 6de7b68..dfeaa99 100644
--- a/rtl/cbe.sv
+++ b/rtl/cbe.sv
@@ -134,6 +134,7 @@ module cbe #(
   logic               decision_parity;
   logic [5:0]         lambda_qp;
   logic [15:0]        lambda_value;
+  logic               skip_disable;
 
   // BIST BUS
   logic               bist_start;
@@ -381,6 +382,7 @@ module cbe #(
     .nc_busy          (nc_busy),
     .lambda_qp        (lambda_qp),
     .lambda_value     (lambda_value),
+    .skip_disable     (skip_disable),
     .dec_valid_q      (dec_valid_q),
     .dec_ready        (dec_ready),
     .dec_cand         (dec_cand),
@@ -421,7 +423,8 @@ module cbe #(
     .bist_done       (bist_done),
     .bist_fail       (bist_fail),
     .lambda_qp       (lambda_qp),
-    .lambda_value    (lambda_value)
+    .lambda_value    (lambda_value),
+    .skip_disable    (skip_disable)
   );
 
   // MEMORY BIST
diff --git a/rtl/cbe_decide.sv b/rtl/cbe_decide.sv
index 45dab52..e7016b7 100644
--- a/rtl/cbe_decide.sv
+++ b/rtl/cbe_decide.sv
@@ -31,6 +31,7 @@ module cbe_decide (
 
   output logic [5:0]  lambda_qp,
   input  logic [15:0] lambda_value,
+  input  logic        skip_disable,
 
   output logic        dec_valid_q,
   input  logic        dec_ready,
@@ -324,8 +325,9 @@ module cbe_decide (
 
   always_ff @(posedge clk) begin
     if (product_valid_q) begin
-      cost_q <= product_meta_q.bad ? COST_DISQUALIFIED
-                                   : ({10'd0, product_low_q} + {2'd0, product_high_q, 8'd0} + {2'd0, product_dist_q});
+      cost_q <= (product_meta_q.bad || (product_meta_q.skip && skip_disable))
+                  ? COST_DISQUALIFIED
+                  : ({10'd0, product_low_q} + {2'd0, product_high_q, 8'd0} + {2'd0, product_dist_q});
       cost_bits_q <= product_bits_q;
       cost_meta_q <= product_meta_q;
     end
diff --git a/rtl/cbe_regs.sv b/rtl/cbe_regs.sv
index 8dd4837..f592cc2 100644
--- a/rtl/cbe_regs.sv
+++ b/rtl/cbe_regs.sv
@@ -20,10 +20,11 @@ module cbe_regs (
   input  logic        bist_done,
   input  logic [9:0]  bist_fail,
   input  logic [5:0]  lambda_qp,
-  output logic [15:0] lambda_value
+  output logic [15:0] lambda_value,
+  output logic        skip_disable
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h4342_4501;
+  localparam logic [31:0] BLOCK_ID = 32'h4342_4502;
   localparam int LAMBDA_ENTRIES = 52;
 
   // PORT SIDE, reg_clk
@@ -149,6 +150,14 @@ module cbe_regs (
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      skip_disable <= 1'b0;
+    end else if (write_ctrl) begin
+      skip_disable <= access_wdata[1];
+    end
+  end
+
   // STATUS
   logic [4:0] status_q;
   logic [4:0] status_clear;
@@ -231,7 +240,7 @@ module cbe_regs (
       read_value = BLOCK_ID[15:0];
     end
     if (select_ctrl) begin
-      read_value[0] = in_enable;
+      read_value[1:0] = {skip_disable, in_enable};
     end
     if (select_status) begin
       read_value[4:0] = status_q;
