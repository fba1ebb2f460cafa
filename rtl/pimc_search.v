// ============================================================
// pimc_search.v  Residual-to-basis correlation at four delays
// ============================================================

module pimc_search #(
    parameter NUM_CLUSTERS = 4
) (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,

    input  wire        seq_running,
    input  wire [3:0]  seq_phase,
    input  wire [31:0] seq_count,
    input  wire        search_enable,

    input  wire        cfg_write,
    input  wire        cfg_read,
    input  wire [11:2] cfg_addr,
    input  wire [31:0] cfg_wdata,
    input  wire [3:0]  cfg_strb,
    input  wire        cfg_apply,
    output reg         cfg_hit,
    output reg         cfg_error,
    output reg  [31:0] cfg_rdata,

    input  wire [63:0] srch_data,
    input  wire        srch_valid,
    input  wire [1:0]  srch_cand,

    input  wire [15:0] err_i,
    input  wire [15:0] err_q,
    input  wire        err_valid,

    output wire [43:0] search_delay,
    output reg         search_saturated
);

    localparam N = NUM_CLUSTERS;

    // Window T is worked on from this phase of period T + 5, once the
    // last word of window T + 4 has arrived and e[T] is presented.
    localparam FIRST_PHASE = (N + 8) % 10;

    localparam DEPTH     = 20;
    localparam ACC_WIDTH = 40;
    localparam DOT_WIDTH = 34;
    localparam GATE_HOLD = 80;

    // ============================================================
    // Configuration
    // ============================================================

    wire [31:0] write_mask = {{8{cfg_strb[3]}}, {8{cfg_strb[2]}}, {8{cfg_strb[1]}}, {8{cfg_strb[0]}}};

    wire select_ctrl  = (cfg_addr == 10'h00A);
    wire select_count = (cfg_addr == 10'h00B);
    wire select_high  = (cfg_addr == 10'h00C);
    wire select_delay = (cfg_addr[11:4] == 8'h04);
    wire select_acc   = (cfg_addr[11:6] == 6'h02);
    wire select_any   = select_ctrl | select_count | select_high | select_delay | select_acc;
    wire select_read_only = select_count | select_high | select_acc;

    // Candidate delays
    wire [10:0] delay_live [0:3];

    genvar c;
    generate
        for (c = 0; c < 4; c = c + 1) begin : g_delay
            pimc_shadow #(.WIDTH(11), .RESET_VALUE(11'd0)) u_delay (
                .clk        (clk),
                .reset      (reset),
                .write      (cfg_write & select_delay & (cfg_addr[3:2] == c)),
                .write_mask (write_mask[10:0]),
                .write_data (cfg_wdata[10:0]),
                .apply      (cfg_apply),
                .live       (delay_live[c])
            );
        end
    endgenerate

    assign search_delay = {delay_live[3], delay_live[2], delay_live[1], delay_live[0]};

    // SEARCH_CTRL.CLEAR acts once, at the apply, and is never held
    reg  clear_shadow;
    reg  clear_marked;
    wire ctrl_write        = cfg_write & select_ctrl;
    wire clear_shadow_next = (ctrl_write & cfg_strb[0]) ? cfg_wdata[0] : clear_shadow;
    wire clear_apply       = cfg_apply & (clear_marked | ctrl_write) & clear_shadow_next;

    always @(posedge clk) begin
        if (reset) begin
            clear_shadow <= 1'b0;
            clear_marked <= 1'b0;
        end else begin
            clear_shadow <= clear_shadow_next;
            clear_marked <= (clear_marked | ctrl_write) & ~cfg_apply;
        end
    end

    // ============================================================
    // Clock gate of the datapath
    // ============================================================

    // The gate stays open after a disable until the last enabled window
    // has left the pipeline, about 56 cycles.
    reg  [6:0] gate_hold;
    wire       gclk;

    always @(posedge clk) begin
        if (reset) begin
            gate_hold <= 7'd0;
        end else if (search_enable) begin
            gate_hold <= GATE_HOLD;
        end else if (gate_hold != 7'd0) begin
            gate_hold <= gate_hold - 7'd1;
        end
    end

    wire gate_open = search_enable | (gate_hold != 7'd0) | reset;

    pimc_clock_gate u_gate (
        .clk         (clk),
        .enable      (gate_open),
        .test_enable (scan_en),
        .gclk        (gclk)
    );

    // ============================================================
    // Word buffer
    // ============================================================

    // Words arrive in candidate order, four a period, and window T waits
    // five periods for e[T], so the buffer holds five windows. Window T
    // then sits at the far end, candidate 0 in the last place. The buffer
    // has a gate of its own, opened by each arriving word, because a load
    // enable on its 1,280 registers would cost a multiplexer for each.
    wire buffer_clk;

    pimc_clock_gate u_buffer_gate (
        .clk         (clk),
        .enable      (srch_valid & gate_open),
        .test_enable (scan_en),
        .gclk        (buffer_clk)
    );

    reg [63:0] buffer [0:DEPTH-1];
    integer    w;

    always @(posedge buffer_clk) begin
        buffer[0] <= srch_data;
        for (w = 1; w < DEPTH; w = w + 1) begin
            buffer[w] <= buffer[w-1];
        end
    end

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

    // ============================================================
    // Step control, on the ungated clock
    // ============================================================

    reg [7:0] step_hot;
    reg [2:0] step;
    integer   s;

    always @(*) begin
        step = 3'd0;
        for (s = 0; s < 8; s = s + 1) begin
            step_hot[s] = phase_hot[(FIRST_PHASE + s) % 10];
            step        = step | ({3{step_hot[s]}} & s[2:0]);
        end
    end

    wire step_on    = |step_hot;
    wire first_step = step_hot[0];
    wire period_end = phase_hot[9];

    // Enable in force in period T, delayed to period T + 5
    reg [4:0] enable_history;

    always @(posedge clk) begin
        if (reset) begin
            enable_history <= 5'd0;
        end else if (period_end) begin
            enable_history <= {enable_history[3:0], search_enable};
        end
    end

    // Windows before an applied clear are discarded: five still wait for
    // their error, and the one in the pipeline is flushed.
    reg [2:0] discard;

    always @(posedge clk) begin
        if (reset) begin
            discard <= 3'd0;
        end else if (clear_apply) begin
            discard <= 3'd5;
        end else if (first_step & (discard != 3'd0)) begin
            discard <= discard - 3'd1;
        end
    end

    reg  window_ok;
    wire window_take = enable_history[4] & err_valid & (discard == 3'd0);
    wire window_now  = first_step ? window_take : window_ok;
    wire issue       = step_on & window_now;

    always @(posedge clk) begin
        if (reset | clear_apply) begin
            window_ok <= 1'b0;
        end else if (first_step) begin
            window_ok <= window_take;
        end
    end

    reg       valid_operand;
    reg       valid_product;
    reg       valid_dot;
    reg [2:0] index_operand;
    reg [2:0] index_product;
    reg [2:0] index_dot;

    always @(posedge clk) begin
        if (reset | clear_apply) begin
            valid_operand <= 1'b0;
            valid_product <= 1'b0;
            valid_dot     <= 1'b0;
        end else begin
            valid_operand <= issue;
            valid_product <= valid_operand;
            valid_dot     <= valid_product;
        end
    end

    always @(posedge clk) begin
        index_operand <= step;
        index_product <= index_operand;
        index_dot     <= index_product;
    end

    // ============================================================
    // Operands
    // ============================================================

    // Step 2c + F takes stream F of candidate c. Candidate 3's second step
    // comes after the next window's first word has moved it one place.
    wire [63:0] word = ({64{step_hot[0] | step_hot[1]}} & buffer[DEPTH-1])
                     | ({64{step_hot[2] | step_hot[3]}} & buffer[DEPTH-2])
                     | ({64{step_hot[4] | step_hot[5]}} & buffer[DEPTH-3])
                     | ({64{step_hot[6]}}                & buffer[DEPTH-4])
                     | ({64{step_hot[7]}}                & buffer[DEPTH-3]);

    wire        stream_b = step_hot[1] | step_hot[3] | step_hot[5] | step_hot[7];
    wire [31:0] stream   = stream_b ? word[31:0] : word[63:32];

    reg signed [15:0] basis_i;
    reg signed [15:0] basis_q;
    reg signed [15:0] error_i;
    reg signed [15:0] error_q;

    always @(posedge gclk) begin
        basis_i <= stream[31:16];
        basis_q <= stream[15:0];
        if (first_step) begin
            error_i <= err_i;
            error_q <= err_q;
        end
    end

    // ============================================================
    // Products and the complex sums
    // ============================================================

    // conj(w) * e: F.I * e.I + F.Q * e.Q and F.I * e.Q - F.Q * e.I, with
    // the last product negated in its tree
    wire [DOT_WIDTH-1:0] ii_sum;
    wire [DOT_WIDTH-1:0] ii_carry;
    wire [DOT_WIDTH-1:0] qq_sum;
    wire [DOT_WIDTH-1:0] qq_carry;
    wire [DOT_WIDTH-1:0] iq_sum;
    wire [DOT_WIDTH-1:0] iq_carry;
    wire [DOT_WIDTH-1:0] qi_sum;
    wire [DOT_WIDTH-1:0] qi_carry;

    pimc_product #(.A_WIDTH(16), .B_WIDTH(16), .WIDTH(DOT_WIDTH), .ADDEND(0)) u_product_ii (
        .clk    (gclk),
        .a      (basis_i),
        .b      (error_i),
        .negate (1'b0),
        .addend ({DOT_WIDTH{1'b0}}),
        .sum    (ii_sum),
        .carry  (ii_carry)
    );

    pimc_product #(.A_WIDTH(16), .B_WIDTH(16), .WIDTH(DOT_WIDTH), .ADDEND(0)) u_product_qq (
        .clk    (gclk),
        .a      (basis_q),
        .b      (error_q),
        .negate (1'b0),
        .addend ({DOT_WIDTH{1'b0}}),
        .sum    (qq_sum),
        .carry  (qq_carry)
    );

    pimc_product #(.A_WIDTH(16), .B_WIDTH(16), .WIDTH(DOT_WIDTH), .ADDEND(0)) u_product_iq (
        .clk    (gclk),
        .a      (basis_i),
        .b      (error_q),
        .negate (1'b0),
        .addend ({DOT_WIDTH{1'b0}}),
        .sum    (iq_sum),
        .carry  (iq_carry)
    );

    pimc_product #(.A_WIDTH(16), .B_WIDTH(16), .WIDTH(DOT_WIDTH), .ADDEND(0)) u_product_qi (
        .clk    (gclk),
        .a      (basis_q),
        .b      (error_i),
        .negate (1'b1),
        .addend ({DOT_WIDTH{1'b0}}),
        .sum    (qi_sum),
        .carry  (qi_carry)
    );

    reg signed [DOT_WIDTH-1:0] dot_i;
    reg signed [DOT_WIDTH-1:0] dot_q;

    always @(posedge gclk) begin
        dot_i <= ii_sum + ii_carry + qq_sum + qq_carry;
        dot_q <= iq_sum + iq_carry + qi_sum + qi_carry;
    end

    // ============================================================
    // Accumulators, on the ungated clock
    // ============================================================

    // Accumulator j = 2c + F; the .I and .Q parts of each
    reg signed [ACC_WIDTH-1:0] acc_i [0:7];
    reg signed [ACC_WIDTH-1:0] acc_q [0:7];

    wire signed [ACC_WIDTH:0] acc_old_i = {acc_i[index_dot][ACC_WIDTH-1], acc_i[index_dot]};
    wire signed [ACC_WIDTH:0] acc_old_q = {acc_q[index_dot][ACC_WIDTH-1], acc_q[index_dot]};
    wire signed [ACC_WIDTH:0] dot_wide_i = {{(ACC_WIDTH+1-DOT_WIDTH){dot_i[DOT_WIDTH-1]}}, dot_i};
    wire signed [ACC_WIDTH:0] dot_wide_q = {{(ACC_WIDTH+1-DOT_WIDTH){dot_q[DOT_WIDTH-1]}}, dot_q};
    wire signed [ACC_WIDTH:0] sum_i = acc_old_i + dot_wide_i;
    wire signed [ACC_WIDTH:0] sum_q = acc_old_q + dot_wide_q;

    wire over_i = (sum_i[ACC_WIDTH] != sum_i[ACC_WIDTH-1]);
    wire over_q = (sum_q[ACC_WIDTH] != sum_q[ACC_WIDTH-1]);

    wire [ACC_WIDTH-1:0] sat_i = over_i ? {sum_i[ACC_WIDTH], {(ACC_WIDTH-1){~sum_i[ACC_WIDTH]}}} : sum_i[ACC_WIDTH-1:0];
    wire [ACC_WIDTH-1:0] sat_q = over_q ? {sum_q[ACC_WIDTH], {(ACC_WIDTH-1){~sum_q[ACC_WIDTH]}}} : sum_q[ACC_WIDTH-1:0];

    integer j;

    always @(posedge clk) begin
        if (reset | clear_apply) begin
            for (j = 0; j < 8; j = j + 1) begin
                acc_i[j] <= {ACC_WIDTH{1'b0}};
                acc_q[j] <= {ACC_WIDTH{1'b0}};
            end
        end else if (valid_dot) begin
            acc_i[index_dot] <= sat_i;
            acc_q[index_dot] <= sat_q;
        end
    end

    // ============================================================
    // Commit of a window at the start of period T + 7
    // ============================================================

    reg  window_saturated;
    reg  commit_pending;
    reg  commit_saturated;
    reg  [31:0] search_count;

    wire step_saturated = valid_dot & (over_i | over_q);
    wire last_write     = valid_dot & (index_dot == 3'd7);
    wire first_write    = valid_dot & (index_dot == 3'd0);

    always @(posedge clk) begin
        if (reset) begin
            window_saturated <= 1'b0;
        end else if (first_write) begin
            window_saturated <= step_saturated;
        end else begin
            window_saturated <= window_saturated | step_saturated;
        end
    end

    always @(posedge clk) begin
        if (reset | clear_apply) begin
            commit_pending   <= 1'b0;
            commit_saturated <= 1'b0;
        end else if (last_write) begin
            commit_pending   <= 1'b1;
            commit_saturated <= window_saturated | step_saturated;
        end else if (period_end) begin
            commit_pending   <= 1'b0;
            commit_saturated <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (reset | clear_apply) begin
            search_count     <= 32'd0;
            search_saturated <= 1'b0;
        end else begin
            search_saturated <= period_end & commit_saturated;
            if (period_end & commit_pending) begin
                search_count <= search_count + 32'd1;
            end
        end
    end

    // ============================================================
    // Configuration answer
    // ============================================================

    wire [2:0]  acc_index  = cfg_addr[5:3];
    wire [ACC_WIDTH-1:0] acc_read = cfg_addr[2] ? acc_q[acc_index] : acc_i[acc_index];

    reg [7:0] search_high;

    always @(posedge clk) begin
        if (reset) begin
            search_high <= 8'd0;
        end else if (cfg_read & select_acc) begin
            search_high <= acc_read[ACC_WIDTH-1:32];
        end
    end

    reg [31:0] read_word;

    always @(*) begin
        if (select_count) begin
            read_word = search_count;
        end else if (select_high) begin
            read_word = {24'd0, search_high};
        end else if (select_delay) begin
            read_word = {21'd0, delay_live[cfg_addr[3:2]]};
        end else if (select_acc) begin
            read_word = acc_read[31:0];
        end else begin
            read_word = 32'd0;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            cfg_hit   <= 1'b0;
            cfg_error <= 1'b0;
            cfg_rdata <= 32'b0;
        end else if (cfg_read | cfg_write) begin
            cfg_hit   <= select_any;
            cfg_error <= cfg_write & select_read_only;
            cfg_rdata <= cfg_read ? read_word : 32'b0;
        end
    end

endmodule
