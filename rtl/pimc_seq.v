// ============================================================
// pimc_seq.v  Post-reset clear and ten-phase sample sequencer
// ============================================================

module pimc_seq (
    input  wire        clk,
    input  wire        reset,

    input  wire        tx_valid_q,

    output reg         seq_running,
    output reg  [3:0]  seq_phase,
    output reg  [31:0] seq_count,
    output wire        seq_start,
    output reg         seq_clearing,
    output reg  [7:0]  seq_clear_addr,
    output reg         tx_phase_error
);

    localparam [3:0] LAST_PHASE = 4'd9;

    reg waiting;

    // ============================================================
    // Clear, then wait for the first transmit valid
    // ============================================================

    // The clear starts in the first cycle after reset, so its flag and
    // address reset to the first clear cycle.
    always @(posedge clk) begin
        if (reset) begin
            seq_clearing   <= 1'b1;
            seq_clear_addr <= 8'd0;
            waiting        <= 1'b0;
        end else if (seq_clearing) begin
            seq_clear_addr <= seq_clear_addr + 8'd1;
            if (seq_clear_addr == 8'd255) begin
                seq_clearing <= 1'b0;
                waiting      <= 1'b1;
            end
        end else if (seq_start) begin
            waiting <= 1'b0;
        end
    end

    // The start is the cycle in which the port register first holds a valid
    assign seq_start = waiting & tx_valid_q;

    // ============================================================
    // Phase and sample count
    // ============================================================

    wire period_end = seq_running & (seq_phase == LAST_PHASE);

    always @(posedge clk) begin
        if (reset) begin
            seq_running <= 1'b0;
            seq_phase   <= 4'd0;
            seq_count   <= 32'd0;
        end else if (seq_start) begin
            seq_running <= 1'b1;
            seq_phase   <= 4'd0;
            seq_count   <= 32'd0;
        end else if (period_end) begin
            seq_phase <= 4'd0;
            seq_count <= seq_count + 32'd1;
        end else if (seq_running) begin
            seq_phase <= seq_phase + 4'd1;
        end
    end

    // ============================================================
    // Off-phase transmit valid
    // ============================================================

    always @(posedge clk) begin
        if (reset) begin
            tx_phase_error <= 1'b0;
        end else begin
            tx_phase_error <= seq_running & tx_valid_q & (seq_phase != LAST_PHASE);
        end
    end

endmodule
