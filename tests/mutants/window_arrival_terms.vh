// ============================================================
// window_arrival_terms.vh  Window of cluster 2 in phase 6 of a period
// ============================================================
    // arrival_window is win_valid with win_cluster 2, set by the includer.
    // The window is planned in phase 2 and leaves the bus register five
    // cycles after phase 1, unless a reset comes between.
    reg [4:0] arrival_stage;

    always @(posedge clk) begin
        arrival_stage <= {arrival_stage[3:0], order_running & (order_phase == 4'd1)} & {5{~reset}};
    end

    wire arrival_due    = arrival_stage[4];
    wire arrival_broken = arrival_window != arrival_due;
