// ============================================================
// pimc_phase.v  Local one-hot copy of the sample phase
// ============================================================

module pimc_phase (
    input  wire       clk,
    input  wire       reset,
    input  wire       seq_start,
    input  wire       seq_running,
    input  wire [3:0] seq_phase,
    output wire [9:0] phase_next,
    output wire [9:0] phase_hot
);

    // Each unit decodes the phase from a register of its own, so that the
    // sequencer's phase bits stay off the units' long paths. phase_next is
    // the decode of the coming cycle, for selects that a unit registers.
    reg [9:0] next_hot;
    reg [9:0] hot_q;
    reg       running_q;
    integer   p;
    integer   previous;

    always @(*) begin
        for (p = 0; p < 10; p = p + 1) begin
            previous    = (p + 9) % 10;
            next_hot[p] = seq_running & (seq_phase == previous[3:0]);
        end
        next_hot[0] = next_hot[0] | seq_start;
    end

    always @(posedge clk) begin
        if (reset) begin
            hot_q     <= 10'b0;
            running_q <= 1'b0;
        end else begin
            hot_q     <= next_hot;
            running_q <= seq_running;
        end
    end

    assign phase_next = next_hot;

    // Without seq_start, phase 0 of period 0 is known only by the start of
    // seq_running.
    assign phase_hot = {hot_q[9:1], hot_q[0] | (seq_running & ~running_q)};

endmodule
