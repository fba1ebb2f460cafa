# ============================================================
# rtl.patch  Capped NLMS steps into the NLMS_SAT clip
# ============================================================

--- a/rtl/pimc_cluster.v
+++ b/rtl/pimc_cluster.v
@@ -54,6 +54,7 @@
     input  wire [2:0]   nlms_upd_cluster,
     input  wire [2:0]   nlms_upd_index,
     input  wire [37:0]  nlms_upd_delta,
+    input  wire [1:0]   nlms_upd_capped_n,
     input  wire         nlms_upd_commit,
     input  wire [2:0]   nlms_upd_commit_cluster
 );
@@ -301,11 +302,22 @@
         nlms_update_taken <= nlms_taken;
     end
 
+    // A step that the NLMS capped clipped too, though its clamped sum may
+    // fit. The cap is registered beside the delta and counted apart from
+    // the sum's clip, which settles at the end of the cycle.
+    reg delta_capped;
+    reg nlms_capped_seen;
+
+    always @(posedge clk) begin
+        delta_capped     <= ~&nlms_upd_capped_n;
+        nlms_capped_seen <= delta_taken & delta_capped;
+    end
+
     always @(posedge clk) begin
         if (reset) begin
             nlms_clip_pending <= 1'b0;
         end else begin
-            nlms_clip_pending <= ~nlms_update_end & (nlms_clip_pending | nlms_clip_seen);
+            nlms_clip_pending <= ~nlms_update_end & (nlms_clip_pending | nlms_clip_seen | nlms_capped_seen);
         end
     end
 
--- a/rtl/pimc_nlms.v
+++ b/rtl/pimc_nlms.v
@@ -27,6 +27,7 @@
     output reg  [2:0]                 upd_cluster,
     output reg  [2:0]                 upd_index,
     output reg  [37:0]                upd_delta,
+    output reg  [1:0]                 upd_capped_n,
     output reg                        upd_commit,
     output reg  [2:0]                 upd_commit_cluster,
 
@@ -41,11 +42,13 @@
     // The deltas of window T are driven from phase 6 of period T + 5 to
     // phase 3 of T + 6, one coefficient a cycle in the order j = 0 to 7,
     // upd_delta = {dI, dQ}, each rnd(p, R) clamped to 19 bits, with
-    // upd_cluster = T mod N held from the first. The cluster adds each
-    // delta to its live coefficient with sat18. upd_commit is high in
-    // phase 9 of T + 6 with upd_commit_cluster, and the results take effect
-    // at the end of that cycle. The source stream of window T comes from
-    // cluster T mod N in period T + 1, as the cluster sends it.
+    // upd_cluster = T mod N held from the first. Beside each delta,
+    // upd_capped_n = {I, Q} is low for a part that the clamp cut down to
+    // 2^18 - 1. The cluster adds each delta to its live coefficient with
+    // sat18. upd_commit is high in phase 9 of T + 6 with
+    // upd_commit_cluster, and the results take effect at the end of that
+    // cycle. The source stream of window T comes from cluster T mod N in
+    // period T + 1, as the cluster sends it.
 
     localparam N     = NUM_CLUSTERS;
     localparam SLOTS = 4;
@@ -543,16 +546,28 @@
     wire signed [33:0] imag_rounded = (total_shift == 6'd0) ? p_imag : imag_bumped[34:1];
 
     // Clamped to 19 bits, which leaves sat18(c + delta) unchanged
-    wire [18:0] real_clamped = (real_rounded > 34'sd262143)  ? 19'h3FFFF :
+    wire        real_high    = real_rounded > 34'sd262143;
+    wire        imag_high    = imag_rounded > 34'sd262143;
+    wire [18:0] real_clamped = real_high ? 19'h3FFFF :
                                (real_rounded < -34'sd262144) ? 19'h40000 :
                                real_rounded[18:0];
-    wire [18:0] imag_clamped = (imag_rounded > 34'sd262143)  ? 19'h3FFFF :
+    wire [18:0] imag_clamped = imag_high ? 19'h3FFFF :
                                (imag_rounded < -34'sd262144) ? 19'h40000 :
                                imag_rounded[18:0];
 
     // Outputs; the commit of window T waits through T + 6
     reg commit_act;
 
+    // A step cut down to 2^18 - 1 hides the clip from c = -2^17, where the
+    // clamped sum fits 18 bits, so the cut is sent on for NLMS_SAT. A step
+    // raised to -2^18 leaves every sum below -2^17, which the cluster sees.
+    // The register loads every cycle, without reset, so that a spare flop
+    // can take it, and is active low, which spares a gate on the late
+    // compare. Only its value beside a valid delta is read.
+    always @(posedge clk) begin
+        upd_capped_n <= {~real_high, ~imag_high};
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
+    wire [1:0]       nlms_upd_capped_n;
     wire             nlms_upd_commit;
     wire [2:0]       nlms_upd_commit_cluster;
 
@@ -356,6 +357,7 @@
                 .nlms_upd_cluster (nlms_upd_cluster),
                 .nlms_upd_index   (nlms_upd_index),
                 .nlms_upd_delta   (nlms_upd_delta),
+                .nlms_upd_capped_n (nlms_upd_capped_n),
                 .nlms_upd_commit  (nlms_upd_commit),
                 .nlms_upd_commit_cluster (nlms_upd_commit_cluster)
             );
@@ -383,6 +385,7 @@
         .upd_cluster      (nlms_upd_cluster),
         .upd_index        (nlms_upd_index),
         .upd_delta        (nlms_upd_delta),
+        .upd_capped_n     (nlms_upd_capped_n),
         .upd_commit       (nlms_upd_commit),
         .upd_commit_cluster (nlms_upd_commit_cluster),
         .loop_dy          (loop_dy),
