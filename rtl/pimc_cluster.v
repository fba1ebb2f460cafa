// ============================================================
// pimc_cluster.v  Cluster engine: Farrow, filter and delay loop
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
    input  wire         dll_enable,
    input  wire [3:0]   dll_step,

    input  wire [511:0] win_data,
    input  wire         win_valid,
    input  wire [2:0]   win_cluster,
    input  wire [15:0]  err_i,
    input  wire [15:0]  err_q,
    input  wire         err_valid,

    output wire [10:0]  delay_d,
    output reg  [15:0]  est_i,
    output reg  [15:0]  est_q,
    output reg          dll_bound,

    output wire         nlms_src_valid,
    output wire         nlms_src_enabled,
    output wire [2:0]   nlms_src_index,
    output wire [31:0]  nlms_src_x,
    output wire [35:0]  nlms_src_c,
    input  wire         nlms_upd_valid,
    input  wire [2:0]   nlms_upd_cluster,
    input  wire [2:0]   nlms_upd_index,
    input  wire [37:0]  nlms_upd_delta,
    input  wire         nlms_upd_commit
);

    // ============================================================
    // Schedule constants
    // ============================================================
    // The window of period P arrives in phase INDEX + 4. Cluster 0 waits two
    // cycles before its first regressor, so that its NLMS stream never
    // overlaps the stream of the highest cluster in the period before.
    // PHASE is the phase at which this cluster's pipeline runs, as if its
    // window had arrived in phase PHASE + 4. The estimate of window P is
    // ready in phase PHASE + 2 of P + 2 and waits for the fixed output
    // phase. The derivative's sum over the coefficients runs from cycle
    // C_START to C_END after the window.
    localparam LOOP_PERIOD = (NUM_CLUSTERS > 4) ? NUM_CLUSTERS : 4;
    localparam LAG         = (INDEX == 0) ? 2 : 0;
    localparam PHASE       = INDEX + LAG;
    localparam TAIL_FIRST  = 9 - PHASE;
    localparam C_START     = LAG + 16;
    localparam C_END       = LAG + 31;
    localparam [4:0] BLOCK = 5'd4 + INDEX;

    // ============================================================
    // Sample schedule (ungated)
    // ============================================================
    wire period_end = seq_running & (seq_phase == 4'd9);

    // Period index modulo the loop rotation, counted from period 0
    reg [2:0] loop_slot;

    always @(posedge clk) begin
        if (reset | ~seq_running) begin
            loop_slot <= 3'd0;
        end else if (period_end) begin
            if (loop_slot == LOOP_PERIOD - 1) begin
                loop_slot <= 3'd0;
            end else begin
                loop_slot <= loop_slot + 3'd1;
            end
        end
    end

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
    reg  [17:0] coef_shadow [0:15];
    reg  [17:0] coef_live   [0:15];
    reg  [17:0] coef_pending [0:15];
    reg  [15:0] coef_mark;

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
    // Delay-locked loop result
    // ------------------------------------------------------------
    wire        loop_commit;
    wire        loop_up;
    wire        loop_down;
    wire [3:0]  loop_step;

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

    wire loop_taken = loop_commit & ~results_discarded;
    wire nlms_taken = nlms_upd_commit & (nlms_upd_cluster == INDEX) & ~results_discarded;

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

    assign delay_d = live_d;

    // ------------------------------------------------------------
    // Coefficient registers
    // ------------------------------------------------------------
    // The NLMS deltas cross the strip, so they are registered here before
    // the addition; the last one still lands before the commit in phase 9.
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

    integer coef_n;
    integer previous_n;
    integer derivative_n;

    always @(posedge clk) begin
        if (reset) begin
            coef_mark <= 16'd0;
            for (coef_n = 0; coef_n < 16; coef_n = coef_n + 1) begin
                coef_shadow[coef_n]  <= 18'd0;
                coef_live[coef_n]    <= 18'd0;
                coef_pending[coef_n] <= 18'd0;
            end
        end else begin
            if (cfg_apply) begin
                coef_mark <= 16'd0;
            end else begin
                coef_mark <= coef_mark | coef_write;
            end
            for (coef_n = 0; coef_n < 16; coef_n = coef_n + 1) begin
                coef_shadow[coef_n] <= coef_shadow_next[coef_n];
                if (cluster_applied) begin
                    if (coef_applied[coef_n]) begin
                        coef_live[coef_n] <= coef_shadow_next[coef_n];
                    end
                end else if (nlms_taken) begin
                    coef_live[coef_n] <= coef_pending[coef_n];
                end
            end
            if (delta_here) begin
                coef_pending[{delta_index, 1'b0}] <= adapted_real_sat;
                coef_pending[{delta_index, 1'b1}] <= adapted_imag_sat;
            end
        end
    end

    // ------------------------------------------------------------
    // Configuration response
    // ------------------------------------------------------------
    wire [17:0] coef_read  = coef_live[coef_number];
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
    reg          window_derivative;

    always @(posedge gated_clk) begin
        if (window_turn) begin
            window_samples <= win_data[511:64];
        end
    end

    always @(posedge gated_clk) begin
        if (reset) begin
            window_mu         <= 10'd0;
            window_enable     <= 1'b0;
            window_derivative <= 1'b0;
        end else if (window_arrives) begin
            window_mu         <= live_mu;
            window_enable     <= enable;
            window_derivative <= loop_slot == INDEX;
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
    reg        stage_valid      [1:6];
    reg  [2:0] stage_index      [1:6];
    reg        stage_enable     [1:6];
    reg        stage_derivative [1:3];
    reg  [9:0] stage_mu         [1:5];

    integer stage_n;
    integer flag_n;
    integer age_n;

    always @(posedge gated_clk) begin
        if (reset) begin
            for (stage_n = 1; stage_n <= 6; stage_n = stage_n + 1) begin
                stage_valid[stage_n]  <= 1'b0;
                stage_index[stage_n]  <= 3'd0;
                stage_enable[stage_n] <= 1'b0;
            end
            for (stage_n = 1; stage_n <= 3; stage_n = stage_n + 1) begin
                stage_derivative[stage_n] <= 1'b0;
            end
            for (stage_n = 1; stage_n <= 5; stage_n = stage_n + 1) begin
                stage_mu[stage_n] <= 10'd0;
            end
        end else begin
            stage_valid[1]      <= issue_valid;
            stage_index[1]      <= issue_index;
            stage_enable[1]     <= window_enable;
            stage_derivative[1] <= window_derivative & issue_valid;
            stage_mu[1]         <= window_mu;
            for (stage_n = 2; stage_n <= 6; stage_n = stage_n + 1) begin
                stage_valid[stage_n]  <= stage_valid[stage_n-1];
                stage_index[stage_n]  <= stage_index[stage_n-1];
                stage_enable[stage_n] <= stage_enable[stage_n-1];
            end
            for (stage_n = 2; stage_n <= 3; stage_n = stage_n + 1) begin
                stage_derivative[stage_n] <= stage_derivative[stage_n-1];
            end
            for (stage_n = 2; stage_n <= 5; stage_n = stage_n + 1) begin
                stage_mu[stage_n] <= stage_mu[stage_n-1];
            end
        end
    end

    wire signed [20:0] slope_real;
    wire signed [20:0] slope_imag;
    wire signed [16:0] linear_real;
    wire signed [16:0] linear_imag;
    wire signed [15:0] value_real;
    wire signed [15:0] value_imag;

    pimc_farrow u_farrow_real (
        .clk      (gated_clk),
        .u_minus1 (pair_minus1[31:16]),
        .u_zero   (pair_zero[31:16]),
        .u_plus1  (pair_plus1[31:16]),
        .u_plus2  (pair_plus2[31:16]),
        .mu_step1 (stage_mu[1]),
        .mu_step2 (stage_mu[3]),
        .mu_step3 (stage_mu[5]),
        .slope    (slope_real),
        .linear   (linear_real),
        .value    (value_real)
    );

    pimc_farrow u_farrow_imag (
        .clk      (gated_clk),
        .u_minus1 (pair_minus1[15:0]),
        .u_zero   (pair_zero[15:0]),
        .u_plus1  (pair_plus1[15:0]),
        .u_plus2  (pair_plus2[15:0]),
        .mu_step1 (stage_mu[1]),
        .mu_step2 (stage_mu[3]),
        .mu_step3 (stage_mu[5]),
        .slope    (slope_imag),
        .linear   (linear_imag),
        .value    (value_imag)
    );

    // ============================================================
    // Coefficients of the window
    // ============================================================
    // A window's filter runs in the next period and, for late regressors,
    // the one after. coef_previous holds the set of the period before,
    // coef_tail the set of two periods before for those late regressors.
    reg [17:0] coef_previous [0:15];
    reg [17:0] coef_tail     [0:15];

    always @(posedge gated_clk) begin
        if (period_end) begin
            for (previous_n = 0; previous_n < 16; previous_n = previous_n + 1) begin
                coef_previous[previous_n] <= coef_live[previous_n];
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
    wire [17:0] window_coef_real = window_coef_pair[35:18];
    wire [17:0] window_coef_imag = window_coef_pair[17:0];

    // ============================================================
    // Filter
    // ============================================================
    // NLMS source: the filter operand registers of regressor j of window P
    // are the source, valid in phase PHASE + 2 + j of period P + 1 (wrapping
    // into P + 2), with the coefficients and enable of period P. PHASE is
    // INDEX for clusters 1 to 4 and 2 for cluster 0, so that consecutive
    // periods' streams, whose clusters are T mod N and T + 1 mod N, never
    // overlap for N up to 5.
    //
    // In the idle slot at phase PHASE of period T + 5 the loop borrows the
    // imaginary products and accumulator: with c = dy and x = (e.Q, e.I),
    // c.I x.Q + c.Q x.I is z = e.I dy.I + e.Q dy.Q.
    wire        loop_slot_turn;
    wire signed [15:0] dy_real_value;
    wire signed [15:0] dy_imag_value;

    reg  signed [15:0] filter_x_real;
    reg  signed [15:0] filter_x_imag;
    reg  signed [17:0] filter_c_real;
    reg  signed [17:0] filter_c_imag;
    reg                filter_valid;
    reg  [2:0]         filter_index;
    reg                filter_enable;
    reg                filter_loop;
    reg                filter_error_valid;

    always @(posedge gated_clk) begin
        if (reset) begin
            filter_x_real <= 16'sd0;
            filter_x_imag <= 16'sd0;
            filter_c_real <= 18'sd0;
            filter_c_imag <= 18'sd0;
        end else if (loop_slot_turn) begin
            filter_x_real <= err_q;
            filter_x_imag <= err_i;
            filter_c_real <= dy_real_value;
            filter_c_imag <= dy_imag_value;
        end else if (stage_valid[6]) begin
            filter_x_real <= value_real;
            filter_x_imag <= value_imag;
            filter_c_real <= window_coef_real;
            filter_c_imag <= window_coef_imag;
        end
    end

    always @(posedge gated_clk) begin
        if (reset) begin
            filter_valid       <= 1'b0;
            filter_index       <= 3'd0;
            filter_enable      <= 1'b0;
            filter_loop        <= 1'b0;
            filter_error_valid <= 1'b0;
        end else begin
            filter_valid       <= stage_valid[6];
            filter_index       <= stage_index[6];
            filter_enable      <= stage_enable[6];
            filter_loop        <= loop_slot_turn;
            filter_error_valid <= err_valid;
        end
    end

    assign nlms_src_valid   = filter_valid;
    assign nlms_src_enabled = filter_enable;
    assign nlms_src_index   = filter_index;
    assign nlms_src_x       = {filter_x_real, filter_x_imag};
    assign nlms_src_c       = {filter_c_real, filter_c_imag};

    // Products c.I x.I, -c.Q x.Q, c.I x.Q and c.Q x.I
    wire [39:0] real_real_sum;
    wire [39:0] real_real_carry;
    wire [39:0] imag_imag_sum;
    wire [39:0] imag_imag_carry;
    wire [39:0] real_imag_sum;
    wire [39:0] real_imag_carry;
    wire [39:0] imag_real_sum;
    wire [39:0] imag_real_carry;

    pimc_product #(.A_WIDTH(18), .B_WIDTH(16), .WIDTH(40)) u_filter_rr (
        .clk    (gated_clk),
        .a      (filter_c_real),
        .b      (filter_x_real),
        .negate (1'b0),
        .addend (40'd0),
        .sum    (real_real_sum),
        .carry  (real_real_carry)
    );

    pimc_product #(.A_WIDTH(18), .B_WIDTH(16), .WIDTH(40)) u_filter_ii (
        .clk    (gated_clk),
        .a      (filter_c_imag),
        .b      (filter_x_imag),
        .negate (1'b1),
        .addend (40'd0),
        .sum    (imag_imag_sum),
        .carry  (imag_imag_carry)
    );

    pimc_product #(.A_WIDTH(18), .B_WIDTH(16), .WIDTH(40)) u_filter_ri (
        .clk    (gated_clk),
        .a      (filter_c_real),
        .b      (filter_x_imag),
        .negate (1'b0),
        .addend (40'd0),
        .sum    (real_imag_sum),
        .carry  (real_imag_carry)
    );

    pimc_product #(.A_WIDTH(18), .B_WIDTH(16), .WIDTH(40)) u_filter_ir (
        .clk    (gated_clk),
        .a      (filter_c_imag),
        .b      (filter_x_real),
        .negate (1'b0),
        .addend (40'd0),
        .sum    (imag_real_sum),
        .carry  (imag_real_carry)
    );

    reg product_valid;
    reg product_first;
    reg product_last;
    reg product_loop;
    reg product_error_valid;

    always @(posedge gated_clk) begin
        if (reset) begin
            product_valid       <= 1'b0;
            product_first       <= 1'b0;
            product_last        <= 1'b0;
            product_loop        <= 1'b0;
            product_error_valid <= 1'b0;
        end else begin
            product_valid       <= filter_valid;
            product_first       <= filter_index == 3'd0;
            product_last        <= filter_valid & (filter_index == 3'd7);
            product_loop        <= filter_loop;
            product_error_valid <= filter_error_valid;
        end
    end

    // Accumulators
    reg [39:0] acc_real;
    reg [39:0] acc_imag;

    wire [39:0] acc_real_base = product_first ? 40'd0 : acc_real;
    wire [39:0] acc_imag_base = (product_first | product_loop) ? 40'd0 : acc_imag;

    always @(posedge gated_clk) begin
        if (product_valid) begin
            acc_real <= acc_real_base + real_real_sum + real_real_carry + imag_imag_sum + imag_imag_carry;
        end
        if (product_valid | product_loop) begin
            acc_imag <= acc_imag_base + real_imag_sum + real_imag_carry + imag_real_sum + imag_real_carry;
        end
    end

    reg estimate_ready;
    reg loop_ready;
    reg loop_error_valid;

    always @(posedge gated_clk) begin
        if (reset) begin
            estimate_ready   <= 1'b0;
            loop_ready       <= 1'b0;
            loop_error_valid <= 1'b0;
        end else begin
            estimate_ready   <= product_last;
            loop_ready       <= product_loop;
            loop_error_valid <= product_error_valid;
        end
    end

    // y = sat16(rnd(acc, 16))
    wire signed [24:0] acc_real_rounded = ($signed(acc_real[39:15]) + 25'sd1) >>> 1;
    wire signed [24:0] acc_imag_rounded = ($signed(acc_imag[39:15]) + 25'sd1) >>> 1;
    wire [15:0] estimate_real = (acc_real_rounded > 25'sd32767)  ? 16'h7FFF :
                                (acc_real_rounded < -25'sd32768) ? 16'h8000 :
                                acc_real_rounded[15:0];
    wire [15:0] estimate_imag = (acc_imag_rounded > 25'sd32767)  ? 16'h7FFF :
                                (acc_imag_rounded < -25'sd32768) ? 16'h8000 :
                                acc_imag_rounded[15:0];

    // The estimate of window P waits in estimate_hold through period P + 2
    // and is driven from phase 7 of P + 3.
    reg [15:0] estimate_done_real;
    reg [15:0] estimate_done_imag;
    reg [15:0] estimate_hold_real;
    reg [15:0] estimate_hold_imag;

    wire estimate_turn = seq_running & (seq_phase == 4'd6);

    always @(posedge gated_clk) begin
        if (reset) begin
            estimate_done_real <= 16'd0;
            estimate_done_imag <= 16'd0;
            estimate_hold_real <= 16'd0;
            estimate_hold_imag <= 16'd0;
            est_i              <= 16'd0;
            est_q              <= 16'd0;
        end else begin
            if (estimate_ready) begin
                estimate_done_real <= estimate_real;
                estimate_done_imag <= estimate_imag;
            end
            if (estimate_turn) begin
                estimate_hold_real <= estimate_done_real;
                estimate_hold_imag <= estimate_done_imag;
                est_i              <= estimate_hold_real;
                est_q              <= estimate_hold_imag;
            end
        end
    end

    // ============================================================
    // Derivative
    // ============================================================
    // For the loop's window the lanes give g2 and C1 of each interpolant.
    // Two multipliers then form g1 and d (two interpolants a cycle), and
    // later dy = sum c_j d_j over sixteen cycles: the even issue of a pair
    // adds c.I d.I - c.Q d.Q to dy.I, the odd one c.I d.Q + c.Q d.I to dy.Q.
    reg [5:0] derivative_time;

    always @(posedge gated_clk) begin
        if (reset) begin
            derivative_time <= 6'd0;
        end else if (window_arrives & (loop_slot == INDEX)) begin
            derivative_time <= 6'd1;
        end else if (derivative_time == C_END) begin
            derivative_time <= 6'd0;
        end else if (derivative_time != 6'd0) begin
            derivative_time <= derivative_time + 6'd1;
        end
    end

    // Coefficients of the loop's window, taken at the end of its period
    reg [17:0] coef_derivative [0:15];

    always @(posedge gated_clk) begin
        if (period_end & (derivative_time != 6'd0) & (derivative_time <= 6'd6)) begin
            for (derivative_n = 0; derivative_n < 16; derivative_n = derivative_n + 1) begin
                coef_derivative[derivative_n] <= coef_live[derivative_n];
            end
        end
    end

    reg [15:0] d_real [0:7];
    reg [15:0] d_imag [0:7];

    wire       sum_turn    = (derivative_time >= C_START) & (derivative_time <= C_END);
    wire [5:0] sum_offset  = derivative_time - C_START;
    wire [2:0] sum_index   = sum_offset[3:1];
    wire       sum_odd     = sum_offset[0];

    wire [17:0] sum_coef_real = coef_derivative[{sum_index, 1'b0}];
    wire [17:0] sum_coef_imag = coef_derivative[{sum_index, 1'b1}];

    // Multiplier operands
    reg  [20:0] derivative_a0;
    reg  [20:0] derivative_a1;
    reg  [15:0] derivative_b0;
    reg  [15:0] derivative_b1;
    reg  [33:0] derivative_addend0;
    reg  [33:0] derivative_addend1;
    reg         derivative_negate1;

    wire signed [33:0] linear_real_wide = linear_real;
    wire signed [33:0] linear_imag_wide = linear_imag;

    // d = sat16(rnd(g1, 1)) = sat16((mu g2 + 1024 C1 + 1536) >>> 11)
    always @(posedge gated_clk) begin
        if (stage_derivative[3]) begin
            derivative_a0      <= slope_real;
            derivative_a1      <= slope_imag;
            derivative_b0      <= {6'd0, stage_mu[3]};
            derivative_b1      <= {6'd0, stage_mu[3]};
            derivative_addend0 <= (linear_real_wide <<< 10) + 34'sd1536;
            derivative_addend1 <= (linear_imag_wide <<< 10) + 34'sd1536;
            derivative_negate1 <= 1'b0;
        end else if (sum_turn) begin
            derivative_a0      <= {{3{sum_coef_real[17]}}, sum_coef_real};
            derivative_a1      <= {{3{sum_coef_imag[17]}}, sum_coef_imag};
            derivative_b0      <= sum_odd ? d_imag[sum_index] : d_real[sum_index];
            derivative_b1      <= sum_odd ? d_real[sum_index] : d_imag[sum_index];
            derivative_addend0 <= 34'd0;
            derivative_addend1 <= 34'd0;
            derivative_negate1 <= ~sum_odd;
        end
    end

    // Multiplier stage flags: operands, carry-save, product
    reg       derivative_slope_valid   [0:2];
    reg       derivative_sum_valid     [0:2];
    reg [2:0] derivative_index         [0:2];
    reg       derivative_odd           [0:2];
    reg       derivative_first         [0:2];
    reg       derivative_last          [0:2];

    always @(posedge gated_clk) begin
        if (reset) begin
            for (flag_n = 0; flag_n <= 2; flag_n = flag_n + 1) begin
                derivative_slope_valid[flag_n] <= 1'b0;
                derivative_sum_valid[flag_n]   <= 1'b0;
                derivative_index[flag_n]       <= 3'd0;
                derivative_odd[flag_n]         <= 1'b0;
                derivative_first[flag_n]       <= 1'b0;
                derivative_last[flag_n]        <= 1'b0;
            end
        end else begin
            derivative_slope_valid[0] <= stage_derivative[3];
            derivative_sum_valid[0]   <= sum_turn & ~stage_derivative[3];
            derivative_index[0]       <= stage_derivative[3] ? stage_index[3] : sum_index;
            derivative_odd[0]         <= sum_odd;
            derivative_first[0]       <= sum_index == 3'd0;
            derivative_last[0]        <= derivative_time == C_END;
            for (flag_n = 1; flag_n <= 2; flag_n = flag_n + 1) begin
                derivative_slope_valid[flag_n] <= derivative_slope_valid[flag_n-1];
                derivative_sum_valid[flag_n]   <= derivative_sum_valid[flag_n-1];
                derivative_index[flag_n]       <= derivative_index[flag_n-1];
                derivative_odd[flag_n]         <= derivative_odd[flag_n-1];
                derivative_first[flag_n]       <= derivative_first[flag_n-1];
                derivative_last[flag_n]        <= derivative_last[flag_n-1];
            end
        end
    end

    wire [33:0] derivative_sum0;
    wire [33:0] derivative_carry0;
    wire [33:0] derivative_sum1;
    wire [33:0] derivative_carry1;

    pimc_product #(.A_WIDTH(21), .B_WIDTH(16), .WIDTH(34), .ADDEND(1)) u_derivative0 (
        .clk    (gated_clk),
        .a      (derivative_a0),
        .b      (derivative_b0),
        .negate (1'b0),
        .addend (derivative_addend0),
        .sum    (derivative_sum0),
        .carry  (derivative_carry0)
    );

    pimc_product #(.A_WIDTH(21), .B_WIDTH(16), .WIDTH(34), .ADDEND(1)) u_derivative1 (
        .clk    (gated_clk),
        .a      (derivative_a1),
        .b      (derivative_b1),
        .negate (derivative_negate1),
        .addend (derivative_addend1),
        .sum    (derivative_sum1),
        .carry  (derivative_carry1)
    );

    reg signed [33:0] derivative_product0;
    reg signed [33:0] derivative_product1;

    always @(posedge gated_clk) begin
        derivative_product0 <= derivative_sum0 + derivative_carry0;
        derivative_product1 <= derivative_sum1 + derivative_carry1;
    end

    // Interpolant derivatives d
    wire signed [22:0] d_real_shifted = derivative_product0[33:11];
    wire signed [22:0] d_imag_shifted = derivative_product1[33:11];
    wire [15:0] d_real_sat = (d_real_shifted > 23'sd32767)  ? 16'h7FFF :
                             (d_real_shifted < -23'sd32768) ? 16'h8000 :
                             d_real_shifted[15:0];
    wire [15:0] d_imag_sat = (d_imag_shifted > 23'sd32767)  ? 16'h7FFF :
                             (d_imag_shifted < -23'sd32768) ? 16'h8000 :
                             d_imag_shifted[15:0];

    always @(posedge gated_clk) begin
        if (derivative_slope_valid[2]) begin
            d_real[derivative_index[2]] <= d_real_sat;
            d_imag[derivative_index[2]] <= d_imag_sat;
        end
    end

    // dy accumulators
    reg  [39:0] dy_acc_real;
    reg  [39:0] dy_acc_imag;
    wire [39:0] derivative_product0_wide = {{6{derivative_product0[33]}}, derivative_product0};
    wire [39:0] derivative_product1_wide = {{6{derivative_product1[33]}}, derivative_product1};

    always @(posedge gated_clk) begin
        if (derivative_sum_valid[2] & ~derivative_odd[2]) begin
            dy_acc_real <= (derivative_first[2] ? 40'd0 : dy_acc_real) + derivative_product0_wide + derivative_product1_wide;
        end
        if (derivative_sum_valid[2] & derivative_odd[2]) begin
            dy_acc_imag <= (derivative_first[2] ? 40'd0 : dy_acc_imag) + derivative_product0_wide + derivative_product1_wide;
        end
    end

    reg dy_ready;

    always @(posedge gated_clk) begin
        if (reset) begin
            dy_ready <= 1'b0;
        end else begin
            dy_ready <= derivative_sum_valid[2] & derivative_last[2];
        end
    end

    wire signed [24:0] dy_real_rounded = ($signed(dy_acc_real[39:15]) + 25'sd1) >>> 1;
    wire signed [24:0] dy_imag_rounded = ($signed(dy_acc_imag[39:15]) + 25'sd1) >>> 1;

    reg signed [15:0] dy_real;
    reg signed [15:0] dy_imag;

    always @(posedge gated_clk) begin
        if (reset) begin
            dy_real <= 16'sd0;
            dy_imag <= 16'sd0;
        end else if (dy_ready) begin
            dy_real <= (dy_real_rounded > 25'sd32767)  ? 16'sh7FFF :
                       (dy_real_rounded < -25'sd32768) ? 16'sh8000 :
                       dy_real_rounded[15:0];
            dy_imag <= (dy_imag_rounded > 25'sd32767)  ? 16'sh7FFF :
                       (dy_imag_rounded < -25'sd32768) ? 16'sh8000 :
                       dy_imag_rounded[15:0];
        end
    end

    assign dy_real_value = dy_real;
    assign dy_imag_value = dy_imag;

    // ============================================================
    // Delay-locked loop
    // ============================================================
    // loop_age[i] marks a window of this cluster, i + 1 periods old, whose
    // loop acts (derivative turn, cluster and loop enabled in its period).
    // The product with e[T] runs at age 5 and the result commits at the end
    // of age 6, the last cycle of period T + 6.
    reg       loop_new;
    reg [3:0] loop_new_step;
    reg [5:0] loop_age;
    reg [3:0] loop_step_age [0:5];
    reg       z_positive;
    reg       z_negative;
    reg       z_error_valid;

    always @(posedge gated_clk) begin
        if (reset) begin
            loop_new      <= 1'b0;
            loop_new_step <= 4'd0;
            loop_age      <= 6'd0;
            for (age_n = 0; age_n <= 5; age_n = age_n + 1) begin
                loop_step_age[age_n] <= 4'd0;
            end
        end else begin
            if (window_arrives) begin
                loop_new      <= (loop_slot == INDEX) & enable & dll_enable;
                loop_new_step <= dll_step;
            end else if (period_end) begin
                loop_new <= 1'b0;
            end
            if (period_end) begin
                loop_age         <= {loop_age[4:0], loop_new};
                loop_step_age[0] <= loop_new_step;
                for (age_n = 1; age_n <= 5; age_n = age_n + 1) begin
                    loop_step_age[age_n] <= loop_step_age[age_n-1];
                end
            end
        end
    end

    assign loop_slot_turn = loop_age[4] & seq_running & (seq_phase == PHASE);

    // Sign of z = e.I dy.I + e.Q dy.Q
    always @(posedge gated_clk) begin
        if (reset) begin
            z_positive    <= 1'b0;
            z_negative    <= 1'b0;
            z_error_valid <= 1'b0;
        end else if (loop_ready) begin
            z_positive    <= ~acc_imag[39] & (acc_imag != 40'd0);
            z_negative    <= acc_imag[39];
            z_error_valid <= loop_error_valid;
        end
    end

    assign loop_commit = period_end & loop_age[5] & z_error_valid;
    assign loop_up     = z_positive;
    assign loop_down   = z_negative;
    assign loop_step   = loop_step_age[5];

endmodule
