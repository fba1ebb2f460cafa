// ============================================================
// enable_steady_terms.vh  Cluster enables change only between periods
// ============================================================
    // steady_enable is the cluster enable vector, set by the includer. It
    // may change after a reset, while the sequencer waits, or at the end
    // of phase 9.
    reg [2:0] steady_enable_before;

    always @(posedge clk) begin
        steady_enable_before <= steady_enable;
    end

    wire enable_broken = order_seen & ~order_reset_before & order_running_before & (order_phase_before != 4'd9)
                       & (steady_enable != steady_enable_before);
