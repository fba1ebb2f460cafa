// ============================================================
// pimc_loop.v  Shared Farrow derivative and delay-locked loop
// ============================================================

module pimc_loop #(
    parameter NUM_CLUSTERS = 4
) (
    input  wire                         clk,
    input  wire                         reset,
    input  wire                         seq_running,
    input  wire [3:0]                   seq_phase,
    input  wire [NUM_CLUSTERS-1:0]      cluster_enable,
    input  wire                         dll_enable,
    input  wire [3:0]                   dll_step,
    input  wire                         win_valid,
    input  wire [2:0]                   win_cluster,
    input  wire [10*NUM_CLUSTERS-1:0]   cluster_mu,

    input  wire [NUM_CLUSTERS-1:0]      term_valid,
    input  wire [3*NUM_CLUSTERS-1:0]    term_index,
    input  wire [40*NUM_CLUSTERS-1:0]   term_quadratic,
    input  wire [94*NUM_CLUSTERS-1:0]   term_data,
    input  wire [36*NUM_CLUSTERS-1:0]   src_c,
    input  wire                         err_valid,

    output wire [31:0]                  z_dy,
    input  wire                         z_positive,
    input  wire                         z_negative,

    output reg  [NUM_CLUSTERS-1:0]      loop_commit,
    output reg                          loop_up,
    output reg                          loop_down,
    output reg  [3:0]                   loop_step
);

    // ------------------------------------------------------------
    // Schedule
    // ------------------------------------------------------------
    // In period T the engine serves cluster k = T mod L. The Farrow terms
    // of the cluster's window T give d one regressor a cycle (C2 from stage
    // 1 of its lanes, X and C1 from stage 3), and its filter operands four
    // cycles after stage 3 give the coefficients, so neither is stored. dy
    // of window T is complete in period T + 2 and waits for e[T]. In phase
    // 1 of T + 5 the NLMS engine takes z_dy into an idle product slot with
    // e[T] and returns the sign of z = e.I dy.I + e.Q dy.Q in phase 4. The
    // step of window T is driven through T + 6 and commits in its phase 9.
    localparam N    = NUM_CLUSTERS;
    localparam L    = (N > 4) ? N : 4;
    localparam BACK = L - (5 % L);

    wire period_end = seq_running & (seq_phase == 4'd9);
    wire z_turn     = seq_running & (seq_phase == 4'd4);
    wire commit_due = seq_running & (seq_phase == 4'd8);

    // Served cluster, the period index modulo L
    reg [2:0] turn;

    always @(posedge clk) begin
        if (reset | ~seq_running) begin
            turn <= 3'd0;
        end else if (period_end) begin
            if (turn == L - 1) begin
                turn <= 3'd0;
            end else begin
                turn <= turn + 3'd1;
            end
        end
    end

    // Buses padded to eight clusters, so that every index is in range
    wire [7:0]       enable_all    = {{(8-N){1'b0}}, cluster_enable};
    wire [10*8-1:0]  mu_all        = {{(10*(8-N)){1'b0}}, cluster_mu};
    wire [7:0]       valid_all     = {{(8-N){1'b0}}, term_valid};
    wire [3*8-1:0]   index_all     = {{(3*(8-N)){1'b0}}, term_index};
    wire [40*8-1:0]  quadratic_all = {{(40*(8-N)){1'b0}}, term_quadratic};
    wire [94*8-1:0]  data_all      = {{(94*(8-N)){1'b0}}, term_data};
    wire [36*8-1:0]  c_all         = {{(36*(8-N)){1'b0}}, src_c};

    // ============================================================
    // Served window
    // ============================================================
    // The window acts when the loop and its cluster are enabled in its
    // period. Its mu is taken with it, and its term stream is the next
    // one of that cluster that starts at regressor 0 in stage 1.
    wire window_acts = win_valid & (win_cluster == turn) & dll_enable & enable_all[turn];

    reg       act_now;
    reg       pending;
    reg [2:0] pending_cluster;
    reg [9:0] pending_mu;
    reg       stream_active;
    reg [2:0] stream_cluster;
    reg [9:0] stream_mu;

    wire [2:0] source       = stream_active ? stream_cluster : pending_cluster;
    wire [9:0] source_mu    = stream_active ? stream_mu : pending_mu;
    wire       source_valid = valid_all[source];
    wire [2:0] source_index = index_all[3*source +: 3];
    wire       stream_start = ~stream_active & pending & source_valid & (source_index == 3'd0);
    wire       take         = stream_active ? source_valid : stream_start;

    always @(posedge clk) begin
        if (reset) begin
            act_now         <= 1'b0;
            pending         <= 1'b0;
            pending_cluster <= 3'd0;
            pending_mu      <= 10'd0;
            stream_active   <= 1'b0;
            stream_cluster  <= 3'd0;
            stream_mu       <= 10'd0;
        end else begin
            if (window_acts) begin
                act_now <= 1'b1;
            end else if (period_end) begin
                act_now <= 1'b0;
            end
            if (window_acts) begin
                pending         <= 1'b1;
                pending_cluster <= turn;
                pending_mu      <= mu_all[10*turn +: 10];
            end else if (stream_start) begin
                pending <= 1'b0;
            end
            if (stream_start) begin
                stream_active  <= 1'b1;
                stream_cluster <= pending_cluster;
                stream_mu      <= pending_mu;
            end else if (take & (source_index == 3'd7)) begin
                stream_active <= 1'b0;
            end
        end
    end

    // ============================================================
    // Interpolant derivative d
    // ============================================================
    // Per lane the terms are X = mu C3 + 1024 C2 + 512, C2 and C1. Then
    // g2 = floor(3X / 1024) - C2 - 1, where -(C2 + 1) is ~C2, and
    // d = sat16(rnd(g1, 1)) = sat16((mu g2 + 1024 C1 + 1536) >>> 11).
    // Stages 2 and 3 carry C2 and the stream's flags to X and C1.
    reg               early_valid     [2:3];
    reg               early_first     [2:3];
    reg               early_last      [2:3];
    reg        [2:0]  early_cluster   [2:3];
    reg        [9:0]  early_mu        [2:3];
    reg signed [19:0] early_c2_real   [2:3];
    reg signed [19:0] early_c2_imag   [2:3];

    wire [39:0] quadratic = quadratic_all[40*source +: 40];

    always @(posedge clk) begin
        if (reset) begin
            early_valid[2] <= 1'b0;
            early_valid[3] <= 1'b0;
        end else begin
            early_valid[2] <= take;
            early_valid[3] <= early_valid[2];
        end
    end

    always @(posedge clk) begin
        early_first[2]   <= source_index == 3'd0;
        early_last[2]    <= source_index == 3'd7;
        early_cluster[2] <= source;
        early_mu[2]      <= source_mu;
        early_c2_real[2] <= quadratic[39:20];
        early_c2_imag[2] <= quadratic[19:0];
        early_first[3]   <= early_first[2];
        early_last[3]    <= early_last[2];
        early_cluster[3] <= early_cluster[2];
        early_mu[3]      <= early_mu[2];
        early_c2_real[3] <= early_c2_real[2];
        early_c2_imag[3] <= early_c2_imag[2];
    end

    wire [93:0] terms = data_all[94*early_cluster[3] +: 94];

    wire signed [31:0] step1_real     = $signed(terms[93:64]);
    wire signed [17:0] linear_real    = $signed(terms[63:47]);
    wire signed [31:0] step1_imag     = $signed(terms[46:17]);
    wire signed [17:0] linear_imag    = $signed(terms[16:0]);
    wire signed [31:0] quadratic_real = early_c2_real[3];
    wire signed [31:0] quadratic_imag = early_c2_imag[3];

    wire signed [31:0] slope_total_real = step1_real + (step1_real <<< 1) + ((~quadratic_real) <<< 10);
    wire signed [31:0] slope_total_imag = step1_imag + (step1_imag <<< 1) + ((~quadratic_imag) <<< 10);

    // Stage 4: multiplier operands
    reg               operand_valid;
    reg               operand_first;
    reg               operand_last;
    reg        [2:0]  operand_cluster;
    reg        [9:0]  operand_mu;
    reg signed [20:0] operand_slope_real;
    reg signed [20:0] operand_slope_imag;
    reg signed [17:0] operand_linear_real;
    reg signed [17:0] operand_linear_imag;

    always @(posedge clk) begin
        if (reset) begin
            operand_valid   <= 1'b0;
            operand_first   <= 1'b0;
            operand_last    <= 1'b0;
            operand_cluster <= 3'd0;
        end else begin
            operand_valid   <= early_valid[3];
            operand_first   <= early_first[3];
            operand_last    <= early_last[3];
            operand_cluster <= early_cluster[3];
        end
    end

    // C1 + 1 with 512 below it is 1024 C1 + 1536
    always @(posedge clk) begin
        operand_mu          <= early_mu[3];
        operand_slope_real  <= slope_total_real[30:10];
        operand_slope_imag  <= slope_total_imag[30:10];
        operand_linear_real <= linear_real + 18'sd1;
        operand_linear_imag <= linear_imag + 18'sd1;
    end

    wire [33:0] g1_real_sum;
    wire [33:0] g1_real_carry;
    wire [33:0] g1_imag_sum;
    wire [33:0] g1_imag_carry;

    pimc_product #(.A_WIDTH(21), .B_WIDTH(12), .WIDTH(34), .ADDEND(1)) u_g1_real (
        .clk    (clk),
        .a      (operand_slope_real),
        .b      ({2'b00, operand_mu}),
        .negate (1'b0),
        .addend ({{6{operand_linear_real[17]}}, operand_linear_real, 10'd512}),
        .sum    (g1_real_sum),
        .carry  (g1_real_carry)
    );

    pimc_product #(.A_WIDTH(21), .B_WIDTH(12), .WIDTH(34), .ADDEND(1)) u_g1_imag (
        .clk    (clk),
        .a      (operand_slope_imag),
        .b      ({2'b00, operand_mu}),
        .negate (1'b0),
        .addend ({{6{operand_linear_imag[17]}}, operand_linear_imag, 10'd512}),
        .sum    (g1_imag_sum),
        .carry  (g1_imag_carry)
    );

    // Stages 5 to 7 carry the flags to the coefficient of the same regressor
    reg       delay_valid   [5:7];
    reg       delay_first   [5:7];
    reg       delay_last    [5:7];
    reg [2:0] delay_cluster [5:7];

    integer stage_n;

    always @(posedge clk) begin
        if (reset) begin
            for (stage_n = 5; stage_n <= 7; stage_n = stage_n + 1) begin
                delay_valid[stage_n]   <= 1'b0;
                delay_first[stage_n]   <= 1'b0;
                delay_last[stage_n]    <= 1'b0;
                delay_cluster[stage_n] <= 3'd0;
            end
        end else begin
            delay_valid[5]   <= operand_valid;
            delay_first[5]   <= operand_first;
            delay_last[5]    <= operand_last;
            delay_cluster[5] <= operand_cluster;
            for (stage_n = 6; stage_n <= 7; stage_n = stage_n + 1) begin
                delay_valid[stage_n]   <= delay_valid[stage_n-1];
                delay_first[stage_n]   <= delay_first[stage_n-1];
                delay_last[stage_n]    <= delay_last[stage_n-1];
                delay_cluster[stage_n] <= delay_cluster[stage_n-1];
            end
        end
    end

    // Stage 6: d, then one stage of delay
    wire [33:0]        g1_real      = g1_real_sum + g1_real_carry;
    wire [33:0]        g1_imag      = g1_imag_sum + g1_imag_carry;
    wire signed [22:0] d_real_wide  = g1_real[33:11];
    wire signed [22:0] d_imag_wide  = g1_imag[33:11];
    wire [15:0]        d_real_sat   = (d_real_wide > 23'sd32767)  ? 16'h7FFF :
                                      (d_real_wide < -23'sd32768) ? 16'h8000 :
                                      d_real_wide[15:0];
    wire [15:0]        d_imag_sat   = (d_imag_wide > 23'sd32767)  ? 16'h7FFF :
                                      (d_imag_wide < -23'sd32768) ? 16'h8000 :
                                      d_imag_wide[15:0];

    reg [15:0] d_real [6:7];
    reg [15:0] d_imag [6:7];

    always @(posedge clk) begin
        d_real[6] <= d_real_sat;
        d_imag[6] <= d_imag_sat;
        d_real[7] <= d_real[6];
        d_imag[7] <= d_imag[6];
    end

    // ============================================================
    // Derivative of the estimate dy
    // ============================================================
    // Stage 8: d with the coefficient pair from the cluster's filter
    // stream, zero between regressors. As in the cluster's filter, three
    // products k1 = c.I (d.I + d.Q), k2 = d.Q (c.I + c.Q) and
    // k3 = d.I (c.Q - c.I) give dy.I = k1 - k2 and dy.Q = k1 + k3.
    wire        [35:0] coefficients    = c_all[36*delay_cluster[7] +: 36];
    wire signed [17:0] coefficient_real = coefficients[35:18];
    wire signed [17:0] coefficient_imag = coefficients[17:0];
    wire signed [15:0] d_real_late      = d_real[7];
    wire signed [15:0] d_imag_late      = d_imag[7];

    reg               sum_first;
    reg               sum_last;
    reg signed [17:0] sum_c_real;
    reg signed [18:0] sum_c_sum;
    reg signed [18:0] sum_c_difference;
    reg signed [15:0] sum_d_real;
    reg signed [15:0] sum_d_imag;
    reg signed [16:0] sum_d_sum;

    always @(posedge clk) begin
        if (reset) begin
            sum_first <= 1'b0;
            sum_last  <= 1'b0;
        end else begin
            sum_first <= delay_valid[7] & delay_first[7];
            sum_last  <= delay_valid[7] & delay_last[7];
        end
    end

    always @(posedge clk) begin
        if (reset | ~delay_valid[7]) begin
            sum_c_real       <= 18'sd0;
            sum_c_sum        <= 19'sd0;
            sum_c_difference <= 19'sd0;
            sum_d_real       <= 16'sd0;
            sum_d_imag       <= 16'sd0;
            sum_d_sum        <= 17'sd0;
        end else begin
            sum_c_real       <= coefficient_real;
            sum_c_sum        <= coefficient_real + coefficient_imag;
            sum_c_difference <= coefficient_imag - coefficient_real;
            sum_d_real       <= d_real_late;
            sum_d_imag       <= d_imag_late;
            sum_d_sum        <= d_real_late + d_imag_late;
        end
    end

    // Products k1, -k2 and k3; 38 bits hold the sum of 8 exactly
    wire [37:0] shared_sum;
    wire [37:0] shared_carry;
    wire [37:0] quadrature_sum;
    wire [37:0] quadrature_carry;
    wire [37:0] in_phase_sum;
    wire [37:0] in_phase_carry;

    pimc_product #(.A_WIDTH(17), .B_WIDTH(18), .WIDTH(38)) u_dy_shared (
        .clk    (clk),
        .a      (sum_d_sum),
        .b      (sum_c_real),
        .negate (1'b0),
        .addend (38'd0),
        .sum    (shared_sum),
        .carry  (shared_carry)
    );

    pimc_product #(.A_WIDTH(19), .B_WIDTH(16), .WIDTH(38)) u_dy_q (
        .clk    (clk),
        .a      (sum_c_sum),
        .b      (sum_d_imag),
        .negate (1'b1),
        .addend (38'd0),
        .sum    (quadrature_sum),
        .carry  (quadrature_carry)
    );

    pimc_product #(.A_WIDTH(19), .B_WIDTH(16), .WIDTH(38)) u_dy_i (
        .clk    (clk),
        .a      (sum_c_difference),
        .b      (sum_d_real),
        .negate (1'b0),
        .addend (38'd0),
        .sum    (in_phase_sum),
        .carry  (in_phase_carry)
    );

    reg product_first;
    reg product_last;

    always @(posedge clk) begin
        if (reset) begin
            product_first <= 1'b0;
            product_last  <= 1'b0;
        end else begin
            product_first <= sum_first;
            product_last  <= sum_last;
        end
    end

    // Accumulators, which zero products leave unchanged
    reg [37:0] acc_real;
    reg [37:0] acc_imag;

    wire [37:0] acc_real_base = product_first ? 38'd0 : acc_real;
    wire [37:0] acc_imag_base = product_first ? 38'd0 : acc_imag;

    always @(posedge clk) begin
        acc_real <= acc_real_base + shared_sum + shared_carry + quadrature_sum + quadrature_carry;
        acc_imag <= acc_imag_base + shared_sum + shared_carry + in_phase_sum + in_phase_carry;
    end

    reg dy_ready;

    always @(posedge clk) begin
        if (reset) begin
            dy_ready <= 1'b0;
        end else begin
            dy_ready <= product_last;
        end
    end

    // dy = sat16(rnd(acc, 16))
    wire signed [22:0] dy_real_rounded = ($signed(acc_real[37:15]) + 23'sd1) >>> 1;
    wire signed [22:0] dy_imag_rounded = ($signed(acc_imag[37:15]) + 23'sd1) >>> 1;
    wire [15:0] dy_real = (dy_real_rounded > 23'sd32767)  ? 16'h7FFF :
                          (dy_real_rounded < -23'sd32768) ? 16'h8000 :
                          dy_real_rounded[15:0];
    wire [15:0] dy_imag = (dy_imag_rounded > 23'sd32767)  ? 16'h7FFF :
                          (dy_imag_rounded < -23'sd32768) ? 16'h8000 :
                          dy_imag_rounded[15:0];

    // ============================================================
    // Window history
    // ============================================================
    // dy of window T is written in period T + 2 (phase 3 to 6 for every
    // cluster) and moves one place a period, so that it stands in
    // dy_history[2] through T + 5. act_history[i] and step_history[i] in
    // period P belong to window P - 1 - i.
    reg [31:0] dy_new;
    reg [31:0] dy_history   [0:2];
    reg [4:0]  act_history;
    reg [3:0]  step_history [0:4];

    integer age_n;

    always @(posedge clk) begin
        if (dy_ready) begin
            dy_new <= {dy_real, dy_imag};
        end
        if (period_end) begin
            dy_history[0] <= dy_new;
            dy_history[1] <= dy_history[0];
            dy_history[2] <= dy_history[1];
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            act_history <= 5'd0;
            for (age_n = 0; age_n <= 4; age_n = age_n + 1) begin
                step_history[age_n] <= 4'd0;
            end
        end else if (period_end) begin
            act_history     <= {act_history[3:0], act_now};
            step_history[0] <= dll_step;
            for (age_n = 1; age_n <= 4; age_n = age_n + 1) begin
                step_history[age_n] <= step_history[age_n-1];
            end
        end
    end

    assign z_dy = dy_history[2];

    // ============================================================
    // Loop step
    // ============================================================
    // In period T + 5 the served cluster of window T is (turn - 5) mod L.
    wire [3:0] back_sum     = {1'b0, turn} + BACK[3:0];
    wire [3:0] back_wrapped = (back_sum >= L) ? back_sum - L[3:0] : back_sum;
    wire [2:0] done_cluster = back_wrapped[2:0];

    reg          z_up;
    reg          z_down;
    reg  [N-1:0] armed;

    always @(posedge clk) begin
        if (reset) begin
            z_up        <= 1'b0;
            z_down      <= 1'b0;
            armed       <= {N{1'b0}};
            loop_up     <= 1'b0;
            loop_down   <= 1'b0;
            loop_step   <= 4'd0;
            loop_commit <= {N{1'b0}};
        end else begin
            if (z_turn) begin
                z_up   <= z_positive;
                z_down <= z_negative;
            end
            if (period_end) begin
                armed     <= {N{act_history[4] & err_valid}} & ({{(N-1){1'b0}}, 1'b1} << done_cluster);
                loop_up   <= z_up;
                loop_down <= z_down;
                loop_step <= step_history[4];
            end
            loop_commit <= armed & {N{commit_due}};
        end
    end

endmodule
