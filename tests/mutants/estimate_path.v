// ============================================================
// estimate_path.v  Cluster 2 and the canceller, as in the top
// ============================================================

module estimate_path (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         seq_running,
    input  wire [3:0]   seq_phase,
    input  wire [31:0]  seq_count,

    input  wire         cfg_write,
    input  wire         cfg_read,
    input  wire [11:2]  cfg_addr,
    input  wire [31:0]  cfg_wdata,
    input  wire [3:0]   cfg_strb,
    input  wire         cfg_apply,
    output wire         cfg_hit,
    output wire         cfg_error,
    output wire [31:0]  cfg_rdata,

    input  wire [2:0]   cluster_enable,
    input  wire [511:0] win_data,
    input  wire         win_valid,
    input  wire [2:0]   win_cluster,

    output wire [10:0]  delay_d,
    output wire [9:0]   delay_mu,
    output wire         dll_bound,
    output wire         term_valid,
    output wire [2:0]   term_index,
    output wire [39:0]  term_quadratic,
    output wire [93:0]  term_data,
    input  wire         loop_commit,
    input  wire         loop_up,
    input  wire         loop_down,
    input  wire [3:0]   loop_step,

    output wire         nlms_src_valid,
    output wire         nlms_src_enabled,
    output wire [2:0]   nlms_src_index,
    output wire [31:0]  nlms_src_x,
    output wire [35:0]  nlms_src_c,
    input  wire         nlms_upd_valid,
    input  wire [2:0]   nlms_upd_cluster,
    input  wire [2:0]   nlms_upd_index,
    input  wire [37:0]  nlms_upd_delta,
    input  wire         nlms_upd_commit,
    input  wire [2:0]   nlms_upd_commit_cluster,

    // Estimates of clusters 0 and 1
    input  wire [31:0]  other_est_i,
    input  wire [31:0]  other_est_q,

    input  wire         rx_in_valid,
    input  wire [15:0]  rx_in_i,
    input  wire [15:0]  rx_in_q,
    output wire         rx_out_valid,
    output wire [15:0]  rx_out_i,
    output wire [15:0]  rx_out_q,
    output wire [15:0]  err_i,
    output wire [15:0]  err_q,
    output wire         err_valid
);

    wire [15:0] estimate_i;
    wire [15:0] estimate_q;

    pimc_cluster #(.INDEX(2), .NUM_CLUSTERS(3)) u_cluster (
        .clk                     (clk),
        .reset                   (reset),
        .scan_en                 (scan_en),
        .seq_running             (seq_running),
        .seq_phase               (seq_phase),
        .seq_count               (seq_count),
        .cfg_write               (cfg_write),
        .cfg_read                (cfg_read),
        .cfg_addr                (cfg_addr),
        .cfg_wdata               (cfg_wdata),
        .cfg_strb                (cfg_strb),
        .cfg_apply               (cfg_apply),
        .cfg_hit                 (cfg_hit),
        .cfg_error               (cfg_error),
        .cfg_rdata               (cfg_rdata),
        .enable                  (cluster_enable[2]),
        .win_data                (win_data),
        .win_valid               (win_valid),
        .win_cluster             (win_cluster),
        .delay_d                 (delay_d),
        .delay_mu                (delay_mu),
        .est_i                   (estimate_i),
        .est_q                   (estimate_q),
        .dll_bound               (dll_bound),
        .term_valid              (term_valid),
        .term_index              (term_index),
        .term_quadratic          (term_quadratic),
        .term_data               (term_data),
        .loop_commit             (loop_commit),
        .loop_up                 (loop_up),
        .loop_down               (loop_down),
        .loop_step               (loop_step),
        .nlms_src_valid          (nlms_src_valid),
        .nlms_src_enabled        (nlms_src_enabled),
        .nlms_src_index          (nlms_src_index),
        .nlms_src_x              (nlms_src_x),
        .nlms_src_c              (nlms_src_c),
        .nlms_upd_valid          (nlms_upd_valid),
        .nlms_upd_cluster        (nlms_upd_cluster),
        .nlms_upd_index          (nlms_upd_index),
        .nlms_upd_delta          (nlms_upd_delta),
        .nlms_upd_commit         (nlms_upd_commit),
        .nlms_upd_commit_cluster (nlms_upd_commit_cluster)
    );

    pimc_cancel #(.NUM_CLUSTERS(3)) u_cancel (
        .clk            (clk),
        .reset          (reset),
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
        .est_i          ({estimate_i, other_est_i}),
        .est_q          ({estimate_q, other_est_q}),
        .err_i          (err_i),
        .err_q          (err_q),
        .err_valid      (err_valid)
    );

endmodule
