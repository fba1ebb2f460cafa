// ============================================================
// pimc_basis.v  Transmit port, envelope power and PWA basis streams
// ============================================================

module pimc_basis (
    input  wire        clk,
    input  wire        reset,

    input  wire        tx_valid,
    input  wire [15:0] tx_i,
    input  wire [15:0] tx_q,
    output reg         tx_valid_q,

    input  wire        seq_running,
    input  wire [3:0]  seq_phase,
    input  wire        seq_start,
    input  wire [1:0]  envelope_scale,

    input  wire        cfg_write,
    input  wire        cfg_read,
    input  wire [11:2] cfg_addr,
    input  wire [31:0] cfg_wdata,
    input  wire [3:0]  cfg_strb,
    input  wire        cfg_apply,
    output reg         cfg_hit,
    output wire        cfg_error,
    output reg  [31:0] cfg_rdata,

    output reg         basis_valid,
    output wire [63:0] basis_word
);

    localparam SUM_WIDTH = 34;

    // ============================================================
    // Transmit port registers
    // ============================================================

    reg [15:0] tx_i_q;
    reg [15:0] tx_q_q;

    always @(posedge clk) begin
        if (reset) begin
            tx_valid_q <= 1'b0;
        end else begin
            tx_valid_q <= tx_valid;
        end
    end

    always @(posedge clk) begin
        tx_i_q <= tx_i;
        tx_q_q <= tx_q;
    end

    // ============================================================
    // Local phase
    // ============================================================

    wire [9:0] phase_next;
    wire [9:0] phase_hot;

    pimc_phase u_phase (
        .clk         (clk),
        .reset       (reset),
        .seq_start   (seq_start),
        .seq_running (seq_running),
        .seq_phase   (seq_phase),
        .phase_next  (phase_next),
        .phase_hot   (phase_hot)
    );

    // ============================================================
    // Sample of the period
    // ============================================================

    // The sample is taken at the start of its period and held for all ten
    // phases. A period without a valid holds zero.
    wire take_sample = seq_start | phase_hot[9];

    reg signed [15:0] x_i;
    reg signed [15:0] x_q;

    always @(posedge clk) begin
        if (reset) begin
            x_i <= 16'sd0;
            x_q <= 16'sd0;
        end else if (take_sample) begin
            x_i <= tx_valid_q ? tx_i_q : 16'sd0;
            x_q <= tx_valid_q ? tx_q_q : 16'sd0;
        end
    end

    // ============================================================
    // PWA tables
    // ============================================================

    // Each entry keeps a shadow and the value in force, with the mark and
    // apply of every shadowed register. Shadow and value in force take the
    // same data: the shadow merged with the written bytes, or the entry's
    // reset value while the core is in reset. The shadow needs no load
    // enable of its own, since the merge keeps every byte not written.
    wire [31:0] write_mask = {{8{cfg_strb[3]}}, {8{cfg_strb[2]}}, {8{cfg_strb[1]}}, {8{cfg_strb[0]}}};
    wire        pwa_select = (cfg_addr[11:6] == 6'b000100);
    wire [3:0]  pwa_index  = cfg_addr[5:2];

    wire [31:0] bus_data_a = reset ? 32'h00004000 : cfg_wdata;
    wire [31:0] bus_data_b = reset ? 32'h00000000 : cfg_wdata;

    wire [31:0] pwa_live [0:15];

    genvar g;
    generate
        for (g = 0; g < 16; g = g + 1) begin : g_pwa
            reg  [31:0] shadow;
            reg  [31:0] live;
            reg         marked;

            wire        write     = cfg_write & pwa_select & (pwa_index == g);
            wire        apply     = cfg_apply & (marked | write);
            wire [31:0] from_bus  = {32{reset}} | ({32{write}} & write_mask);
            wire [31:0] bus_data  = (g < 8) ? bus_data_a : bus_data_b;
            wire [31:0] next_data = (bus_data & from_bus) | (shadow & ~from_bus);

            always @(posedge clk) begin
                shadow <= next_data;
                if (apply | reset) begin
                    live <= next_data;
                end
            end

            always @(posedge clk) begin
                if (reset) begin
                    marked <= 1'b0;
                end else begin
                    marked <= (marked | write) & ~cfg_apply;
                end
            end

            assign pwa_live[g] = live;
        end
    endgenerate

    // ============================================================
    // Configuration answer
    // ============================================================

    assign cfg_error = 1'b0;

    always @(posedge clk) begin
        if (reset) begin
            cfg_hit   <= 1'b0;
            cfg_rdata <= 32'b0;
        end else if (cfg_read | cfg_write) begin
            cfg_hit   <= pwa_select;
            cfg_rdata <= (cfg_read & pwa_select) ? pwa_live[pwa_index] : 32'b0;
        end
    end

    // ============================================================
    // Shared multiplier schedule
    // ============================================================

    // One multiplier serves the whole sample. Each product is issued in
    // the phase below and finished in the next one.
    //   Phase  Product        Result
    //   0      x.I * x.I      power, first half
    //   1      x.Q * x.Q      power and scaled power p
    //   3      none           slope and offset of segment g, both tables
    //   4      SLOPE_A * u    gain fA
    //   5      SLOPE_B * u    gain fB
    //   6      x.I * fA       A.I
    //   7      x.Q * fA       A.Q
    //   8      x.I * fB       B.I
    //   9      x.Q * fB       B.Q, in phase 0 of the next period

    reg        [15:0] power_p;
    reg signed [15:0] slope_a;
    reg signed [15:0] slope_b;
    reg signed [15:0] offset_a;
    reg signed [15:0] offset_b;
    reg signed [15:0] gain_a;
    reg signed [15:0] gain_b;

    wire [2:0]  segment  = power_p[15:13];
    wire [15:0] fraction = {3'b000, power_p[12:0]};

    // Operand selects, registered from the coming phase
    reg select_a_x_i;
    reg select_a_x_q;
    reg select_a_slope_a;
    reg select_a_slope_b;
    reg select_b_x_i;
    reg select_b_x_q;
    reg select_b_fraction;
    reg select_b_gain_a;
    reg select_b_gain_b;

    always @(posedge clk) begin
        if (reset) begin
            select_a_x_i      <= 1'b0;
            select_a_x_q      <= 1'b0;
            select_a_slope_a  <= 1'b0;
            select_a_slope_b  <= 1'b0;
            select_b_x_i      <= 1'b0;
            select_b_x_q      <= 1'b0;
            select_b_fraction <= 1'b0;
            select_b_gain_a   <= 1'b0;
            select_b_gain_b   <= 1'b0;
        end else begin
            select_a_x_i      <= phase_next[0] | phase_next[6] | phase_next[8];
            select_a_x_q      <= phase_next[1] | phase_next[7] | phase_next[9];
            select_a_slope_a  <= phase_next[4];
            select_a_slope_b  <= phase_next[5];
            select_b_x_i      <= phase_next[0];
            select_b_x_q      <= phase_next[1];
            select_b_fraction <= phase_next[4] | phase_next[5];
            select_b_gain_a   <= phase_next[6] | phase_next[7];
            select_b_gain_b   <= phase_next[8] | phase_next[9];
        end
    end

    wire signed [15:0] operand_a = ({16{select_a_x_i}}     & x_i)
                                 | ({16{select_a_x_q}}     & x_q)
                                 | ({16{select_a_slope_a}} & slope_a)
                                 | ({16{select_a_slope_b}} & slope_b);

    wire signed [15:0] operand_b = ({16{select_b_x_i}}      & x_i)
                                 | ({16{select_b_x_q}}      & x_q)
                                 | ({16{select_b_fraction}} & fraction)
                                 | ({16{select_b_gain_a}}   & gain_a)
                                 | ({16{select_b_gain_b}}   & gain_b);

    wire [SUM_WIDTH-1:0] product_sum;
    wire [SUM_WIDTH-1:0] product_carry;

    pimc_product #(.A_WIDTH(16), .B_WIDTH(16), .WIDTH(SUM_WIDTH), .ADDEND(0)) u_multiplier (
        .clk    (clk),
        .a      (operand_a),
        .b      (operand_b),
        .negate (1'b0),
        .addend ({SUM_WIDTH{1'b0}}),
        .sum    (product_sum),
        .carry  (product_carry)
    );

    // Segment registers
    always @(posedge clk) begin
        if (reset) begin
            slope_a  <= 16'sd0;
            slope_b  <= 16'sd0;
            offset_a <= 16'sd0;
            offset_b <= 16'sd0;
        end else if (phase_hot[3]) begin
            slope_a  <= pwa_live[{1'b0, segment}][31:16];
            offset_a <= pwa_live[{1'b0, segment}][15:0];
            slope_b  <= pwa_live[{1'b1, segment}][31:16];
            offset_b <= pwa_live[{1'b1, segment}][15:0];
        end
    end

    // ============================================================
    // Final addition, rounding and saturation
    // ============================================================

    reg signed [SUM_WIDTH-1:0] power_first;

    // The scale changes only at a period start and is used in phases 1
    // and 2, so a local copy one cycle late is the one in force.
    reg [1:0] scale;

    always @(posedge clk) begin
        if (reset) begin
            scale <= 2'd0;
        end else begin
            scale <= envelope_scale;
        end
    end

    // The rounding of p is added to the first square, because
    // rnd(pw * 2^s, 14) equals floor((pw + 2^(13-s)) / 2^(14-s)). The
    // offset of a gain enters as OFFSET * 2^13 with the rounding of
    // SLOPE * u.
    wire [SUM_WIDTH-1:0] power_round    = {{(SUM_WIDTH-14){1'b0}}, 14'h2000} >> scale;
    wire [SUM_WIDTH-1:0] offset_a_round = {{(SUM_WIDTH-29){offset_a[15]}}, offset_a, 13'h1000};
    wire [SUM_WIDTH-1:0] offset_b_round = {{(SUM_WIDTH-29){offset_b[15]}}, offset_b, 13'h1000};
    wire [SUM_WIDTH-1:0] basis_round    = {{(SUM_WIDTH-14){1'b0}}, 14'h2000};

    // Addend selects, registered from the coming phase
    reg add_power_round;
    reg add_power_first;
    reg add_offset_a;
    reg add_offset_b;
    reg add_basis_round;

    always @(posedge clk) begin
        if (reset) begin
            add_power_round <= 1'b0;
            add_power_first <= 1'b0;
            add_offset_a    <= 1'b0;
            add_offset_b    <= 1'b0;
            add_basis_round <= 1'b0;
        end else begin
            add_power_round <= phase_next[1];
            add_power_first <= phase_next[2];
            add_offset_a    <= phase_next[5];
            add_offset_b    <= phase_next[6];
            add_basis_round <= ~(phase_next[1] | phase_next[2] | phase_next[5] | phase_next[6]);
        end
    end

    wire signed [SUM_WIDTH-1:0] addend = ({SUM_WIDTH{add_power_round}} & power_round)
                                       | ({SUM_WIDTH{add_power_first}} & power_first)
                                       | ({SUM_WIDTH{add_offset_a}}    & offset_a_round)
                                       | ({SUM_WIDTH{add_offset_b}}    & offset_b_round)
                                       | ({SUM_WIDTH{add_basis_round}} & basis_round);

    wire signed [SUM_WIDTH-1:0] sum = product_sum + product_carry + addend;

    // Scaled power, usat16 of sum >> (14 - s)
    reg  signed [SUM_WIDTH-1:0] power_shifted;

    always @(*) begin
        case (scale)
            2'd0:    power_shifted = sum >>> 14;
            2'd1:    power_shifted = sum >>> 13;
            2'd2:    power_shifted = sum >>> 12;
            default: power_shifted = sum >>> 11;
        endcase
    end

    wire        power_negative = power_shifted[SUM_WIDTH-1];
    wire        power_over     = |power_shifted[SUM_WIDTH-2:16];
    wire [15:0] power_sat      = power_negative ? 16'h0000 : (power_over ? 16'hFFFF : power_shifted[15:0]);

    // Gains, sat16 of sum >> 13
    wire signed [SUM_WIDTH-14:0] gain_wide = sum[SUM_WIDTH-1:13];
    wire        gain_in_range = (gain_wide[SUM_WIDTH-14:15] == {(SUM_WIDTH-28){gain_wide[15]}});
    wire [15:0] gain_sat      = gain_in_range ? gain_wide[15:0] : {gain_wide[SUM_WIDTH-14], {15{~gain_wide[SUM_WIDTH-14]}}};

    // Basis samples, sat16 of sum >> 14
    wire signed [SUM_WIDTH-15:0] basis_wide = sum[SUM_WIDTH-1:14];
    wire        basis_in_range = (basis_wide[SUM_WIDTH-15:15] == {(SUM_WIDTH-29){basis_wide[15]}});
    wire [15:0] basis_sat      = basis_in_range ? basis_wide[15:0] : {basis_wide[SUM_WIDTH-15], {15{~basis_wide[SUM_WIDTH-15]}}};

    // The first sample enters in period 0, so nothing finishes in its
    // phase 0 and the word is first complete in period 1.
    reg first_done;

    always @(posedge clk) begin
        if (reset) begin
            first_done <= 1'b0;
        end else if (phase_hot[9]) begin
            first_done <= 1'b1;
        end
    end

    reg signed [15:0] basis_ai;
    reg signed [15:0] basis_aq;
    reg signed [15:0] basis_bi;
    reg signed [15:0] basis_bq;

    always @(posedge clk) begin
        if (reset) begin
            power_first <= {SUM_WIDTH{1'b0}};
            power_p     <= 16'd0;
            gain_a      <= 16'sd0;
            gain_b      <= 16'sd0;
            basis_ai    <= 16'sd0;
            basis_aq    <= 16'sd0;
            basis_bi    <= 16'sd0;
            basis_bq    <= 16'sd0;
        end else begin
            if (phase_hot[1]) begin
                power_first <= sum;
            end
            if (phase_hot[2]) begin
                power_p <= power_sat;
            end
            if (phase_hot[5]) begin
                gain_a <= gain_sat;
            end
            if (phase_hot[6]) begin
                gain_b <= gain_sat;
            end
            if (phase_hot[7]) begin
                basis_ai <= basis_sat;
            end
            if (phase_hot[8]) begin
                basis_aq <= basis_sat;
            end
            if (phase_hot[9]) begin
                basis_bi <= basis_sat;
            end
            if (phase_hot[0] & first_done) begin
                basis_bq <= basis_sat;
            end
        end
    end

    // ============================================================
    // Basis word
    // ============================================================

    always @(posedge clk) begin
        if (reset) begin
            basis_valid <= 1'b0;
        end else begin
            basis_valid <= phase_hot[0] & first_done;
        end
    end

    assign basis_word = {basis_ai, basis_aq, basis_bi, basis_bq};

endmodule
