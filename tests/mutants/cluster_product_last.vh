// ============================================================
// cluster_product_last.vh  Relation for the product_last reset mutant
// ============================================================
    wire       order_running = seq_running;
    wire [3:0] order_phase   = seq_phase;
    `include "seq_order_terms.vh"

    wire [2:0] steady_enable = cluster_enable;
    `include "enable_steady_terms.vh"

    wire arrival_window = win_valid & (win_cluster == 3'd2);
    `include "window_arrival_terms.vh"

    // Where the mutant's own estimate may still stand, on the cluster's
    // gated clock: set by a ready of the mutant alone, passed on at each
    // turn, cleared by a ready of both
    wire gate_open = g_u_cluster_u_gate_enable | scan_en;
    wire turn      = seq_running & (seq_phase == 4'd6);
    reg  stale_done;
    reg  stale_hold;
    reg  stale_est;

    always @(posedge clk) begin
        if (gate_open) begin
            if (reset) begin
                stale_done <= 1'b0;
                stale_hold <= 1'b0;
                stale_est  <= 1'b0;
            end else begin
                if (m_u_cluster_estimate_ready & ~g_u_cluster_estimate_ready) begin
                    stale_done <= 1'b1;
                end else if (g_u_cluster_estimate_ready) begin
                    stale_done <= 1'b0;
                end
                if (turn) begin
                    stale_hold <= stale_done;
                    stale_est  <= stale_hold;
                end
            end
        end
    end

    wire done_differs = {g_u_cluster_estimate_done_real, g_u_cluster_estimate_done_imag}
                     != {m_u_cluster_estimate_done_real, m_u_cluster_estimate_done_imag};
    wire hold_differs = {g_u_cluster_g_hold_estimate_hold_real, g_u_cluster_g_hold_estimate_hold_imag}
                     != {m_u_cluster_g_hold_estimate_hold_real, m_u_cluster_g_hold_estimate_hold_imag};
    wire est_differs  = {g_estimate_i, g_estimate_q} != {m_estimate_i, m_estimate_q};

    // Lemmas, each proved with the ones before it: the mutant's flags
    // cover the flags as written, a difference stands only where it is
    // marked stale, a stale estimate is never summed, and so the pair
    // sums that hold cluster 2 agree
    assign bad_relation[0] = (g_u_cluster_product_last & ~m_u_cluster_product_last)
                           | (g_u_cluster_shared_last & ~m_u_cluster_shared_last)
                           | (g_u_cluster_estimate_ready & ~m_u_cluster_estimate_ready);
    assign bad_relation[1] = done_differs & ~stale_done;
    assign bad_relation[2] = hold_differs & ~stale_hold;
    assign bad_relation[3] = est_differs & ~stale_est;
    assign bad_relation[4] = stale_est & g_u_cancel_sum_phase & g_u_cancel_sum_mask[2];
    assign bad_relation[5] = ({g_u_cancel_pair_i_1_, g_u_cancel_pair_q_1_} != {m_u_cancel_pair_i_1_, m_u_cancel_pair_q_1_});

    assign assume_violated = order_broken | enable_broken | arrival_broken;
    assign reached         = g_u_cancel_held_valid & cluster_enable[2] & (g_u_cancel_held_i != 19'd0);
    assign mutant_seen     = g_u_cluster_product_last != m_u_cluster_product_last;
