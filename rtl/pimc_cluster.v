// ============================================================
// pimc_cluster.v  Cluster engine: Farrow, filter, delay and coefficients
// ============================================================

module pimc_cluster #(
    parameter INDEX        = 0,
    parameter NUM_CLUSTERS = 4
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         seq_running,
    input  wire [3:0]   seq_phase,
    input  wire [31:0]  seq_count,

    input  wire         cfg_write,
    input  wire         cfg_read,
    input  wire [11:2]  cfg_addr,
    input  wire [31:0]  cfg_wdata,
    input  wire [3:0]   cfg_strb,
    input  wire         cfg_apply,
    output reg          cfg_hit,
    output wire         cfg_error,
    output reg  [31:0]  cfg_rdata,

    input  wire         enable,

    input  wire [511:0] win_data,
    input  wire         win_valid,
    input  wire [2:0]   win_cluster,

    output wire [10:0]  delay_d,
    output wire [9:0]   delay_mu,
    output reg  [15:0]  est_i,
    output reg  [15:0]  est_q,
    output reg          dll_bound,

    output wire         term_valid,
    output wire [2:0]   term_index,
    output wire [39:0]  term_quadratic,
    output wire [93:0]  term_data,
    input  wire         loop_commit,
    input  wire         loop_up,
    input  wire         loop_down,
    input  wire [3:0]   loop_step,

    output wire         nlms_src_valid,
    output wire         nlms_src_enabled,
    output wire [2:0]   nlms_src_index,
    output wire [31:0]  nlms_src_x,
    output wire [35:0]  nlms_src_c,
    input  wire         nlms_upd_valid,
    input  wire [2:0]   nlms_upd_cluster,
    input  wire [2:0]   nlms_upd_index,
    input  wire [37:0]  nlms_upd_delta,
    input  wire         nlms_upd_commit,
    input  wire [2:0]   nlms_upd_commit_cluster
);

    // ============================================================
    // Schedule constants
    // ============================================================
    // The window of period P arrives in phase INDEX + 4. Cluster 0 waits two
    // cycles before its first regressor, so that its NLMS and loop streams
    // never overlap the streams of the highest cluster in the period before.
    // PHASE is the phase at which this cluster's pipeline runs, as if its
    // window had arrived in phase PHASE + 4.
    localparam LAG         = (INDEX == 0) ? 2 : 0;
    localparam PHASE       = INDEX + LAG;
    localparam TAIL_FIRST  = 9 - PHASE;
    localparam [4:0] BLOCK = 5'd4 + INDEX;

    // ============================================================
    // Sample schedule (ungated)
    // ============================================================
    wire period_end = seq_running & (seq_phase == 4'd9);

    // ============================================================
    // Configuration registers (ungated)
    // ============================================================
    // Register r = 2j + part holds COEF[j], part 0 real and part 1 imaginary.
    wire       in_block     = cfg_addr[11:7] == BLOCK;
    wire       delay_select = in_block & (cfg_addr[6:2] == 5'd0);
    wire       coef_select  = in_block & cfg_addr[6];
    wire [3:0] coef_number  = cfg_addr[5:2];
    wire       register_hit = delay_select | coef_select;

    wire delay_write = cfg_write & delay_select;

    reg  [10:0] delay_shadow;
    reg  [9:0]  mu_shadow;
    reg         delay_mark;
    reg  [10:0] live_d;
    reg  [9:0]  live_mu;
    reg  [17:0] coef_shadow   [0:15];
    reg  [17:0] coef_live     [0:15];
    reg  [17:0] coef_previous [0:15];
    reg  [15:0] coef_mark;
    reg  [7:0]  adapted_pair;

    // Shadow values with this cycle's write merged in
    wire [10:0] delay_shadow_next;
    wire [9:0]  mu_shadow_next;

    assign delay_shadow_next[7:0]  = (delay_write & cfg_strb[0]) ? cfg_wdata[7:0]   : delay_shadow[7:0];
    assign delay_shadow_next[10:8] = (delay_write & cfg_strb[1]) ? cfg_wdata[10:8]  : delay_shadow[10:8];
    assign mu_shadow_next[7:0]     = (delay_write & cfg_strb[2]) ? cfg_wdata[23:16] : mu_shadow[7:0];
    assign mu_shadow_next[9:8]     = (delay_write & cfg_strb[3]) ? cfg_wdata[25:24] : mu_shadow[9:8];

    wire [15:0] coef_write;
    wire [17:0] coef_shadow_next [0:15];

    genvar r;
    generate
        for (r = 0; r < 16; r = r + 1) begin : g_coef_shadow
            assign coef_write[r] = cfg_write & coef_select & (coef_number == r);
            assign coef_shadow_next[r][7:0]   = (coef_write[r] & cfg_strb[0]) ? cfg_wdata[7:0]   : coef_shadow[r][7:0];
            assign coef_shadow_next[r][15:8]  = (coef_write[r] & cfg_strb[1]) ? cfg_wdata[15:8]  : coef_shadow[r][15:8];
            assign coef_shadow_next[r][17:16] = (coef_write[r] & cfg_strb[2]) ? cfg_wdata[17:16] : coef_shadow[r][17:16];
        end
    endgenerate

    // An apply to any register of this cluster, a write in the same cycle
    // included, discards every adaptation result of earlier windows.
    wire delay_applied = cfg_apply & (delay_mark | delay_write);
    wire [15:0] coef_applied = {16{cfg_apply}} & (coef_mark | coef_write);
    wire cluster_applied = delay_applied | (|coef_applied);

    // Applies at the last six period starts
    reg [5:0] apply_history;

    always @(posedge clk) begin
        if (reset) begin
            apply_history <= 6'd0;
        end else if (period_end) begin
            apply_history <= {apply_history[4:0], cluster_applied};
        end
    end

    // Results of window T commit at the start of T + 7 and are dropped after
    // an apply at any start from T + 1 to T + 7.
    wire results_discarded = cluster_applied | (|apply_history);

    // ------------------------------------------------------------
    // Delay-locked loop step
    // ------------------------------------------------------------
    // The loop engine drives the direction and step of this cluster's
    // window T through period T + 6 and loop_commit in its phase 9. The
    // wrap and the bounds use D and mu in force in that period.
    wire signed [11:0] mu_moved = loop_up   ? ($signed({2'b00, live_mu}) + $signed({8'd0, loop_step})) :
                                  loop_down ? ($signed({2'b00, live_mu}) - $signed({8'd0, loop_step})) :
                                  $signed({2'b00, live_mu});

    wire        mu_over     = mu_moved > 12'sd1023;
    wire        mu_under    = mu_moved < 12'sd0;
    wire        d_at_low    = live_d == 11'd0;
    wire        d_at_high   = live_d >= 11'd2040;
    wire [11:0] mu_wrapped_down = mu_moved - 12'sd1024;
    wire [11:0] mu_wrapped_up   = mu_moved + 12'sd1024;

    reg  [10:0] loop_d;
    reg  [9:0]  loop_mu;
    reg         loop_bound;

    always @(*) begin
        loop_d     = live_d;
        loop_mu    = mu_moved[9:0];
        loop_bound = 1'b0;
        if (mu_over) begin
            if (d_at_low) begin
                loop_mu    = 10'd1023;
                loop_bound = 1'b1;
            end else begin
                loop_d  = live_d - 11'd1;
                loop_mu = mu_wrapped_down[9:0];
            end
        end else if (mu_under) begin
            if (d_at_high) begin
                loop_mu    = 10'd0;
                loop_bound = 1'b1;
            end else begin
                loop_d  = live_d + 11'd1;
                loop_mu = mu_wrapped_up[9:0];
            end
        end
    end

    wire loop_taken  = loop_commit & ~results_discarded;
    wire nlms_commit = nlms_upd_commit & (nlms_upd_commit_cluster == INDEX);
    wire nlms_taken  = nlms_commit & ~results_discarded;

    // ------------------------------------------------------------
    // Delay register
    // ------------------------------------------------------------
    always @(posedge clk) begin
        if (reset) begin
            delay_shadow <= 11'd0;
            mu_shadow    <= 10'd0;
            delay_mark   <= 1'b0;
            live_d       <= 11'd0;
            live_mu      <= 10'd0;
        end else begin
            delay_shadow <= delay_shadow_next;
            mu_shadow    <= mu_shadow_next;
            if (cfg_apply) begin
                delay_mark <= 1'b0;
            end else if (delay_write) begin
                delay_mark <= 1'b1;
            end
            if (delay_applied) begin
                live_d  <= (delay_shadow_next > 11'd2040) ? 11'd2040 : delay_shadow_next;
                live_mu <= mu_shadow_next;
            end else if (loop_taken) begin
                live_d  <= loop_d;
                live_mu <= loop_mu;
            end
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            dll_bound <= 1'b0;
        end else begin
            dll_bound <= loop_taken & loop_bound;
        end
    end

    assign delay_d  = live_d;
    assign delay_mu = live_mu;

    // ------------------------------------------------------------
    // Coefficient registers
    // ------------------------------------------------------------
    // The NLMS deltas of window T cross the strip, so they are registered
    // here before the addition; they arrive from phase 7 of period T + 5 to
    // phase 4 of T + 6. Each result goes straight into coef_live, and
    // adapted_pair marks it. Until the commit in phase 9 of T + 6,
    // coef_previous keeps the pair's value from T + 4, which is the value
    // in force whenever the results are kept, so reads and the window sets
    // take a marked pair from there. The commit clears the marks; an apply
    // or a discarded commit restores the marked pairs.
    reg               delta_here;
    reg        [2:0]  delta_index;
    reg signed [18:0] delta_real;
    reg signed [18:0] delta_imag;

    always @(posedge clk) begin
        if (reset) begin
            delta_here  <= 1'b0;
            delta_index <= 3'd0;
            delta_real  <= 19'sd0;
            delta_imag  <= 19'sd0;
        end else begin
            delta_here <= nlms_upd_valid & (nlms_upd_cluster == INDEX);
            if (nlms_upd_valid) begin
                delta_index <= nlms_upd_index;
                delta_real  <= nlms_upd_delta[37:19];
                delta_imag  <= nlms_upd_delta[18:0];
            end
        end
    end

    // sat18(live + delta) for the addressed coefficient
    wire signed [19:0] adapted_real = $signed(coef_live[{delta_index, 1'b0}]) + delta_real;
    wire signed [19:0] adapted_imag = $signed(coef_live[{delta_index, 1'b1}]) + delta_imag;
    wire [17:0] adapted_real_sat = (adapted_real > 20'sd131071)  ? 18'h1FFFF :
                                   (adapted_real < -20'sd131072) ? 18'h20000 :
                                   adapted_real[17:0];
    wire [17:0] adapted_imag_sat = (adapted_imag > 20'sd131071)  ? 18'h1FFFF :
                                   (adapted_imag < -20'sd131072) ? 18'h20000 :
                                   adapted_imag[17:0];

    // A delta from phase 7 on belongs to T + 5, where the apply at the
    // start of T, still in apply_history, must not discard it.
    wire delta_early     = seq_phase >= 4'd7;
    wire delta_discarded = cluster_applied | (|apply_history[4:0]) | (apply_history[5] & ~delta_early);
    wire delta_taken     = delta_here & ~delta_discarded;

    integer coef_n;
    integer previous_n;

    always @(posedge clk) begin
        if (reset) begin
            coef_mark    <= 16'd0;
            adapted_pair <= 8'd0;
            for (coef_n = 0; coef_n < 16; coef_n = coef_n + 1) begin
                coef_shadow[coef_n] <= 18'd0;
                coef_live[coef_n]   <= 18'd0;
            end
        end else begin
            if (cfg_apply) begin
                coef_mark <= 16'd0;
            end else begin
                coef_mark <= coef_mark | coef_write;
            end
            if (cluster_applied | nlms_commit) begin
                adapted_pair <= 8'd0;
            end else if (delta_taken) begin
                adapted_pair[delta_index] <= 1'b1;
            end
            for (coef_n = 0; coef_n < 16; coef_n = coef_n + 1) begin
                coef_shadow[coef_n] <= coef_shadow_next[coef_n];
                if (coef_applied[coef_n]) begin
                    coef_live[coef_n] <= coef_shadow_next[coef_n];
                end else if (adapted_pair[coef_n / 2] & (cluster_applied | (nlms_commit & ~nlms_taken))) begin
                    coef_live[coef_n] <= coef_previous[coef_n];
                end else if (delta_taken & (delta_index == coef_n / 2)) begin
                    coef_live[coef_n] <= (coef_n % 2 == 0) ? adapted_real_sat : adapted_imag_sat;
                end
            end
        end
    end

    // ------------------------------------------------------------
    // Configuration response
    // ------------------------------------------------------------
    wire [17:0] coef_read  = adapted_pair[coef_number[3:1]] ? coef_previous[coef_number] : coef_live[coef_number];
    wire [31:0] read_value = delay_select ? {6'd0, live_mu, 5'd0, live_d} : {{14{coef_read[17]}}, coef_read};

    always @(posedge clk) begin
        if (reset) begin
            cfg_hit   <= 1'b0;
            cfg_rdata <= 32'd0;
        end else if (cfg_read | cfg_write) begin
            cfg_hit   <= register_hit;
            cfg_rdata <= (cfg_read & register_hit) ? read_value : 32'd0;
        end
    end

    // Every register of the cluster is writable
    assign cfg_error = 1'b0;

    // ============================================================
    // Clock gate
    // ============================================================
    // The gate stays open 80 cycles after a disable or a reset, so that the
    // last enabled window finishes its estimate and its loop step.
    reg  [6:0] drain_count;
    wire       gated_clk;

    always @(posedge clk) begin
        if (reset | enable) begin
            drain_count <= 7'd80;
        end else if (drain_count != 7'd0) begin
            drain_count <= drain_count - 7'd1;
        end
    end

    pimc_clock_gate u_gate (
        .clk         (clk),
        .enable      (enable | reset | (drain_count != 7'd0)),
        .test_enable (scan_en),
        .gclk        (gated_clk)
    );

    // ============================================================
    // Window capture
    // ============================================================
    // The 448 capture enables come from a local register decoded a cycle
    // early, not from the window bus, which has the strip to cross.
    wire window_arrives = win_valid & (win_cluster == INDEX);

    reg window_turn;

    always @(posedge gated_clk) begin
        if (reset) begin
            window_turn <= 1'b0;
        end else begin
            window_turn <= seq_running & (seq_phase == INDEX + 3);
        end
    end

    // Slots 1 to 7 of the window; slot 0 is not used by any tap
    reg  [447:0] window_samples;
    reg  [9:0]   window_mu;
    reg          window_enable;

    always @(posedge gated_clk) begin
        if (window_turn) begin
            window_samples <= win_data[511:64];
        end
    end

    always @(posedge gated_clk) begin
        if (reset) begin
            window_mu     <= 10'd0;
            window_enable <= 1'b0;
        end else if (window_arrives) begin
            window_mu     <= live_mu;
            window_enable <= enable;
        end
    end

    // Regressor issue, one a cycle in the order j = 0 to 7, after LAG
    // cycles of wait
    reg  [1:0] issue_wait;
    reg        issue_valid;
    reg  [2:0] issue_index;

    wire issue_start = (LAG == 0) ? window_arrives : (issue_wait == 2'd1);

    always @(posedge gated_clk) begin
        if (reset) begin
            issue_wait <= 2'd0;
        end else if (window_arrives) begin
            issue_wait <= LAG;
        end else if (issue_wait != 2'd0) begin
            issue_wait <= issue_wait - 2'd1;
        end
    end

    always @(posedge gated_clk) begin
        if (reset) begin
            issue_valid <= 1'b0;
            issue_index <= 3'd0;
        end else if (issue_start) begin
            issue_valid <= 1'b1;
            issue_index <= 3'd0;
        end else if (issue_valid) begin
            issue_index <= issue_index + 3'd1;
            if (issue_index == 3'd7) begin
                issue_valid <= 1'b0;
            end
        end
    end

    // ============================================================
    // Farrow interpolation
    // ============================================================
    // Tap t takes slots 4 - t to 7 - t; regressors 0 to 3 are stream A and
    // 4 to 7 stream B.
    reg [63:0] word_minus1;
    reg [63:0] word_zero;
    reg [63:0] word_plus1;
    reg [63:0] word_plus2;

    always @(*) begin
        case (issue_index[1:0])
            2'd0: begin
                word_minus1 = window_samples[64*3 +: 64];
                word_zero   = window_samples[64*4 +: 64];
                word_plus1  = window_samples[64*5 +: 64];
                word_plus2  = window_samples[64*6 +: 64];
            end
            2'd1: begin
                word_minus1 = window_samples[64*2 +: 64];
                word_zero   = window_samples[64*3 +: 64];
                word_plus1  = window_samples[64*4 +: 64];
                word_plus2  = window_samples[64*5 +: 64];
            end
            2'd2: begin
                word_minus1 = window_samples[64*1 +: 64];
                word_zero   = window_samples[64*2 +: 64];
                word_plus1  = window_samples[64*3 +: 64];
                word_plus2  = window_samples[64*4 +: 64];
            end
            default: begin
                word_minus1 = window_samples[64*0 +: 64];
                word_zero   = window_samples[64*1 +: 64];
                word_plus1  = window_samples[64*2 +: 64];
                word_plus2  = window_samples[64*3 +: 64];
            end
        endcase
    end

    // Stream A is {A.I, A.Q} in bits 63:32, stream B in bits 31:0
    wire        stream_b     = issue_index[2];
    wire [31:0] pair_minus1  = stream_b ? word_minus1[31:0] : word_minus1[63:32];
    wire [31:0] pair_zero    = stream_b ? word_zero[31:0]   : word_zero[63:32];
    wire [31:0] pair_plus1   = stream_b ? word_plus1[31:0]  : word_plus1[63:32];
    wire [31:0] pair_plus2   = stream_b ? word_plus2[31:0]  : word_plus2[63:32];

    // Stage flags, numbered by the lane cycle they belong to
    reg        stage_valid  [1:6];
    reg  [2:0] stage_index  [1:6];
    reg        stage_enable [1:6];
    reg  [9:0] stage_mu     [1:5];

    integer stage_n;

    always @(posedge gated_clk) begin
        if (reset) begin
            for (stage_n = 1; stage_n <= 6; stage_n = stage_n + 1) begin
                stage_valid[stage_n]  <= 1'b0;
                stage_index[stage_n]  <= 3'd0;
                stage_enable[stage_n] <= 1'b0;
            end
            for (stage_n = 1; stage_n <= 5; stage_n = stage_n + 1) begin
                stage_mu[stage_n] <= 10'd0;
            end
        end else begin
            stage_valid[1]  <= issue_valid;
            stage_index[1]  <= issue_index;
            stage_enable[1] <= window_enable;
            stage_mu[1]     <= window_mu;
            for (stage_n = 2; stage_n <= 6; stage_n = stage_n + 1) begin
                stage_valid[stage_n]  <= stage_valid[stage_n-1];
                stage_index[stage_n]  <= stage_index[stage_n-1];
                stage_enable[stage_n] <= stage_enable[stage_n-1];
            end
            for (stage_n = 2; stage_n <= 5; stage_n = stage_n + 1) begin
                stage_mu[stage_n] <= stage_mu[stage_n-1];
            end
        end
    end

    wire signed [29:0] first_step_real;
    wire signed [29:0] first_step_imag;
    wire signed [19:0] quadratic_real;
    wire signed [19:0] quadratic_imag;
    wire signed [16:0] linear_real;
    wire signed [16:0] linear_imag;
    wire signed [15:0] value_real;
    wire signed [15:0] value_imag;

    pimc_farrow u_farrow_real (
        .clk        (gated_clk),
        .u_minus1   (pair_minus1[31:16]),
        .u_zero     (pair_zero[31:16]),
        .u_plus1    (pair_plus1[31:16]),
        .u_plus2    (pair_plus2[31:16]),
        .mu_step1   (stage_mu[1]),
        .mu_step2   (stage_mu[3]),
        .mu_step3   (stage_mu[5]),
        .first_step (first_step_real),
        .quadratic  (quadratic_real),
        .linear     (linear_real),
        .value      (value_real)
    );

    pimc_farrow u_farrow_imag (
        .clk        (gated_clk),
        .u_minus1   (pair_minus1[15:0]),
        .u_zero     (pair_zero[15:0]),
        .u_plus1    (pair_plus1[15:0]),
        .u_plus2    (pair_plus2[15:0]),
        .mu_step1   (stage_mu[1]),
        .mu_step2   (stage_mu[3]),
        .mu_step3   (stage_mu[5]),
        .first_step (first_step_imag),
        .quadratic  (quadratic_imag),
        .linear     (linear_imag),
        .value      (value_imag)
    );

    // Derivative terms of regressor j for the loop engine: the flags and
    // C2 in stage 1, X and C1 in stage 3, four cycles ahead of its filter
    // operands.
    assign term_valid     = stage_valid[1];
    assign term_index     = stage_index[1];
    assign term_quadratic = {quadratic_real, quadratic_imag};
    assign term_data      = {first_step_real, linear_real, first_step_imag, linear_imag};

    // ============================================================
    // Coefficients of the window
    // ============================================================
    // A window's filter runs in the next period and, for late regressors,
    // the one after. coef_previous holds the set of the period before,
    // coef_tail the set of two periods before for those late regressors.
    // A marked pair keeps its value, which is the one in force.
    reg [17:0] coef_tail [0:15];

    always @(posedge gated_clk) begin
        if (period_end) begin
            for (previous_n = 0; previous_n < 16; previous_n = previous_n + 1) begin
                if (~adapted_pair[previous_n / 2]) begin
                    coef_previous[previous_n] <= coef_live[previous_n];
                end
            end
        end
    end

    genvar t;
    generate
        for (t = 2 * TAIL_FIRST; t < 16; t = t + 1) begin : g_tail
            always @(posedge gated_clk) begin
                if (period_end) begin
                    coef_tail[t] <= coef_previous[t];
                end
            end
        end
    endgenerate

    // Coefficient pair of regressor j, {c.I, c.Q}
    wire [35:0] window_coef [0:7];

    genvar j;
    generate
        for (j = 0; j < 8; j = j + 1) begin : g_window_coef
            if (j >= TAIL_FIRST) begin : g_late
                assign window_coef[j] = {coef_tail[2*j], coef_tail[2*j+1]};
            end else begin : g_early
                assign window_coef[j] = {coef_previous[2*j], coef_previous[2*j+1]};
            end
        end
    endgenerate

    wire [35:0] window_coef_pair = window_coef[stage_index[6]];
    wire signed [17:0] window_coef_real = window_coef_pair[35:18];
    wire signed [17:0] window_coef_imag = window_coef_pair[17:0];

    // ============================================================
    // Filter
    // ============================================================
    // NLMS source: the filter operand registers of regressor j of window P
    // are the source, valid in phase PHASE + 2 + j of period P + 1 (wrapping
    // into P + 2), with the coefficients and enable of period P. PHASE is
    // INDEX for clusters 1 to 4 and 2 for cluster 0, so that consecutive
    // periods' streams, whose clusters are T mod N and T + 1 mod N, never
    // overlap for N up to 5. The loop engine takes the coefficients of its
    // window from the same stream.
    //
    // The complex products take three multipliers: with k1 = c.I (x.I +
    // x.Q), k2 = x.Q (c.I + c.Q) and k3 = x.I (c.Q - c.I), the real part is
    // k1 - k2 and the imaginary part k1 + k3. The operands are zero between
    // regressors, so the products are too and the accumulators run freely.
    // k1 comes a cycle after k2 and k3, because x.I + x.Q would lengthen the
    // Farrow's last stage.
    reg  signed [15:0] filter_x_real;
    reg  signed [15:0] filter_x_imag;
    reg  signed [17:0] filter_c_real;
    reg  signed [17:0] filter_c_imag;
    reg  signed [18:0] filter_c_sum;
    reg  signed [18:0] filter_c_difference;
    reg                filter_valid;
    reg  [2:0]         filter_index;
    reg                filter_enable;

    wire signed [18:0] window_coef_sum        = window_coef_real + window_coef_imag;
    wire signed [18:0] window_coef_difference = window_coef_imag - window_coef_real;

    always @(posedge gated_clk) begin
        if (reset | ~stage_valid[6]) begin
            filter_x_real       <= 16'sd0;
            filter_x_imag       <= 16'sd0;
            filter_c_real       <= 18'sd0;
            filter_c_imag       <= 18'sd0;
            filter_c_sum        <= 19'sd0;
            filter_c_difference <= 19'sd0;
        end else begin
            filter_x_real       <= value_real;
            filter_x_imag       <= value_imag;
            filter_c_real       <= window_coef_real;
            filter_c_imag       <= window_coef_imag;
            filter_c_sum        <= window_coef_sum;
            filter_c_difference <= window_coef_difference;
        end
    end

    always @(posedge gated_clk) begin
        if (reset) begin
            filter_valid  <= 1'b0;
            filter_index  <= 3'd0;
            filter_enable <= 1'b0;
        end else begin
            filter_valid  <= stage_valid[6];
            filter_index  <= stage_index[6];
            filter_enable <= stage_enable[6];
        end
    end

    assign nlms_src_valid   = filter_valid;
    assign nlms_src_enabled = filter_enable;
    assign nlms_src_index   = filter_index;
    assign nlms_src_x       = {filter_x_real, filter_x_imag};
    assign nlms_src_c       = {filter_c_real, filter_c_imag};

    // Operands of k1
    reg signed [17:0] shared_c;
    reg signed [16:0] shared_x;

    always @(posedge gated_clk) begin
        shared_c <= filter_c_real;
        shared_x <= filter_x_real + filter_x_imag;
    end

    // Products -k2, k3 and, a cycle later, k1; the sum of 8 complex
    // products stays below 2^36, so 38 bits hold it exactly
    wire [37:0] quadrature_sum;
    wire [37:0] quadrature_carry;
    wire [37:0] in_phase_sum;
    wire [37:0] in_phase_carry;
    wire [37:0] shared_sum;
    wire [37:0] shared_carry;

    pimc_product #(.A_WIDTH(19), .B_WIDTH(16), .WIDTH(38)) u_filter_q (
        .clk    (gated_clk),
        .a      (filter_c_sum),
        .b      (filter_x_imag),
        .negate (1'b1),
        .addend (38'd0),
        .sum    (quadrature_sum),
        .carry  (quadrature_carry)
    );

    pimc_product #(.A_WIDTH(19), .B_WIDTH(16), .WIDTH(38)) u_filter_i (
        .clk    (gated_clk),
        .a      (filter_c_difference),
        .b      (filter_x_real),
        .negate (1'b0),
        .addend (38'd0),
        .sum    (in_phase_sum),
        .carry  (in_phase_carry)
    );

    pimc_product #(.A_WIDTH(17), .B_WIDTH(18), .WIDTH(38)) u_filter_shared (
        .clk    (gated_clk),
        .a      (shared_x),
        .b      (shared_c),
        .negate (1'b0),
        .addend (38'd0),
        .sum    (shared_sum),
        .carry  (shared_carry)
    );

    reg product_first;
    reg product_last;
    reg shared_last;

    always @(posedge gated_clk) begin
        if (reset) begin
            product_first <= 1'b0;
            product_last  <= 1'b0;
            shared_last   <= 1'b0;
        end else begin
            product_first <= filter_valid & (filter_index == 3'd0);
            product_last  <= filter_valid & (filter_index == 3'd7);
            shared_last   <= product_last;
        end
    end

    // Accumulators
    reg [37:0] acc_real;
    reg [37:0] acc_imag;

    wire [37:0] acc_real_base = product_first ? 38'd0 : acc_real;
    wire [37:0] acc_imag_base = product_first ? 38'd0 : acc_imag;

    always @(posedge gated_clk) begin
        acc_real <= acc_real_base + shared_sum + shared_carry + quadrature_sum + quadrature_carry;
        acc_imag <= acc_imag_base + shared_sum + shared_carry + in_phase_sum + in_phase_carry;
    end

    reg estimate_ready;

    always @(posedge gated_clk) begin
        if (reset) begin
            estimate_ready <= 1'b0;
        end else begin
            estimate_ready <= shared_last;
        end
    end

    // y = sat16(rnd(acc, 16))
    wire signed [22:0] acc_real_rounded = ($signed(acc_real[37:15]) + 23'sd1) >>> 1;
    wire signed [22:0] acc_imag_rounded = ($signed(acc_imag[37:15]) + 23'sd1) >>> 1;
    wire [15:0] estimate_real = (acc_real_rounded > 23'sd32767)  ? 16'h7FFF :
                                (acc_real_rounded < -23'sd32768) ? 16'h8000 :
                                acc_real_rounded[15:0];
    wire [15:0] estimate_imag = (acc_imag_rounded > 23'sd32767)  ? 16'h7FFF :
                                (acc_imag_rounded < -23'sd32768) ? 16'h8000 :
                                acc_imag_rounded[15:0];

    // The estimate of window P is ready in phase PHASE + 3 of P + 2 and is
    // driven from phase 7 of P + 3. It waits in estimate_hold, except in a
    // cluster whose estimate is ready only after phase 6, where the next
    // one cannot overwrite it in time.
    localparam EARLY_ESTIMATE = (PHASE + 3 <= 6);

    reg [15:0] estimate_done_real;
    reg [15:0] estimate_done_imag;

    wire estimate_turn = seq_running & (seq_phase == 4'd6);

    always @(posedge gated_clk) begin
        if (reset) begin
            estimate_done_real <= 16'd0;
            estimate_done_imag <= 16'd0;
        end else if (estimate_ready) begin
            estimate_done_real <= estimate_real;
            estimate_done_imag <= estimate_imag;
        end
    end

    generate
        if (EARLY_ESTIMATE) begin : g_hold
            reg [15:0] estimate_hold_real;
            reg [15:0] estimate_hold_imag;

            always @(posedge gated_clk) begin
                if (reset) begin
                    estimate_hold_real <= 16'd0;
                    estimate_hold_imag <= 16'd0;
                    est_i              <= 16'd0;
                    est_q              <= 16'd0;
                end else if (estimate_turn) begin
                    estimate_hold_real <= estimate_done_real;
                    estimate_hold_imag <= estimate_done_imag;
                    est_i              <= estimate_hold_real;
                    est_q              <= estimate_hold_imag;
                end
            end
        end else begin : g_direct
            always @(posedge gated_clk) begin
                if (reset) begin
                    est_i <= 16'd0;
                    est_q <= 16'd0;
                end else if (estimate_turn) begin
                    est_i <= estimate_done_real;
                    est_q <= estimate_done_imag;
                end
            end
        end
    endgenerate

endmodule
