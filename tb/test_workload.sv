// Sustained workload at 1.5 Gsamples/s

    localparam int WORKLOAD_SECTORS = 9;
    localparam int FULL_CASE        = 4;

    task automatic run_workload();
        int          first;
        int          steady_from;
        int          retired;
        int          passes;
        real         start_cycles;
        real         pool;
        real         completed;
        realtime     steady_ns;
        logic [31:0] busy_max;
        logic [31:0] pass_cycles_max;
        logic [31:0] counter_passes;
        logic [31:0] counter_retired;
        watchdog_ns = WORKLOAD_SECTORS * 24600.0 + 20000.0;
        load_case(FULL_CASE);
        if (!case_ok[FULL_CASE] || case_len[FULL_CASE] != 1024 || case_seg[FULL_CASE] != 512) begin
            fail($sformatf("case%0d vectors unusable, the workload needs a full sector at the reset settings",
                           FULL_CASE));
            return;
        end
        power_on_reset();
        agents_default();
        dec_turnaround = 300;
        note($sformatf("%0d sectors of 1024 windows, one pair every clk_smp cycle, decoder turnaround %0d cycles",
                       WORKLOAD_SECTORS, dec_turnaround));

        // Queue every sector back to back from the full-size vectors, so that every slot and bank is checked
        first = sector_count;
        for (int s = 0; s < WORKLOAD_SECTORS; s++)
            queue_case_sector(FULL_CASE, 0);

        // Mark the steady part from the fifth start, after the first sector has been forced out
        steady_from = first + 4;
        while (sector_count <= steady_from)
            @(posedge smp_clock);
        steady_ns = sec_start_ns[steady_from];
        note("steady part begins");

        // Report each arrival as it starts
        for (int s = 5; s < WORKLOAD_SECTORS; s++) begin
            while (sector_count <= first + s)
                @(posedge smp_clock);
            note($sformatf("sector %0d arriving, %0d retired so far", s, retire_order.size()));
        end
        wait_pairs_sent();

        // Every sector that an arrival forced out must have retired, evicted, with decisions
        for (int g = first; g < first + WORKLOAD_SECTORS - NUM_SLOTS; g++) begin
            if (!sec_header_seen[g])
                fail($sformatf("sector %0d was not retired after %0d later arrivals", sequence_of(g), NUM_SLOTS));
            else if (!sec_header[g][21] || !sec_header[g][22])
                fail($sformatf("sector %0d retired as %s, evicted with decisions expected", sequence_of(g),
                               header_text(sec_header[g])));
        end

        // Read the pool figures
        apb_read(REG_BUSY_MAX, busy_max);
        apb_read(REG_PASS_CYCLES_MAX, pass_cycles_max);
        apb_read(REG_PASSES_COMPLETED, counter_passes);
        apb_read(REG_SECTORS_RETIRED, counter_retired);
        apb_expect(REG_SECTORS_EVICTED, WORKLOAD_SECTORS - NUM_SLOTS, "workload");
        if (busy_max == 0 || busy_max > NUM_DET)
            fail($sformatf("BUSY_MAX %0d, 1 to %0d expected", busy_max, NUM_DET));
        if (pass_cycles_max == 0)
            fail("PASS_CYCLES_MAX is 0 after the workload");
        start_cycles = (sec_start_ns[first + WORKLOAD_SECTORS - 1] - sec_start_ns[first])
                       / (WORKLOAD_SECTORS - 1) / period_det_ns;
        pool = pass_cycles_max == 0 ? 0.0 : real'(busy_max) * start_cycles / real'(pass_cycles_max);

        // Count decided passes per sector retired in the steady part, from the retire headers
        retired = 0;
        passes = 0;
        foreach (retire_order[i]) begin
            int g;
            g = retire_order[i];
            if (sec_header_cycle[g] * period_det_ns >= steady_ns) begin
                retired++;
                passes += int'(sec_header[g][19:16]);
            end
        end
        completed = retired == 0 ? 0.0 : real'(passes) / real'(retired);
        note($sformatf("BUSY_MAX %0d, PASS_CYCLES_MAX %0d, %0.1f clk_det cycles between starts", busy_max,
                       pass_cycles_max, start_cycles));
        note($sformatf("steady part: %0d sectors retired with %0d decided passes; counters over the run: %0d passes, %0d retired",
                       retired, passes, counter_passes, counter_retired));
        if (retired == 0)
            fail("no sector retired in the steady part");
        print_figure("pool_passes_per_sector", $sformatf("%0.3f", pool));
        print_figure("completed_passes_per_sector", $sformatf("%0.3f", completed));
        print_figure("steady_from_ns", $sformatf("%0.1f", steady_ns));
        print_figure("steady_to_ns", $sformatf("%0.1f", $realtime));
    endtask
