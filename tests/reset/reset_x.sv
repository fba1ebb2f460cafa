// ============================================================
// reset_x.sv  Four-state reset check with clusters and search off
// ============================================================
`timescale 1ns/1ps

module tb;

    // One gate a cluster, nine in the history and sixteen in the search
    localparam int N             = 3;
    localparam int GATES         = N + 25;
    localparam int BANKS         = 8;
    localparam int CORE_RESET    = 200;
    localparam int APB_RESET     = 4;
    localparam int RUN_CYCLES    = 700;
    localparam int RX_PHASE      = 3;
    localparam int APB_WAIT_MAX  = 64;

    localparam logic [11:0] ADDR_ID        = 12'h000;
    localparam logic [11:0] ADDR_CTRL      = 12'h004;
    localparam logic [11:0] ADDR_APPLY_CMD = 12'h018;
    localparam logic [11:0] ADDR_STATUS    = 12'h020;
    localparam logic [31:0] ID_VALUE       = 32'h50494D00 + N;

    // ============================================================
    // Clocks and inputs
    // ============================================================

    // Every input is driven from time 0. The design itself starts from X
    // and only its resets may resolve it. Both valids are held high while
    // rst_n is low, because the core must ignore them in reset. A register
    // that lost its reset then shows a wrong value where the simulator's
    // first cycles would otherwise have filled it with zeros.
    logic        clk          = 1'b0;
    logic        pclk         = 1'b0;
    logic        rst_n        = 1'b0;
    logic        presetn      = 1'b0;
    logic        tx_valid     = 1'b1;
    logic [15:0] tx_i         = 16'h7FFF;
    logic [15:0] tx_q         = 16'h8000;
    logic        rx_in_valid  = 1'b1;
    logic [15:0] rx_in_i      = 16'h7FFF;
    logic [15:0] rx_in_q      = 16'h8000;
    logic [11:0] paddr        = 12'd0;
    logic        psel         = 1'b0;
    logic        penable      = 1'b0;
    logic        pwrite       = 1'b0;
    logic [31:0] pwdata       = 32'd0;
    logic [3:0]  pstrb        = 4'd0;
    logic [2:0]  pprot        = 3'd0;
    logic        scan_en      = 1'b0;
    logic [7:0]  scan_in      = 8'd0;

    wire         rx_out_valid;
    wire  [15:0] rx_out_i;
    wire  [15:0] rx_out_q;
    wire  [31:0] prdata;
    wire         pready;
    wire         pslverr;
    wire         irq;
    wire  [7:0]  scan_out;

    always #0.4069 clk  = ~clk;
    always #5.0    pclk = ~pclk;

    salema_pimc #(.NUM_CLUSTERS(N)) dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .pclk         (pclk),
        .presetn      (presetn),
        .tx_valid     (tx_valid),
        .tx_i         (tx_i),
        .tx_q         (tx_q),
        .rx_in_valid  (rx_in_valid),
        .rx_in_i      (rx_in_i),
        .rx_in_q      (rx_in_q),
        .rx_out_valid (rx_out_valid),
        .rx_out_i     (rx_out_i),
        .rx_out_q     (rx_out_q),
        .paddr        (paddr),
        .psel         (psel),
        .penable      (penable),
        .pwrite       (pwrite),
        .pwdata       (pwdata),
        .pstrb        (pstrb),
        .pprot        (pprot),
        .prdata       (prdata),
        .pready       (pready),
        .pslverr      (pslverr),
        .irq          (irq),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    // ============================================================
    // Check windows and counts
    // ============================================================

    // Core checks start when rst_n rises, so they cover the stretched
    // reset as well as the clear and the running sequencer after it.
    bit core_checking = 1'b0;
    bit apb_checking  = 1'b0;
    bit core_running  = 1'b0;

    int gate_probes = 0;
    int bank_probes = 0;
    int core_checks = 0;
    int apb_checks  = 0;
    int failures    = 0;
    int rx_answered = 0;

    function automatic void report_x(string name, string value);
        failures++;
        if (failures <= 40) begin
            $error("unknown after reset at %0t ps: %s = %s", $time, name, value);
        end
    endfunction

    function automatic void report_value(string what);
        failures++;
        $error("wrong value after reset at %0t ps: %s", $time, what);
    endfunction

    // ============================================================
    // Core-side controls
    // ============================================================

    wire [N-1:0]    cluster_enable = dut.cluster_enable;
    wire            search_enable  = dut.search_enable;
    wire [16*N-1:0] est_i          = dut.est_i;
    wire [16*N-1:0] est_q          = dut.est_q;
    wire [N-1:0]    sum_mask       = dut.u_cancel.sum_mask;
    wire [18:0]     pair_total_i   = dut.u_cancel.pair_total_i;
    wire [18:0]     pair_total_q   = dut.u_cancel.pair_total_q;
    wire [18:0]     held_i         = dut.u_cancel.held_i;
    wire [18:0]     held_q         = dut.u_cancel.held_q;
    wire            held_valid     = dut.u_cancel.held_valid;
    wire            core_reset     = dut.core_reset;

    always @(negedge clk) begin
        if (core_checking) begin
            core_checks++;
            if ($isunknown(rx_out_valid))   report_x("rx_out_valid", $sformatf("%b", rx_out_valid));
            if ($isunknown(rx_out_i))       report_x("rx_out_i", $sformatf("%b", rx_out_i));
            if ($isunknown(rx_out_q))       report_x("rx_out_q", $sformatf("%b", rx_out_q));
            if ($isunknown(scan_out))       report_x("scan_out", $sformatf("%b", scan_out));
            if ($isunknown(core_reset))     report_x("core reset", $sformatf("%b", core_reset));
            if ($isunknown(cluster_enable)) report_x("cluster enables", $sformatf("%b", cluster_enable));
            if ($isunknown(search_enable))  report_x("search enable", $sformatf("%b", search_enable));
            if ($isunknown(est_i))          report_x("cluster estimates I", $sformatf("%b", est_i));
            if ($isunknown(est_q))          report_x("cluster estimates Q", $sformatf("%b", est_q));
            if ($isunknown(sum_mask))       report_x("estimate sum mask", $sformatf("%b", sum_mask));
            if ($isunknown(pair_total_i))   report_x("estimate sum I", $sformatf("%b", pair_total_i));
            if ($isunknown(pair_total_q))   report_x("estimate sum Q", $sformatf("%b", pair_total_q));
            if ($isunknown(held_i))         report_x("held estimate I", $sformatf("%b", held_i));
            if ($isunknown(held_q))         report_x("held estimate Q", $sformatf("%b", held_q));
            if ($isunknown(held_valid))     report_x("held estimate valid", $sformatf("%b", held_valid));

            // Clusters and search are off from reset, so nothing may be summed
            if (cluster_enable !== '0)  report_value("a cluster is enabled");
            if (search_enable !== 1'b0) report_value("the search is enabled");
            if (sum_mask !== '0)        report_value("a cluster is unmasked in the sum");
            if (held_i !== '0 || held_q !== '0) begin
                report_value("the held estimate is not zero");
            end
            if (!core_running && rx_out_valid !== 1'b0) begin
                report_value("rx_out_valid during the core reset");
            end
        end
    end

    // ============================================================
    // APB-side outputs
    // ============================================================

    always @(negedge pclk) begin
        if (apb_checking) begin
            apb_checks++;
            if ($isunknown(pready))  report_x("pready", $sformatf("%b", pready));
            if ($isunknown(pslverr)) report_x("pslverr", $sformatf("%b", pslverr));
            if ($isunknown(irq))     report_x("irq", $sformatf("%b", irq));
            if ($isunknown(prdata))  report_x("prdata", $sformatf("%b", prdata));
            if (irq !== 1'b0)        report_value("irq with every interrupt disabled");
        end
    end

    // ============================================================
    // Receive stream
    // ============================================================

    // With every cluster off the held sum is zero, so each residual is
    // the receive sample itself, driven two cycles after it is sampled.
    logic [31:0] rx_expected [$];

    always @(posedge clk) begin
        if (core_running && rx_in_valid) begin
            rx_expected.push_back({rx_in_i, rx_in_q});
        end
    end

    always @(negedge clk) begin
        if (core_checking && rx_out_valid === 1'b1) begin
            if (rx_expected.size() == 0) begin
                report_value("rx_out_valid without a receive sample");
            end else begin
                logic [31:0] expected;
                expected = rx_expected.pop_front();
                rx_answered++;
                if ({rx_out_i, rx_out_q} !== expected) begin
                    report_value($sformatf("rx_out %h %h, expected %h %h",
                                           rx_out_i, rx_out_q, expected[31:16], expected[15:0]));
                end
            end
        end
    end

    // Transmit every ten cycles and receive at a fixed phase, both from
    // the end of the reset on; the clear ignores the transmit samples.
    task automatic run_streams(int cycles);
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge clk);
            tx_valid    = (cycle % 10 == 0);
            tx_i        = $urandom;
            tx_q        = $urandom;
            rx_in_valid = (cycle % 10 == RX_PHASE);
            rx_in_i     = $urandom;
            rx_in_q     = $urandom;
        end
        @(negedge clk);
        tx_valid    = 1'b0;
        rx_in_valid = 1'b0;
    endtask

    // ============================================================
    // APB master
    // ============================================================

    task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
        int waited;
        @(posedge pclk);
        #1;
        psel    = 1'b1;
        penable = 1'b0;
        pwrite  = write;
        paddr   = address;
        pwdata  = data;
        pstrb   = 4'hF;
        @(posedge pclk);
        #1;
        penable = 1'b1;
        waited  = 0;
        forever begin
            @(posedge pclk);
            if (pready === 1'b1) break;
            waited++;
            if (waited > APB_WAIT_MAX) begin
                report_value($sformatf("no pready for the access to %h", address));
                break;
            end
        end
        read_data = prdata;
        error     = pslverr;
        #1;
        psel    = 1'b0;
        penable = 1'b0;
        pwrite  = 1'b0;
    endtask

    task automatic apb_expect(input logic write, input logic [11:0] address, input logic [31:0] data,
                              input logic [31:0] expected, input logic expected_error);
        logic [31:0] read_data;
        logic        error;
        apb_access(write, address, data, read_data, error);
        if (error !== expected_error) begin
            report_value($sformatf("pslverr %b for the access to %h", error, address));
        end
        if (!write && !expected_error && read_data !== expected) begin
            report_value($sformatf("read %h from %h, expected %h", read_data, address, expected));
        end
    endtask

    // ============================================================
    // Sequence
    // ============================================================

    initial begin
        repeat (CORE_RESET) @(negedge clk);
        rst_n         = 1'b1;
        tx_valid      = 1'b0;
        rx_in_valid   = 1'b0;
        core_checking = 1'b1;

        // Two synchronizer stages and the 64-cycle stretch, with margin
        repeat (2 + 64 + 4) @(negedge clk);
        if (core_reset !== 1'b0) begin
            report_value("core reset still asserted after its stretch");
        end
        core_running = 1'b1;
    end

    initial begin
        logic [31:0] status;
        logic        error;

        // Resets from time 0, each held longer than its synchronizer. The
        // APB side leaves reset first and must refuse an access at once
        // while the core is held in reset.
        repeat (APB_RESET) @(posedge pclk);
        #1 presetn = 1'b1;
        apb_checking = 1'b1;
        repeat (3) @(posedge pclk);
        apb_expect(1'b0, ADDR_ID, 32'd0, 32'd0, 1'b1);

        // The APB side sees the end of the core reset through two stages
        wait (core_running);
        repeat (3) @(posedge pclk);

        fork
            run_streams(RUN_CYCLES);
            begin
                apb_expect(1'b0, ADDR_ID, 32'd0, ID_VALUE, 1'b0);
                apb_expect(1'b0, ADDR_CTRL, 32'd0, 32'd0, 1'b0);

                // Off again through the shadow and an apply, which must
                // leave every control as it was
                apb_expect(1'b1, ADDR_CTRL, 32'd0, 32'd0, 1'b0);
                apb_expect(1'b1, ADDR_APPLY_CMD, 32'd1, 32'd0, 1'b0);
            end
        join

        apb_expect(1'b0, ADDR_CTRL, 32'd0, 32'd0, 1'b0);
        apb_access(1'b0, ADDR_STATUS, 32'd0, status, error);
        if (error !== 1'b0 || status[1] !== 1'b1 || status[16] !== 1'b1) begin
            report_value($sformatf("status %h: the sequencer should run and the apply be done", status));
        end
        repeat (8) @(negedge clk);

        // Every probe must have been bound and every stream answered
        if (gate_probes != GATES) begin
            report_value($sformatf("%0d clock gates probed, expected %0d", gate_probes, GATES));
        end
        if (bank_probes != BANKS) begin
            report_value($sformatf("%0d banks probed, expected %0d", bank_probes, BANKS));
        end
        if (rx_answered < RUN_CYCLES / 10 - 1 || rx_expected.size() != 0) begin
            report_value($sformatf("%0d receive samples answered, %0d left", rx_answered, rx_expected.size()));
        end

        $display("reset_x: %0d clock gates, %0d banks, %0d core and %0d APB cycles checked, %0d receive samples",
                 gate_probes, bank_probes, core_checks, apb_checks, rx_answered);
        if (failures == 0) begin
            $display("reset_x: PASS");
        end else begin
            $error("reset_x: FAIL, %0d findings", failures);
        end
        $finish;
    end

    // A run that hangs must not pass
    initial begin
        #5000;
        $fatal(1, "reset_x: FAIL, no end by %0t ps", $time);
    end

endmodule

// ============================================================
// Probes in every clock gate and bank
// ============================================================

bind pimc_clock_gate reset_x_gate_probe u_reset_x_probe (
    .enable      (enable),
    .test_enable (test_enable)
);

bind pimc_sram reset_x_bank_probe u_reset_x_probe (
    .ce      (ce),
    .we      (we),
    .scan_en (scan_en),
    .addr    (addr)
);
