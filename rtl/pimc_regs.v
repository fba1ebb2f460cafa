// ============================================================
// pimc_regs.v  Core register file, apply control and status
// ============================================================

module pimc_regs #(
    parameter NUM_CLUSTERS = 4
) (
    input  wire                          clk,
    input  wire                          reset,

    input  wire                          req_async,
    input  wire                          req_write,
    input  wire [11:2]                   req_addr,
    input  wire [31:0]                   req_wdata,
    input  wire [3:0]                    req_strb,
    output reg                           ack,
    output reg                           ack_error,
    output reg  [31:0]                   ack_rdata,
    output reg                           irq_status,

    output reg                           cfg_write,
    output reg                           cfg_read,
    output reg  [11:2]                   cfg_addr,
    output reg  [31:0]                   cfg_wdata,
    output reg  [3:0]                    cfg_strb,
    output wire                          cfg_apply,
    input  wire [NUM_CLUSTERS+2:0]       resp_hit,
    input  wire [NUM_CLUSTERS+2:0]       resp_error,
    input  wire [32*NUM_CLUSTERS+95:0]   resp_rdata,

    input  wire                          seq_running,
    input  wire [3:0]                    seq_phase,
    input  wire [31:0]                   seq_count,
    input  wire                          seq_start,
    input  wire                          seq_clearing,
    input  wire                          tx_phase_error,
    input  wire                          search_saturated,
    input  wire [NUM_CLUSTERS-1:0]       dll_bound,

    output wire [NUM_CLUSTERS-1:0]       cluster_enable,
    output wire                          search_enable,
    output wire                          nlms_enable,
    output wire                          dll_enable,
    output wire [1:0]                    envelope_scale,
    output wire [3:0]                    nlms_step,
    output wire [15:0]                   nlms_delta,
    output wire [3:0]                    dll_step
);

    localparam N     = NUM_CLUSTERS;
    localparam UNITS = N + 3;

    // Register map
    localparam [11:0] ADDR_ID            = 12'h000;
    localparam [11:0] ADDR_CTRL          = 12'h004;
    localparam [11:0] ADDR_NLMS_CFG      = 12'h008;
    localparam [11:0] ADDR_DLL_CFG       = 12'h00C;
    localparam [11:0] ADDR_APPLY_COUNT   = 12'h014;
    localparam [11:0] ADDR_APPLY_CMD     = 12'h018;
    localparam [11:0] ADDR_SAMPLE_COUNT  = 12'h01C;
    localparam [11:0] ADDR_STATUS        = 12'h020;
    localparam [11:0] ADDR_IRQ_ENABLE    = 12'h024;
    localparam [11:0] ADDR_APPLIED_COUNT = 12'h034;

    localparam [31:0] ID_VALUE = 32'h50494D00 + N;

    // Field widths and reset values
    localparam CTRL_BITS   = N + 5;
    localparam STATUS_BITS = N + 3;

    localparam [N+4:0] CTRL_RESET     = {(N+5){1'b0}};
    localparam [19:0]  NLMS_CFG_RESET = {16'h0001, 4'h4};
    localparam [3:0]   DLL_CFG_RESET  = 4'h2;

    // ============================================================
    // Request crossing
    // ============================================================

    // The synchronizer resets to one, so a request counts as seen low only
    // once its real level has passed both stages after a core reset.
    wire req_seen;

    pimc_sync #(.RESET_VALUE(1'b1)) u_req_sync (
        .clk   (clk),
        .reset (reset),
        .d     (req_async),
        .q     (req_seen)
    );

    reg request_open;
    reg answer_valid;
    reg result_valid;

    wire busy   = cfg_read | cfg_write | answer_valid | result_valid;
    wire accept = req_seen & request_open & ~busy;

    // Request seen low since reset
    always @(posedge clk) begin
        if (reset) begin
            request_open <= 1'b0;
        end else if (!req_seen) begin
            request_open <= 1'b1;
        end else if (accept) begin
            request_open <= 1'b0;
        end
    end

    // ============================================================
    // Configuration bus
    // ============================================================

    // The request fields are held by the APB side while its request is high,
    // so they are sampled here without synchronizers.
    always @(posedge clk) begin
        if (reset) begin
            cfg_write <= 1'b0;
            cfg_read  <= 1'b0;
            cfg_addr  <= 10'b0;
            cfg_wdata <= 32'b0;
            cfg_strb  <= 4'b0;
        end else begin
            cfg_write <= accept & req_write;
            cfg_read  <= accept & ~req_write;
            if (accept) begin
                cfg_addr  <= req_addr;
                cfg_wdata <= req_wdata;
                cfg_strb  <= req_strb;
            end
        end
    end

    wire [11:0] byte_addr  = {cfg_addr, 2'b00};
    wire [31:0] write_mask = {{8{cfg_strb[3]}}, {8{cfg_strb[2]}}, {8{cfg_strb[1]}}, {8{cfg_strb[0]}}};

    // Register selects
    wire select_id            = (byte_addr == ADDR_ID);
    wire select_ctrl          = (byte_addr == ADDR_CTRL);
    wire select_nlms_cfg      = (byte_addr == ADDR_NLMS_CFG);
    wire select_dll_cfg       = (byte_addr == ADDR_DLL_CFG);
    wire select_apply_count   = (byte_addr == ADDR_APPLY_COUNT);
    wire select_apply_cmd     = (byte_addr == ADDR_APPLY_CMD);
    wire select_sample_count  = (byte_addr == ADDR_SAMPLE_COUNT);
    wire select_status        = (byte_addr == ADDR_STATUS);
    wire select_irq_enable    = (byte_addr == ADDR_IRQ_ENABLE);
    wire select_applied_count = (byte_addr == ADDR_APPLIED_COUNT);

    wire select_read_only = select_id | select_sample_count | select_applied_count;
    wire select_own       = select_read_only | select_ctrl | select_nlms_cfg | select_dll_cfg
                          | select_apply_count | select_apply_cmd | select_status | select_irq_enable;

    // Register writes
    wire write_ctrl        = cfg_write & select_ctrl;
    wire write_nlms_cfg    = cfg_write & select_nlms_cfg;
    wire write_dll_cfg     = cfg_write & select_dll_cfg;
    wire write_apply_count = cfg_write & select_apply_count;
    wire write_apply_cmd   = cfg_write & select_apply_cmd;
    wire write_status      = cfg_write & select_status;
    wire write_irq_enable  = cfg_write & select_irq_enable;

    // ============================================================
    // Shadowed configuration
    // ============================================================

    wire [CTRL_BITS-1:0] ctrl_live;
    wire [19:0]          nlms_cfg_live;
    wire [3:0]           dll_cfg_live;

    pimc_shadow #(.WIDTH(CTRL_BITS), .RESET_VALUE(CTRL_RESET)) u_ctrl (
        .clk        (clk),
        .reset      (reset),
        .write      (write_ctrl),
        .write_mask ({write_mask[13:12], write_mask[10:8], write_mask[N-1:0]}),
        .write_data ({cfg_wdata[13:12], cfg_wdata[10:8], cfg_wdata[N-1:0]}),
        .apply      (cfg_apply),
        .live       (ctrl_live)
    );

    pimc_shadow #(.WIDTH(20), .RESET_VALUE(NLMS_CFG_RESET)) u_nlms_cfg (
        .clk        (clk),
        .reset      (reset),
        .write      (write_nlms_cfg),
        .write_mask ({write_mask[31:16], write_mask[3:0]}),
        .write_data ({cfg_wdata[31:16], cfg_wdata[3:0]}),
        .apply      (cfg_apply),
        .live       (nlms_cfg_live)
    );

    pimc_shadow #(.WIDTH(4), .RESET_VALUE(DLL_CFG_RESET)) u_dll_cfg (
        .clk        (clk),
        .reset      (reset),
        .write      (write_dll_cfg),
        .write_mask (write_mask[3:0]),
        .write_data (cfg_wdata[3:0]),
        .apply      (cfg_apply),
        .live       (dll_cfg_live)
    );

    assign cluster_enable = ctrl_live[N-1:0];
    assign search_enable  = ctrl_live[N];
    assign nlms_enable    = ctrl_live[N+1];
    assign dll_enable     = ctrl_live[N+2];
    assign envelope_scale = ctrl_live[N+4:N+3];
    assign nlms_step      = nlms_cfg_live[3:0];
    assign nlms_delta     = nlms_cfg_live[19:4];
    assign dll_step       = dll_cfg_live;

    // ============================================================
    // Apply at a sample count
    // ============================================================

    reg [31:0] apply_count;
    reg        armed;
    reg [31:0] next_start;
    reg        apply_at_phase;
    reg        apply_at_start;
    reg [31:0] applied_count;

    wire [31:0] apply_count_written = (apply_count & ~write_mask) | (cfg_wdata & write_mask);
    wire [31:0] apply_count_next    = write_apply_count ? apply_count_written : apply_count;

    // ARM and CANCEL written in the apply cycle act after that apply.
    wire arm_write    = write_apply_cmd & cfg_strb[0] & cfg_wdata[0];
    wire cancel_write = write_apply_cmd & cfg_strb[0] & cfg_wdata[1];
    wire armed_next   = ~cancel_write & (arm_write | (armed & ~cfg_apply));

    always @(posedge clk) begin
        if (reset) begin
            apply_count <= 32'b0;
            armed       <= 1'b0;
        end else begin
            apply_count <= apply_count_next;
            armed       <= armed_next;
        end
    end

    // Count of the coming period start
    always @(posedge clk) begin
        if (reset) begin
            next_start <= 32'b0;
        end else if (seq_running) begin
            next_start <= seq_count + 32'd1;
        end else begin
            next_start <= 32'b0;
        end
    end

    // Signed distance to the apply count
    wire [31:0] start_distance = next_start - apply_count_next;
    wire        apply_due      = armed_next & ~start_distance[31];

    // The decision is registered in phase 8 for a start X > 0. The start of
    // period 0 cannot be foreseen, so its decision is held while the
    // sequencer waits and gated by seq_start.
    always @(posedge clk) begin
        if (reset) begin
            apply_at_phase <= 1'b0;
            apply_at_start <= 1'b0;
        end else begin
            apply_at_phase <= apply_due & seq_running & (seq_phase == 4'd8);
            apply_at_start <= apply_due & ~seq_running;
        end
    end

    assign cfg_apply = apply_at_phase | (apply_at_start & seq_start);

    always @(posedge clk) begin
        if (reset) begin
            applied_count <= 32'b0;
        end else if (cfg_apply) begin
            applied_count <= next_start;
        end
    end

    // ============================================================
    // Status and interrupt
    // ============================================================

    reg [STATUS_BITS-1:0] status_sticky;
    reg [15:0]            irq_enable;

    wire [STATUS_BITS-1:0] status_set   = {dll_bound, search_saturated, cfg_apply, tx_phase_error};
    wire [STATUS_BITS-1:0] status_clear = {cfg_wdata[N+7:8] & write_mask[N+7:8], cfg_wdata[2:0] & write_mask[2:0]};

    // Sticky events
    always @(posedge clk) begin
        if (reset) begin
            status_sticky <= {STATUS_BITS{1'b0}};
        end else if (write_status) begin
            status_sticky <= (status_sticky & ~status_clear) | status_set;
        end else begin
            status_sticky <= status_sticky | status_set;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            irq_enable <= 16'b0;
        end else if (write_irq_enable) begin
            irq_enable <= (irq_enable & ~write_mask[15:0]) | (cfg_wdata[15:0] & write_mask[15:0]);
        end
    end

    wire [15:0] status_events = {{(8-N){1'b0}}, status_sticky[STATUS_BITS-1:3], 5'b0, status_sticky[2:0]};
    wire [31:0] status_word   = {13'b0, armed, seq_clearing, seq_running, status_events};

    always @(posedge clk) begin
        if (reset) begin
            irq_status <= 1'b0;
        end else begin
            irq_status <= |(status_events & irq_enable);
        end
    end

    // ============================================================
    // Own answer
    // ============================================================

    reg [31:0] own_word;

    always @(*) begin
        case (byte_addr)
            ADDR_ID:            own_word = ID_VALUE;
            ADDR_CTRL:          own_word = {18'b0, ctrl_live[N+4:N+3], 1'b0, ctrl_live[N+2:N], {(8-N){1'b0}}, ctrl_live[N-1:0]};
            ADDR_NLMS_CFG:      own_word = {nlms_cfg_live[19:4], 12'b0, nlms_cfg_live[3:0]};
            ADDR_DLL_CFG:       own_word = {28'b0, dll_cfg_live};
            ADDR_APPLY_COUNT:   own_word = apply_count;
            ADDR_APPLY_CMD:     own_word = {31'b0, armed};
            ADDR_SAMPLE_COUNT:  own_word = seq_count;
            ADDR_STATUS:        own_word = status_word;
            ADDR_IRQ_ENABLE:    own_word = {16'b0, irq_enable};
            ADDR_APPLIED_COUNT: own_word = applied_count;
            default:            own_word = 32'b0;
        endcase
    end

    reg        own_hit;
    reg        own_error;
    reg [31:0] own_rdata;

    always @(posedge clk) begin
        if (reset) begin
            own_hit   <= 1'b0;
            own_error <= 1'b0;
            own_rdata <= 32'b0;
        end else if (cfg_read | cfg_write) begin
            own_hit   <= select_own;
            own_error <= cfg_write & select_read_only;
            own_rdata <= own_word & {32{cfg_read}};
        end
    end

    // ============================================================
    // Response collection and acknowledge
    // ============================================================

    reg [31:0] rdata_any;
    integer    unit;

    always @(*) begin
        rdata_any = own_rdata;
        for (unit = 0; unit < UNITS; unit = unit + 1) begin
            rdata_any = rdata_any | resp_rdata[32*unit +: 32];
        end
    end

    wire hit_any   = own_hit | (|resp_hit);
    wire error_any = own_error | (|resp_error);

    // The held answer has no reset, so that an acknowledge already crossing
    // keeps its data and response bit stable through a core reset.
    always @(posedge clk) begin
        if (answer_valid) begin
            ack_rdata <= rdata_any;
            ack_error <= error_any | ~hit_any;
        end
    end

    // A request withdrawn while it is in the pipeline gets no acknowledge,
    // because request_open is already set again when its answer is ready.
    always @(posedge clk) begin
        if (reset) begin
            answer_valid <= 1'b0;
            result_valid <= 1'b0;
            ack          <= 1'b0;
        end else begin
            answer_valid <= cfg_read | cfg_write;
            result_valid <= answer_valid;
            if (!req_seen) begin
                ack <= 1'b0;
            end else if (result_valid & ~request_open) begin
                ack <= 1'b1;
            end
        end
    end

endmodule
