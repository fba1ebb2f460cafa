// ============================================================
// regs_enable_steady.vh  Guarantee of pimc_regs: enables per period
// ============================================================
    wire       order_running = seq_running;
    wire [3:0] order_phase   = seq_phase;
    `include "seq_order_terms.vh"

    wire [2:0] steady_enable = g_cluster_enable;
    `include "enable_steady_terms.vh"

    assign bad_relation    = enable_broken;
    assign assume_violated = order_broken | (seq_start & seq_running);
    assign reached         = order_seen & order_running_before & (steady_enable != steady_enable_before);
    assign mutant_seen     = 1'b0;
