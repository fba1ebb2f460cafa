// ============================================================
// frozen_slot_range.vh  Release 1.0 slots and base in range
// ============================================================
    // Slot registers name one of the four windows
    wire slot_outside = (g_period_slot > 3'd3) | (g_stream_slot > 3'd3) | (g_in_slot > 3'd3)
                      | (g_gain_sum_slot > 3'd3) | (g_square_slot > 3'd3) | (g_power_slot > 3'd3)
                      | (g_power_done_slot > 3'd3) | (g_read_slot > 3'd3);

    // Base at most 15 + 31 + 63
    wire base_outside = g_read_base > 8'd109;

    assign bad_relation    = {base_outside, slot_outside};
    assign assume_violated = 1'b0;
    assign reached         = g_upd_valid & (g_read_slot == 3'd2);
    assign mutant_seen     = 1'b0;
