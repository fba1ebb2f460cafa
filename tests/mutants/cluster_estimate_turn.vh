// ============================================================
// cluster_estimate_turn.vh  Guarantee of cluster 2: estimate turn
// ============================================================
    wire [31:0] turn_estimate = {g_est_i, g_est_q};
    `include "estimate_turn_terms.vh"

    assign bad_relation    = turn_broken;
    assign assume_violated = 1'b0;
    assign reached         = turn_seen & (turn_estimate != turn_estimate_before);
    assign mutant_seen     = 1'b0;
