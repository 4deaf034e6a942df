// Sector and job scoreboard

    task automatic scoreboard_clear();
        sector_count = 0;
        sequence_base = 0;
        job_count = 0;
        word_fill = 0;
        hd_fill = 0;
        for (int t = 0; t < 4; t++)
            tag_owner[t] = -1;
    endtask

    // Enter a sector at its start pair, with the configuration it copies
    function automatic int register_sector(input int case_index);
        int g;
        g = sector_count;
        if (g >= MAX_SECTORS)
            return -1;
        evict_for_start();
        sector_count++;
        sec_len[g]          = cfg_sector_len;
        sec_seg[g]          = cfg_segment_len;
        sec_limit[g]        = cfg_pass_limit;
        sec_case[g]         = case_index;
        sec_live[g]         = 1;
        sec_truncated[g]    = 0;
        sec_header_seen[g]  = 0;
        sec_retired[g]      = 0;
        sec_left[g]         = 0;
        sec_left_ns[g]      = 0.0;
        sec_header_cycle[g] = 0;
        sec_header[g]       = '0;
        sec_tag[g]          = -1;
        sec_job_total[g]    = 0;
        sec_converge[g]     = 0;
        sec_start_ns[g]     = $realtime;
        exp_passes[g]       = -1;
        exp_converged[g]    = -1;
        exp_evicted[g]      = -1;
        exp_decisions[g]    = -1;
        exp_dropped[g]      = 0;
        if (case_index >= 0) begin
            bit same;
            same = cfg_sector_len == case_len[case_index] && cfg_segment_len == case_seg[case_index]
                   && cfg_scale == 7'(case_eshift[case_index] * 16 + case_ashift[case_index]);
            for (int k = 0; k < 4; k++)
                same = same && cfg_tap[k] == case_tap[case_index][k];
            if (!same)
                $display("[%s] ERROR at %s: bench set-up: sector %0d sends case%0d pairs under another configuration",
                         test_name, ns_text($realtime), g - sequence_base, case_index);
            if (!same)
                error_count++;
        end
        return g;
    endfunction

    // Sectors that hold a slot in the bench's model of the block
    function automatic int slots_held();
        int n;
        n = 0;
        for (int g = sequence_base; g < sector_count; g++)
            if (sec_live[g] && !sec_left[g] && !sec_truncated[g])
                n++;
        return n;
    endfunction

    // Mark the oldest sector as forced out when a start finds every slot taken
    function automatic void evict_for_start();
        if (slots_held() < NUM_SLOTS)
            return;
        for (int g = sequence_base; g < sector_count; g++)
            if (sec_live[g] && !sec_left[g] && !sec_truncated[g]) begin
                sec_left[g] = 1;
                sec_left_ns[g] = $realtime;
                return;
            end
    endfunction

    // Let a sector leave its slot when a job ends it
    function automatic void job_ended(input int j);
        int g;
        g = job_sector[j];
        if (g >= 0 && job_live[j] && job_returns_done(j) && (job_converged[j] || job_pass[j] >= sec_limit[g])) begin
            sec_left[g] = 1;
            sec_left_ns[g] = $realtime;
        end
    endfunction

    function automatic int sequence_of(input int g);
        return g - sequence_base;
    endfunction

    // Drop every sector and job at rst_det_n
    task automatic scoreboard_abandon();
        for (int g = sequence_base; g < sector_count; g++)
            sec_live[g] = 0;
        sequence_base = sector_count;
        for (int j = 0; j < job_count; j++)
            job_live[j] = 0;
        for (int t = 0; t < 4; t++)
            tag_owner[t] = -1;
    endtask

    function automatic bit job_returns_done(input int j);
        return job_wr_done[j] && job_hd_done[j];
    endfunction

    function automatic bit sector_jobs_returned(input int g);
        for (int k = 0; k < sec_job_total[g]; k++) begin
            int j;
            j = sec_jobs[g][k];
            if (job_live[j] && job_taken[j] && !job_returns_done(j))
                return 0;
        end
        return 1;
    endfunction

    // Sectors that hold a slot as far as the bench can tell
    function automatic int resident_count();
        int n;
        n = 0;
        for (int g = sequence_base; g < sector_count; g++)
            if (sec_live[g] && !sec_header_seen[g] && !exp_dropped[g])
                n++;
        return n;
    endfunction

    function automatic int pending_retires();
        int n;
        n = 0;
        for (int g = sequence_base; g < sector_count; g++)
            if (sec_live[g] && !sec_retired[g] && !exp_dropped[g])
                n++;
        return n;
    endfunction

    // Starts are registered when their pair is driven, some cycles before the block evicts
    localparam realtime EVICT_LATENCY_NS = 60.0;

    function automatic bit still_resident(input int g);
        return !sec_left[g] || $realtime - sec_left_ns[g] < EVICT_LATENCY_NS;
    endfunction

    // Oldest sector that can own a new run of jobs
    function automatic int oldest_unbound();
        for (int g = sequence_base; g < sector_count; g++)
            if (sec_live[g] && !sec_truncated[g] && still_resident(g) && !sec_header_seen[g] && !exp_dropped[g]
                && sec_tag[g] < 0)
                return g;
        return -1;
    endfunction

    // Bind a new job to a sector at its first dec_rd word
    task automatic bind_job(input int j);
        int t;
        int owner;
        t = job_tag[j];
        owner = tag_owner[t];

        // Check that the tag's previous job has returned both streams
        for (int k = 0; k < j; k++) begin
            if (job_live[k] && job_tag[k] == t && job_taken[k] && !job_returns_done(k))
                fail($sformatf("dec_rd job %0d reuses tag %0d while job %0d still owes %s%s", j, t, k,
                               job_wr_done[k] ? "" : "dec_wr ", job_hd_done[k] ? "" : "dec_hd"));
        end

        // Close the tag's run once its sector has left and nothing is outstanding
        if (owner >= 0) begin
            if (sec_retired[owner] && sector_jobs_returned(owner)) begin
                tag_owner[t] = -1;
                owner = -1;
            end else if (sec_header_seen[owner]) begin
                fail($sformatf("dec_rd job %0d on tag %0d belongs to sector %0d, whose retire header has gone out",
                               j, t, sequence_of(owner)));
            end
        end

        // Open a new run for the oldest sector without one
        if (owner < 0) begin
            owner = oldest_unbound();
            if (owner >= 0) begin
                tag_owner[t] = owner;
                sec_tag[owner] = t;
            end else begin
                fail($sformatf("dec_rd job %0d on tag %0d while no sector waits for a first decoder job", j, t));
            end
        end
        job_sector[j] = owner;
        job_pass[j] = 0;
        if (owner >= 0) begin
            if (sec_job_total[owner] >= MAX_PASSES) begin
                fail($sformatf("sector %0d has more than %0d decoder jobs", sequence_of(owner), MAX_PASSES));
                job_sector[j] = -1;
            end else begin
                sec_jobs[owner][sec_job_total[owner]] = j;
                sec_job_total[owner]++;
                job_pass[j] = sec_job_total[owner];
            end
        end
    endtask

    function automatic bit job_matches_case(input int j, input int c, input int pass);
        int l;
        l = case_len[c];
        if (!case_ok[c] || pass < 1 || pass > case_passes[c] || job_size[j] != 4 * l)
            return 0;
        for (int i = 0; i < 4 * l; i++)
            if (word_store[job_base[j] + i] != case_llr[c][(pass - 1) * 4 * l + i])
                return 0;
        return 1;
    endfunction

    // A job fits a sector when its length and, for vector sectors, its words agree
    function automatic bit job_fits(input int j, input int g);
        if (job_size[j] != 4 * sec_len[g])
            return 0;
        return sec_case[g] < 0 || job_matches_case(j, sec_case[g], 1);
    endfunction

    // Move a first job to the oldest waiting sector that it fits, when the one bound at its start does not
    task automatic rebind_by_content(input int j);
        int g;
        g = job_sector[j];
        if (g < 0 || job_pass[j] != 1 || job_zero_from[j] >= 0 || job_fits(j, g))
            return;
        for (int h = sequence_base; h < sector_count; h++) begin
            if (h != g && sec_live[h] && !sec_truncated[h] && still_resident(h) && !sec_header_seen[h] && sec_tag[h] < 0
                && job_fits(j, h)) begin
                sec_tag[g] = -1;
                sec_job_total[g] = 0;
                sec_tag[h] = job_tag[j];
                tag_owner[job_tag[j]] = h;
                sec_jobs[h][0] = j;
                sec_job_total[h] = 1;
                job_sector[j] = h;
                return;
            end
        end
    endtask

    // Check a finished job against the vectors of its sector
    task automatic check_job_words(input int j);
        int g;
        int c;
        int l;
        int p;
        int shown;
        g = job_sector[j];
        if (g < 0)
            return;
        c = sec_case[g];
        p = job_pass[j];
        l = sec_len[g];
        if (job_size[j] != 4 * l) begin
            fail($sformatf("dec_rd job %0d (sector %0d pass %0d) has %0d words, %0d expected", j, sequence_of(g), p,
                           job_size[j], 4 * l));
            return;
        end
        if (c < 0 || !case_ok[c])
            return;
        if (p > case_passes[c])
            return;
        shown = 0;
        for (int i = 0; i < 4 * l; i++) begin
            logic [35:0] expected;
            logic [35:0] seen;
            expected = case_llr[c][(p - 1) * 4 * l + i];
            seen = word_store[job_base[j] + i];
            if (job_zero_from[j] >= 0 && i >= job_zero_from[j])
                continue;
            if (seen != expected) begin
                shown++;
                if (shown <= 4)
                    fail($sformatf("dec_rd sector %0d (case%0d) pass %0d word %0d: expected %09h, seen %09h",
                                   sequence_of(g), c, p, i, expected, seen));
            end
        end
        if (shown > 4)
            fail($sformatf("dec_rd sector %0d pass %0d: %0d words differ in all", sequence_of(g), p, shown));
    endtask

    // Job whose decisions a retire header must carry
    function automatic int retire_job(input int g, input longint first_valid, input bit evicted);
        int best;
        best = -1;
        for (int k = 0; k < sec_job_total[g]; k++) begin
            int j;
            j = sec_jobs[g][k];
            if (!job_live[j] || !job_taken[j] || job_taken_cycle[j] >= first_valid || job_zero_from[j] >= 0)
                continue;
            if (!job_hd_done[j] || job_hd_cycle[j] >= first_valid)
                continue;
            if (!evicted && (!job_wr_done[j] || job_wr_cycle[j] >= first_valid))
                continue;
            best = j;
        end
        return best;
    endfunction
