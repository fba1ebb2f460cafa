# ============================================================
# bench.patch  Directed run of NLMS steps beyond 19 bits
# ============================================================

--- a/tb/pimc_tb.sv
+++ b/tb/pimc_tb.sv
@@ -708,6 +708,11 @@
     int nco_step          = 3;
     int tx_mode           = 0;
     bit rx_constant       = 1'b0;
+    bit rx_fixed          = 1'b0;
+    int rx_fixed_i        = 0;
+    int rx_fixed_q        = 0;
+    int tx_fixed_i        = 0;
+    int tx_fixed_q        = 0;
     int envelope_scale    = 0;
     int term_count        = 0;
     int term_delay [8];
@@ -799,6 +804,10 @@
             sample_i = 32767;
             sample_q = -32768;
         end
+        if (tx_mode == 3) begin
+            sample_i = tx_fixed_i;
+            sample_q = tx_fixed_q;
+        end
         if (!enable) begin
             sample_i = 0;
             sample_q = 0;
@@ -859,6 +868,10 @@
             value_i = 32767;
             value_q = -32768;
         end
+        if (rx_fixed) begin
+            value_i = rx_fixed_i;
+            value_q = rx_fixed_q;
+        end
     endfunction
 
     // ============================================================
@@ -2809,6 +2822,127 @@
     endtask
 
     // ============================================================
+    // NLMS_SAT of a step beyond 19 bits
+    // ============================================================
+
+    // Transmit (64, 0) with cluster 0 alone, DELTA = 65535 and m = 4. With
+    // one part of c_0 at a rail and the other coefficients at zero, a
+    // receive sample of 12000 on that part, signed away from the rail,
+    // gives an error of 12128 in size and R_0 = 1. The step of c_0 is then
+    // 388,096 in size, and c_0 clips at the other rail. From -2^17 the step
+    // narrowed to 19 bits, 2^18 - 1, would land inside 18 bits, yet the
+    // update clips. R_1 to R_3 are 3, so c_1 to c_3 move by 97,024.
+    localparam int CLAMP_TX       = 64;
+    localparam int CLAMP_RX       = 12000;
+    localparam int CLAMP_TAP_STEP = 97024;
+
+    // Cluster 0 zeroed but for one part of c_0, applied before the next window
+    task automatic clamp_setup(int part, int rail);
+        int x;
+        write_cluster_coefs(0, 1'b0);
+        reg_write(addr_coef(0, 0, part), 32'(rail) & 32'h3FFFF);
+        apply_soon(x);
+        wait_until_period(x + 1);
+    endtask
+
+    function automatic void fixed_receive(int part, int value);
+        rx_fixed_i = (part == 0) ? value : 0;
+        rx_fixed_q = (part == 0) ? 0 : value;
+    endfunction
+
+    task automatic expect_coef(int j, int part, int expected, string where);
+        bit [31:0] value;
+        reg_read(addr_coef(0, j, part), value);
+        if (value != 32'(expected))
+            fail($sformatf("%s is %0d %s, expected %0d", reg_name(addr_coef(0, j, part)), int'(value), where, expected));
+    endtask
+
+    task automatic test_nlms_clamp();
+        int    parts [3] = '{0, 1, 0};
+        int    rails [3] = '{-131072, -131072, 131071};
+        int    lags [3]  = '{3, 6, 7};
+        int    sign;
+        int    t;
+        int    t_next;
+        int    x;
+        string where;
+        bring_up();
+        term_count = 0;
+        receive_noise = 3000;
+        tx_mode = 3;
+        tx_fixed_i = CLAMP_TX;
+        tx_fixed_q = 0;
+        reg_write(addr_delay(0), delay_word(0, 0));
+        reg_write(addr_coef(0, 0, 0), 32'h00020000);
+        reg_write(ADDR_NLMS_CFG, {16'hFFFF, 12'd0, 4'd4});
+        reg_write(ADDR_CTRL, ctrl_word(1, 1'b0, 1'b0, 1'b0, 0));
+        reg_write(ADDR_IRQ_ENABLE, 32'h1 << NLMS_SAT_BIT);
+        arm_at(0);
+        start_stream();
+
+        // receive path checked with the NLMS off, then one update at a time
+        rx_on = 1'b1;
+        wait_periods(150);
+        rx_on = 1'b0;
+        wait_periods(10);
+        reg_write(ADDR_CTRL, ctrl_word(1, 1'b0, 1'b1, 1'b0, 0));
+        apply_soon(x);
+        wait_until_period(x + 1);
+        reg_write(ADDR_STATUS, 32'h1 << NLMS_SAT_BIT);
+        expect_nlms_sat(1'b0, "before any update");
+        check_irq(1'b0, "before any update");
+        rx_fixed = 1'b1;
+
+        // committed updates from one rail to the other, in either part
+        foreach (parts[i]) begin
+            where = $sformatf("after the update of c_0.%s from %0d committed", parts[i] == 0 ? "I" : "Q", rails[i]);
+            sign = (rails[i] < 0) ? 1 : -1;
+            clamp_setup(parts[i], rails[i]);
+            fixed_receive(parts[i], sign * CLAMP_RX);
+            t = window_of(0, 4);
+            update_once(t);
+            expect_nlms_sat(1'b1, where);
+            check_irq(1'b1, where);
+            expect_coef(0, parts[i], (sign > 0) ? 131071 : -131072, where);
+            expect_coef(1, parts[i], sign * CLAMP_TAP_STEP, where);
+            reg_read_void(addr_coef(0, 0, 1 - parts[i]));
+            reg_write(ADDR_STATUS, 32'h1 << NLMS_SAT_BIT);
+            expect_nlms_sat(1'b0, "after a write of one");
+            check_irq(1'b0, "after STATUS.NLMS_SAT was cleared");
+        end
+
+        // The update of c_0.I from -2^17 discarded by an apply that zeroes
+        // c_0 at the start of T + 3, inside the step stream at T + 6, and
+        // with the commit at T + 7. The next update, of a receive sample of
+        // 1000, steps c_0.I by 16,000 without a clip, so that a clip left
+        // pending shows.
+        foreach (lags[i]) begin
+            where = $sformatf("after an apply at T + %0d discarded the update of c_0.I from -131072", lags[i]);
+            clamp_setup(0, -131072);
+            fixed_receive(0, CLAMP_RX);
+            reg_write(addr_coef(0, 0, 0), 32'h0);
+            t = window_of(0, 30);
+            x = t + lags[i];
+            arm_at(x);
+            if (last_write_period_end + 2 >= x)
+                fail($sformatf("bench timing: the ARM write ended in period %0d, too late for the apply at %0d",
+                               last_write_period_end, x));
+            update_once(t);
+            expect_nlms_sat(1'b0, where);
+            check_irq(1'b0, where);
+            expect_coef(0, 0, 0, where);
+            expect_coef(1, 0, 0, where);
+            fixed_receive(0, 1000);
+            t_next = window_of(0, 1);
+            update_once(t_next);
+            where = $sformatf("after the update that follows a discard at T + %0d", lags[i]);
+            expect_nlms_sat(1'b0, where);
+            expect_coef(0, 0, 16000, where);
+        end
+        rx_fixed = 1'b0;
+    endtask
+
+    // ============================================================
     // Main
     // ============================================================
 
@@ -2905,6 +3039,7 @@
             "apply":      test_apply();
             "envelope":   test_envelope();
             "nlms_flag":  test_nlms_flag();
+            "nlms_clamp": test_nlms_clamp();
             "nlms_divergence": test_workload(3000);
             default: fail($sformatf("unknown test %s", test_name));
         endcase
--- a/tb/bench.json
+++ b/tb/bench.json
@@ -20,6 +20,7 @@
     "+test=apply",
     "+test=envelope",
     "+test=nlms_flag",
+    "+test=nlms_clamp",
     "+test=nlms_divergence +seed=34"
   ]
 }
