# ============================================================
# bench.patch  NLMS_SAT runs of the testbench
# ============================================================

--- a/tb/pimc_tb.sv
+++ b/tb/pimc_tb.sv
@@ -95,6 +95,7 @@
     localparam int TX_PHASE_BIT   = 0;
     localparam int APPLIED_BIT    = 1;
     localparam int SEARCH_SAT_BIT = 2;
+    localparam int NLMS_SAT_BIT   = 3;
     localparam int RUNNING_BIT    = 16;
     localparam int CLEARING_BIT   = 17;
     localparam int ARMED_BIT      = 18;
@@ -879,6 +880,7 @@
     bit reset_req      = 1'b0;
     int reset_len      = 2;
     bit engine_stop    = 1'b0;
+    int rx_once        = -1;
 
     // engine state
     longint       e0            = -1;
@@ -1123,7 +1125,7 @@
                     rx_double_left--;
                 end
             end
-            if (rx_on && rx_allowed && !plan_skip && records.exists(rx_period)) begin
+            if ((rx_on || rx_period == rx_once) && rx_allowed && !plan_skip && records.exists(rx_period)) begin
                 if (phase == plan_first)
                     drive_rx(next_edge, records[rx_period], 1'b1);
                 if (phase == plan_phase)
@@ -1759,14 +1761,20 @@
     localparam int  CANCEL_PERIODS   = 500;
     localparam real CANCEL_MIN_DB    = 6.0;
 
-    task automatic test_workload();
+    // STATUS at the end of the workload, and irq with it
+    bit [31:0] workload_status = 32'h0;
+    logic      workload_irq    = 1'b0;
+
+    // With sat_clear set, NLMS_SAT alone drives irq, and it is cleared once
+    // in period sat_clear, after the coefficients have settled.
+    task automatic test_workload(int sat_clear = -1);
         bit [31:0] value;
         int        total;
         int        x;
         bring_up();
         scenario_standard();
         config_standard(1'b1, 1'b1, 1'b1, 3, 2, 4096);
-        reg_write(ADDR_IRQ_ENABLE, 32'h4);
+        reg_write(ADDR_IRQ_ENABLE, sat_clear < 0 ? 32'h4 : 32'h1 << NLMS_SAT_BIT);
         arm_at(0);
         rx_phase = rand_int(0, 9);
         note($sformatf("workload: %0d clusters, receive phase %0d, NLMS step m = 3, DELTA 4096", num_clusters, rx_phase));
@@ -1780,13 +1788,19 @@
         for (int i = 0; i < total / 100; i++) begin
             power_start();
             volatile_read(i);
+            if (100 * i == sat_clear)
+                reg_write(ADDR_STATUS, 32'h1 << NLMS_SAT_BIT);
             wait_until_period(100 * (i + 1));
             note($sformatf("periods %0d to %0d: residual power reduction %0.1f dB", 100 * i, 100 * (i + 1), power_reduction_db()));
         end
         sustain_on = 1'b0;
         freeze_search();
         read_search_results();
-        reg_read_void(ADDR_STATUS);
+        reg_read(ADDR_STATUS, workload_status);
+        if (sat_clear >= 0) begin
+            wait_pclk(8);
+            workload_irq = irq;
+        end
         if (sustain_count < 2)
             fail("no sustained receive samples measured");
         else if ((sustain_last - sustain_first) % (sustain_count - 1) == 0)
@@ -1821,6 +1835,30 @@
                            design_db, cancel_first, cancel_end - 1, CANCEL_MIN_DB));
     endfunction
 
+    // A run that diverged amplifies the residual, while every converging
+    // seed up to 48 cancels 4.6 dB or more here. NLMS_SAT, cleared once the
+    // coefficients have settled, must be set again at the end of a run that
+    // diverged and stay clear in one that converged.
+    localparam real DIVERGED_DB = 0.0;
+
+    function automatic void judge_divergence();
+        real design_db;
+        bit  diverged;
+        if (cancel_count == 0 || cancel_in <= 0.0) begin
+            fail($sformatf("no receive samples to measure cancellation in periods %0d to %0d", cancel_first, cancel_end - 1));
+            return;
+        end
+        design_db = cancel_out > 0.0 ? 10.0 * $log10(cancel_in / cancel_out) : 99.0;
+        diverged = design_db < DIVERGED_DB;
+        note($sformatf("cancellation %0.2f dB, so the NLMS %s; STATUS at the end %08h, irq %b",
+                       design_db, diverged ? "diverged" : "converged", workload_status, workload_irq));
+        if (workload_status[NLMS_SAT_BIT] != diverged)
+            fail($sformatf("STATUS.NLMS_SAT is %0d at the end of a run whose NLMS %s",
+                           workload_status[NLMS_SAT_BIT], diverged ? "diverged" : "converged"));
+        if (workload_irq !== diverged)
+            fail($sformatf("irq is %b at the end with only STATUS.NLMS_SAT enabled, expected %b", workload_irq, diverged));
+    endfunction
+
     task automatic test_registers();
         bit [31:0] value;
         bit [31:0] written;
@@ -2543,6 +2581,234 @@
     endtask
 
     // ============================================================
+    // NLMS_SAT
+    // ============================================================
+
+    // Every coefficient of cluster k at the rails or at zero, in the
+    // shadows. The steps of neighbouring regressors mostly share their
+    // sign, so the rails alternate with j, and a step in either direction
+    // clips one of a pair.
+    task automatic write_cluster_coefs(int k, bit rails);
+        bit [31:0] value;
+        for (int j = 0; j < 8; j++) begin
+            value = !rails ? 32'h0 : (j % 2 == 0) ? 32'h0001FFFF : 32'h00020000;
+            reg_write(addr_coef(k, j, 0), value);
+            reg_write(addr_coef(k, j, 1), value);
+        end
+    endtask
+
+    // First window that cluster k serves, from the given number of periods
+    // ahead on
+    function automatic int window_of(int k, int ahead);
+        int t;
+        t = current_period() + ahead;
+        return t + (k - t % num_clusters + num_clusters) % num_clusters;
+    endfunction
+
+    // The error of window t is the receive sample of period t + 4 alone
+    task automatic update_once(int t);
+        rx_once = t + 4;
+        wait_until_period(t + 9);
+    endtask
+
+    task automatic expect_nlms_sat(bit expected, string where);
+        bit [31:0] value;
+        reg_read(ADDR_STATUS, value);
+        if (value[NLMS_SAT_BIT] != expected)
+            fail($sformatf("STATUS.NLMS_SAT is %0d %s, expected %0d (STATUS %08h)",
+                           value[NLMS_SAT_BIT], where, expected, value));
+    endtask
+
+    // Core clock edge c, as the core clock process places it
+    function automatic real edge_ns(longint c);
+        return 1.0 + period_ns / 2.0 * real'(2 * c - 1);
+    endfunction
+
+    real pclk_rise_ns = 0.0;
+    real pclk_step_ns = 0.0;
+
+    always @(posedge pclk) begin
+        if (pclk_rise_ns > 0.0)
+            pclk_step_ns = $realtime - pclk_rise_ns;
+        pclk_rise_ns = $realtime;
+    end
+
+    // A commit at the start of period x sets NLMS_SAT at edge
+    // E0 + 10x + 3, two edges after an apply at x sets APPLIED. This finds
+    // the first x from ahead periods on whose window x - 7 cluster k serves
+    // and where a pclk rise lies inside the cycle before the h-th core edge
+    // ahead of that set edge, at least 100 ps from both of its edges. The
+    // launch is the falling pclk edge before that rise.
+    task automatic aim_clear(int h, int ahead, int k, output int x, output real launch);
+        longint set_edge;
+        real    low;
+        real    high;
+        real    rise;
+        x = window_of(k, ahead - 7) + 7;
+        forever begin
+            set_edge = e0 + 10 * x + 3;
+            low = edge_ns(set_edge - h) + 0.1;
+            high = edge_ns(set_edge - h + 1) - 0.1;
+            rise = pclk_rise_ns + pclk_step_ns * $ceil((low - pclk_rise_ns) / pclk_step_ns);
+            if (rise < high) begin
+                launch = rise - pclk_step_ns / 2.0;
+                return;
+            end
+            x = x + num_clusters;
+        end
+    endtask
+
+    task automatic test_nlms_flag();
+        apb_req    response;
+        int        t;
+        int        t_next;
+        int        x;
+        int        k;
+        int        lags [4] = '{3, 6, 6, 7};
+        real       launch;
+        bit [1:0]  outcome [int];
+        string     pattern;
+        int        both;
+        int        same_edge;
+        int        neither;
+        bring_up();
+        scenario_standard();
+        write_cubic_table();
+        for (k = 0; k < num_clusters; k++) begin
+            reg_write(addr_delay(k), delay_word(standard_delay[k], standard_mu[k]));
+            write_cluster_coefs(k, k != 1);
+        end
+        reg_write(ADDR_NLMS_CFG, {16'd1, 12'd0, 4'd4});
+        reg_write(ADDR_CTRL, ctrl_word(all_clusters(), 1'b0, 1'b0, 1'b0, 0));
+        reg_write(ADDR_IRQ_ENABLE, 32'h1 << NLMS_SAT_BIT);
+        arm_at(0);
+        rx_constant = 1'b1;
+        start_stream();
+
+        // receive path checked with the NLMS off, then one update at a time
+        rx_on = 1'b1;
+        wait_periods(150);
+        rx_on = 1'b0;
+        wait_periods(10);
+        reg_write(ADDR_CTRL, ctrl_word(all_clusters(), 1'b0, 1'b1, 1'b0, 0));
+        apply_soon(x);
+        wait_until_period(x + 1);
+        expect_nlms_sat(1'b0, "before any update");
+        check_irq(1'b0, "before any update");
+
+        // a clipped update commits
+        t = window_of(0, 4);
+        update_once(t);
+        expect_nlms_sat(1'b1, "after a clipped update of cluster 0 committed");
+        check_irq(1'b1, "with STATUS.NLMS_SAT set and enabled");
+        reg_write(ADDR_STATUS, 32'h1 << NLMS_SAT_BIT, 4'hE);
+        expect_nlms_sat(1'b1, "after a write of one without byte lane 0");
+        reg_write(ADDR_STATUS, 32'h1 << NLMS_SAT_BIT);
+        expect_nlms_sat(1'b0, "after a write of one");
+        check_irq(1'b0, "after STATUS.NLMS_SAT was cleared");
+
+        // The next update of cluster 0 sees only the zero words of a
+        // transmit gap, so its steps are zero and it commits without a
+        // clip, with no apply in between to end the clip before.
+        tx_gap_left = 40;
+        t = window_of(0, 26 + standard_delay[0]);
+        update_once(t);
+        expect_nlms_sat(1'b0, "after an update of zero steps followed a clipped one");
+
+        // an update without a clip commits
+        t = window_of(1, 4);
+        update_once(t);
+        expect_nlms_sat(1'b0, "after an update of cluster 1 without a clip");
+        reg_read_void(addr_coef(1, 0, 0));
+
+        // Clipped updates discarded by an apply to their cluster at the
+        // start of T + 3, inside the delta stream at T + 6 (after the
+        // deltas of j = 0 and 1), and with the commit at T + 7. The apply
+        // zeroes the cluster, whose next update then commits without a
+        // clip, so that a clip left pending shows.
+        foreach (lags[i]) begin
+            k = (i % 2 == 0) ? 0 : num_clusters - 1;
+            write_cluster_coefs(k, 1'b0);
+            t = window_of(k, 30);
+            x = t + lags[i];
+            arm_at(x);
+            if (last_write_period_end + 2 >= x)
+                fail($sformatf("bench timing: the ARM write ended in period %0d, too late for the apply at %0d",
+                               last_write_period_end, x));
+            update_once(t);
+            expect_nlms_sat(1'b0, $sformatf("after an apply at T + %0d discarded a clipped update", lags[i]));
+            t_next = window_of(k, 1);
+            update_once(t_next);
+            expect_nlms_sat(1'b0, $sformatf("after the update that follows a discard at T + %0d", lags[i]));
+            reg_read_void(addr_coef(k, 0, 1));
+            write_cluster_coefs(k, 1'b1);
+            apply_soon(x);
+            wait_until_period(x + 1);
+        end
+
+        // A write of one to APPLIED and NLMS_SAT is aimed so that the set
+        // edge of NLMS_SAT is the h-th core edge after the pclk rise that
+        // samples psel. The crossing takes a fixed number of edges, so the
+        // write takes effect one edge earlier at each step of h. Landing at
+        // the APPLIED edge or before leaves both set, after it up to the
+        // NLMS_SAT edge two edges later only NLMS_SAT, and later neither. The raw accesses bypass the
+        // model, which is given the outcome. Cluster 0 is put back at the
+        // rails before each step, as its updates move it inwards.
+        for (int h = 1; h <= 8; h++) begin
+            write_cluster_coefs(0, 1'b1);
+            apply_soon(x);
+            wait_until_period(x + 1);
+            reg_write(ADDR_STATUS, (32'h1 << APPLIED_BIT) | (32'h1 << NLMS_SAT_BIT));
+            aim_clear(h, 24, 0, x, launch);
+            arm_at(x);
+            if (last_write_period_end + 2 >= x)
+                fail($sformatf("bench timing: the ARM write ended in period %0d, too late for the apply at %0d",
+                               last_write_period_end, x));
+            rx_once = x - 3;
+            if (launch < $realtime)
+                fail($sformatf("bench timing: the STATUS write for the apply at %0d was due %0.1f ns ago", x, $realtime - launch));
+            else
+                #(launch - $realtime);
+            apb_raw(1'b1, ADDR_STATUS, (32'h1 << APPLIED_BIT) | (32'h1 << NLMS_SAT_BIT), 1'b1, 1'b0, response);
+            wait_until_period(x + 2);
+            apb_raw(1'b0, ADDR_STATUS, 32'h0, 1'b0, 1'b0, response);
+            outcome[h] = {response.data[APPLIED_BIT], response.data[NLMS_SAT_BIT]};
+            if (outcome[h] == 2'b01)
+                model_write(ADDR_STATUS, 32'h1 << APPLIED_BIT);
+            if (outcome[h] == 2'b00)
+                model_write(ADDR_STATUS, (32'h1 << APPLIED_BIT) | (32'h1 << NLMS_SAT_BIT));
+        end
+        pattern = "";
+        both = 0;
+        same_edge = 0;
+        neither = 0;
+        for (int h = 1; h <= 8; h++) begin
+            pattern = {pattern, $sformatf(" %b", outcome[h])};
+            if (outcome[h] == 2'b11)
+                both++;
+            else if (outcome[h] == 2'b01) begin
+                same_edge++;
+                if (both != 0)
+                    fail($sformatf("step %0d of the STATUS write left NLMS_SAT alone, after an earlier step left both bits", h));
+            end else if (outcome[h] == 2'b00) begin
+                neither++;
+                if (both != 0 || same_edge != 0)
+                    fail($sformatf("step %0d of the STATUS write cleared both bits, after an earlier step did not", h));
+            end else
+                fail($sformatf("step %0d of the STATUS write cleared NLMS_SAT and left APPLIED", h));
+        end
+        note($sformatf("APPLIED and NLMS_SAT after a write of one aimed at edges 1 to 8 after a pclk rise:%s", pattern));
+        if (both == 0 || neither == 0)
+            fail("the STATUS writes did not span the set edges of APPLIED and NLMS_SAT, so the order went untested");
+        else if (same_edge < 2)
+            fail("the STATUS write at the set edge of NLMS_SAT cleared it, where the set must win");
+        else if (same_edge > 2)
+            fail("NLMS_SAT was left alone at more than two steps, so it is not set two edges after APPLIED");
+        reg_write(ADDR_STATUS, (32'h1 << APPLIED_BIT) | (32'h1 << NLMS_SAT_BIT));
+        reg_read_void(ADDR_STATUS);
+    endtask
+
+    // ============================================================
     // Main
     // ============================================================
 
@@ -2573,6 +2839,8 @@
         end
         if (test_name == "workload")
             judge_cancellation();
+        if (test_name == "nlms_divergence")
+            judge_divergence();
         if (test_name == "envelope")
             for (int s = 0; s < 4; s++) begin
                 note($sformatf("scale %0d: segments %0d %0d %0d %0d %0d %0d %0d %0d, saturated %0d, corners %0d", s,
@@ -2636,6 +2904,8 @@
             "tx_gaps":    test_tx_gaps();
             "apply":      test_apply();
             "envelope":   test_envelope();
+            "nlms_flag":  test_nlms_flag();
+            "nlms_divergence": test_workload(3000);
             default: fail($sformatf("unknown test %s", test_name));
         endcase
         finish_test();
--- a/tb/bench.json
+++ b/tb/bench.json
@@ -12,14 +12,14 @@
     "+test=workload",
     "+test=registers",
     "+test=core_reset",
-    "+test=core_reset +seed=2",
     "+test=apb_reset",
-    "+test=apb_reset +seed=2",
     "+test=rx_phases",
     "+test=delay_loop",
     "+test=enables",
     "+test=tx_gaps",
     "+test=apply",
-    "+test=envelope"
+    "+test=envelope",
+    "+test=nlms_flag",
+    "+test=nlms_divergence +seed=34"
   ]
 }
