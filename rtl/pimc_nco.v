// ============================================================
// pimc_nco.v  Phase accumulator, CORDIC and rotation of the basis
// ============================================================

module pimc_nco (
    input  wire        clk,
    input  wire        reset,

    input  wire        seq_running,
    input  wire [3:0]  seq_phase,
    input  wire        seq_start,

    input  wire        cfg_write,
    input  wire        cfg_read,
    input  wire [11:2] cfg_addr,
    input  wire [31:0] cfg_wdata,
    input  wire [3:0]  cfg_strb,
    input  wire        cfg_apply,
    output reg         cfg_hit,
    output wire        cfg_error,
    output wire [31:0] cfg_rdata,

    input  wire        basis_valid,
    input  wire [63:0] basis_word,
    output wire [63:0] hist_wr_word
);

    localparam SUM_WIDTH = 34;

    // ============================================================
    // Frequency control word
    // ============================================================

    // The shadow keeps every byte that a write leaves out, and takes the
    // reset value while the core is in reset. The value in force loads at
    // an apply, with a write of the apply cycle merged in.
    wire [23:0] write_mask = {{8{cfg_strb[2]}}, {8{cfg_strb[1]}}, {8{cfg_strb[0]}}};
    wire        fcw_select = (cfg_addr == 10'h004);
    wire        fcw_write  = cfg_write & fcw_select;
    wire [23:0] fcw_data   = reset ? 24'd0 : cfg_wdata[23:0];
    wire [23:0] from_bus   = {24{reset}} | ({24{fcw_write}} & write_mask);

    reg  [23:0] fcw_shadow;
    reg  [23:0] fcw;
    reg         fcw_marked;

    wire [23:0] fcw_next  = (fcw_data & from_bus) | (fcw_shadow & ~from_bus);
    wire        fcw_apply = cfg_apply & (fcw_marked | fcw_write);

    always @(posedge clk) begin
        fcw_shadow <= fcw_next;
        if (fcw_apply | reset) begin
            fcw <= fcw_next;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            fcw_marked <= 1'b0;
        end else begin
            fcw_marked <= (fcw_marked | fcw_write) & ~cfg_apply;
        end
    end

    // Bits 31:24 of the answer are always zero
    reg [23:0] read_data;

    assign cfg_error = 1'b0;
    assign cfg_rdata = {8'b0, read_data};

    always @(posedge clk) begin
        if (reset) begin
            cfg_hit   <= 1'b0;
            read_data <= 24'b0;
        end else if (cfg_read | cfg_write) begin
            cfg_hit   <= fcw_select;
            read_data <= (cfg_read & fcw_select) ? fcw : 24'b0;
        end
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

    wire period_end = phase_hot[9];
    wire next_angle = seq_start | period_end;

    // ============================================================
    // Phase accumulator
    // ============================================================

    // theta holds theta[n] through period n. The word in force in period n
    // is still live in its phase 9, when theta[n + 1] is formed.
    reg  [23:0] theta;
    wire [23:0] theta_following = theta + fcw;
    wire [23:0] theta_next      = seq_start ? 24'd0 : theta_following;

    always @(posedge clk) begin
        if (reset) begin
            theta <= 24'd0;
        end else if (next_angle) begin
            theta <= theta_next;
        end
    end

    // ============================================================
    // CORDIC units
    // ============================================================

    // Two units take turns, because 16 steps take more than a period at one
    // step a cycle. The unit of theta[n + 1] starts after phase 0 of period
    // n and ends in phase 6 of period n + 1. The even unit resets into the
    // run of theta[0], which is always zero, so it is ready at the start.
    reg period_odd;

    always @(posedge clk) begin
        if (reset | seq_start) begin
            period_odd <= 1'b0;
        end else if (period_end) begin
            period_odd <= ~period_odd;
        end
    end

    wire signed [17:0] even_x;
    wire signed [17:0] even_y;
    wire        [1:0]  even_quadrant;
    wire signed [17:0] odd_x;
    wire signed [17:0] odd_y;
    wire        [1:0]  odd_quadrant;

    pimc_cordic #(.START_AT_RESET(1)) u_cordic_even (
        .clk      (clk),
        .reset    (reset),
        .start    (phase_hot[0] & period_odd),
        .angle    (theta_following),
        .x        (even_x),
        .y        (even_y),
        .quadrant (even_quadrant)
    );

    pimc_cordic #(.START_AT_RESET(0)) u_cordic_odd (
        .clk      (clk),
        .reset    (reset),
        .start    (phase_hot[0] & ~period_odd),
        .angle    (theta_following),
        .x        (odd_x),
        .y        (odd_y),
        .quadrant (odd_quadrant)
    );

    wire signed [17:0] cordic_x = period_odd ? odd_x : even_x;
    wire signed [17:0] cordic_y = period_odd ? odd_y : even_y;
    wire        [1:0]  quadrant = period_odd ? odd_quadrant : even_quadrant;

    // ============================================================
    // Sine and cosine of the period
    // ============================================================

    wire signed [15:0] cos_sat = (cordic_x > 18'sd32767) ? 16'sh7FFF : ((cordic_x < -18'sd32768) ? 16'sh8000 : cordic_x[15:0]);
    wire signed [15:0] sin_sat = (cordic_y > 18'sd32767) ? 16'sh7FFF : ((cordic_y < -18'sd32768) ? 16'sh8000 : cordic_y[15:0]);

    // The quadrant swaps the parts and sets their signs. The multiplier
    // applies the signs, so cs and sn hold the parts before them.
    reg signed [15:0] cs;
    reg signed [15:0] sn;
    reg        cs_negative;
    reg        sn_negative;

    always @(posedge clk) begin
        if (reset) begin
            cs          <= 16'd0;
            sn          <= 16'd0;
            cs_negative <= 1'b0;
            sn_negative <= 1'b0;
        end else if (period_end) begin
            cs          <= quadrant[0] ? sin_sat : cos_sat;
            sn          <= quadrant[0] ? cos_sat : sin_sat;
            cs_negative <= quadrant[0] ^ quadrant[1];
            sn_negative <= quadrant[1];
        end
    end

    // ============================================================
    // Rotation
    // ============================================================

    // The word of sample n is rotated in period n + 1 with the sine and
    // cosine of theta[n], and is written in phase 0 of period n + 2.
    //   Phases  Products              Result
    //   1, 2    A.I * cs, A.Q * -sn   A'.I in phase 3
    //   3, 4    A.I * sn, A.Q * cs    A'.Q in phase 5
    //   5, 6    B.I * cs, B.Q * -sn   B'.I in phase 7
    //   7, 8    B.I * sn, B.Q * cs    B'.Q in phase 9

    wire signed [15:0] basis_ai = basis_word[63:48];
    wire signed [15:0] basis_aq = basis_word[47:32];
    wire signed [15:0] basis_bi = basis_word[31:16];
    wire signed [15:0] basis_bq = basis_word[15:0];

    // Operand selects, registered from the coming phase
    reg select_ai;
    reg select_aq;
    reg select_bi;
    reg select_bq;
    reg select_cos;
    reg select_sin;
    reg select_sin_neg;

    always @(posedge clk) begin
        if (reset) begin
            select_ai      <= 1'b0;
            select_aq      <= 1'b0;
            select_bi      <= 1'b0;
            select_bq      <= 1'b0;
            select_cos     <= 1'b0;
            select_sin     <= 1'b0;
            select_sin_neg <= 1'b0;
        end else begin
            select_ai      <= phase_next[1] | phase_next[3];
            select_aq      <= phase_next[2] | phase_next[4];
            select_bi      <= phase_next[5] | phase_next[7];
            select_bq      <= phase_next[6] | phase_next[8];
            select_cos     <= phase_next[1] | phase_next[4] | phase_next[5] | phase_next[8];
            select_sin     <= phase_next[3] | phase_next[7];
            select_sin_neg <= phase_next[2] | phase_next[6];
        end
    end

    wire signed [15:0] operand_a = ({16{select_ai}} & basis_ai)
                                 | ({16{select_aq}} & basis_aq)
                                 | ({16{select_bi}} & basis_bi)
                                 | ({16{select_bq}} & basis_bq);

    wire signed [15:0] operand_b = ({16{select_cos}} & cs)
                                 | ({16{select_sin | select_sin_neg}} & sn);

    wire negate = (select_cos & cs_negative)
                | (select_sin & sn_negative)
                | (select_sin_neg & ~sn_negative);

    wire [SUM_WIDTH-1:0] product_sum;
    wire [SUM_WIDTH-1:0] product_carry;

    pimc_product #(.A_WIDTH(16), .B_WIDTH(16), .WIDTH(SUM_WIDTH), .ADDEND(0)) u_multiplier (
        .clk    (clk),
        .a      (operand_a),
        .b      (operand_b),
        .negate (negate),
        .addend ({SUM_WIDTH{1'b0}}),
        .sum    (product_sum),
        .carry  (product_carry)
    );

    // First product of a pair in the even phases 2 to 8, second in 3 to 9
    reg second;

    always @(posedge clk) begin
        if (reset) begin
            second <= 1'b0;
        end else begin
            second <= phase_next[3] | phase_next[5] | phase_next[7] | phase_next[9];
        end
    end

    reg  signed [SUM_WIDTH-1:0] first_product;
    wire signed [SUM_WIDTH-1:0] addend = second ? first_product : {{(SUM_WIDTH-15){1'b0}}, 15'h4000};
    wire signed [SUM_WIDTH-1:0] sum    = product_sum + product_carry + addend;

    wire signed [SUM_WIDTH-16:0] part_wide = sum[SUM_WIDTH-1:15];
    wire        part_in_range = (part_wide[SUM_WIDTH-16:15] == {(SUM_WIDTH-30){part_wide[15]}});
    wire [15:0] part_sat      = part_in_range ? part_wide[15:0] : {part_wide[SUM_WIDTH-16], {15{~part_wide[SUM_WIDTH-16]}}};

    always @(posedge clk) begin
        if (reset) begin
            first_product <= {SUM_WIDTH{1'b0}};
        end else begin
            first_product <= sum;
        end
    end

    // Rotation starts with the first basis word, in period 1
    reg word_ready;

    always @(posedge clk) begin
        if (reset) begin
            word_ready <= 1'b0;
        end else if (basis_valid) begin
            word_ready <= 1'b1;
        end
    end

    reg [15:0] rotated_ai;
    reg [15:0] rotated_aq;
    reg [15:0] rotated_bi;
    reg [15:0] rotated_bq;

    always @(posedge clk) begin
        if (reset) begin
            rotated_ai <= 16'd0;
            rotated_aq <= 16'd0;
            rotated_bi <= 16'd0;
            rotated_bq <= 16'd0;
        end else if (word_ready) begin
            if (phase_hot[3]) begin
                rotated_ai <= part_sat;
            end
            if (phase_hot[5]) begin
                rotated_aq <= part_sat;
            end
            if (phase_hot[7]) begin
                rotated_bi <= part_sat;
            end
            if (phase_hot[9]) begin
                rotated_bq <= part_sat;
            end
        end
    end

    assign hist_wr_word = {rotated_ai, rotated_aq, rotated_bi, rotated_bq};

endmodule
