# ============================================================
# model.patch  NLMS_SAT flag in the reference model
# ============================================================

--- a/model/pimc_model_pkg.sv
+++ b/model/pimc_model_pkg.sv
@@ -62,6 +62,7 @@
   localparam int STATUS_TX_PHASE   = 0;
   localparam int STATUS_APPLIED    = 1;
   localparam int STATUS_SEARCH_SAT = 2;
+  localparam int STATUS_NLMS_SAT   = 3;
   localparam int STATUS_DLL_BOUND  = 8;
   localparam int STATUS_RUNNING    = 16;
   localparam int STATUS_CLEARING   = 17;
@@ -467,7 +468,7 @@
     endfunction
 
     function bit [31:0] sticky_mask();
-      return 32'h0000_0007 | (((32'd1 << clusters) - 1) << STATUS_DLL_BOUND);
+      return 32'h0000_000F | (((32'd1 << clusters) - 1) << STATUS_DLL_BOUND);
     endfunction
 
     // ============================================================
@@ -768,7 +769,8 @@
         power = power + record_x_i[r][j] * record_x_i[r][j] + record_x_q[r][j] * record_x_q[r][j];
       end
 
-      // Update on the coefficients in force
+      // Update on the coefficients in force. The step goes to the cluster
+      // as sat19(rnd(p, R)), and a clip is judged on that sum.
       for (int j = 0; j < 8; j++) begin
         shift = record_step[r] + lo(total) + lo(power) - lo(a[j]) - 19;
         if (shift < 0)
@@ -777,8 +779,12 @@
           shift = 63;
         p_i = record_x_i[r][j] * e_i + record_x_q[r][j] * e_q;
         p_q = record_x_i[r][j] * e_q - record_x_q[r][j] * e_i;
-        c_i = sat(coefficient(k, j, 0) + rnd(p_i, int'(shift)), 18);
-        c_q = sat(coefficient(k, j, 1) + rnd(p_q, int'(shift)), 18);
+        c_i = coefficient(k, j, 0) + sat(rnd(p_i, int'(shift)), 19);
+        c_q = coefficient(k, j, 1) + sat(rnd(p_q, int'(shift)), 19);
+        if (c_i != sat(c_i, 18) || c_q != sat(c_q, 18))
+          status_sticky[STATUS_NLMS_SAT] = 1;
+        c_i = sat(c_i, 18);
+        c_q = sat(c_q, 18);
         live[coef_word(k, j, 0)] = {14'd0, c_i[17:0]};
         live[coef_word(k, j, 1)] = {14'd0, c_q[17:0]};
       end
