// Function on scan_clk in test mode

    localparam int SCAN_CASE = 2;

    // Drop loose pairs and cut two sectors short, by a start and by rst_smp_n
    task automatic scan_traffic(input int loose_pairs, input string what);
        queue_random_pairs(loose_pairs, 1'b0, 0);
        queue_case_pairs(SCAN_CASE, 0, 100, 1'b1, 0);
        queue_case_pairs(SCAN_CASE, 0, 50, 1'b1, 0);
        wait_pairs_sent();
        @(posedge smp_clock);
        #2.0;
        rst_smp_n = 1'b0;
        truncate_current();
        note($sformatf("%s: %0d pairs outside a sector, two sectors cut short", what, loose_pairs));
        repeat (6)
            @(posedge smp_clock);
        @(negedge smp_clock);
        rst_smp_n = 1'b1;
        wait_quiet(5000, what);
    endtask

    // Run the functional clocks for a while with scan_clk held low
    task automatic functional_cycles(input int cycles);
        #(cycles * period_det_ns);
    endtask

    task automatic run_testmode();
        watchdog_ns = 100000.0;
        load_cases();
        if (!case_ok[SCAN_CASE]) begin
            fail($sformatf("case%0d vectors unusable, test mode cannot be checked", SCAN_CASE));
            return;
        end

        // Shift from power-up with the functional clocks stopped
        test_mode = 1'b1;
        scan_en = 1'b1;
        functional_clocks_on = 0;
        scan_clock_on = 1;
        note("test_mode and scan_en high, scan_clk at 10 ns, clk_det, clk_smp and pclk stopped");
        power_on_reset();
        agents_default();
        agents_stalling(20);

        // Read the identifier and a register, write one and read it back
        apb_expect(REG_ID, ID_VALUE, "test mode");
        apb_expect(REG_SECTOR_LEN, 1024, "test mode after reset");
        apb_write(REG_PASS_LIMIT, 7);
        apb_expect(REG_PASS_LIMIT, 7, "test mode");
        configure_case(SCAN_CASE);
        expect_case_values(SCAN_CASE, "test mode");

        // Store samples and retire the sectors cut short
        scan_traffic(40, "test mode");
        expect_counters(2, 2, 0, 0, 0, 2, expected_drop, 0, "test mode");

        // Hold scan_clk low and start the functional clocks
        scan_clock_on = 0;
        #20.0;
        functional_clocks_on = 1;
        functional_cycles(20);

        // Capture: each controller pulses its own domain, the bench sees no edge
        scan_en = 1'b0;
        note("scan_en low for a capture");
        functional_cycles(40);
        scan_en = 1'b1;
        functional_cycles(20);

        // Stop the functional clocks and shift again
        functional_clocks_on = 0;
        #20.0;
        scan_clock_on = 1;
        note("scan_en high, scan_clk running again");

        // The block keeps its registers and still answers
        apb_expect(REG_ID, ID_VALUE, "after the capture");
        apb_expect(REG_STATUS, 32'h0000_0001, "after the capture");
        expect_case_values(SCAN_CASE, "after the capture");
        expect_counters(2, 2, 0, 0, 0, 2, expected_drop, 0, "after the capture");
        scan_traffic(25, "after the capture");
        expect_counters(4, 4, 0, 0, 0, 4, expected_drop, 0, "after the capture");
    endtask
