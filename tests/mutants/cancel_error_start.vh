// ============================================================
// cancel_error_start.vh  Guarantee of pimc_cancel: no early error
// ============================================================
    wire       order_running = seq_running;
    wire [3:0] order_phase   = seq_phase;
    `include "seq_order_terms.vh"

    wire start_error_valid = g_err_valid;
    `include "error_start_terms.vh"

    assign bad_relation    = error_early;
    assign assume_violated = order_broken;
    assign reached         = g_err_valid;
    assign mutant_seen     = 1'b0;
