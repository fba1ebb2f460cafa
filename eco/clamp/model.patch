# ============================================================
# model.patch  NLMS_SAT clip of the unnarrowed NLMS step
# ============================================================

--- a/model/pimc_model_pkg.sv
+++ b/model/pimc_model_pkg.sv
@@ -769,8 +769,7 @@
         power = power + record_x_i[r][j] * record_x_i[r][j] + record_x_q[r][j] * record_x_q[r][j];
       end
 
-      // Update on the coefficients in force. The step goes to the cluster
-      // as sat19(rnd(p, R)), and a clip is judged on that sum.
+      // Update on the coefficients in force, and its clip in either part
       for (int j = 0; j < 8; j++) begin
         shift = record_step[r] + lo(total) + lo(power) - lo(a[j]) - 19;
         if (shift < 0)
@@ -779,8 +778,8 @@
           shift = 63;
         p_i = record_x_i[r][j] * e_i + record_x_q[r][j] * e_q;
         p_q = record_x_i[r][j] * e_q - record_x_q[r][j] * e_i;
-        c_i = coefficient(k, j, 0) + sat(rnd(p_i, int'(shift)), 19);
-        c_q = coefficient(k, j, 1) + sat(rnd(p_q, int'(shift)), 19);
+        c_i = coefficient(k, j, 0) + rnd(p_i, int'(shift));
+        c_q = coefficient(k, j, 1) + rnd(p_q, int'(shift));
         if (c_i != sat(c_i, 18) || c_q != sat(c_q, 18))
           status_sticky[STATUS_NLMS_SAT] = 1;
         c_i = sat(c_i, 18);
