// ============================================================
// nlms_stream_slot.vh  Relation for the stream_slot reset mutant
// ============================================================
    // Slots agree wherever a write or a done flag uses them
    assign bad_relation = (g_in_valid != m_in_valid) | (g_gain_sum_done != m_gain_sum_done)
                        | (g_power_done != m_power_done)
                        | (g_in_valid & (g_in_slot != m_in_slot))
                        | (g_gain_sum_done & (g_gain_sum_slot != m_gain_sum_slot))
                        | (g_power_done & (g_power_done_slot != m_power_done_slot));
    assign assume_violated = 1'b0;
    assign reached         = g_upd_valid;
    assign mutant_seen     = g_stream_slot != m_stream_slot;
