// Idle with both fast clocks running

    localparam realtime IDLE_WINDOW_NS = 20000.0;

    task automatic run_idle();
        realtime from_ns;
        watchdog_ns = IDLE_WINDOW_NS + 5000.0;
        power_on_reset();
        agents_default();

        // Touch a few registers
        apb_expect(REG_ID, ID_VALUE, "idle");
        apb_expect(REG_STATUS, 32'h0000_0001, "idle after reset");
        apb_write(REG_SECTOR_LEN, 1024);
        apb_expect(REG_SECTOR_LEN, 1024, "idle");
        apb_write(REG_PASS_LIMIT, 4);

        // Hold the block idle for the power window
        from_ns = $realtime;
        note($sformatf("idle window of %0.0f ns", IDLE_WINDOW_NS));
        #(IDLE_WINDOW_NS);
        apb_expect(REG_STATUS, 32'h0000_0001, "idle at the end of the window");
        expect_counters(0, 0, 0, 0, 0, 0, 0, 0, "idle");
        if (job_count != 0 || retire_order.size() != 0)
            fail("port traffic during the idle window");
        print_figure("idle_from_ns", $sformatf("%0.1f", from_ns));
        print_figure("idle_to_ns", $sformatf("%0.1f", from_ns + IDLE_WINDOW_NS));
    endtask
