// ============================================================
// cancel_pair_q.vh  Relation for the pair_q write enable mutant
// ============================================================
    wire       order_running = seq_running;
    wire [3:0] order_phase   = seq_phase;
    `include "seq_order_terms.vh"

    wire [31:0] turn_estimate = {est_i[47:32], est_q[47:32]};
    `include "estimate_turn_terms.vh"

    // The held estimate agrees
    assign bad_relation    = (g_held_i != m_held_i) | (g_held_q != m_held_q);
    assign assume_violated = order_broken | turn_broken;
    assign reached         = g_held_valid & (g_held_q != 19'd0);
    assign mutant_seen     = g_pair_q_1_ != m_pair_q_1_;
