// ============================================================
// estimate_turn_terms.vh  Cluster 2 estimate moves only at its turn
// ============================================================
    // turn_estimate is {est_i, est_q} of cluster 2, set by the includer
    reg        turn_seen;
    reg        turn_before;
    reg [31:0] turn_estimate_before;

    always @(posedge clk) begin
        turn_seen            <= 1'b1;
        turn_before          <= reset | (seq_running & (seq_phase == 4'd6));
        turn_estimate_before <= turn_estimate;
    end

    wire turn_broken = turn_seen & ~turn_before & (turn_estimate != turn_estimate_before);
