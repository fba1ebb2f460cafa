// ============================================================
// hist_window_arrival.vh  Guarantee of pimc_hist: window of cluster 2
// ============================================================
    wire       order_running = seq_running;
    wire [3:0] order_phase   = seq_phase;
    `include "seq_order_terms.vh"

    wire arrival_window = g_win_valid & (g_win_cluster == 3'd2);
    `include "window_arrival_terms.vh"

    assign bad_relation    = arrival_broken;
    assign assume_violated = order_broken;
    assign reached         = arrival_window;
    assign mutant_seen     = 1'b0;
