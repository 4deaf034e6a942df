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
    endtask
