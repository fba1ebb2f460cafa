// ============================================================
// salema_pimc.v  PIM canceller for one receive branch
// ============================================================

module salema_pimc #(
    parameter NUM_CLUSTERS = 3
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        pclk,
    input  wire        presetn,

    input  wire        tx_valid,
    input  wire [15:0] tx_i,
    input  wire [15:0] tx_q,

    input  wire        rx_in_valid,
    input  wire [15:0] rx_in_i,
    input  wire [15:0] rx_in_q,
    output wire        rx_out_valid,
    output wire [15:0] rx_out_i,
    output wire [15:0] rx_out_q,

    input  wire [11:0] paddr,
    input  wire        psel,
    input  wire        penable,
    input  wire        pwrite,
    input  wire [31:0] pwdata,
    input  wire [3:0]  pstrb,
    input  wire [2:0]  pprot,
    output wire [31:0] prdata,
    output wire        pready,
    output wire        pslverr,
    output wire        irq,

    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    localparam N     = NUM_CLUSTERS;
    localparam UNITS = N + 3;

    // ============================================================
    // Resets
    // ============================================================

    wire core_reset;
    wire apb_reset;

    pimc_reset_sync #(.STRETCH(64)) u_core_reset (
        .clk     (clk),
        .reset_n (rst_n),
        .reset   (core_reset)
    );

    pimc_reset_sync #(.STRETCH(0)) u_apb_reset (
        .clk     (pclk),
        .reset_n (presetn),
        .reset   (apb_reset)
    );

    // ============================================================
    // APB slave and register file
    // ============================================================

    wire        apb_req;
    wire        apb_req_write;
    wire [11:2] apb_req_addr;
    wire [31:0] apb_req_wdata;
    wire [3:0]  apb_req_strb;
    wire        core_ack;
    wire        core_ack_error;
    wire [31:0] core_ack_rdata;
    wire        core_irq;

    pimc_apb u_apb (
        .pclk           (pclk),
        .reset          (apb_reset),
        .paddr          (paddr),
        .psel           (psel),
        .penable        (penable),
        .pwrite         (pwrite),
        .pwdata         (pwdata),
        .pstrb          (pstrb),
        .pprot          (pprot),
        .prdata         (prdata),
        .pready         (pready),
        .pslverr        (pslverr),
        .irq            (irq),
        .req            (apb_req),
        .req_write      (apb_req_write),
        .req_addr       (apb_req_addr),
        .req_wdata      (apb_req_wdata),
        .req_strb       (apb_req_strb),
        .ack_async      (core_ack),
        .ack_error      (core_ack_error),
        .ack_rdata      (core_ack_rdata),
        .core_reset_async (core_reset),
        .irq_async      (core_irq)
    );

    wire             cfg_write;
    wire             cfg_read;
    wire [11:2]      cfg_addr;
    wire [31:0]      cfg_wdata;
    wire [3:0]       cfg_strb;
    wire             cfg_apply;
    wire [UNITS-1:0]    resp_hit;
    wire [UNITS-1:0]    resp_error;
    wire [32*UNITS-1:0] resp_rdata;

    wire [N-1:0] cluster_enable;
    wire         search_enable;
    wire         nlms_enable;
    wire         dll_enable;
    wire [1:0]   envelope_scale;
    wire [3:0]   nlms_step;
    wire [15:0]  nlms_delta;
    wire [3:0]   dll_step;

    wire         tx_phase_error;
    wire         search_saturated;
    wire [N-1:0] dll_bound;

    wire         seq_running;
    wire [3:0]   seq_phase;
    wire [31:0]  seq_count;
    wire         seq_start;
    wire         seq_clearing;
    wire [7:0]   seq_clear_addr;

    pimc_regs #(.NUM_CLUSTERS(N)) u_regs (
        .clk              (clk),
        .reset            (core_reset),
        .req_async        (apb_req),
        .req_write        (apb_req_write),
        .req_addr         (apb_req_addr),
        .req_wdata        (apb_req_wdata),
        .req_strb         (apb_req_strb),
        .ack              (core_ack),
        .ack_error        (core_ack_error),
        .ack_rdata        (core_ack_rdata),
        .irq_status       (core_irq),
        .cfg_write        (cfg_write),
        .cfg_read         (cfg_read),
        .cfg_addr         (cfg_addr),
        .cfg_wdata        (cfg_wdata),
        .cfg_strb         (cfg_strb),
        .cfg_apply        (cfg_apply),
        .resp_hit         (resp_hit),
        .resp_error       (resp_error),
        .resp_rdata       (resp_rdata),
        .seq_running      (seq_running),
        .seq_phase        (seq_phase),
        .seq_count        (seq_count),
        .seq_start        (seq_start),
        .seq_clearing     (seq_clearing),
        .tx_phase_error   (tx_phase_error),
        .search_saturated (search_saturated),
        .dll_bound        (dll_bound),
        .cluster_enable   (cluster_enable),
        .search_enable    (search_enable),
        .nlms_enable      (nlms_enable),
        .dll_enable       (dll_enable),
        .envelope_scale   (envelope_scale),
        .nlms_step        (nlms_step),
        .nlms_delta       (nlms_delta),
        .dll_step         (dll_step)
    );

    // ============================================================
    // Sequencer
    // ============================================================

    wire tx_valid_q;

    pimc_seq u_seq (
        .clk            (clk),
        .reset          (core_reset),
        .tx_valid_q     (tx_valid_q),
        .seq_running    (seq_running),
        .seq_phase      (seq_phase),
        .seq_count      (seq_count),
        .seq_start      (seq_start),
        .seq_clearing   (seq_clearing),
        .seq_clear_addr (seq_clear_addr),
        .tx_phase_error (tx_phase_error)
    );

    // ============================================================
    // Transmit path: basis, NCO
    // ============================================================

    wire        basis_valid;
    wire [63:0] basis_word;
    wire [63:0] hist_wr_word;

    pimc_basis u_basis (
        .clk            (clk),
        .reset          (core_reset),
        .tx_valid       (tx_valid),
        .tx_i           (tx_i),
        .tx_q           (tx_q),
        .tx_valid_q     (tx_valid_q),
        .seq_running    (seq_running),
        .seq_phase      (seq_phase),
        .seq_start      (seq_start),
        .envelope_scale (envelope_scale),
        .cfg_write      (cfg_write),
        .cfg_read       (cfg_read),
        .cfg_addr       (cfg_addr),
        .cfg_wdata      (cfg_wdata),
        .cfg_strb       (cfg_strb),
        .cfg_apply      (cfg_apply),
        .cfg_hit        (resp_hit[0]),
        .cfg_error      (resp_error[0]),
        .cfg_rdata      (resp_rdata[31:0]),
        .basis_valid    (basis_valid),
        .basis_word     (basis_word)
    );

    pimc_nco u_nco (
        .clk            (clk),
        .reset          (core_reset),
        .seq_running    (seq_running),
        .seq_phase      (seq_phase),
        .seq_start      (seq_start),
        .cfg_write      (cfg_write),
        .cfg_read       (cfg_read),
        .cfg_addr       (cfg_addr),
        .cfg_wdata      (cfg_wdata),
        .cfg_strb       (cfg_strb),
        .cfg_apply      (cfg_apply),
        .cfg_hit        (resp_hit[1]),
        .cfg_error      (resp_error[1]),
        .cfg_rdata      (resp_rdata[63:32]),
        .basis_valid    (basis_valid),
        .basis_word     (basis_word),
        .hist_wr_word   (hist_wr_word)
    );

    // ============================================================
    // History banks
    // ============================================================

    wire [11*N-1:0] cluster_delay;
    wire [43:0]     search_delay;
    wire [511:0]    win_data;
    wire            win_valid;
    wire [2:0]      win_cluster;
    wire [63:0]     srch_data;
    wire            srch_valid;
    wire [1:0]      srch_cand;

    pimc_hist #(.NUM_CLUSTERS(N)) u_hist (
        .clk            (clk),
        .reset          (core_reset),
        .scan_en        (scan_en),
        .seq_running    (seq_running),
        .seq_phase      (seq_phase),
        .seq_count      (seq_count),
        .seq_clearing   (seq_clearing),
        .seq_clear_addr (seq_clear_addr),
        .hist_wr_word   (hist_wr_word),
        .cluster_delay  (cluster_delay),
        .search_delay   (search_delay),
        .win_data       (win_data),
        .win_valid      (win_valid),
        .win_cluster    (win_cluster),
        .srch_data      (srch_data),
        .srch_valid     (srch_valid),
        .srch_cand      (srch_cand)
    );

    // ============================================================
    // Cluster engines, NLMS and delay-locked loop
    // ============================================================

    wire [16*N-1:0]  est_i;
    wire [16*N-1:0]  est_q;
    wire [15:0]      err_i;
    wire [15:0]      err_q;
    wire             err_valid;

    wire [N-1:0]     nlms_src_valid;
    wire [N-1:0]     nlms_src_enabled;
    wire [3*N-1:0]   nlms_src_index;
    wire [32*N-1:0]  nlms_src_x;
    wire [36*N-1:0]  nlms_src_c;
    wire             nlms_upd_valid;
    wire [2:0]       nlms_upd_cluster;
    wire [2:0]       nlms_upd_index;
    wire [37:0]      nlms_upd_delta;
    wire             nlms_upd_commit;
    wire [2:0]       nlms_upd_commit_cluster;

    wire [10*N-1:0]  cluster_mu;
    wire [N-1:0]     term_valid;
    wire [3*N-1:0]   term_index;
    wire [40*N-1:0]  term_quadratic;
    wire [94*N-1:0]  term_data;
    wire [N-1:0]     loop_commit;
    wire             loop_up;
    wire             loop_down;
    wire [3:0]       loop_step;
    wire [31:0]      loop_dy;
    wire             loop_z_positive;
    wire             loop_z_negative;

    genvar k;
    generate
        for (k = 0; k < N; k = k + 1) begin : g_cluster
            pimc_cluster #(.INDEX(k), .NUM_CLUSTERS(N)) u_cluster (
                .clk              (clk),
                .reset            (core_reset),
                .scan_en          (scan_en),
                .seq_running      (seq_running),
                .seq_phase        (seq_phase),
                .seq_count        (seq_count),
                .cfg_write        (cfg_write),
                .cfg_read         (cfg_read),
                .cfg_addr         (cfg_addr),
                .cfg_wdata        (cfg_wdata),
                .cfg_strb         (cfg_strb),
                .cfg_apply        (cfg_apply),
                .cfg_hit          (resp_hit[3+k]),
                .cfg_error        (resp_error[3+k]),
                .cfg_rdata        (resp_rdata[32*(3+k)+:32]),
                .enable           (cluster_enable[k]),
                .win_data         (win_data),
                .win_valid        (win_valid),
                .win_cluster      (win_cluster),
                .delay_d          (cluster_delay[11*k+:11]),
                .delay_mu         (cluster_mu[10*k+:10]),
                .est_i            (est_i[16*k+:16]),
                .est_q            (est_q[16*k+:16]),
                .dll_bound        (dll_bound[k]),
                .term_valid       (term_valid[k]),
                .term_index       (term_index[3*k+:3]),
                .term_quadratic   (term_quadratic[40*k+:40]),
                .term_data        (term_data[94*k+:94]),
                .loop_commit      (loop_commit[k]),
                .loop_up          (loop_up),
                .loop_down        (loop_down),
                .loop_step        (loop_step),
                .nlms_src_valid   (nlms_src_valid[k]),
                .nlms_src_enabled (nlms_src_enabled[k]),
                .nlms_src_index   (nlms_src_index[3*k+:3]),
                .nlms_src_x       (nlms_src_x[32*k+:32]),
                .nlms_src_c       (nlms_src_c[36*k+:36]),
                .nlms_upd_valid   (nlms_upd_valid),
                .nlms_upd_cluster (nlms_upd_cluster),
                .nlms_upd_index   (nlms_upd_index),
                .nlms_upd_delta   (nlms_upd_delta),
                .nlms_upd_commit  (nlms_upd_commit),
                .nlms_upd_commit_cluster (nlms_upd_commit_cluster)
            );
        end
    endgenerate

    pimc_nlms #(.NUM_CLUSTERS(N)) u_nlms (
        .clk              (clk),
        .reset            (core_reset),
        .seq_running      (seq_running),
        .seq_phase        (seq_phase),
        .seq_count        (seq_count),
        .nlms_enable      (nlms_enable),
        .nlms_step        (nlms_step),
        .nlms_delta       (nlms_delta),
        .err_i            (err_i),
        .err_q            (err_q),
        .err_valid        (err_valid),
        .src_valid        (nlms_src_valid),
        .src_enabled      (nlms_src_enabled),
        .src_index        (nlms_src_index),
        .src_x            (nlms_src_x),
        .src_c            (nlms_src_c),
        .upd_valid        (nlms_upd_valid),
        .upd_cluster      (nlms_upd_cluster),
        .upd_index        (nlms_upd_index),
        .upd_delta        (nlms_upd_delta),
        .upd_commit       (nlms_upd_commit),
        .upd_commit_cluster (nlms_upd_commit_cluster),
        .loop_dy          (loop_dy),
        .loop_z_positive  (loop_z_positive),
        .loop_z_negative  (loop_z_negative)
    );

    pimc_loop #(.NUM_CLUSTERS(N)) u_loop (
        .clk              (clk),
        .reset            (core_reset),
        .seq_running      (seq_running),
        .seq_phase        (seq_phase),
        .cluster_enable   (cluster_enable),
        .dll_enable       (dll_enable),
        .dll_step         (dll_step),
        .win_valid        (win_valid),
        .win_cluster      (win_cluster),
        .cluster_mu       (cluster_mu),
        .term_valid       (term_valid),
        .term_index       (term_index),
        .term_quadratic   (term_quadratic),
        .term_data        (term_data),
        .src_c            (nlms_src_c),
        .err_valid        (err_valid),
        .z_dy             (loop_dy),
        .z_positive       (loop_z_positive),
        .z_negative       (loop_z_negative),
        .loop_commit      (loop_commit),
        .loop_up          (loop_up),
        .loop_down        (loop_down),
        .loop_step        (loop_step)
    );

    // ============================================================
    // Search correlator
    // ============================================================

    pimc_search #(.NUM_CLUSTERS(N)) u_search (
        .clk              (clk),
        .reset            (core_reset),
        .scan_en          (scan_en),
        .seq_running      (seq_running),
        .seq_phase        (seq_phase),
        .seq_count        (seq_count),
        .search_enable    (search_enable),
        .cfg_write        (cfg_write),
        .cfg_read         (cfg_read),
        .cfg_addr         (cfg_addr),
        .cfg_wdata        (cfg_wdata),
        .cfg_strb         (cfg_strb),
        .cfg_apply        (cfg_apply),
        .cfg_hit          (resp_hit[2]),
        .cfg_error        (resp_error[2]),
        .cfg_rdata        (resp_rdata[95:64]),
        .srch_data        (srch_data),
        .srch_valid       (srch_valid),
        .srch_cand        (srch_cand),
        .err_i            (err_i),
        .err_q            (err_q),
        .err_valid        (err_valid),
        .search_delay     (search_delay),
        .search_saturated (search_saturated)
    );

    // ============================================================
    // Canceller
    // ============================================================

    pimc_cancel #(.NUM_CLUSTERS(N)) u_cancel (
        .clk            (clk),
        .reset          (core_reset),
        .seq_running    (seq_running),
        .seq_phase      (seq_phase),
        .seq_count      (seq_count),
        .cluster_enable (cluster_enable),
        .rx_in_valid    (rx_in_valid),
        .rx_in_i        (rx_in_i),
        .rx_in_q        (rx_in_q),
        .rx_out_valid   (rx_out_valid),
        .rx_out_i       (rx_out_i),
        .rx_out_q       (rx_out_q),
        .est_i          (est_i),
        .est_q          (est_q),
        .err_i          (err_i),
        .err_q          (err_q),
        .err_valid      (err_valid)
    );

    // Chains are stitched after placement
    assign scan_out = 8'b0;

endmodule
