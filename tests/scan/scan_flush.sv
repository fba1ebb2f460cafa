// ============================================================
// scan_flush.sv  Shift test of every scan chain of a netlist
// ============================================================
`timescale 1ns/1ps

module scan_flush;

    // Chain lengths and inversions traced from the netlist under test, and
    // probes on the enable pins of its banks
    `include "scan_chains.svh"

    // ============================================================
    // Shift sequence
    // ============================================================
    // A flush begins with the 0011 pattern and goes on with random bits,
    // so that the delay and polarity through a chain show at one alignment
    // only. A chain longer than the longest expected one, up to MARGIN
    // flops more, is still measured.
    localparam int     MARGIN        = 64;
    localparam int     WINDOW        = 256;
    localparam int     PREFIX        = 32;
    localparam int     FIRST_STROBE  = CHAIN_LONGEST + MARGIN;
    localparam int     CYCLES        = FIRST_STROBE + WINDOW;
    localparam int     FLUSHES       = 2;
    localparam realtime PERIOD       = 10.0;
    localparam realtime CLOCK_RISE   = 5.0;
    localparam realtime CLOCK_HIGH   = 4.0;
    localparam realtime STROBE       = 4.0;
    localparam bit [3:0] FLUSH_BITS  = 4'b1100;

    // ============================================================
    // Design under test
    // ============================================================
    logic        clk         = 1'b0;
    logic        pclk        = 1'b0;
    logic        scan_en     = 1'b1;
    logic [7:0]  scan_in     = 8'd0;
    wire  [7:0]  scan_out;
    wire         rx_out_valid;
    wire  [15:0] rx_out_i;
    wire  [15:0] rx_out_q;
    wire  [31:0] prdata;
    wire         pready;
    wire         pslverr;
    wire         irq;

    salema_pimc dut (
        .clk          (clk),
        .rst_n        (1'b0),
        .pclk         (pclk),
        .presetn      (1'b0),
        .tx_valid     (1'b0),
        .tx_i         (16'd0),
        .tx_q         (16'd0),
        .rx_in_valid  (1'b0),
        .rx_in_i      (16'd0),
        .rx_in_q      (16'd0),
        .rx_out_valid (rx_out_valid),
        .rx_out_i     (rx_out_i),
        .rx_out_q     (rx_out_q),
        .paddr        (12'd0),
        .psel         (1'b0),
        .penable      (1'b0),
        .pwrite       (1'b0),
        .pwdata       (32'd0),
        .pstrb        (4'd0),
        .pprot        (3'd0),
        .prdata       (prdata),
        .pready       (pready),
        .pslverr      (pslverr),
        .irq          (irq),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    // ============================================================
    // Flush
    // ============================================================
    bit   sent [CHAIN_COUNT][CYCLES];
    logic seen [CHAIN_COUNT][CYCLES];

    // ============================================================
    // Bank enables
    // ============================================================
    // ce_in and we_in of the macro are active high, and a write needs both.
    // A cycle counts as high or unknown for a pin when the pin is so at any
    // moment of that cycle, glitches included. we_in is not held off in
    // shift and follows the scanned write register, so only ce_in and the
    // write strobe decide the result.
    localparam int BANKS = 8;

    bit watching = 1'b0;
    bit ce_high_flag    [BANK_COUNT];
    bit ce_unknown_flag [BANK_COUNT];
    bit we_high_flag    [BANK_COUNT];
    bit we_unknown_flag [BANK_COUNT];
    bit write_flag      [BANK_COUNT];
    int ce_high    [BANK_COUNT];
    int ce_unknown [BANK_COUNT];
    int we_high    [BANK_COUNT];
    int we_unknown [BANK_COUNT];
    int writes     [BANK_COUNT];
    int watched = 0;

    function automatic void sample_banks();
        for (int bank = 0; bank < BANK_COUNT; bank++) begin
            ce_high_flag[bank]    |= bank_ce[bank] === 1'b1;
            ce_unknown_flag[bank] |= $isunknown(bank_ce[bank]);
            we_high_flag[bank]    |= bank_we[bank] === 1'b1;
            we_unknown_flag[bank] |= $isunknown(bank_we[bank]);
            write_flag[bank]      |= bank_ce[bank] !== 1'b0 && bank_we[bank] !== 1'b0;
        end
    endfunction

    function automatic void close_bank_cycle();
        for (int bank = 0; bank < BANK_COUNT; bank++) begin
            ce_high[bank]    += ce_high_flag[bank];
            ce_unknown[bank] += ce_unknown_flag[bank];
            we_high[bank]    += we_high_flag[bank];
            we_unknown[bank] += we_unknown_flag[bank];
            writes[bank]     += write_flag[bank];
            ce_high_flag[bank]    = 1'b0;
            ce_unknown_flag[bank] = 1'b0;
            we_high_flag[bank]    = 1'b0;
            we_unknown_flag[bank] = 1'b0;
            write_flag[bank]      = 1'b0;
        end
        watched++;
    endfunction

    always @(bank_ce, bank_we) begin
        if (watching) begin
            sample_banks();
        end
    end

    // The tester drives clk and pclk as one clock. pclk is moved by lead_ps
    // ahead of clk (or behind it, when negative), so that a lockup latch
    // has to hold its bit against either clock arriving first.
    task automatic flush(input int lead_ps);
        realtime start;
        realtime pclk_rise;
        pclk_rise = CLOCK_RISE - lead_ps / 1000.0;
        watching = 1'b1;
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            start = $realtime;
            sample_banks();
            for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
                sent[chain][cycle] = cycle < PREFIX ? FLUSH_BITS[cycle % 4] : 1'($urandom);
                scan_in[chain] = sent[chain][cycle];
            end
            fork
                begin
                    #(STROBE);
                    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
                        seen[chain][cycle] = scan_out[chain];
                    end
                end
                begin
                    #(CLOCK_RISE);
                    clk = 1'b1;
                    #(CLOCK_HIGH);
                    clk = 1'b0;
                end
                begin
                    #(pclk_rise);
                    pclk = 1'b1;
                    #(CLOCK_HIGH);
                    pclk = 1'b0;
                end
            join
            #(start + PERIOD - $realtime);
            close_bank_cycle();
        end
    endtask

    // ============================================================
    // Measurement
    // ============================================================
    // Delay and polarity are found on the last WINDOW strobes and then
    // held against every strobe from the chain's first filled cycle on.
    task automatic measure(input int chain, output bit found, output int delay, output bit inverts);
        found = 1'b0;
        delay = -1;
        inverts = 1'b0;
        for (int candidate = 0; candidate <= FIRST_STROBE && !found; candidate++) begin
            for (int polarity = 0; polarity < 2 && !found; polarity++) begin
                bit match = 1'b1;
                for (int cycle = FIRST_STROBE; cycle < CYCLES && match; cycle++) begin
                    if (seen[chain][cycle] !== (sent[chain][cycle - candidate] ^ polarity[0])) begin
                        match = 1'b0;
                    end
                end
                if (match) begin
                    found = 1'b1;
                    delay = candidate;
                    inverts = polarity[0];
                end
            end
        end
    endtask

    int failures = 0;
    int results  = 0;

    task automatic check(input int lead_ps);
        bit    found;
        int    delay;
        bit    inverts;
        int    unknown;
        int    mismatches;
        bit    pass;
        string length_text;
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            measure(chain, found, delay, inverts);

            unknown = 0;
            for (int cycle = CHAIN_LENGTH[chain]; cycle < CYCLES; cycle++) begin
                unknown += $isunknown(seen[chain][cycle]);
            end
            mismatches = 0;
            if (found) begin
                for (int cycle = delay; cycle < CYCLES; cycle++) begin
                    mismatches += seen[chain][cycle] !== (sent[chain][cycle - delay] ^ inverts);
                end
            end

            pass = found && delay == CHAIN_LENGTH[chain] && inverts == CHAIN_INVERTS[chain]
                   && unknown == 0 && mismatches == 0;
            length_text = found ? $sformatf("%0d", delay) : "none";
            $display("SCAN chain %0d  pclk_lead %5d ps  length %5s expected %5d  inversion %1s expected %1d  unknown %4d  mismatches %4d  %s",
                     chain, lead_ps, length_text, CHAIN_LENGTH[chain], found ? $sformatf("%0d", inverts) : "-",
                     CHAIN_INVERTS[chain], unknown, mismatches, pass ? "pass" : "FAIL");
            results++;
            if (!pass) begin
                failures++;
            end
        end
    endtask

    int bank_failures = 0;
    int bank_results  = 0;

    task automatic check_banks();
        bit pass;
        for (int bank = 0; bank < BANK_COUNT; bank++) begin
            pass = watched == FLUSHES * CYCLES && ce_high[bank] == 0 && ce_unknown[bank] == 0
                   && writes[bank] == 0;
            $display("SCAN bank %0d  %-32s  cycles %5d  ce_in high %5d unknown %5d  we_in high %5d unknown %5d  writes %5d  %s",
                     bank, BANK_NAME[bank], watched, ce_high[bank], ce_unknown[bank],
                     we_high[bank], we_unknown[bank], writes[bank], pass ? "pass" : "FAIL");
            bank_results++;
            if (!pass) begin
                bank_failures++;
            end
        end
    endtask

    // ============================================================
    // Sequence
    // ============================================================
    int lead_ps = 300;

    initial begin
        void'($value$plusargs("lead_ps=%d", lead_ps));
        if (lead_ps <= 0 || lead_ps >= 1000) begin
            $fatal(1, "lead_ps must lie between 0 and 1000 ps, got %0d", lead_ps);
        end

        flush(lead_ps);
        check(lead_ps);
        flush(-lead_ps);
        check(-lead_ps);
        check_banks();

        if (results != FLUSHES * CHAIN_COUNT || failures != 0
            || BANK_COUNT != BANKS || bank_results != BANKS || bank_failures != 0) begin
            $error("SCAN RESULT FAIL: %0d of %0d chain checks and %0d of %0d bank checks failed, %0d of %0d banks found",
                   failures, results, bank_failures, bank_results, BANK_COUNT, BANKS);
        end else begin
            $display("SCAN RESULT PASS: %0d chain checks, %0d bank checks", results, bank_results);
        end
        $finish;
    end

    // A flush that stalls must not end as a pass.
    initial begin
        #(2 * FLUSHES * CYCLES * PERIOD);
        $fatal(1, "SCAN RESULT FAIL: the flush did not finish");
    end

endmodule
