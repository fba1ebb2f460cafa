// ============================================================
// pimc_nlms.v  Proportionate NLMS update of the coefficients
// ============================================================

module pimc_nlms #(
    parameter NUM_CLUSTERS = 4
) (
    input  wire                       clk,
    input  wire                       reset,
    input  wire                       seq_running,
    input  wire [3:0]                 seq_phase,
    input  wire [31:0]                seq_count,
    input  wire                       nlms_enable,
    input  wire [3:0]                 nlms_step,
    input  wire [15:0]                nlms_delta,
    input  wire [15:0]                err_i,
    input  wire [15:0]                err_q,
    input  wire                       err_valid,

    input  wire [NUM_CLUSTERS-1:0]    src_valid,
    input  wire [NUM_CLUSTERS-1:0]    src_enabled,
    input  wire [3*NUM_CLUSTERS-1:0]  src_index,
    input  wire [32*NUM_CLUSTERS-1:0] src_x,
    input  wire [36*NUM_CLUSTERS-1:0] src_c,

    output reg                        upd_valid,
    output reg  [2:0]                 upd_cluster,
    output reg  [2:0]                 upd_index,
    output reg  [37:0]                upd_delta,
    output reg                        upd_commit,
    output reg  [2:0]                 upd_commit_cluster,

    input  wire [31:0]                loop_dy,
    output wire                       loop_z_positive,
    output wire                       loop_z_negative
);

    // ------------------------------------------------------------
    // Update interface
    // ------------------------------------------------------------
    // The deltas of window T are driven from phase 6 of period T + 5 to
    // phase 3 of T + 6, one coefficient a cycle in the order j = 0 to 7,
    // upd_delta = {dI, dQ}, each rnd(p, R) clamped to 19 bits, with
    // upd_cluster = T mod N held from the first. The cluster adds each
    // delta to its live coefficient with sat18. upd_commit is high in
    // phase 9 of T + 6 with upd_commit_cluster, and the results take effect
    // at the end of that cycle. The source stream of window T comes from
    // cluster T mod N in period T + 1, as the cluster sends it.

    localparam N     = NUM_CLUSTERS;
    localparam SLOTS = 4;
    // Slot registers are as wide as the slot count needs, so that every
    // write and read of the window storage names a row, from any state.
    localparam SB    = 2;

    wire period_end   = seq_running & (seq_phase == 4'd9);
    wire update_latch = seq_running & (seq_phase == 4'd1);

    // ============================================================
    // Period bookkeeping
    // ============================================================
    // period_cluster is the period index mod N. served_cluster is the
    // cluster whose window of the period before is sent in this period.
    reg [2:0] period_cluster;
    reg [2:0] served_cluster;
    reg [SB-1:0] period_slot;
    reg       enable_before;
    reg [3:0] step_before;
    reg [15:0] delta_before;

    always @(posedge clk) begin
        if (reset | ~seq_running) begin
            period_cluster <= 3'd0;
            served_cluster <= 3'd0;
            period_slot    <= {SB{1'b0}};
            enable_before  <= 1'b0;
            step_before    <= 4'd0;
            delta_before   <= 16'd0;
        end else if (period_end) begin
            if (period_cluster == N - 1) begin
                period_cluster <= 3'd0;
            end else begin
                period_cluster <= period_cluster + 3'd1;
            end
            served_cluster <= period_cluster;
            period_slot    <= period_slot + 1'b1;
            enable_before  <= nlms_enable;
            step_before    <= nlms_step;
            delta_before   <= nlms_delta;
        end
    end

    // ============================================================
    // Source capture
    // ============================================================
    reg        stream_active;
    reg  [2:0] stream_cluster;
    reg  [SB-1:0] stream_slot;
    reg  [15:0] stream_delta;

    // Slot of the window of the period before, which this period both
    // captures and, for the window four periods older, reads
    wire [SB-1:0] stream_slot_next = period_slot - 1'b1;
    wire [2:0]  source = stream_active ? stream_cluster : served_cluster;
    // Source buses padded to eight clusters, so that every index is in range
    wire [7:0]     valid_all   = {{(8-N){1'b0}}, src_valid};
    wire [7:0]     enabled_all = {{(8-N){1'b0}}, src_enabled};
    wire [3*8-1:0] index_all   = {{(3*(8-N)){1'b0}}, src_index};
    wire [32*8-1:0] x_all      = {{(32*(8-N)){1'b0}}, src_x};
    wire [36*8-1:0] c_all      = {{(36*(8-N)){1'b0}}, src_c};

    wire        source_valid = valid_all[source];
    wire [2:0]  source_index = index_all[3*source +: 3];
    // Only an enabled window is followed. A disabled cluster's clock gate
    // can close in the middle of its stream, which then never ends.
    wire        stream_start = ~stream_active & source_valid & (source_index == 3'd0) & enabled_all[source];
    wire        take = stream_active ? source_valid : stream_start;

    always @(posedge clk) begin
        if (reset) begin
            stream_active  <= 1'b0;
            stream_cluster <= 3'd0;
            stream_slot    <= {SB{1'b0}};
            stream_delta   <= 16'd0;
        end else begin
            if (stream_start) begin
                stream_active  <= 1'b1;
                stream_cluster <= served_cluster;
                stream_slot    <= stream_slot_next;
                stream_delta   <= delta_before;
            end else if (take & (source_index == 3'd7)) begin
                stream_active <= 1'b0;
            end
        end
    end

    reg               in_valid;
    reg  [2:0]        in_index;
    reg  [SB-1:0]     in_slot;
    reg  signed [15:0] in_x_real;
    reg  signed [15:0] in_x_imag;
    reg  signed [17:0] in_c_real;
    reg  signed [17:0] in_c_imag;

    always @(posedge clk) begin
        if (reset) begin
            in_valid <= 1'b0;
            in_index <= 3'd0;
            in_slot  <= {SB{1'b0}};
        end else begin
            in_valid <= take;
            in_index <= source_index;
            in_slot  <= stream_start ? stream_slot_next : stream_slot;
        end
    end

    always @(posedge clk) begin
        if (take) begin
            in_x_real <= x_all[32*source+16 +: 16];
            in_x_imag <= x_all[32*source +: 16];
            in_c_real <= c_all[36*source+18 +: 18];
            in_c_imag <= c_all[36*source +: 18];
        end
    end

    // ============================================================
    // Window storage
    // ============================================================
    // Four windows are held, slot = T mod 4, from their source stream in
    // T + 1 to the update in T + 5. In T + 5 the stream of window T + 4
    // refills the slot; each regressor is read before it is overwritten.
    reg [31:0] store_x      [0:SLOTS*8-1];
    reg [4:0]  store_lo_a   [0:SLOTS*8-1];
    reg        store_act    [0:SLOTS-1];
    reg [3:0]  store_step   [0:SLOTS-1];
    reg [2:0]  store_cluster[0:SLOTS-1];
    reg [4:0]  store_lo_s   [0:SLOTS-1];
    reg [5:0]  store_lo_px  [0:SLOTS-1];

    // Index of the most significant set bit, 0 for 0
    function [5:0] leading_one;
        input [34:0] value;
        integer b;
        begin
            leading_one = 6'd0;
            for (b = 1; b < 35; b = b + 1) begin
                if (value[b]) begin
                    leading_one = b;
                end
            end
        end
    endfunction

    // Gain a_j = |c.I| + |c.Q| + delta
    wire [17:0] c_real_magnitude = in_c_real[17] ? -in_c_real : in_c_real;
    wire [17:0] c_imag_magnitude = in_c_imag[17] ? -in_c_imag : in_c_imag;
    wire [18:0] gain = c_real_magnitude + c_imag_magnitude + stream_delta;
    wire [5:0]  gain_lo = leading_one({16'd0, gain});

    reg  [21:0] gain_sum;
    reg         gain_sum_done;
    reg  [SB-1:0] gain_sum_slot;
    wire [5:0]  gain_sum_lo = leading_one({13'd0, gain_sum});

    always @(posedge clk) begin
        if (in_valid) begin
            store_x[{in_slot, in_index}]    <= {in_x_real, in_x_imag};
            store_lo_a[{in_slot, in_index}] <= gain_lo[4:0];
            gain_sum <= ((in_index == 3'd0) ? 22'd0 : gain_sum) + gain;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            gain_sum_done <= 1'b0;
            gain_sum_slot <= {SB{1'b0}};
        end else begin
            gain_sum_done <= in_valid & (in_index == 3'd7);
            gain_sum_slot <= in_slot;
        end
    end

    // Regressor power Px = sum (x.I^2 + x.Q^2)
    wire [33:0] square_real_sum;
    wire [33:0] square_real_carry;
    wire [33:0] square_imag_sum;
    wire [33:0] square_imag_carry;

    pimc_product #(.A_WIDTH(16), .B_WIDTH(16), .WIDTH(34)) u_square_real (
        .clk    (clk),
        .a      (in_x_real),
        .b      (in_x_real),
        .negate (1'b0),
        .addend (34'd0),
        .sum    (square_real_sum),
        .carry  (square_real_carry)
    );

    pimc_product #(.A_WIDTH(16), .B_WIDTH(16), .WIDTH(34)) u_square_imag (
        .clk    (clk),
        .a      (in_x_imag),
        .b      (in_x_imag),
        .negate (1'b0),
        .addend (34'd0),
        .sum    (square_imag_sum),
        .carry  (square_imag_carry)
    );

    reg        square_valid;
    reg        square_first;
    reg        square_last;
    reg [SB-1:0] square_slot;
    reg [SB-1:0] power_slot;
    reg [SB-1:0] power_done_slot;
    reg [33:0] power_term;
    reg        power_valid;
    reg        power_first;
    reg        power_last;
    reg [35:0] power_sum;
    reg        power_done;

    always @(posedge clk) begin
        if (reset) begin
            square_valid <= 1'b0;
            square_first <= 1'b0;
            square_last  <= 1'b0;
            power_valid  <= 1'b0;
            power_first  <= 1'b0;
            power_last   <= 1'b0;
            power_done   <= 1'b0;
            square_slot  <= {SB{1'b0}};
            power_slot   <= {SB{1'b0}};
            power_done_slot <= {SB{1'b0}};
        end else begin
            square_slot  <= in_slot;
            power_slot   <= square_slot;
            power_done_slot <= power_slot;
            square_valid <= in_valid;
            square_first <= in_index == 3'd0;
            square_last  <= in_index == 3'd7;
            power_valid  <= square_valid;
            power_first  <= square_first;
            power_last   <= square_last;
            power_done   <= power_valid & power_last;
        end
    end

    always @(posedge clk) begin
        power_term <= square_real_sum + square_real_carry + square_imag_sum + square_imag_carry;
        if (power_valid) begin
            power_sum <= (power_first ? 36'd0 : power_sum) + {2'b00, power_term};
        end
    end

    // Per-window data
    integer w;

    always @(posedge clk) begin
        if (reset) begin
            for (w = 0; w < SLOTS; w = w + 1) begin
                store_act[w]     <= 1'b0;
                store_step[w]    <= 4'd0;
                store_cluster[w] <= 3'd0;
                store_lo_s[w]    <= 5'd0;
                store_lo_px[w]   <= 6'd0;
            end
        end else begin
            // A window whose cluster sends nothing is never acted on
            if (update_latch) begin
                store_act[stream_slot_next] <= 1'b0;
            end
            if (stream_start) begin
                store_act[stream_slot_next]     <= enable_before & enabled_all[source];
                store_step[stream_slot_next]    <= step_before;
                store_cluster[stream_slot_next] <= served_cluster;
            end
            if (gain_sum_done) begin
                store_lo_s[gain_sum_slot] <= gain_sum_lo[4:0];
            end
            if (power_done) begin
                store_lo_px[power_done_slot] <= leading_one(power_sum[34:0]);
            end
        end
    end

    // ============================================================
    // Update
    // ============================================================
    // In phase 1 of T + 5 the error and the window's data are latched;
    // the regressors are read in phases 2 to 9, and each delta is driven
    // four cycles after its read. The product slot of phase 2 is idle and
    // serves the delay-locked loop: with dy of its window T in place of x,
    // p.I is z = e.I dy.I + e.Q dy.Q, in p_real in phase 4.

    // Data of the window in the slot read this period
    integer slot_n;
    integer read_n;
    reg       slot_act;
    reg [2:0] slot_cluster;
    reg [3:0] slot_step;
    reg [4:0] slot_lo_s;
    reg [5:0] slot_lo_px;

    always @(*) begin
        slot_act     = 1'b0;
        slot_cluster = 3'd0;
        slot_step    = 4'd0;
        slot_lo_s    = 5'd0;
        slot_lo_px   = 6'd0;
        for (slot_n = 0; slot_n < SLOTS; slot_n = slot_n + 1) begin
            if (stream_slot_next == slot_n) begin
                slot_act     = store_act[slot_n];
                slot_cluster = store_cluster[slot_n];
                slot_step    = store_step[slot_n];
                slot_lo_s    = store_lo_s[slot_n];
                slot_lo_px   = store_lo_px[slot_n];
            end
        end
    end

    reg signed [15:0] e_real;
    reg signed [15:0] e_imag;
    reg        read_act;
    reg [SB-1:0] read_slot;
    reg [2:0]  read_cluster;
    reg [6:0]  read_base;
    reg [3:0]  read_count;

    always @(posedge clk) begin
        if (update_latch) begin
            e_real <= err_i;
            e_imag <= err_q;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            read_act     <= 1'b0;
            read_slot    <= {SB{1'b0}};
            read_cluster <= 3'd0;
            read_base    <= 7'd0;
            read_count   <= 4'd0;
        end else begin
            if (update_latch) begin
                read_act     <= slot_act & err_valid;
                read_slot    <= stream_slot_next;
                read_cluster <= slot_cluster;
                // at most 15 + 31 + 63 = 109, so seven bits hold it
                read_base    <= {3'd0, slot_step} + {2'd0, slot_lo_s} + {1'd0, slot_lo_px};
                read_count   <= 4'd8;
            end else if (read_count != 4'd0) begin
                read_count <= read_count - 4'd1;
            end
        end
    end

    // Regressor read, one a cycle, j = 8 - read_count
    wire       read_turn  = read_count != 4'd0;
    wire [3:0] read_offset = 4'd8 - read_count;
    wire [2:0] read_index = read_offset[2:0];

    // R_j = clip(m + lo(S) + lo(Px) - lo(a_j) - 19, 0, 63)
    // Stored gain shift and regressor of the read
    reg [4:0]  lo_a_read;
    reg [31:0] x_read;

    always @(*) begin
        lo_a_read = 5'd0;
        x_read    = 32'd0;
        for (read_n = 0; read_n < SLOTS * 8; read_n = read_n + 1) begin
            if ({read_slot, read_index} == read_n) begin
                lo_a_read = store_lo_a[read_n];
                x_read    = store_x[read_n];
            end
        end
    end

    wire signed [8:0]  shift_full = $signed({2'b0, read_base}) - $signed({4'd0, lo_a_read}) - 9'sd19;
    wire [5:0]         shift_clip = shift_full[8] ? 6'd0 : (shift_full > 9'sd63) ? 6'd63 : shift_full[5:0];

    reg               fetch_valid;
    reg [2:0]         fetch_index;
    reg [5:0]         fetch_shift;
    reg signed [15:0] fetch_x_real;
    reg signed [15:0] fetch_x_imag;

    always @(posedge clk) begin
        if (reset) begin
            fetch_valid <= 1'b0;
            fetch_index <= 3'd0;
            fetch_shift <= 6'd0;
        end else begin
            fetch_valid <= read_turn & read_act;
            fetch_index <= read_index;
            fetch_shift <= shift_clip;
        end
    end

    always @(posedge clk) begin
        if (read_turn) begin
            fetch_x_real <= x_read[31:16];
            fetch_x_imag <= x_read[15:0];
        end else if (update_latch) begin
            fetch_x_real <= loop_dy[31:16];
            fetch_x_imag <= loop_dy[15:0];
        end
    end

    // p = conj(x) * e: p.I = x.I e.I + x.Q e.Q, p.Q = x.I e.Q - x.Q e.I
    wire [33:0] product_rr_sum;
    wire [33:0] product_rr_carry;
    wire [33:0] product_ii_sum;
    wire [33:0] product_ii_carry;
    wire [33:0] product_ri_sum;
    wire [33:0] product_ri_carry;
    wire [33:0] product_ir_sum;
    wire [33:0] product_ir_carry;

    pimc_product #(.A_WIDTH(16), .B_WIDTH(16), .WIDTH(34)) u_product_rr (
        .clk    (clk),
        .a      (fetch_x_real),
        .b      (e_real),
        .negate (1'b0),
        .addend (34'd0),
        .sum    (product_rr_sum),
        .carry  (product_rr_carry)
    );

    pimc_product #(.A_WIDTH(16), .B_WIDTH(16), .WIDTH(34)) u_product_ii (
        .clk    (clk),
        .a      (fetch_x_imag),
        .b      (e_imag),
        .negate (1'b0),
        .addend (34'd0),
        .sum    (product_ii_sum),
        .carry  (product_ii_carry)
    );

    pimc_product #(.A_WIDTH(16), .B_WIDTH(16), .WIDTH(34)) u_product_ri (
        .clk    (clk),
        .a      (fetch_x_real),
        .b      (e_imag),
        .negate (1'b0),
        .addend (34'd0),
        .sum    (product_ri_sum),
        .carry  (product_ri_carry)
    );

    pimc_product #(.A_WIDTH(16), .B_WIDTH(16), .WIDTH(34)) u_product_ir (
        .clk    (clk),
        .a      (fetch_x_imag),
        .b      (e_real),
        .negate (1'b1),
        .addend (34'd0),
        .sum    (product_ir_sum),
        .carry  (product_ir_carry)
    );

    reg        tree_valid;
    reg [2:0]  tree_index;
    reg [5:0]  tree_shift;
    reg        total_valid;
    reg [2:0]  total_index;
    reg [5:0]  total_shift;
    reg signed [33:0] p_real;
    reg signed [33:0] p_imag;

    always @(posedge clk) begin
        if (reset) begin
            tree_valid <= 1'b0;
            tree_index <= 3'd0;
            tree_shift <= 6'd0;
            total_valid <= 1'b0;
            total_index <= 3'd0;
            total_shift <= 6'd0;
        end else begin
            tree_valid <= fetch_valid;
            tree_index <= fetch_index;
            tree_shift <= fetch_shift;
            total_valid <= tree_valid;
            total_index <= tree_index;
            total_shift <= tree_shift;
        end
    end

    always @(posedge clk) begin
        p_real <= product_rr_sum + product_rr_carry + product_ii_sum + product_ii_carry;
        p_imag <= product_ri_sum + product_ri_carry + product_ir_sum + product_ir_carry;
    end

    // Sign of the loop's z
    assign loop_z_positive = ~p_real[33] & (p_real != 34'sd0);
    assign loop_z_negative = p_real[33];

    // rnd(p, R) = floor((floor(p / 2^(R-1)) + 1) / 2) for R >= 1; any
    // R - 1 above 33 leaves only the sign, which rounds to zero.
    wire [5:0]         pre_shift    = (total_shift == 6'd0) ? 6'd0 : ((total_shift > 6'd34) ? 6'd33 : total_shift - 6'd1);
    wire signed [33:0] real_shifted = p_real >>> pre_shift;
    wire signed [33:0] imag_shifted = p_imag >>> pre_shift;
    wire signed [34:0] real_bumped  = real_shifted + 35'sd1;
    wire signed [34:0] imag_bumped  = imag_shifted + 35'sd1;
    wire signed [33:0] real_rounded = (total_shift == 6'd0) ? p_real : real_bumped[34:1];
    wire signed [33:0] imag_rounded = (total_shift == 6'd0) ? p_imag : imag_bumped[34:1];

    // Clamped to 19 bits, which leaves sat18(c + delta) unchanged
    wire [18:0] real_clamped = (real_rounded > 34'sd262143)  ? 19'h3FFFF :
                               (real_rounded < -34'sd262144) ? 19'h40000 :
                               real_rounded[18:0];
    wire [18:0] imag_clamped = (imag_rounded > 34'sd262143)  ? 19'h3FFFF :
                               (imag_rounded < -34'sd262144) ? 19'h40000 :
                               imag_rounded[18:0];

    // Outputs; the commit of window T waits through T + 6
    reg commit_act;

    always @(posedge clk) begin
        if (reset) begin
            upd_valid          <= 1'b0;
            upd_index          <= 3'd0;
            upd_delta          <= 38'd0;
            upd_cluster        <= 3'd0;
            upd_commit         <= 1'b0;
            upd_commit_cluster <= 3'd0;
            commit_act         <= 1'b0;
        end else begin
            upd_valid <= total_valid;
            if (total_valid) begin
                upd_index <= total_index;
                upd_delta <= {real_clamped, imag_clamped};
            end
            if (total_valid & (total_index == 3'd0)) begin
                upd_cluster <= read_cluster;
            end
            if (period_end) begin
                upd_commit_cluster <= read_cluster;
                commit_act         <= read_act;
            end
            upd_commit <= commit_act & seq_running & (seq_phase == 4'd8);
        end
    end

endmodule
