// Eviction in each sector state

    localparam int FILL_CASE = 2;

    task automatic release_job(input int j);
        if (j < 0)
            return;
        job_hold_wr[j] = 0;
        job_hold_hd[j] = 0;
    endtask

    task automatic release_all_jobs();
        dec_hold_new = 0;
        for (int j = 0; j < job_count; j++)
            release_job(j);
    endtask

    // Send one filler sector that must detect and retire normally
    task automatic send_filler(output int g);
        send_case_sector(FILL_CASE, 0, g);
        expect_normal_retire(g, case_passes[FILL_CASE], 0);
    endtask

    task automatic send_fillers(output int b, output int c, output int d);
        configure_case(FILL_CASE);
        send_filler(b);
        send_filler(c);
        send_filler(d);
    endtask

    // Wait until a job has taken some words, then hold dec_rd
    task automatic hold_dec_rd_after(input int g, input int pass, input int words, input string what);
        int     j;
        longint deadline;
        wait_job(g, pass, 0, 20000, what);
        j = job_of(g, pass);
        deadline = det_cycle + 2000;
        while (j >= 0 && job_size[j] < words && !job_taken[j] && det_cycle < deadline)
            @(posedge det_clock);
        dec_rd_hold = 1;
        wait_det(2);
        if (j < 0 || job_taken[j])
            fail($sformatf("%s: dec_rd of sector %0d pass %0d ended before it could be held", what, sequence_of(g),
                           pass));
    endtask

    // Mark the rest of a held dec_rd stream as zero words once the sector has gone
    task automatic expect_zero_rest(input int g, input int pass);
        int j;
        j = job_of(g, pass);
        if (j < 0)
            return;
        job_zero_from[j] = job_size[j] + (rd_waiting ? 1 : 0);
        note($sformatf("dec_rd job %0d must carry zero words from word %0d", j, job_zero_from[j]));
    endtask

    task automatic wait_ret_offered(input int timeout, input string what);
        longint deadline;
        deadline = det_cycle + timeout;
        while (!ret_waiting && det_cycle < deadline)
            @(posedge det_clock);
        if (!ret_waiting)
            fail($sformatf("%s: no retire word offered in %0d cycles", what, timeout));
    endtask

    // Count a header that waits for ret_ready as retired
    task automatic check_not_retired(input int g, input string why);
        if (sec_header_seen[g] || (ret_waiting && !ret_in_stream && int'(ret_waiting_word[15:0]) == sequence_of(g)))
            fail($sformatf("sector %0d retired %s", sequence_of(g), why));
    endtask

    task automatic check_retired_after(input int g, input longint cycle, input string event_name);
        if (sec_header_seen[g] && sec_header_cycle[g] <= cycle)
            fail($sformatf("sector %0d retire header offered at cycle %0d, before %s at cycle %0d", sequence_of(g),
                           sec_header_cycle[g], event_name, cycle));
    endtask

    // First pass running, no job completed
    task automatic evict_first_pass();
        int a, b, c, d;
        int count_before;
        note("eviction during the first pass");
        apb_write(REG_SECTOR_LEN, 128);
        apb_write(REG_SEGMENT_LEN, 128);
        apb_write(REG_PASS_LIMIT, 2);
        count_before = sector_count;
        queue_random_pairs(18 * 128, 1'b1, 0);
        while (sector_count == count_before)
            @(posedge smp_clock);
        a = count_before;
        expect_evicted(a, 0, 0);
        send_fillers(b, c, d);
        wait_header(a, 3000, "first pass");
        wait_quiet(30000, "first pass");
        if (sec_job_total[a] != 0)
            fail($sformatf("sector %0d sent %0d decoder jobs after its eviction in the first pass", sequence_of(a),
                           sec_job_total[a]));
    endtask

    // Later pass running
    task automatic evict_later_pass();
        int a, b, c, d;
        note("eviction during a later pass");
        configure_case(0);
        dec_hold_new = 1;
        send_case_sector(0, 0, a);
        expect_evicted(a, 1, 0);
        wait_job(a, 1, 1, 20000, "later pass");
        configure_case(FILL_CASE);
        send_filler(b);
        send_filler(c);

        // Release the first job and start the evicting sector as the second pass begins
        release_job(job_of(a, 1));
        wait_job(a, 1, 4, 5000, "later pass");
        send_filler(d);
        wait_header(a, 3000, "later pass");
        release_all_jobs();
        wait_quiet(30000, "later pass");
        if (sec_job_total[a] != 1)
            fail($sformatf("sector %0d has %0d decoder jobs, its second pass was aborted", sequence_of(a),
                           sec_job_total[a]));
    endtask

    // Decoder job queued behind another job's dec_rd
    task automatic evict_queued_job();
        int a, b, c, d;
        logic [31:0] base;
        longint deadline;
        note("eviction with a decoder job queued");
        apb_read(REG_PASSES_COMPLETED, base);
        configure_case(0);
        dec_hold_new = 1;
        send_case_sector(0, 0, a);
        expect_evicted(a, 1, 0);
        wait_job(a, 1, 1, 20000, "queued job");
        dec_rd_hold = 1;
        configure_case(FILL_CASE);
        send_filler(b);

        // Wait until the filler's job is offered, then let the first pass of the victim finish its job
        deadline = det_cycle + 20000;
        while (!dec_rd_valid && det_cycle < deadline)
            @(posedge det_clock);
        if (!dec_rd_valid)
            fail("queued job: the filler's dec_rd stream was never offered");
        release_job(job_of(a, 1));
        wait_job(a, 1, 4, 5000, "queued job");
        wait_counter(REG_PASSES_COMPLETED, int'(base) + 3, 20000, "queued job");

        // Evict the victim while its second job waits
        send_filler(c);
        send_filler(d);
        wait_header(a, 3000, "queued job");
        release_all_jobs();
        dec_rd_hold = 0;
        wait_quiet(30000, "queued job");
        if (sec_job_total[a] != 1)
            fail($sformatf("sector %0d has %0d decoder jobs, its queued job was cancelled", sequence_of(a),
                           sec_job_total[a]));
    endtask

    // First job's dec_rd under way; its late returns must not reach the sector in its slot
    task automatic evict_first_stream();
        int a, b, c, d;
        int j;
        note("eviction during the dec_rd stream of a first job");
        configure_case(1);
        send_case_sector(1, 0, a);
        expect_evicted(a, 0, 0);
        hold_dec_rd_after(a, 1, 5, "first stream");
        dec_hold_new = 1;
        send_fillers(b, c, d);
        wait_header(a, 3000, "first stream");
        expect_zero_rest(a, 1);
        j = job_of(a, 1);
        dec_rd_hold = 0;
        wait_job(a, 1, 1, 5000, "first stream");
        dec_hold_new = 0;

        // Return the dead job after the slot's new sector has its first job back
        wait_job(d, 1, 4, 20000, "first stream");
        release_job(j);
        wait_quiet(30000, "first stream");
    endtask

    // Later job's dec_rd under way while the retire port is held; the dead job's decisions must not retire
    task automatic evict_later_stream();
        int a, b, c, d;
        note("eviction during the dec_rd stream of a later job, retire held");
        configure_case(0);
        send_case_sector(0, 0, a);
        expect_evicted(a, 1, 0);
        wait_job(a, 1, 4, 20000, "later stream");
        hold_dec_rd_after(a, 2, 5, "later stream");
        ret_hold = 1;
        send_fillers(b, c, d);
        wait_ret_offered(3000, "later stream");
        expect_zero_rest(a, 2);
        dec_rd_hold = 0;
        wait_job(a, 2, 4, 5000, "later stream");
        ret_hold = 0;
        wait_header(a, 3000, "later stream");
        wait_quiet(30000, "later stream");
    endtask

    // Job taken, dec_hd first with convergence, dec_wr last and dropped
    task automatic evict_taken_hd_first();
        int a, b, c, d;
        int j;
        note("eviction with the job taken, dec_hd before dec_wr, converged");
        configure_case(0);
        dec_hold_new = 1;
        send_case_sector(0, 0, a);
        expect_evicted(a, 1, 1);
        wait_job(a, 1, 1, 20000, "taken, hd first");
        j = job_of(a, 1);
        job_converged[j] = 1;
        send_fillers(b, c, d);
        wait_det(300);
        check_not_retired(a, "before dec_hd_last of the job the decoder had taken");

        // Release the decisions, then the write-back once the slot's new sector is on its second pass
        job_hold_hd[j] = 0;
        wait_job(a, 1, 3, 5000, "taken, hd first");
        wait_header(a, 3000, "taken, hd first");
        check_retired_after(a, job_hd_cycle[j], "dec_hd_last");
        wait_job(d, 1, 1, 20000, "taken, hd first");
        release_job(job_of(d, 1));
        wait_job(d, 1, 4, 5000, "taken, hd first");
        job_hold_wr[j] = 0;
        wait_job(a, 1, 2, 5000, "taken, hd first");
        release_all_jobs();
        wait_quiet(30000, "taken, hd first");
    endtask

    // Later job taken, dec_wr first and dropped, dec_hd last
    task automatic evict_taken_wr_first();
        int a, b, c, d;
        int j;
        note("eviction with a later job taken, dec_wr before dec_hd");
        configure_case(0);
        send_case_sector(0, 0, a);
        expect_evicted(a, 2, 0);
        wait_job(a, 1, 4, 20000, "taken, wr first");
        dec_hold_new = 1;
        wait_job(a, 2, 1, 20000, "taken, wr first");
        dec_hold_new = 0;
        j = job_of(a, 2);
        send_fillers(b, c, d);
        wait_det(200);
        check_not_retired(a, "before any return of the job the decoder had taken");
        job_hold_wr[j] = 0;
        wait_job(a, 2, 2, 5000, "taken, wr first");
        wait_det(200);
        check_not_retired(a, "before dec_hd_last of the job the decoder had taken");
        job_hold_hd[j] = 0;
        wait_job(a, 2, 3, 5000, "taken, wr first");
        wait_header(a, 3000, "taken, wr first");
        check_retired_after(a, job_hd_cycle[j], "dec_hd_last");
        wait_quiet(30000, "taken, wr first");
    endtask

    // Decisions complete and dec_wr due at the eviction; the tag stays in use until dec_wr_last
    task automatic evict_wr_pending();
        int a, b, c, d, e;
        int j;
        logic [31:0] base;
        logic [31:0] status;
        note("eviction with dec_hd complete and dec_wr due, converged");
        apb_read(REG_PASSES_COMPLETED, base);
        configure_case(0);
        dec_hold_new = 1;
        send_case_sector(0, 0, a);
        expect_evicted(a, 1, 1);
        wait_job(a, 1, 1, 20000, "wr pending");
        j = job_of(a, 1);
        job_converged[j] = 1;
        job_hold_hd[j] = 0;
        wait_job(a, 1, 3, 5000, "wr pending");

        // Let the fillers take the other three regions, their returns held
        send_fillers(b, c, d);
        wait_header(a, 1000, "wr pending");
        wait_job(d, 1, 1, 20000, "wr pending");

        // Force out the oldest filler, whose job then waits for dec_hd, and start one more sector
        expect_evicted(b, 1, 0);
        send_filler(e);
        wait_counter(REG_PASSES_COMPLETED, int'(base) + 5, 20000, "wr pending");
        wait_det(300);
        if (sec_job_total[e] != 0)
            fail($sformatf("sector %0d got a decoder job while every region was taken, one of them until dec_wr_last",
                           sequence_of(e)));
        apb_read(REG_STATUS, status);
        if (status[15:12] != 4'b1111)
            fail($sformatf("STATUS %08h: regions in use %04b, 1111 expected while dec_wr is due", status, status[15:12]));

        // Release the write-back, which frees the region for the new sector, then everything else
        job_hold_wr[j] = 0;
        wait_job(a, 1, 2, 5000, "wr pending");
        wait_job(e, 1, 0, 5000, "wr pending");
        release_all_jobs();
        wait_quiet(30000, "wr pending");
    endtask

    // Convergence on dec_hd_last with dec_wr still due, no eviction
    task automatic converge_wr_late();
        int a, b, c;
        int j;
        note("convergence on dec_hd_last with dec_wr still due");
        configure_case(0);
        dec_hold_new = 1;
        send_case_sector(0, 0, a);
        expect_normal_retire(a, 1, 1);
        wait_job(a, 1, 1, 20000, "converge");
        dec_hold_new = 0;
        j = job_of(a, 1);
        job_converged[j] = 1;
        job_hold_hd[j] = 0;
        configure_case(FILL_CASE);
        send_filler(b);
        send_filler(c);
        wait_job(a, 1, 3, 5000, "converge");
        wait_det(300);
        check_not_retired(a, "before dec_wr_last of its converged job");
        job_hold_wr[j] = 0;
        wait_job(a, 1, 2, 5000, "converge");
        wait_header(a, 3000, "converge");
        check_retired_after(a, job_wr_cycle[j], "dec_wr_last");
        wait_quiet(30000, "converge");
    endtask

    // Events of the scenarios below, beyond the 9 evictions and 3 convergences above
    int evictions = 0;
    int convergences = 0;
    int truncations = 0;

    // Eviction around dec_rd_last
    // The bench cannot see the cycle in which the manager decides, so each
    // offset moves dec_rd_last against the start pair that evicts and takes
    // whichever outcome the retire shows, provided it is consistent. On the
    // RTL the outcome turns about 15 cycles after the start pair is driven.
    localparam int SWEEP_CASE   = 2;
    localparam int SWEEP_REST   = 16;
    localparam int SWEEP_CENTER = 15;
    localparam int SWEEP_SPAN   = 12;

    int sweep_dead = 0;
    int sweep_taken = 0;

    task automatic evict_at_rd_last(input int offset, input int pass);
        int     v, b, c, e;
        int     j;
        int     rest;
        int     lead;
        int     count_before;
        int     words_at_start;
        longint start_cycle;
        longint deadline;
        bit     dead;
        string  outcome;
        string  what;
        what = $sformatf("rd_last offset %0d pass %0d", offset, pass);
        dec_hold_new = 1;

        // Put the victim's job on dec_rd with two fillers resident behind it
        send_case_sector(SWEEP_CASE, 0, v);

        // Let the streaming job converge, so that a taken job shows in the converged bit
        sec_converge[v] = pass;
        exp_evicted[v] = 1;
        dec_zero_tail_sector = v;
        if (pass == 1) begin
            hold_dec_rd_after(v, 1, 4 * case_len[SWEEP_CASE] - SWEEP_REST, what);
            send_filler(b);
            send_filler(c);
        end else begin
            send_filler(b);
            send_filler(c);
            wait_job(v, 1, 1, 20000, what);
            release_job(job_of(v, 1));
            hold_dec_rd_after(v, 2, 4 * case_len[SWEEP_CASE] - SWEEP_REST, what);
        end
        j = job_of(v, pass);
        if (j < 0)
            return;

        // Release dec_rd so that its last word falls offset cycles from the nominal eviction
        rest = 4 * sec_len[v] - job_size[j];
        lead = SWEEP_CENTER + offset - rest;
        count_before = sector_count;
        if (lead < 0) begin
            dec_rd_hold = 0;
            wait_det(-lead);
        end
        queue_case_sector(SWEEP_CASE, 0);
        wait (sector_count != count_before);
        start_cycle = det_cycle;
        words_at_start = job_size[j];
        e = count_before;
        expect_normal_retire(e, case_passes[SWEEP_CASE], 0);
        if (lead >= 0) begin
            wait_det(lead);
            dec_rd_hold = 0;
        end
        wait_job(v, pass, 1, 2000, what);

        // Tell the outcome by whether the sector retires while its job's returns are held
        deadline = det_cycle + 300;
        while (!sec_header_seen[v] && det_cycle < deadline)
            @(posedge det_clock);
        dead = sec_header_seen[v];
        if (dead)
            outcome = "dead";
        else
            outcome = "taken";
        note($sformatf("%s: dec_rd_last accepted %0d cycles after the start pair, job %s%s", what,
                       job_taken_cycle[j] - start_cycle, outcome,
                       job_zero_from[j] >= 0 ? $sformatf(", zero from word %0d", job_zero_from[j]) : ""));
        evictions++;
        if (dead) begin
            sweep_dead++;
            if (job_zero_from[j] >= 0 && job_zero_from[j] < words_at_start)
                fail($sformatf("%s: zero words from word %0d, but %0d words had been taken before the start pair", what,
                               job_zero_from[j], words_at_start));
            header_field(v, "passes", int'(sec_header[v][19:16]), pass - 1);
        end else begin
            sweep_taken++;
            convergences++;
            if (job_zero_from[j] >= 0)
                fail($sformatf("%s: job taken by the block, but its dec_rd stream has zero words from word %0d", what,
                               job_zero_from[j]));
            job_hold_hd[j] = 0;
            wait_job(v, pass, 3, 5000, what);
            wait_header(v, 3000, what);
            check_retired_after(v, job_hd_cycle[j], "dec_hd_last");
            header_field(v, "passes", int'(sec_header[v][19:16]), pass);
            header_field(v, "converged", int'(sec_header[v][20]), 1);
        end

        // Return the victim's job only once the slot's new sector has its first job back
        dec_hold_new = 0;
        release_job(job_of(b, 1));
        release_job(job_of(c, 1));
        wait_job(e, 1, 4, 20000, what);
        release_job(j);
        wait_quiet(30000, what);
        dec_zero_tail_sector = -1;
    endtask

    task automatic evict_around_rd_last();
        int stall_pct;
        note($sformatf("eviction from %0d cycles before to %0d after dec_rd_last", SWEEP_SPAN, SWEEP_SPAN));
        configure_case(SWEEP_CASE);
        for (int i = 0; i < 4 * case_len[SWEEP_CASE] * case_passes[SWEEP_CASE]; i++)
            if (case_llr[SWEEP_CASE][i] == '0) begin
                fail($sformatf("bench set-up: case%0d has a zero LLR word, which would pass for a killed stream",
                               SWEEP_CASE));
                break;
            end
        stall_pct = dec_rd_stall_pct;
        dec_rd_stall_pct = 0;
        for (int offset = -SWEEP_SPAN; offset <= SWEEP_SPAN; offset++)
            evict_at_rd_last(offset, offset % 2 == 0 ? 2 : 1);
        dec_rd_stall_pct = stall_pct;
        note($sformatf("sweep: %0d jobs dead, %0d taken", sweep_dead, sweep_taken));
        if (sweep_dead == 0 || sweep_taken == 0)
            fail("the sweep no longer straddles the eviction's decision: both outcomes are needed");
    endtask

    // Truncation while the first-pass segments are in the detectors
    localparam int RESTART_CASE = 3;

    // Poll STATUS until a detector is busy
    task automatic wait_detection_begun(input string what);
        logic [31:0] status;
        for (int i = 0; i < 40; i++) begin
            apb_read(REG_STATUS, status);
            if (status[4 +: NUM_DET] != '0)
                return;
        end
        fail($sformatf("%s: bench set-up: no detector busy while the sector arrived, STATUS %08h", what, status));
    endtask

    task automatic truncate_and_restart();
        int delays [8];
        int r1, r2;
        int t, n;
        int cut_pairs;
        int count_before;
        logic [31:0] passes_before;
        logic [31:0] passes_after;
        delays = '{0, 15, 30, 45, 60, 80, 100, 130};
        note("truncation during the first pass, new sector in the same slot");
        configure_case(RESTART_CASE);

        // Hold two sectors resident so that the truncated sector's slot is the only free one
        dec_hold_new = 1;
        send_case_sector(RESTART_CASE, 0, r1);
        expect_normal_retire(r1, case_passes[RESTART_CASE], 0);
        send_case_sector(RESTART_CASE, 0, r2);
        expect_normal_retire(r2, case_passes[RESTART_CASE], 0);
        wait_job(r1, 1, 1, 20000, "restart");
        wait_job(r2, 1, 1, 20000, "restart");
        dec_hold_new = 0;
        apb_read(REG_PASSES_COMPLETED, passes_before);

        // Cut each sector short some cycles after its first segment has gone to a detector, and restart at once
        foreach (delays[i]) begin
            count_before = sector_count;
            queue_case_sector(RESTART_CASE, 0);
            wait_detection_begun("restart");
            wait_det(delays[i]);
            cut_pairs = current_pairs;
            pair_queue.delete();
            queue_case_sector(RESTART_CASE, 0);
            wait_pairs_sent();
            t = count_before;
            n = count_before + 1;
            if (sector_count != count_before + 2 || !sec_truncated[t]) begin
                fail($sformatf("restart %0d cycles after detection began: the bench did not truncate and start",
                               delays[i]));
                return;
            end
            truncations++;
            expect_normal_retire(n, case_passes[RESTART_CASE], 0);
            wait_header(t, 3000, "restart");
            wait_retired(n, 20000, "restart");
            note($sformatf("sector %0d cut after %0d pairs, %0d cycles after detection began; sector %0d detected",
                           sequence_of(t), cut_pairs, delays[i], sequence_of(n)));
        end

        // Check that only the new sectors' passes completed
        apb_read(REG_PASSES_COMPLETED, passes_after);
        if (int'(passes_after - passes_before) != $size(delays) * case_passes[RESTART_CASE])
            fail($sformatf("restart: %0d passes completed, %0d expected from the new sectors alone",
                           passes_after - passes_before, $size(delays) * case_passes[RESTART_CASE]));
        release_all_jobs();
        wait_quiet(30000, "restart");
    endtask

    // Early start with every slot taken, so that an eviction and a truncation meet
    task automatic truncate_with_slots_full();
        int lengths [6];
        int a, b, c, d, e;
        int count_before;
        logic [31:0] evicted_before;
        logic [31:0] truncated_before;
        lengths = '{1, 2, 3, 4, 9, 60};
        note("early start with every slot taken");
        configure_case(FILL_CASE);
        foreach (lengths[i]) begin
            string what;
            what = $sformatf("slots full, cut after %0d pairs", lengths[i]);
            apb_read(REG_SECTORS_EVICTED, evicted_before);
            apb_read(REG_SECTORS_TRUNCATED, truncated_before);

            // Fill the slots with sectors whose first jobs wait for their returns
            dec_hold_new = 1;
            send_fillers(a, b, c);
            expect_evicted(a, 1, 0);
            wait_job(c, 1, 1, 20000, what);

            // Start a sector, which evicts the oldest, and cut it short at once
            count_before = sector_count;
            queue_case_pairs(FILL_CASE, 0, lengths[i], 1'b1, 0);
            queue_case_sector(FILL_CASE, 0);
            wait_pairs_sent();
            d = count_before;
            e = count_before + 1;
            if (sector_count != count_before + 2 || !sec_truncated[d]) begin
                fail($sformatf("%s: the bench did not register a truncation and a start", what));
                return;
            end
            truncations++;
            expect_normal_retire(e, case_passes[FILL_CASE], 0);
            wait_header(d, 3000, what);
            wait_det(200);
            check_not_retired(a, "before dec_hd_last of the job the decoder had taken");
            check_not_retired(b, "when the truncated sector's slot was free");
            check_not_retired(c, "when the truncated sector's slot was free");

            // Let the evicted sector retire, then every other sector
            dec_hold_new = 0;
            release_job(job_of(a, 1));
            wait_header(a, 3000, what);
            release_all_jobs();
            wait_quiet(30000, what);
            apb_expect(REG_SECTORS_EVICTED, evicted_before + 1, what);
            apb_expect(REG_SECTORS_TRUNCATED, truncated_before + 1, what);
            evictions++;
            note($sformatf("%s: sector %0d evicted, sector %0d truncated, sector %0d detected", what, sequence_of(a),
                           sequence_of(d), sequence_of(e)));
        end
    endtask

    task automatic run_evict();
        int started;
        watchdog_ns = 400000.0;
        load_cases();
        for (int c = 0; c < 3; c++)
            if (!case_ok[c]) begin
                fail($sformatf("case%0d vectors unusable, evictions cannot be checked", c));
                return;
            end
        power_on_reset();
        agents_default();
        dec_distinct_hd = 1;
        dec_rd_stall_pct = 10;
        dec_gap_pct = 10;
        ret_stall_pct = 10;

        evict_first_pass();
        evict_later_pass();
        evict_queued_job();
        evict_first_stream();
        evict_later_stream();
        evict_taken_hd_first();
        evict_taken_wr_first();
        evict_wr_pending();
        converge_wr_late();
        evict_around_rd_last();
        truncate_and_restart();
        truncate_with_slots_full();

        // Check the counters over all cases
        started = sector_count - sequence_base;
        expect_counters(started, started, -1, 3 + convergences, 9 + evictions, truncations, 0, 0,
                        "after the evictions");
    endtask
