// Sample ingress events

    // Send the first pairs of a case as a sector that the next start cuts short
    task automatic send_short_sector(input int c, input int pairs, output int g);
        int count_before;
        count_before = sector_count;
        queue_case_pairs(c, 0, pairs, 1'b1, 0);
        while (sector_count == count_before)
            @(posedge smp_clock);
        g = count_before;
    endtask

    task automatic run_ingress();
        int a1, a2, a3, b, c, d, e, f;
        int sectors;
        int passes_total;
        watchdog_ns = 200000.0;
        load_cases();
        for (int k = 0; k < 4; k++)
            if (!case_ok[k]) begin
                fail($sformatf("case%0d vectors unusable, ingress cannot be checked", k));
                return;
            end
        power_on_reset();
        agents_default();
        agents_stalling(10);
        smp_noise = 1;
        passes_total = 0;

        // Cut a sector short in mid word, then send a whole one
        note("early start after 100 pairs, in mid word");
        configure_case(0);
        send_short_sector(0, 100, a1);
        send_case_sector(0, 0, b);
        expect_normal_retire(b, case_passes[0], 0);
        passes_total += case_passes[0];
        wait_header(a1, 2000, "early start");

        // Cut one after a single pair
        note("early start after a single pair");
        wait_resident_below(NUM_SLOTS, 50000);
        send_short_sector(0, 1, a2);
        send_case_sector(0, 20, c);
        expect_normal_retire(c, case_passes[0], 0);
        passes_total += case_passes[0];
        wait_header(a2, 2000, "single pair");

        // Cut one on a word boundary, then follow the next sector with stray pairs
        note("early start after 99 pairs, on a word boundary, then 50 pairs without a start");
        wait_resident_below(NUM_SLOTS, 50000);
        send_short_sector(0, 99, a3);
        send_case_sector(0, 0, d);
        expect_normal_retire(d, case_passes[0], 0);
        passes_total += case_passes[0];
        queue_random_pairs(50, 1'b0, 10);
        wait_pairs_sent();
        wait_header(a3, 2000, "word boundary");

        // Change every setting while a sector arrives; it must keep its own
        note("register writes during a sector");
        wait_resident_below(NUM_SLOTS, 50000);
        configure_case(1);
        begin
            int count_before;
            count_before = sector_count;
            queue_case_sector(1, 20);
            while (sector_count == count_before)
                @(posedge smp_clock);
            e = count_before;
        end
        apb_write(REG_SECTOR_LEN, case_len[3]);
        if (pair_queue.size() == 0)
            fail("bench set-up: the sector ended before the register writes");
        configure_case(3);
        wait_pairs_sent();
        expect_normal_retire(e, case_passes[1], 0);
        passes_total += case_passes[1];

        // The next sector takes the new settings; change them again while it is detected
        wait_resident_below(NUM_SLOTS, 50000);
        send_case_sector(3, 0, f);
        expect_normal_retire(f, case_passes[3], 0);
        passes_total += case_passes[3];
        configure_case(2);
        apb_write(REG_PASS_LIMIT, 1);

        // Check the counters
        wait_quiet(20000, "ingress");
        sectors = sector_count - sequence_base;
        note($sformatf("%0d sectors, %0d truncated, %0d pairs dropped", sectors, truncated_count, expected_drop));
        if (truncated_count != 3)
            fail($sformatf("bench set-up: %0d truncated sectors sent, 3 intended", truncated_count));
        expect_counters(sectors, sectors, passes_total, 0, 0, truncated_count, expected_drop, 0, "after ingress");

        // Close sectors short near their end, then start sectors in quick succession
        watchdog_ns = $realtime + 2000000.0;
        run_close_near_end();
        run_quick_starts();
    endtask

    // Short-sector groups run on case2 (L 8) with one pass each
    localparam int SHORT_CASE = 2;
    localparam int GROUP_TIMEOUT = 10000;

    // Burst generator, with a fixed seed unless +seed= gives one
    int unsigned burst_state = 32'd1;

    function automatic int burst_range(input int low, input int high);
        burst_state ^= burst_state << 13;
        burst_state ^= burst_state >> 17;
        burst_state ^= burst_state << 5;
        return low + int'(burst_state % 32'(high - low + 1));
    endfunction

    // Reset the block and the bench's sample accounting so that each group's counters start at 0
    task automatic restart_for_group();
        wait_pairs_sent();
        power_on_reset();
        shadow_reset();
        current_sector = -1;
        expected_drop = 0;
        truncated_count = 0;
        configure_case(SHORT_CASE);
        apb_write(REG_PASS_LIMIT, 1);
    endtask

    function automatic logic [31:0] truncated_header(input int g);
        return 32'h0080_0000 | 32'(sequence_of(g));
    endfunction

    // Close a sector with the next start after a given number of pairs
    task automatic close_near_end(input int pairs, input int gap);
        int    first;
        int    whole;
        int    jobs_before;
        bit    complete;
        string what;
        complete = pairs == 18 * case_len[SHORT_CASE];
        what = $sformatf("start after %0d of %0d pairs, %0d idle cycles", pairs, 18 * case_len[SHORT_CASE], gap);
        restart_for_group();
        note(what);
        jobs_before = job_count;
        send_short_sector(SHORT_CASE, pairs, first);
        queue_gap(gap);
        send_case_sector(SHORT_CASE, 0, whole);
        if (sec_truncated[first] == complete)
            fail($sformatf("%s: bench set-up: the first sector's truncation is %0d in the bench", what,
                           sec_truncated[first]));
        if (complete)
            expect_normal_retire(first, 1, 0);
        expect_normal_retire(whole, 1, 0);
        wait_retired(whole, GROUP_TIMEOUT, what);
        wait_quiet(GROUP_TIMEOUT, what);

        // A short sector leaves as a header alone with the error bit, and has no decoder job
        if (!complete && sec_header_seen[first] && sec_header[first] != truncated_header(first))
            fail($sformatf("%s: short sector %0d retired with header %08h, %08h expected", what, sequence_of(first),
                           sec_header[first], truncated_header(first)));
        if (job_count - jobs_before != (complete ? 2 : 1))
            fail($sformatf("%s: %0d dec_rd jobs, %0d expected", what, job_count - jobs_before, complete ? 2 : 1));
        expect_counters(2, 2, complete ? 2 : 1, 0, 0, complete ? 0 : 1, 0, 0, what);
    endtask

    task automatic run_close_near_end();
        int l;
        l = case_len[SHORT_CASE];
        for (int pairs = 18 * l - 3; pairs <= 18 * l; pairs++) begin
            close_near_end(pairs, 0);
            if (pairs < 18 * l)
                close_near_end(pairs, 20);
        end
    endtask

    // Send short sectors of the given lengths, then a whole sector, every pair on consecutive clk_smp cycles
    task automatic send_burst(input int lengths [$], output int first, output int whole);
        first = sector_count;
        foreach (lengths[i])
            queue_case_pairs(SHORT_CASE, 0, lengths[i], 1'b1, 0);
        queue_case_sector(SHORT_CASE, 0);
        wait_pairs_sent();
        whole = sector_count - 1;
        if (whole != first + lengths.size())
            fail($sformatf("bench set-up: %0d sectors registered for a burst of %0d", whole + 1 - first,
                           lengths.size() + 1));
        expect_normal_retire(whole, 1, 0);
    endtask

    // Check that each short sector of a burst left as an error header or a counted retire drop
    task automatic check_burst(input int first, input int whole, input bit drops_allowed, inout int dropped,
                               input string what);
        int          missing;
        logic [31:0] retires_dropped;
        wait_retired(whole, GROUP_TIMEOUT, what);
        wait_det(500);
        missing = 0;
        for (int g = first; g < whole; g++) begin
            if (!sec_truncated[g])
                fail($sformatf("%s: bench set-up: sector %0d is not truncated", what, sequence_of(g)));
            if (!sec_header_seen[g]) begin
                missing++;
                exp_dropped[g] = 1;
            end else if (sec_header[g] != truncated_header(g)) begin
                fail($sformatf("%s: short sector %0d retired with header %08h, %08h expected", what, sequence_of(g),
                               sec_header[g], truncated_header(g)));
            end
        end
        apb_read(REG_RETIRES_DROPPED, retires_dropped);
        if (!drops_allowed && missing > 0)
            fail($sformatf("%s: %0d of %0d short sectors sent no retire header", what, missing, whole - first));
        else if (int'(retires_dropped) != dropped + missing)
            fail($sformatf("%s: %0d short sectors sent no retire header, RETIRES_DROPPED %0d, %0d expected", what,
                           missing, retires_dropped, dropped + missing));
        else if (missing > 0)
            note($sformatf("%0d short sectors dropped at the full retire queue", missing));
        dropped += missing;
        wait_quiet(GROUP_TIMEOUT, what);
    endtask

    // Check the counters after bursts, and that each whole sector had exactly one job
    task automatic check_burst_counters(input int wholes, input int jobs_before, input int dropped, input string what);
        int started;
        started = sector_count - sequence_base;
        if (job_count - jobs_before != wholes)
            fail($sformatf("%s: %0d dec_rd jobs, %0d expected", what, job_count - jobs_before, wholes));
        expect_counters(started, started - dropped, wholes, 0, 0, truncated_count, 0, dropped, what);
    endtask

    int long_burst_sizes [3] = '{1, 4, 7};
    int long_burst_counts [3] = '{150, 60, 40};

    task automatic run_quick_starts();
        int    first;
        int    whole;
        int    jobs_before;
        int    dropped;
        int    lengths [$];
        int    seed;
        int    rounds;
        string sizes;
        string what;

        // Four short sectors on consecutive pairs, then a whole one
        for (int size = 1; size <= 3; size++) begin
            what = $sformatf("four sectors of %0d pairs, then a whole one", size);
            restart_for_group();
            note(what);
            jobs_before = job_count;
            dropped = 0;
            lengths = '{size, size, size, size};
            send_burst(lengths, first, whole);
            check_burst(first, whole, 0, dropped, what);
            check_burst_counters(1, jobs_before, 0, what);
        end

        // Thirty starts 12 pairs apart, then a whole sector
        what = "30 sectors of 12 pairs, then a whole one";
        restart_for_group();
        note(what);
        jobs_before = job_count;
        dropped = 0;
        lengths.delete();
        for (int i = 0; i < 30; i++)
            lengths.push_back(12);
        send_burst(lengths, first, whole);
        check_burst(first, whole, 1, dropped, what);
        check_burst_counters(1, jobs_before, dropped, what);

        // Long bursts of the shortest sectors, then a whole one
        // These outrun the retire port, so some headers may be dropped and
        // counted, but the whole sector must keep every pair.
        foreach (long_burst_sizes[k]) begin
            what = $sformatf("%0d sectors of %0d pairs, then a whole one", long_burst_counts[k], long_burst_sizes[k]);
            restart_for_group();
            note(what);
            jobs_before = job_count;
            dropped = 0;
            lengths.delete();
            for (int i = 0; i < long_burst_counts[k]; i++)
                lengths.push_back(long_burst_sizes[k]);
            send_burst(lengths, first, whole);
            check_burst(first, whole, 1, dropped, what);
            check_burst_counters(1, jobs_before, dropped, what);
        end

        // Random bursts of short sectors, each followed by a whole one
        // Each burst draws its own longest spacing first, so that some bursts
        // are dense enough to back up ingress while others are sparse.
        seed = 1;
        void'($value$plusargs("seed=%d", seed));
        burst_state = seed == 0 ? 32'd1 : 32'(seed);
        rounds = 8;
        for (int round = 0; round < rounds; round++) begin
            int longest;
            restart_for_group();
            jobs_before = job_count;
            dropped = 0;
            longest = burst_range(1, 60);
            lengths.delete();
            repeat (burst_range(1, 10))
                lengths.push_back(burst_range(1, longest));
            what = $sformatf("random burst %0d (seed %0d)", round, seed);
            sizes = "";
            foreach (lengths[i])
                sizes = i == 0 ? $sformatf("%0d", lengths[i]) : $sformatf("%s %0d", sizes, lengths[i]);
            note($sformatf("%s: short sectors of %s pairs, then a whole one", what, sizes));
            send_burst(lengths, first, whole);
            check_burst(first, whole, 1, dropped, what);
            check_burst_counters(1, jobs_before, dropped, what);
        end
    endtask
