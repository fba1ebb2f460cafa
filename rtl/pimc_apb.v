// ============================================================
// pimc_apb.v  APB4 slave and request handshake to the core
// ============================================================

module pimc_apb (
    input  wire        pclk,
    input  wire        reset,

    input  wire [11:0] paddr,
    input  wire        psel,
    input  wire        penable,
    input  wire        pwrite,
    input  wire [31:0] pwdata,
    input  wire [3:0]  pstrb,
    input  wire [2:0]  pprot,
    output reg  [31:0] prdata,
    output reg         pready,
    output reg         pslverr,
    output reg         irq,

    output reg         req,
    output reg         req_write,
    output reg  [11:2] req_addr,
    output reg  [31:0] req_wdata,
    output reg  [3:0]  req_strb,
    input  wire        ack_async,
    input  wire        ack_error,
    input  wire [31:0] ack_rdata,
    input  wire        core_reset_async,
    input  wire        irq_async
);

    // ============================================================
    // Crossings from the core
    // ============================================================

    wire ack_seen;
    wire core_in_reset;
    wire irq_seen;

    // The acknowledge synchronizer resets to one, so that after an APB reset
    // no request is raised before the core's acknowledge has been seen low.
    // An acknowledge of a request cut off by that reset can then never end
    // the next transfer.
    pimc_sync #(.RESET_VALUE(1'b1)) u_ack_sync (
        .clk   (pclk),
        .reset (reset),
        .d     (ack_async),
        .q     (ack_seen)
    );

    pimc_sync #(.RESET_VALUE(1'b0)) u_core_reset_sync (
        .clk   (pclk),
        .reset (reset),
        .d     (core_reset_async),
        .q     (core_in_reset)
    );

    pimc_sync #(.RESET_VALUE(1'b0)) u_irq_sync (
        .clk   (pclk),
        .reset (reset),
        .d     (irq_async),
        .q     (irq_seen)
    );

    // ============================================================
    // Transfer control
    // ============================================================

    // A transfer is decided in its setup phase, so that a refusal can drive
    // pready from a register in the first access cycle. A transfer found
    // already in its access phase (after an APB reset) is served the same way.
    wire idle  = ~req & ~pready;
    wire start = idle & psel & ~core_in_reset & ~ack_seen;

    // psel falls during a request only when the master was reset and the
    // slave's reset has not arrived yet. The request then runs its handshake to the
    // end without pready, so its answer cannot end the master's next transfer.
    reg  orphan;
    wire owned = psel & ~orphan;

    always @(posedge pclk) begin
        if (reset) begin
            orphan <= 1'b0;
        end else if (!req) begin
            orphan <= 1'b0;
        end else if (!psel) begin
            orphan <= 1'b1;
        end
    end

    always @(posedge pclk) begin
        if (reset) begin
            req     <= 1'b0;
            pready  <= 1'b0;
            pslverr <= 1'b0;
            prdata  <= 32'b0;
        end else if (pready) begin
            pready  <= 1'b0;
            pslverr <= 1'b0;
            prdata  <= 32'b0;
        end else if (req) begin
            if (core_in_reset) begin
                req     <= 1'b0;
                pready  <= owned;
                pslverr <= owned;
            end else if (ack_seen) begin
                req     <= 1'b0;
                pready  <= owned;
                pslverr <= owned & ack_error;
                prdata  <= ack_rdata & {32{owned & ~ack_error}};
            end
        end else if (psel) begin
            if (core_in_reset) begin
                pready  <= 1'b1;
                pslverr <= 1'b1;
            end else if (!ack_seen) begin
                req <= 1'b1;
            end
        end
    end

    // ============================================================
    // Held request
    // ============================================================

    always @(posedge pclk) begin
        if (reset) begin
            req_write <= 1'b0;
            req_addr  <= 10'b0;
            req_wdata <= 32'b0;
            req_strb  <= 4'b0;
        end else if (start) begin
            req_write <= pwrite;
            req_addr  <= paddr[11:2];
            req_wdata <= pwdata;
            req_strb  <= pstrb;
        end
    end

    // ============================================================
    // Interrupt
    // ============================================================

    always @(posedge pclk) begin
        if (reset) begin
            irq <= 1'b0;
        end else begin
            irq <= irq_seen;
        end
    end

endmodule
