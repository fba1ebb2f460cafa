// ============================================================
// error_start_terms.vh  No error before the fourth period end
// ============================================================
    // start_error_valid is the canceller's err_valid, set by the includer
    `include "period_count_terms.vh"

    wire error_early = start_error_valid & (periods < 3'd4);
