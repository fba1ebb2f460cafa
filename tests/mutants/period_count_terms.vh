// ============================================================
// period_count_terms.vh  Count of period ends since the core reset
// ============================================================
    // Period ends since the last reset, held at 7
    reg [2:0] periods;

    always @(posedge clk) begin
        if (reset) begin
            periods <= 3'd0;
        end else if (seq_running & (seq_phase == 4'd9) & (periods != 3'd7)) begin
            periods <= periods + 3'd1;
        end
    end
