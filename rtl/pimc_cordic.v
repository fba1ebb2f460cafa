// ============================================================
// pimc_cordic.v  Sixteen-step CORDIC, one step a cycle
// ============================================================

module pimc_cordic #(
    parameter START_AT_RESET = 0
) (
    input  wire               clk,
    input  wire               reset,
    input  wire               start,
    input  wire [23:0]        angle,
    output reg  signed [17:0] x,
    output reg  signed [17:0] y,
    output reg         [1:0]  quadrant
);

    reg signed [23:0] z;
    reg        [3:0]  step;
    reg               busy;

    // Angle table in units of 2^-24 turn
    reg [23:0] atan;

    always @(*) begin
        case (step)
            4'd0:    atan = 24'd2097152;
            4'd1:    atan = 24'd1238021;
            4'd2:    atan = 24'd654136;
            4'd3:    atan = 24'd332050;
            4'd4:    atan = 24'd166669;
            4'd5:    atan = 24'd83416;
            4'd6:    atan = 24'd41718;
            4'd7:    atan = 24'd20860;
            4'd8:    atan = 24'd10430;
            4'd9:    atan = 24'd5215;
            4'd10:   atan = 24'd2608;
            4'd11:   atan = 24'd1304;
            4'd12:   atan = 24'd652;
            4'd13:   atan = 24'd326;
            4'd14:   atan = 24'd163;
            default: atan = 24'd81;
        endcase
    end

    // d = +1 while z >= 0; the shifts are arithmetic
    wire               rotate  = ~z[23];
    wire signed [17:0] y_shift = y >>> step;
    wire signed [17:0] x_shift = x >>> step;
    wire signed [17:0] x_next  = rotate ? x - y_shift : x + y_shift;
    wire signed [17:0] y_next  = rotate ? y + x_shift : y - x_shift;
    wire signed [23:0] z_next  = rotate ? z - atan : z + atan;

    // With START_AT_RESET the reset values are those of a start on angle
    // zero, so the unit runs it as soon as the reset ends.
    always @(posedge clk) begin
        if (reset) begin
            x        <= START_AT_RESET ? 18'sd19897 : 18'sd0;
            y        <= 18'sd0;
            z        <= 24'sd0;
            quadrant <= 2'd0;
            step     <= 4'd0;
            busy     <= (START_AT_RESET != 0);
        end else if (start) begin
            x        <= 18'sd19897;
            y        <= 18'sd0;
            z        <= {2'b00, angle[21:0]};
            quadrant <= angle[23:22];
            step     <= 4'd0;
            busy     <= 1'b1;
        end else if (busy) begin
            x    <= x_next;
            y    <= y_next;
            z    <= z_next;
            step <= step + 4'd1;
            busy <= (step != 4'd15);
        end
    end

endmodule
