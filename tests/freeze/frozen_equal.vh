// ============================================================
// frozen_equal.vh  Present against release 1.0 pimc_nlms
// ============================================================
    // Period ends since the sequence started, as period_slot counts them
    reg [2:0] period_count;

    always @(posedge clk) begin
        if (reset | ~seq_running) begin
            period_count <= 3'd0;
        end else if ((seq_phase == 4'd9) & (period_count != 3'd7)) begin
            period_count <= period_count + 3'd1;
        end
    end

    // The cover asks for a delta after period_slot has wrapped
    assign bad_relation    = 1'b0;
    assign assume_violated = 1'b0;
    assign reached         = (period_count > 3'd4) & g_upd_valid & (g_upd_delta != 38'd0);
    assign mutant_seen     = 1'b0;
