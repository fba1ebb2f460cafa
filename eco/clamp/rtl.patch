# ============================================================
# rtl.patch  Clamp of an NLMS step into the NLMS_SAT clip
# ============================================================

--- a/rtl/pimc_cluster.v
+++ b/rtl/pimc_cluster.v
@@ -54,6 +54,7 @@
     input  wire [2:0]   nlms_upd_cluster,
     input  wire [2:0]   nlms_upd_index,
     input  wire [37:0]  nlms_upd_delta,
+    input  wire         nlms_upd_clamped,
     input  wire         nlms_upd_commit,
     input  wire [2:0]   nlms_upd_commit_cluster
 );
@@ -277,10 +278,17 @@
     wire delta_discarded = cluster_applied | (|apply_history[4:0]) | (apply_history[5] & ~delta_early);
     wire delta_taken     = delta_here & ~delta_discarded;
 
-    // A sum fits 18 bits when its three top bits agree
+    // A sum fits 18 bits when its three top bits agree. A delta that the
+    // NLMS clamped clipped as well, since the clamped sum may fit.
+    reg  delta_clamped;
+
+    always @(posedge clk) begin
+        delta_clamped <= nlms_upd_clamped;
+    end
+
     wire real_clipped    = (adapted_real[19:17] != 3'b000) & (adapted_real[19:17] != 3'b111);
     wire imag_clipped    = (adapted_imag[19:17] != 3'b000) & (adapted_imag[19:17] != 3'b111);
-    wire adapted_clipped = real_clipped | imag_clipped;
+    wire adapted_clipped = real_clipped | imag_clipped | delta_clamped;
 
     // Clip of a taken step, held until the commit or the discard of its
     // update. The clip, the end of the update and its commit are registered
--- a/rtl/pimc_nlms.v
+++ b/rtl/pimc_nlms.v
@@ -27,6 +27,7 @@
     output reg  [2:0]                 upd_cluster,
     output reg  [2:0]                 upd_index,
     output reg  [37:0]                upd_delta,
+    output reg                        upd_clamped,
     output reg                        upd_commit,
     output reg  [2:0]                 upd_commit_cluster,
 
@@ -41,8 +42,9 @@
     // The deltas of window T are driven from phase 6 of period T + 5 to
     // phase 3 of T + 6, one coefficient a cycle in the order j = 0 to 7,
     // upd_delta = {dI, dQ}, each rnd(p, R) clamped to 19 bits, with
-    // upd_cluster = T mod N held from the first. The cluster adds each
-    // delta to its live coefficient with sat18. upd_commit is high in
+    // upd_cluster = T mod N held from the first. upd_clamped, beside each
+    // delta, is set when the clamp changed either part. The cluster adds
+    // each delta to its live coefficient with sat18. upd_commit is high in
     // phase 9 of T + 6 with upd_commit_cluster, and the results take effect
     // at the end of that cycle. The source stream of window T comes from
     // cluster T mod N in period T + 1, as the cluster sends it.
@@ -542,17 +544,29 @@
     wire signed [33:0] real_rounded = (total_shift == 6'd0) ? p_real : real_bumped[34:1];
     wire signed [33:0] imag_rounded = (total_shift == 6'd0) ? p_imag : imag_bumped[34:1];
 
-    // Clamped to 19 bits, which leaves sat18(c + delta) unchanged
-    wire [18:0] real_clamped = (real_rounded > 34'sd262143)  ? 19'h3FFFF :
-                               (real_rounded < -34'sd262144) ? 19'h40000 :
+    // Clamped to 19 bits, which leaves sat18(c + delta) unchanged. A part
+    // that the clamp changed always takes c + delta outside 18 bits, so
+    // the clamp is sent on for the clip of NLMS_SAT.
+    wire        real_high    = real_rounded > 34'sd262143;
+    wire        real_low     = real_rounded < -34'sd262144;
+    wire        imag_high    = imag_rounded > 34'sd262143;
+    wire        imag_low     = imag_rounded < -34'sd262144;
+    wire [18:0] real_clamped = real_high ? 19'h3FFFF :
+                               real_low  ? 19'h40000 :
                                real_rounded[18:0];
-    wire [18:0] imag_clamped = (imag_rounded > 34'sd262143)  ? 19'h3FFFF :
-                               (imag_rounded < -34'sd262144) ? 19'h40000 :
+    wire [18:0] imag_clamped = imag_high ? 19'h3FFFF :
+                               imag_low  ? 19'h40000 :
                                imag_rounded[18:0];
 
     // Outputs; the commit of window T waits through T + 6
     reg commit_act;
 
+    // The clamp is registered every cycle, without reset, so that a spare
+    // flop can take it. Only its value beside a valid delta is read.
+    always @(posedge clk) begin
+        upd_clamped <= real_high | real_low | imag_high | imag_low;
+    end
+
     always @(posedge clk) begin
         if (reset) begin
             upd_valid          <= 1'b0;
--- a/rtl/salema_pimc.v
+++ b/rtl/salema_pimc.v
@@ -294,6 +294,7 @@
     wire [2:0]       nlms_upd_cluster;
     wire [2:0]       nlms_upd_index;
     wire [37:0]      nlms_upd_delta;
+    wire             nlms_upd_clamped;
     wire             nlms_upd_commit;
     wire [2:0]       nlms_upd_commit_cluster;
 
@@ -356,6 +357,7 @@
                 .nlms_upd_cluster (nlms_upd_cluster),
                 .nlms_upd_index   (nlms_upd_index),
                 .nlms_upd_delta   (nlms_upd_delta),
+                .nlms_upd_clamped (nlms_upd_clamped),
                 .nlms_upd_commit  (nlms_upd_commit),
                 .nlms_upd_commit_cluster (nlms_upd_commit_cluster)
             );
@@ -383,6 +385,7 @@
         .upd_cluster      (nlms_upd_cluster),
         .upd_index        (nlms_upd_index),
         .upd_delta        (nlms_upd_delta),
+        .upd_clamped      (nlms_upd_clamped),
         .upd_commit       (nlms_upd_commit),
         .upd_commit_cluster (nlms_upd_commit_cluster),
         .loop_dy          (loop_dy),
