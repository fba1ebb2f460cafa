// ============================================================
// pimc_cancel.v  Held estimate, subtraction and receive port registers
// ============================================================

module pimc_cancel #(
    parameter NUM_CLUSTERS = 4
) (
    input  wire                       clk,
    input  wire                       reset,

    input  wire                       seq_running,
    input  wire [3:0]                 seq_phase,
    input  wire [31:0]                seq_count,
    input  wire [NUM_CLUSTERS-1:0]    cluster_enable,

    input  wire                       rx_in_valid,
    input  wire [15:0]                rx_in_i,
    input  wire [15:0]                rx_in_q,
    output reg                        rx_out_valid,
    output reg  [15:0]                rx_out_i,
    output reg  [15:0]                rx_out_q,

    input  wire [16*NUM_CLUSTERS-1:0] est_i,
    input  wire [16*NUM_CLUSTERS-1:0] est_q,

    output reg  [15:0]                err_i,
    output reg  [15:0]                err_q,
    output reg                        err_valid
);

    localparam N          = NUM_CLUSTERS;
    localparam PAIRS      = (N + 1) / 2;
    localparam PAIR_WIDTH = 17;
    localparam HELD_WIDTH = 19;

    // ============================================================
    // Local phase
    // ============================================================

    wire [9:0] phase_hot;

    pimc_phase u_phase (
        .clk         (clk),
        .reset       (reset),
        .seq_start   (1'b0),
        .seq_running (seq_running),
        .seq_phase   (seq_phase),
        .phase_next  (),
        .phase_hot   (phase_hot)
    );

    wire period_end = phase_hot[9];
    wire sum_phase  = phase_hot[8];
    wire error_take = phase_hot[0];

    // ============================================================
    // Cluster enables of window P, delayed to period P + 3
    // ============================================================

    reg [N-1:0] enable_delayed [0:2];

    always @(posedge clk) begin
        if (reset) begin
            enable_delayed[0] <= {N{1'b0}};
            enable_delayed[1] <= {N{1'b0}};
            enable_delayed[2] <= {N{1'b0}};
        end else if (period_end) begin
            enable_delayed[0] <= cluster_enable;
            enable_delayed[1] <= enable_delayed[0];
            enable_delayed[2] <= enable_delayed[1];
        end
    end

    wire [N-1:0] sum_mask = enable_delayed[2];

    // ============================================================
    // Estimate adder tree
    // ============================================================

    // Pairs are added in phase 8 of period P + 3 and the pair sums in
    // phase 9, so that neither stage lies on the receive path.
    wire signed [PAIR_WIDTH-1:0] masked_i [0:2*PAIRS-1];
    wire signed [PAIR_WIDTH-1:0] masked_q [0:2*PAIRS-1];

    genvar k;
    generate
        for (k = 0; k < 2 * PAIRS; k = k + 1) begin : g_mask
            if (k < N) begin : g_cluster
                wire [15:0] cluster_i = est_i[16*k +: 16];
                wire [15:0] cluster_q = est_q[16*k +: 16];
                assign masked_i[k] = sum_mask[k] ? {cluster_i[15], cluster_i} : {PAIR_WIDTH{1'b0}};
                assign masked_q[k] = sum_mask[k] ? {cluster_q[15], cluster_q} : {PAIR_WIDTH{1'b0}};
            end else begin : g_none
                assign masked_i[k] = {PAIR_WIDTH{1'b0}};
                assign masked_q[k] = {PAIR_WIDTH{1'b0}};
            end
        end
    endgenerate

    reg signed [PAIR_WIDTH-1:0] pair_i [0:PAIRS-1];
    reg signed [PAIR_WIDTH-1:0] pair_q [0:PAIRS-1];
    integer p;

    always @(posedge clk) begin
        if (reset) begin
            for (p = 0; p < PAIRS; p = p + 1) begin
                pair_i[p] <= {PAIR_WIDTH{1'b0}};
                pair_q[p] <= {PAIR_WIDTH{1'b0}};
            end
        end else if (sum_phase) begin
            for (p = 0; p < PAIRS; p = p + 1) begin
                pair_i[p] <= masked_i[2*p] + masked_i[2*p+1];
                pair_q[p] <= masked_q[2*p] + masked_q[2*p+1];
            end
        end
    end

    reg signed [HELD_WIDTH-1:0] pair_total_i;
    reg signed [HELD_WIDTH-1:0] pair_total_q;
    integer t;

    always @(*) begin
        pair_total_i = {HELD_WIDTH{1'b0}};
        pair_total_q = {HELD_WIDTH{1'b0}};
        for (t = 0; t < PAIRS; t = t + 1) begin
            pair_total_i = pair_total_i + {{(HELD_WIDTH-PAIR_WIDTH){pair_i[t][PAIR_WIDTH-1]}}, pair_i[t]};
            pair_total_q = pair_total_q + {{(HELD_WIDTH-PAIR_WIDTH){pair_q[t][PAIR_WIDTH-1]}}, pair_q[t]};
        end
    end

    // ============================================================
    // Held estimate of period P + 4
    // ============================================================

    // The first window is period 0, so the sum is held from period 4 on
    reg [1:0] periods_seen;
    reg       held_valid;

    reg signed [HELD_WIDTH-1:0] held_i;
    reg signed [HELD_WIDTH-1:0] held_q;

    always @(posedge clk) begin
        if (reset) begin
            periods_seen <= 2'd0;
            held_valid   <= 1'b0;
            held_i       <= {HELD_WIDTH{1'b0}};
            held_q       <= {HELD_WIDTH{1'b0}};
        end else if (period_end) begin
            if (periods_seen == 2'd3) begin
                held_valid <= 1'b1;
                held_i     <= pair_total_i;
                held_q     <= pair_total_q;
            end else begin
                periods_seen <= periods_seen + 2'd1;
            end
        end
    end

    // ============================================================
    // Receive path
    // ============================================================

    reg               rx_valid_q;
    reg signed [15:0] rx_i_q;
    reg signed [15:0] rx_q_q;

    always @(posedge clk) begin
        if (reset) begin
            rx_valid_q <= 1'b0;
        end else begin
            rx_valid_q <= rx_in_valid;
        end
    end

    always @(posedge clk) begin
        rx_i_q <= rx_in_i;
        rx_q_q <= rx_in_q;
    end

    wire signed [HELD_WIDTH:0] residual_i = {{(HELD_WIDTH-15){rx_i_q[15]}}, rx_i_q} - {held_i[HELD_WIDTH-1], held_i};
    wire signed [HELD_WIDTH:0] residual_q = {{(HELD_WIDTH-15){rx_q_q[15]}}, rx_q_q} - {held_q[HELD_WIDTH-1], held_q};

    wire in_range_i = (residual_i[HELD_WIDTH:15] == {(HELD_WIDTH-14){residual_i[15]}});
    wire in_range_q = (residual_q[HELD_WIDTH:15] == {(HELD_WIDTH-14){residual_q[15]}});

    wire [15:0] residual_sat_i = in_range_i ? residual_i[15:0] : {residual_i[HELD_WIDTH], {15{~residual_i[HELD_WIDTH]}}};
    wire [15:0] residual_sat_q = in_range_q ? residual_q[15:0] : {residual_q[HELD_WIDTH], {15{~residual_q[HELD_WIDTH]}}};

    // The residual register holds the last residual between samples. The
    // output register follows it, so that rx_out is driven two cycles after
    // the edge that samples rx_in_valid.
    reg        residual_valid;
    reg [15:0] residual_last_i;
    reg [15:0] residual_last_q;

    always @(posedge clk) begin
        if (reset) begin
            residual_valid  <= 1'b0;
            residual_last_i <= 16'd0;
            residual_last_q <= 16'd0;
        end else begin
            residual_valid <= rx_valid_q;
            if (rx_valid_q) begin
                residual_last_i <= residual_sat_i;
                residual_last_q <= residual_sat_q;
            end
        end
    end

    // Output register
    always @(posedge clk) begin
        if (reset) begin
            rx_out_valid <= 1'b0;
            rx_out_i     <= 16'd0;
            rx_out_q     <= 16'd0;
        end else begin
            rx_out_valid <= residual_valid;
            if (residual_valid) begin
                rx_out_i <= residual_last_i;
                rx_out_q <= residual_last_q;
            end
        end
    end

    // ============================================================
    // Error of window T
    // ============================================================

    // e[T] is the last tagged residual of period T + 4. It is taken at the
    // end of phase 0 of T + 5, when a sample of that phase is still in the
    // subtraction stage, so it cannot overwrite the residual register first.
    reg tagged_this_period;
    reg tagged_last_period;

    wire tagged_sample = rx_valid_q & held_valid;

    always @(posedge clk) begin
        if (reset) begin
            tagged_this_period <= 1'b0;
            tagged_last_period <= 1'b0;
        end else if (period_end) begin
            tagged_this_period <= 1'b0;
            tagged_last_period <= tagged_this_period | tagged_sample;
        end else begin
            tagged_this_period <= tagged_this_period | tagged_sample;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            err_i     <= 16'd0;
            err_q     <= 16'd0;
            err_valid <= 1'b0;
        end else if (error_take) begin
            err_i     <= residual_last_i;
            err_q     <= residual_last_q;
            err_valid <= tagged_last_period;
        end
    end

endmodule
