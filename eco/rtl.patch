# ============================================================
# rtl.patch  NLMS_SAT flag in the clusters and status
# ============================================================

--- a/rtl/pimc_cluster.v
+++ b/rtl/pimc_cluster.v
@@ -34,6 +34,7 @@
     output reg  [15:0]  est_i,
     output reg  [15:0]  est_q,
     output reg          dll_bound,
+    output reg          nlms_clip_event,
 
     output wire         term_valid,
     output wire [2:0]   term_index,
@@ -276,6 +277,46 @@
     wire delta_discarded = cluster_applied | (|apply_history[4:0]) | (apply_history[5] & ~delta_early);
     wire delta_taken     = delta_here & ~delta_discarded;
 
+    // A sum fits 18 bits when its three top bits agree
+    wire real_clipped    = (adapted_real[19:17] != 3'b000) & (adapted_real[19:17] != 3'b111);
+    wire imag_clipped    = (adapted_imag[19:17] != 3'b000) & (adapted_imag[19:17] != 3'b111);
+    wire adapted_clipped = real_clipped | imag_clipped;
+
+    // Clip of a taken step, held until the commit or the discard of its
+    // update. The clip, the end of the update and its commit are registered
+    // first, since they settle late in the cycle and the bits behind them
+    // are built from spare cells. The flag path is therefore one cycle later
+    // than the update. No step for this cluster arrives within four cycles
+    // of a commit, so the clear may take priority. The registers are on the
+    // ungated clock and load every cycle, so that a spare flop can take each
+    // without a clock tree change.
+    reg nlms_clip_seen;
+    reg nlms_update_end;
+    reg nlms_update_taken;
+    reg nlms_clip_pending;
+
+    always @(posedge clk) begin
+        nlms_clip_seen    <= delta_taken & adapted_clipped;
+        nlms_update_end   <= cluster_applied | nlms_commit;
+        nlms_update_taken <= nlms_taken;
+    end
+
+    always @(posedge clk) begin
+        if (reset) begin
+            nlms_clip_pending <= 1'b0;
+        end else begin
+            nlms_clip_pending <= ~nlms_update_end & (nlms_clip_pending | nlms_clip_seen);
+        end
+    end
+
+    always @(posedge clk) begin
+        if (reset) begin
+            nlms_clip_event <= 1'b0;
+        end else begin
+            nlms_clip_event <= nlms_update_taken & nlms_clip_pending;
+        end
+    end
+
     integer coef_n;
     integer previous_n;
 
--- a/rtl/pimc_regs.v
+++ b/rtl/pimc_regs.v
@@ -36,6 +36,7 @@
     input  wire                          tx_phase_error,
     input  wire                          search_saturated,
     input  wire [NUM_CLUSTERS-1:0]       dll_bound,
+    input  wire [NUM_CLUSTERS-1:0]       nlms_clip_event,
 
     output wire [NUM_CLUSTERS-1:0]       cluster_enable,
     output wire                          search_enable,
@@ -292,6 +293,18 @@
         end
     end
 
+    // NLMS_SAT has a register of its own, so that every status_sticky
+    // register keeps its name
+    reg nlms_sat;
+
+    always @(posedge clk) begin
+        if (reset) begin
+            nlms_sat <= 1'b0;
+        end else begin
+            nlms_sat <= (nlms_sat & ~(write_status & cfg_wdata[3] & write_mask[3])) | (|nlms_clip_event);
+        end
+    end
+
     always @(posedge clk) begin
         if (reset) begin
             irq_enable <= 16'b0;
@@ -300,7 +313,7 @@
         end
     end
 
-    wire [15:0] status_events = {{(8-N){1'b0}}, status_sticky[STATUS_BITS-1:3], 5'b0, status_sticky[2:0]};
+    wire [15:0] status_events = {{(8-N){1'b0}}, status_sticky[STATUS_BITS-1:3], 4'b0, nlms_sat, status_sticky[2:0]};
     wire [31:0] status_word   = {13'b0, armed, seq_clearing, seq_running, status_events};
 
     always @(posedge clk) begin
--- a/rtl/salema_pimc.v
+++ b/rtl/salema_pimc.v
@@ -122,6 +122,7 @@
     wire         tx_phase_error;
     wire         search_saturated;
     wire [N-1:0] dll_bound;
+    wire [N-1:0] nlms_clip_event;
 
     wire         seq_running;
     wire [3:0]   seq_phase;
@@ -159,6 +160,7 @@
         .tx_phase_error   (tx_phase_error),
         .search_saturated (search_saturated),
         .dll_bound        (dll_bound),
+        .nlms_clip_event  (nlms_clip_event),
         .cluster_enable   (cluster_enable),
         .search_enable    (search_enable),
         .nlms_enable      (nlms_enable),
@@ -336,6 +338,7 @@
                 .est_i            (est_i[16*k+:16]),
                 .est_q            (est_q[16*k+:16]),
                 .dll_bound        (dll_bound[k]),
+                .nlms_clip_event  (nlms_clip_event[k]),
                 .term_valid       (term_valid[k]),
                 .term_index       (term_index[3*k+:3]),
                 .term_quadratic   (term_quadratic[40*k+:40]),
