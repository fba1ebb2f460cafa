// ============================================================
// loop_act_history.vh  Relation for the act_history bit 2 mutant
// ============================================================
    wire       order_running = seq_running;
    wire [3:0] order_phase   = seq_phase;
    `include "seq_order_terms.vh"

    wire start_error_valid = err_valid;
    `include "error_start_terms.vh"

    // The loop steps of both copies are armed alike
    assign bad_relation    = g_armed != m_armed;
    assign assume_violated = order_broken | error_early;
    assign reached         = |g_armed;
    assign mutant_seen     = g_act_history != m_act_history;
