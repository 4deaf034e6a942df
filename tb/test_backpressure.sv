// Retire and decoder backpressure

    localparam int PRESSURE_SECTORS = 14;

    task automatic run_backpressure();
        int          g [PRESSURE_SECTORS];
        int          evictions;
        int          dead = -1;
        logic [31:0] status;
        watchdog_ns = 100000.0;
        load_cases();
        if (!case_ok[FILL_CASE]) begin
            fail($sformatf("case%0d vectors unusable, backpressure cannot be checked", FILL_CASE));
            return;
        end
        power_on_reset();
        agents_default();
        dec_distinct_hd = 1;
        configure_case(FILL_CASE);

        // Hold the retire port and dec_rd while sectors keep arriving
        ret_hold = 1;
        dec_rd_hold = 1;
        evictions = PRESSURE_SECTORS - NUM_SLOTS;
        note($sformatf("%0d sectors with ret_ready and dec_rd_ready low: %0d evictions, %0d queued, %0d dropped",
                       PRESSURE_SECTORS, evictions, QUEUE_DEPTH, evictions - QUEUE_DEPTH));
        for (int s = 0; s < PRESSURE_SECTORS; s++) begin
            send_case_sector(FILL_CASE, 0, g[s]);
            if (s < QUEUE_DEPTH)
                expect_evicted(g[s], 0, 0);
            else if (s < evictions)
                exp_dropped[g[s]] = 1;
            else
                expect_normal_retire(g[s], case_passes[FILL_CASE], 0);

            // The first sector's stream, offered when it was evicted, must go on with zero words
            if (s == NUM_SLOTS) begin
                dead = job_of(g[0], 1);
                if (dead >= 0) begin
                    job_zero_from[dead] = job_size[dead] + (rd_waiting ? 1 : 0);
                    note($sformatf("the evicted sector's dec_rd stream was offered: zero words expected from word %0d",
                                   job_zero_from[dead]));
                end else begin
                    note("no dec_rd stream offered when the first sector was evicted");
                end
            end
        end
        wait_det(2000);

        // Check the state of the full queue
        apb_read(REG_STATUS, status);
        note($sformatf("STATUS %08h with the retire queue full", status));
        if (status[11:8] != QUEUE_DEPTH || status[3:1] != 3'b111 || status[0] || status[7:4] != 0)
            fail($sformatf("STATUS %08h: %0d queue entries, slots %03b, idle %0d, detectors %04b; 8, 111, 0, 0000 expected",
                           status, status[11:8], status[3:1], status[0], status[7:4]));
        if ($countones(status[15:12]) != (dead >= 0 ? 1 : 0))
            fail($sformatf("STATUS %08h: regions in use %04b", status, status[15:12]));
        expect_counters(PRESSURE_SECTORS, 0, -1, 0, evictions, 0, 0, evictions - QUEUE_DEPTH, "with the queue full");
        if (retire_order.size() != 0 || (job_count > 0 && job_size[0] != 0))
            fail("words moved on a held port");

        // Release dec_rd first, then the retire port
        dec_rd_hold = 0;
        if (dead >= 0)
            wait_job(g[0], 1, 1, 5000, "backpressure");
        ret_hold = 0;
        wait_quiet(20000, "backpressure");

        // Check what came out and in which order
        for (int s = 0; s < QUEUE_DEPTH; s++)
            if (s >= retire_order.size() || retire_order[s] != g[s])
                fail($sformatf("retire %0d is sector %0d, sector %0d expected", s,
                               s < retire_order.size() ? sequence_of(retire_order[s]) : -1, sequence_of(g[s])));
        if (retire_order.size() != QUEUE_DEPTH + NUM_SLOTS)
            fail($sformatf("%0d sectors retired, %0d expected", retire_order.size(), QUEUE_DEPTH + NUM_SLOTS));
        expect_counters(PRESSURE_SECTORS, QUEUE_DEPTH + NUM_SLOTS, -1, 0, evictions, 0, 0, evictions - QUEUE_DEPTH,
                        "after the release");
    endtask
