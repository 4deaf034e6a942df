// Test mode between two stretches of function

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

    // Change test_mode with every clock stopped low
    // scan_en stays low, so that on a netlist with stitched chains no flop
    // ever takes its scan input in this run.
    task automatic switch_test_mode(input bit on);
        functional_clocks_on = 0;
        scan_clock_on = 0;
        #20.0;
        test_mode = on;
        scan_en = 1'b0;
        #20.0;
        if (on)
            scan_clock_on = 1;
        else
            functional_clocks_on = 1;
    endtask

    // Capture with scan_clk held low
    // scan_en rises and falls while scan_clk is stopped, so that the shift
    // selection passes no edge and each controller gives its own domain the
    // two capture pulses alone. With hold_pair set, a loose sample pair waits
    // at the input throughout, and the ingress input stage takes it at each
    // pulse.
    task automatic quiet_capture(input bit hold_pair);
        scan_clock_on = 0;
        #20.0;
        if (hold_pair) begin
            smp_data = 12'h2C5;
            smp_start = 1'b0;
            smp_valid = 1'b1;
        end
        scan_en = 1'b1;
        functional_clocks_on = 1;
        functional_cycles(20);
        scan_en = 1'b0;
        functional_cycles(40);
        functional_clocks_on = 0;
        #20.0;
        if (hold_pair) begin
            smp_valid = 1'b0;
            repeat (2)
                account_pair(1'b0, RANDOM_CASE);
        end
        scan_clock_on = 1;
    endtask

    task automatic run_testmode();
        int captures;
        watchdog_ns = 100000.0;
        load_cases();
        if (!case_ok[SCAN_CASE]) begin
            fail($sformatf("case%0d vectors unusable, test mode cannot be checked", SCAN_CASE));
            return;
        end

        // Store samples and retire the sectors cut short in function
        power_on_reset();
        agents_default();
        agents_stalling(20);
        apb_write(REG_PASS_LIMIT, 7);
        apb_expect(REG_PASS_LIMIT, 7, "before test mode");
        configure_case(SCAN_CASE);
        expect_case_values(SCAN_CASE, "before test mode");
        scan_traffic(40, "before test mode");
        expect_counters(2, 2, 0, 0, 0, 2, expected_drop, 0, "before test mode");

        // Enter test mode: only the pclk domain runs, on scan_clk
        switch_test_mode(1);
        note("test_mode high, scan_en low, scan_clk at 10 ns, clk_det, clk_smp and pclk stopped");
        apb_expect(REG_ID, ID_VALUE, "test mode");
        apb_read_error(12'h07C, "unmapped, in test mode");
        apb_write_error(REG_ID, 32'h0000_0001, "read-only, in test mode");

        // Reset the pclk domain through the test-mode bypass
        @(negedge apb_clock);
        rst_apb_n = 1'b0;
        note("rst_apb_n asserted in test mode");
        apb_read_error(REG_ID, "during rst_apb_n in test mode");
        @(negedge apb_clock);
        rst_apb_n = 1'b1;
        apb_expect(REG_ID, ID_VALUE, "after rst_apb_n in test mode");

        // Read a clk_det register over capture pulses
        // The register file runs only on the two clk_det pulses of each
        // capture, so the read waits for its acknowledge across captures, and
        // the next read starts before the handshake has closed.
        fork
            begin
                apb_expect(REG_SECTOR_LEN, case_len[SCAN_CASE], "read over captures");
                apb_expect(REG_PASS_LIMIT, case_passes[SCAN_CASE], "read over captures");
            end
        join_none
        wait (apb_busy);
        captures = 0;
        while (apb_busy && captures < 16) begin
            repeat (4)
                @(posedge apb_clock);
            quiet_capture(1'b0);
            captures++;
        end
        repeat (4)
            @(posedge apb_clock);
        if (apb_busy)
            fail($sformatf("register reads still waiting after %0d captures", captures));
        note($sformatf("two register reads answered over %0d captures with scan_clk held low", captures));
        apb_expect(REG_ID, ID_VALUE, "after the captures");

        // Count the clk_smp capture pulses by the pairs they take
        quiet_capture(1'b1);
        note("capture with a loose pair held at the sample input, two pairs to be dropped");

        // Return to function: the block keeps its registers and still answers
        switch_test_mode(0);
        note("test_mode low, functional clocks running");
        apb_expect(REG_STATUS, 32'h0000_0001, "after test mode");
        expect_case_values(SCAN_CASE, "after test mode");
        // The two captured pairs wait in a partly filled word until the next pair arrives.
        expect_counters(2, 2, 0, 0, 0, 2, expected_drop - 2, 0, "after test mode");
        scan_traffic(25, "after test mode");
        expect_counters(4, 4, 0, 0, 0, 4, expected_drop, 0, "after test mode");
    endtask

    // Shift with loose pairs on the sample bus
    // With no chain stitched, every flop takes its functional input at each
    // scan_clk edge while shifting, so the input stage takes one pair per edge
    // and the clk_det domain drops and counts the packed words on scan_clk too.
    // A stitched netlist shifts its chains instead, which is why this run is
    // listed for the RTL alone.
    localparam int SHIFT_PAIRS = 30;
    localparam int SHIFT_FLUSH_EDGES = 40;

    task automatic run_shift();
        int sector;
        watchdog_ns = 100000.0;
        load_cases();
        if (!case_ok[0]) begin
            fail("case0 vectors unusable, function after shift cannot be checked");
            return;
        end
        power_on_reset();
        agents_default();
        apb_expect(REG_PAIRS_DROPPED, 0, "before test mode");

        // Enter shift with scan_clk low
        switch_test_mode(1);
        scan_clock_on = 0;
        #20.0;
        scan_en = 1'b1;
        #20.0;
        note("test_mode and scan_en high, functional clocks stopped");

        // Send the pairs on scan_clk and let the words drain
        queue_random_pairs(SHIFT_PAIRS, 1'b0, 0);
        scan_clock_on = 1;
        wait_pairs_sent();
        repeat (SHIFT_FLUSH_EDGES)
            @(posedge smp_clock);
        note($sformatf("%0d pairs sent while shifting", SHIFT_PAIRS));

        // Read the count over APB, still shifting
        apb_expect(REG_PAIRS_DROPPED, SHIFT_PAIRS, "while shifting");
        apb_expect(REG_ID, ID_VALUE, "while shifting");

        // Leave shift with scan_clk low, then return to function
        scan_clock_on = 0;
        #20.0;
        scan_en = 1'b0;
        #20.0;
        switch_test_mode(0);
        note("test_mode low, functional clocks running");
        apb_expect(REG_PAIRS_DROPPED, expected_drop, "after shift");
        expect_reset_values("after shift");

        // Detect one sector exactly after shift
        configure_case(0);
        send_case_sector(0, 0, sector);
        expect_normal_retire(sector, case_passes[0], 0);
        wait_quiet(20000, "shift");
        expect_counters(1, 1, case_passes[0], 0, 0, 0, SHIFT_PAIRS, 0, "after shift");
    endtask
