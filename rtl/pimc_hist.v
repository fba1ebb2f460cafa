// ============================================================
// pimc_hist.v  History banks, slot schedule and window read bus
// ============================================================

module pimc_hist #(
    parameter NUM_CLUSTERS = 4
) (
    input  wire                      clk,
    input  wire                      reset,
    input  wire                      scan_en,

    input  wire                      seq_running,
    input  wire [3:0]                seq_phase,
    input  wire [31:0]               seq_count,
    input  wire                      seq_clearing,
    input  wire [7:0]                seq_clear_addr,

    input  wire [63:0]               hist_wr_word,
    input  wire [11*NUM_CLUSTERS-1:0] cluster_delay,
    input  wire [43:0]               search_delay,

    output reg  [511:0]              win_data,
    output reg                       win_valid,
    output reg  [2:0]                win_cluster,
    output wire [63:0]               srch_data,
    output reg                       srch_valid,
    output reg  [1:0]                srch_cand
);

    localparam N = NUM_CLUSTERS;

    // ============================================================
    // Local phase
    // ============================================================

    wire [9:0] phase_hot;

    pimc_phase u_phase (
        .clk         (clk),
        .reset       (reset),
        .seq_start   (1'b0),
        .seq_running (seq_running),
        .seq_phase   (seq_phase),
        .phase_next  (),
        .phase_hot   (phase_hot)
    );

    // ============================================================
    // Access of the next cycle
    // ============================================================

    // Newest sample of the period, P - 2 in period P. Its reset value is the
    // newest sample of period 0, which no phase 9 precedes.
    reg  [10:0] newest;
    wire [10:0] write_index = seq_count[10:0] - 11'd1;

    always @(posedge clk) begin
        if (reset) begin
            newest <= 11'h7FE;
        end else if (phase_hot[9]) begin
            newest <= write_index;
        end
    end

    // Every access is planned one cycle ahead, so that the bank address,
    // enable and gate enable all come from registers beside the banks.
    wire plan_write  = phase_hot[9];
    wire plan_window = |phase_hot[N-1:0];
    wire plan_search = |phase_hot[N+3:N];

    reg [10:0] read_delay;
    reg [2:0]  plan_cluster;
    reg [1:0]  plan_cand;
    integer    k;

    always @(*) begin
        read_delay   = 11'd0;
        plan_cluster = 3'd0;
        plan_cand    = 2'd0;
        for (k = 0; k < N; k = k + 1) begin
            read_delay   = read_delay | ({11{phase_hot[k]}} & cluster_delay[11*k +: 11]);
            plan_cluster = plan_cluster | ({3{phase_hot[k]}} & k[2:0]);
        end
        for (k = 0; k < 4; k = k + 1) begin
            read_delay = read_delay | ({11{phase_hot[N+k]}} & search_delay[11*k +: 11]);
            plan_cand  = plan_cand | ({2{phase_hot[N+k]}} & k[1:0]);
        end
    end

    // Newest sample of a window, or the sample of a search read. A search
    // read serves the window of five periods before, so its sample lies
    // five further back.
    wire [10:0] read_newest = plan_search ? newest - 11'd5 : newest;
    wire [10:0] read_index  = read_newest - read_delay;
    wire [7:0]  read_word   = read_index[10:3];
    wire [2:0]  read_bank   = read_index[2:0];

    reg  [7:0]  plan_enable;
    reg  [7:0]  plan_addr [0:7];
    integer     b;

    always @(*) begin
        for (b = 0; b < 8; b = b + 1) begin
            if (plan_write) begin
                plan_enable[b] = (write_index[2:0] == b[2:0]);
                plan_addr[b]   = write_index[10:3];
            end else if (plan_window) begin
                // Banks above the newest one hold the older half of the window
                plan_enable[b] = 1'b1;
                plan_addr[b]   = (b[2:0] > read_bank) ? read_word - 8'd1 : read_word;
            end else if (plan_search) begin
                plan_enable[b] = (read_bank == b[2:0]);
                plan_addr[b]   = read_word;
            end else begin
                plan_enable[b] = 1'b0;
                plan_addr[b]   = read_word;
            end
        end
    end

    // ============================================================
    // Bank access registers
    // ============================================================

    reg [7:0] bank_enable;
    reg       bank_write;
    reg [7:0] bank_addr [0:7];

    always @(posedge clk) begin
        if (reset) begin
            bank_enable <= 8'b0;
            bank_write  <= 1'b0;
        end else begin
            bank_enable <= plan_enable;
            bank_write  <= plan_write;
        end
    end

    integer a;

    always @(posedge clk) begin
        for (a = 0; a < 8; a = a + 1) begin
            bank_addr[a] <= plan_addr[a];
        end
    end

    // Read tags, three stages from the planning cycle to the output
    // registers, the newest in the low bits
    reg [2:0] tag_window;
    reg [2:0] tag_search;
    reg [8:0] tag_rotate;
    reg [8:0] tag_cluster;
    reg [5:0] tag_cand;

    always @(posedge clk) begin
        if (reset) begin
            tag_window <= 3'b0;
            tag_search <= 3'b0;
        end else begin
            tag_window <= {tag_window[1:0], plan_window};
            tag_search <= {tag_search[1:0], plan_search};
        end
    end

    // Slot s of a window holds sample e - 7 + s, which lies in bank
    // (e + 1 + s) mod 8; a search word is turned into slot 0.
    wire [2:0] plan_rotate = plan_window ? read_bank + 3'd1 : read_bank;

    always @(posedge clk) begin
        tag_rotate  <= {tag_rotate[5:0], plan_rotate};
        tag_cluster <= {tag_cluster[5:0], plan_cluster};
        tag_cand    <= {tag_cand[3:0], plan_cand};
    end

    // ============================================================
    // Banks
    // ============================================================

    // The clear writes zero to one word of every bank each cycle
    wire        clear_write = seq_clearing & ~reset;
    wire [63:0] write_data  = clear_write ? 64'b0 : hist_wr_word;

    wire [63:0] bank_rdata [0:7];
    reg  [63:0] bank_q     [0:7];

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : g_bank
            wire       access = bank_enable[g] | clear_write;
            wire [7:0] addr   = clear_write ? seq_clear_addr : bank_addr[g];
            wire       gclk;

            pimc_clock_gate u_gate (
                .clk         (clk),
                .enable      (access),
                .test_enable (scan_en),
                .gclk        (gclk)
            );

            pimc_sram u_sram (
                .clk     (gclk),
                .scan_en (scan_en),
                .ce      (access),
                .we      (bank_write | clear_write),
                .addr    (addr),
                .wdata   (write_data),
                .rdata   (bank_rdata[g])
            );

            // Bank read register
            always @(posedge clk) begin
                bank_q[g] <= bank_rdata[g];
            end
        end
    endgenerate

    // ============================================================
    // Rotation into sample order and the read bus
    // ============================================================

    wire [511:0] bank_row = {bank_q[7], bank_q[6], bank_q[5], bank_q[4],
                             bank_q[3], bank_q[2], bank_q[1], bank_q[0]};

    wire [2:0]   rotate     = tag_rotate[8:6];
    wire [511:0] rotate_one = rotate[0] ? {bank_row[63:0],    bank_row[511:64]}    : bank_row;
    wire [511:0] rotate_two = rotate[1] ? {rotate_one[127:0], rotate_one[511:128]} : rotate_one;
    wire [511:0] rotated    = rotate[2] ? {rotate_two[255:0], rotate_two[511:256]} : rotate_two;

    // The bus register loads in a few cycles of the period, so it has a
    // gate instead of a load enable on each of its 512 bits. A search word
    // is turned into slot 0 and leaves on the low bits of the bus.
    wire bus_clk;

    pimc_clock_gate u_bus_gate (
        .clk         (clk),
        .enable      (tag_window[2] | tag_search[2] | reset),
        .test_enable (scan_en),
        .gclk        (bus_clk)
    );

    always @(posedge bus_clk) begin
        win_data <= rotated;
    end

    assign srch_data = win_data[63:0];

    always @(posedge clk) begin
        if (reset) begin
            win_valid   <= 1'b0;
            win_cluster <= 3'd0;
            srch_valid  <= 1'b0;
            srch_cand   <= 2'd0;
        end else begin
            win_valid   <= tag_window[2];
            win_cluster <= tag_cluster[8:6];
            srch_valid  <= tag_search[2];
            srch_cand   <= tag_cand[5:4];
        end
    end

endmodule
