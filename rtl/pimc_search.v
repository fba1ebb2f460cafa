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

    // The word of candidate c of window T arrives in phase N + 4 + c of
    // period T + 5, counted on into T + 6, and the steps start with it.
    localparam FIRST_PHASE = (N + 4) % 10;

    localparam ACC_WIDTH          = 40;
    localparam SUM_WIDTH          = ACC_WIDTH + 1;
    localparam GATE_HOLD          = 80;
    localparam STAGES             = 5;
    localparam [10:0] DELAY_LIMIT = 11'd2040;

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

    // Candidate delays. The shadow keeps every byte that a write leaves
    // out, and takes the reset value while the core is in reset. The value
    // in force loads only at an apply, through a gate, and a value above
    // 2040 is applied as 2040.
    wire [10:0] delay_data = reset ? 11'd0 : cfg_wdata[10:0];
    wire [10:0] delay_in_force [0:3];

    genvar c;
    generate
        for (c = 0; c < 4; c = c + 1) begin : g_delay
            reg  [10:0] shadow;
            reg  [10:0] live;
            reg         marked;
            wire        live_clk;

            wire        write     = cfg_write & select_delay & (cfg_addr[3:2] == c);
            wire        apply     = cfg_apply & (marked | write);
            wire [10:0] from_bus  = {11{reset}} | ({11{write}} & write_mask[10:0]);
            wire [10:0] next_data = (delay_data & from_bus) | (shadow & ~from_bus);

            pimc_clock_gate u_live_gate (
                .clk         (clk),
                .enable      (apply | reset),
                .test_enable (scan_en),
                .gclk        (live_clk)
            );

            always @(posedge clk) begin
                shadow <= next_data;
            end

            always @(posedge live_clk) begin
                live <= (next_data > DELAY_LIMIT) ? DELAY_LIMIT : next_data;
            end

            always @(posedge clk) begin
                if (reset) begin
                    marked <= 1'b0;
                end else begin
                    marked <= (marked | write) & ~cfg_apply;
                end
            end

            assign delay_in_force[c] = live;
        end
    endgenerate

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

    // ============================================================
    // Delays of the last five periods
    // ============================================================

    // Window T is read in period T + 5 with the delays in force in period
    // T, so the delays pass five stages, one a period, to the bank
    // schedule. The stages have no reset of their own: their gate is open
    // during the reset, which is far longer than five cycles, and they
    // fill with the reset value of the delays. Stages 2 and 4 hold the
    // delays inverted, so that every stage loads straight from the
    // inverting output of the flops before it.
    wire delay_clk;

    pimc_clock_gate u_delay_gate (
        .clk         (clk),
        .enable      (period_end | reset),
        .test_enable (scan_en),
        .gclk        (delay_clk)
    );

    reg [43:0] delay_stage [1:STAGES];
    integer    d;

    always @(posedge delay_clk) begin
        delay_stage[1] <= {delay_in_force[3], delay_in_force[2], delay_in_force[1], delay_in_force[0]};
        for (d = 2; d <= STAGES; d = d + 1) begin
            delay_stage[d] <= ~delay_stage[d-1];
        end
    end

    assign search_delay = delay_stage[STAGES];

    // ============================================================
    // Clock gate of the datapath
    // ============================================================

    // The gate stays open after a disable until the last enabled window
    // has left the pipeline, under 60 cycles.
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
    // Step control, on the ungated clock
    // ============================================================

    // Step s takes stream A of candidate s for s < 4, as its word arrives,
    // and stream B of candidate s - 4 after that.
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
    wire stream_b   = |step_hot[7:4];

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
    reg       valid_sum;
    reg [2:0] index_operand;
    reg [2:0] index_sum;

    always @(posedge clk) begin
        if (reset | clear_apply) begin
            valid_operand <= 1'b0;
            valid_sum     <= 1'b0;
        end else begin
            valid_operand <= issue;
            valid_sum     <= valid_operand;
        end
    end

    always @(posedge clk) begin
        index_operand <= step;
        index_sum     <= index_operand;
    end

    // ============================================================
    // Operands
    // ============================================================

    // The B halves of the four words wait in a chain that moves at every
    // step, so that the one due is always at its end. Links 1 and 3 hold
    // them inverted, for the same reason as the delay stages.
    wire hold_clk;

    pimc_clock_gate u_hold_gate (
        .clk         (clk),
        .enable      ((step_on & gate_open) | reset),
        .test_enable (scan_en),
        .gclk        (hold_clk)
    );

    reg [31:0] hold [0:3];

    always @(posedge hold_clk) begin
        hold[0] <= srch_data[31:0];
        hold[1] <= ~hold[0];
        hold[2] <= ~hold[1];
        hold[3] <= ~hold[2];
    end

    wire [31:0] stream = stream_b ? ~hold[3] : srch_data[63:32];

    reg signed [15:0] basis_i;
    reg signed [15:0] basis_q;

    always @(posedge gclk) begin
        basis_i <= stream[31:16];
        basis_q <= stream[15:0];
    end

    // e[T] changes after phase 0 of T + 6, before the last steps. Each
    // part is held twice, once for each multiplier that recodes it, to
    // halve the load on the Booth digit selects.
    wire error_clk;

    pimc_clock_gate u_error_gate (
        .clk         (clk),
        .enable      ((first_step & gate_open) | reset),
        .test_enable (scan_en),
        .gclk        (error_clk)
    );

    reg signed [15:0] error_i_first;
    reg signed [15:0] error_i_second;
    reg signed [15:0] error_q_first;
    reg signed [15:0] error_q_second;

    always @(posedge error_clk) begin
        error_i_first  <= err_i;
        error_i_second <= err_i;
        error_q_first  <= err_q;
        error_q_second <= err_q;
    end

    // ============================================================
    // Products and accumulation
    // ============================================================

    // conj(w) * e: F.I * e.I + F.Q * e.Q and F.I * e.Q - F.Q * e.I. The
    // two products of a part and the accumulator they add to share one
    // carry-save tree, at the width of the sum, so that the last stage is
    // a single adder. Step s is in the tree one cycle after its operands
    // and writes its accumulator one cycle later, and no other step of the
    // window touches that accumulator in between.
    localparam ROWS = 9;

    wire [ACC_WIDTH-1:0] acc_i [0:7];
    wire [ACC_WIDTH-1:0] acc_q [0:7];

    wire [ACC_WIDTH-1:0] head_i = acc_i[index_operand];
    wire [ACC_WIDTH-1:0] head_q = acc_q[index_operand];

    wire [ROWS*SUM_WIDTH-1:0] rows_ii;
    wire [ROWS*SUM_WIDTH-1:0] rows_qq;
    wire [ROWS*SUM_WIDTH-1:0] rows_iq;
    wire [ROWS*SUM_WIDTH-1:0] rows_qi;

    pimc_booth_rows #(.A_WIDTH(16), .B_WIDTH(16), .WIDTH(SUM_WIDTH)) u_rows_ii (
        .a      (basis_i),
        .b      (error_i_first),
        .negate (1'b0),
        .rows   (rows_ii)
    );

    pimc_booth_rows #(.A_WIDTH(16), .B_WIDTH(16), .WIDTH(SUM_WIDTH)) u_rows_qq (
        .a      (basis_q),
        .b      (error_q_first),
        .negate (1'b0),
        .rows   (rows_qq)
    );

    pimc_booth_rows #(.A_WIDTH(16), .B_WIDTH(16), .WIDTH(SUM_WIDTH)) u_rows_iq (
        .a      (basis_i),
        .b      (error_q_second),
        .negate (1'b0),
        .rows   (rows_iq)
    );

    pimc_booth_rows #(.A_WIDTH(16), .B_WIDTH(16), .WIDTH(SUM_WIDTH)) u_rows_qi (
        .a      (basis_q),
        .b      (error_i_second),
        .negate (1'b1),
        .rows   (rows_qi)
    );

    wire [SUM_WIDTH-1:0] tree_sum_i;
    wire [SUM_WIDTH-1:0] tree_carry_i;
    wire [SUM_WIDTH-1:0] tree_sum_q;
    wire [SUM_WIDTH-1:0] tree_carry_q;

    pimc_csa_tree #(.ROWS(2*ROWS+1), .WIDTH(SUM_WIDTH)) u_tree_i (
        .rows  ({head_i[ACC_WIDTH-1], head_i, rows_qq, rows_ii}),
        .sum   (tree_sum_i),
        .carry (tree_carry_i)
    );

    pimc_csa_tree #(.ROWS(2*ROWS+1), .WIDTH(SUM_WIDTH)) u_tree_q (
        .rows  ({head_q[ACC_WIDTH-1], head_q, rows_qi, rows_iq}),
        .sum   (tree_sum_q),
        .carry (tree_carry_q)
    );

    reg [SUM_WIDTH-1:0] sum_part_i;
    reg [SUM_WIDTH-1:0] carry_part_i;
    reg [SUM_WIDTH-1:0] sum_part_q;
    reg [SUM_WIDTH-1:0] carry_part_q;

    always @(posedge gclk) begin
        sum_part_i   <= tree_sum_i;
        carry_part_i <= tree_carry_i;
        sum_part_q   <= tree_sum_q;
        carry_part_q <= tree_carry_q;
    end

    // Every accumulator and both dot products fit in 41 bits, so the tree
    // keeps the sum exact.
    wire [SUM_WIDTH-1:0] sum_i = sum_part_i + carry_part_i;
    wire [SUM_WIDTH-1:0] sum_q = sum_part_q + carry_part_q;

    wire over_i = (sum_i[ACC_WIDTH] != sum_i[ACC_WIDTH-1]);
    wire over_q = (sum_q[ACC_WIDTH] != sum_q[ACC_WIDTH-1]);

    wire [ACC_WIDTH-1:0] sat_i = over_i ? {sum_i[ACC_WIDTH], {(ACC_WIDTH-1){~sum_i[ACC_WIDTH]}}} : sum_i[ACC_WIDTH-1:0];
    wire [ACC_WIDTH-1:0] sat_q = over_q ? {sum_q[ACC_WIDTH], {(ACC_WIDTH-1){~sum_q[ACC_WIDTH]}}} : sum_q[ACC_WIDTH-1:0];

    // Accumulator 4F + c holds acc(c, F), its I and Q parts side by side.
    // Each has its own gate, opened by its step, a clear or the reset, so
    // all of them load from one shared bus and need no load enable.
    wire                 acc_clear  = reset | clear_apply;
    wire [ACC_WIDTH-1:0] acc_next_i = acc_clear ? {ACC_WIDTH{1'b0}} : sat_i;
    wire [ACC_WIDTH-1:0] acc_next_q = acc_clear ? {ACC_WIDTH{1'b0}} : sat_q;

    genvar a;
    generate
        for (a = 0; a < 8; a = a + 1) begin : g_acc
            reg  [ACC_WIDTH-1:0] part_i;
            reg  [ACC_WIDTH-1:0] part_q;
            wire                 acc_clk;

            pimc_clock_gate u_gate (
                .clk         (clk),
                .enable      ((valid_sum & (index_sum == a)) | acc_clear),
                .test_enable (scan_en),
                .gclk        (acc_clk)
            );

            always @(posedge acc_clk) begin
                part_i <= acc_next_i;
                part_q <= acc_next_q;
            end

            assign acc_i[a] = part_i;
            assign acc_q[a] = part_q;
        end
    endgenerate

    // ============================================================
    // Commit of a window at the start of period T + 7
    // ============================================================

    reg  window_saturated;
    reg  commit_pending;
    reg  commit_saturated;
    reg  [31:0] search_count;

    wire step_saturated = valid_sum & (over_i | over_q);
    wire last_write     = valid_sum & (index_sum == 3'd7);
    wire first_write    = valid_sum & (index_sum == 3'd0);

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

    wire [2:0]           acc_index = {cfg_addr[3], cfg_addr[5:4]};
    wire [ACC_WIDTH-1:0] acc_read  = cfg_addr[2] ? acc_q[acc_index] : acc_i[acc_index];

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
            read_word = {21'd0, delay_in_force[cfg_addr[3:2]]};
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
