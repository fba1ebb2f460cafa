// ============================================================
// seq_order_terms.vh  Sequencer order as seen at a unit's inputs
// ============================================================
    // Sequencer order: phase 0 to 9 while running, 0 otherwise
    reg       order_seen;
    reg       order_reset_before;
    reg       order_running_before;
    reg [3:0] order_phase_before;

    always @(posedge clk) begin
        order_seen           <= 1'b1;
        order_reset_before   <= reset;
        order_running_before <= order_running;
        order_phase_before   <= order_phase;
    end

    wire [3:0] order_phase_next = (order_phase_before == 4'd9) ? 4'd0 : order_phase_before + 4'd1;

    wire order_broken = (order_running & (order_phase > 4'd9))
                      | (~order_running & (order_phase != 4'd0))
                      | (order_seen & order_reset_before & order_running)
                      | (order_seen & ~order_reset_before & ~order_running_before & order_running & (order_phase != 4'd0))
                      | (order_seen & ~order_reset_before & order_running_before
                         & (~order_running | (order_phase != order_phase_next)));
