// ============================================================
// seq_order.vh  Guarantee of pimc_seq: phase order and start
// ============================================================
    wire       order_running = g_seq_running;
    wire [3:0] order_phase   = g_seq_phase;
    `include "seq_order_terms.vh"

    assign bad_relation    = order_broken | (g_seq_start & g_seq_running);
    assign assume_violated = 1'b0;
    assign reached         = order_seen & ~reset & g_seq_running & (g_seq_phase == 4'd9);
    assign mutant_seen     = 1'b0;
