// Each reset alone in mid traffic

    // Pairs that a reset synchronizer's window and a partly filled ingress word may leave uncounted
    localparam int SYNC_WINDOW_PAIRS = 8;

    // Wait until the sector being sent has this many pairs on the bus
    task automatic wait_current_pairs(input int g, input int pairs, input string what);
        longint deadline;
        deadline = det_cycle + 20000;
        while (!(current_sector == g && current_pairs >= pairs) && det_cycle < deadline)
            @(posedge smp_clock);
        if (!(current_sector == g && current_pairs >= pairs))
            fail($sformatf("%s: sector %0d never reached %0d pairs", what, sequence_of(g), pairs));
    endtask

    // Poll STATUS until every detector is busy
    task automatic wait_detectors_busy(input string what);
        logic [31:0] status;
        for (int i = 0; i < 40; i++) begin
            apb_read(REG_STATUS, status);
            if (status[4 +: NUM_DET] == {NUM_DET{1'b1}}) begin
                note($sformatf("every detector busy, STATUS %08h", status));
                return;
            end
        end
        fail($sformatf("%s: bench set-up: the detectors were never all busy, STATUS %08h", what, status));
    endtask

    task automatic queue_and_register(input int c, output int g);
        int count_before;
        count_before = sector_count;
        queue_case_sector(c, 0);
        while (sector_count == count_before)
            @(posedge smp_clock);
        g = count_before;
    endtask

    task automatic expect_reset_values(input string what);
        apb_expect(REG_SECTOR_LEN, 1024, what);
        apb_expect(REG_SEGMENT_LEN, RESET_SEGMENT_LEN, what);
        apb_expect(REG_PASS_LIMIT, 4, what);
        apb_expect(REG_LLR_SCALE, 32'h31, what);
        apb_expect(REG_TAP0, 3, what);
        apb_expect(REG_TAP1, 9, what);
        apb_expect(REG_TAP2, 9, what);
        apb_expect(REG_TAP3, 3, what);
        apb_expect(REG_PASS_CYCLES_MAX, 0, what);
        apb_expect(REG_BUSY_MAX, 0, what);
    endtask

    task automatic expect_case_values(input int c, input string what);
        apb_expect(REG_SECTOR_LEN, case_len[c], what);
        apb_expect(REG_SEGMENT_LEN, case_seg[c], what);
        apb_expect(REG_PASS_LIMIT, case_passes[c], what);
        apb_expect(REG_LLR_SCALE, 32'(case_eshift[c] * 16 + case_ashift[c]), what);
        apb_expect(REG_TAP0, 32'(case_tap[c][0]), what);
        apb_expect(REG_TAP1, 32'(case_tap[c][1]), what);
        apb_expect(REG_TAP2, 32'(case_tap[c][2]), what);
        apb_expect(REG_TAP3, 32'(case_tap[c][3]), what);
    endtask

    // Pairs between a start and rst_smp_n, swept so that the reset meets the start word at the writer
    localparam int START_LEAD_FIRST = 2;
    localparam int START_LEAD_LAST  = 6;

    // Shortest lead at which the start word leaves the packer before the reset
    // A start word that the FIFO takes in the cycle that registers the reset
    // is lost with its pairs, and no count or retire shows it.
    localparam int START_LEAD_KEPT = 3;

    // Send a start and a few pairs, then assert rst_smp_n
    task automatic reset_after_start(input int lead, inout int taken);
        int          g;
        logic [31:0] started_before;
        logic [31:0] started;
        apb_read(REG_SECTORS_STARTED, started_before);
        queue_random_pairs(1 + lead, 1'b1, 0);
        while (pair_queue.size() > 0)
            @(posedge smp_clock);
        g = current_sector;
        @(posedge smp_clock);
        #0.45;
        rst_smp_n = 1'b0;
        truncate_current();
        repeat (6)
            @(posedge smp_clock);
        @(negedge smp_clock);
        rst_smp_n = 1'b1;
        wait_det(100);

        // Learn whether the block saw the start
        apb_read(REG_SECTORS_STARTED, started);
        if (started == started_before + 1) begin
            note($sformatf("rst_smp_n %0d pairs after a start: sector %0d truncated", lead, sequence_of(g)));
            taken++;
        end else if (started == started_before && lead < START_LEAD_KEPT) begin
            note($sformatf("rst_smp_n %0d pairs after a start: the start was lost in the packer", lead));
            sec_live[g] = 0;
            sector_count = g;
            truncated_count--;
        end else begin
            fail($sformatf("SECTORS_STARTED %0d after rst_smp_n %0d pairs after a start, %0d expected", started, lead,
                           started_before + 1));
        end
        wait_all_retired(20000, "reset_smp");
    endtask

    // rst_smp_n alone
    task automatic run_reset_smp();
        int          a, b, c, d;
        int          taken;
        logic [31:0] started;
        int          drop_low;
        int          drop_high;
        watchdog_ns = 150000.0;
        load_cases();
        if (!case_ok[0]) begin
            fail("case0 vectors unusable, resets cannot be checked");
            return;
        end
        power_on_reset();
        agents_default();
        agents_stalling(10);
        dec_turnaround = 150;
        configure_case(0);

        // One sector in the decoder path while the next arrives
        send_case_sector(0, 0, a);
        expect_normal_retire(a, case_passes[0], 0);
        wait_job(a, 1, 0, 20000, "reset_smp");
        queue_and_register(0, b);
        wait_current_pairs(b, 100, "reset_smp");

        // Assert rst_smp_n between clock edges and keep the pairs coming
        @(posedge smp_clock);
        #0.45;
        rst_smp_n = 1'b0;
        truncate_current();
        note("rst_smp_n asserted in mid sector");
        repeat (6)
            @(posedge smp_clock);
        if (pair_queue.size() == 0)
            fail("bench set-up: the sector ended during rst_smp_n");

        // Put a start pair on the bus for the first edge after the release
        pair_queue.delete();
        @(posedge smp_clock);
        queue_case_sector(0, 0);
        #0.3;
        rst_smp_n = 1'b1;
        c = register_sector(0);
        current_sector = c;
        current_pairs = 1;
        note("rst_smp_n released with a start pair on the bus");
        wait_pairs_sent();
        wait_det(100);

        // Learn whether that start was taken; either is allowed inside the synchronizer's window
        drop_low = expected_drop;
        drop_high = expected_drop;
        apb_read(REG_SECTORS_STARTED, started);
        if (started == 3) begin
            note("the start pair in the first cycle after rst_smp_n was taken");
            expect_normal_retire(c, case_passes[0], 0);
        end else if (started == 2) begin
            note("the start pair in the first cycle after rst_smp_n was dropped, its sector's pairs counted");
            sec_live[c] = 0;
            sector_count = c;
            current_sector = -1;
            drop_high += 18 * case_len[0] - 1;
            drop_low = drop_high - SYNC_WINDOW_PAIRS;
        end else begin
            fail($sformatf("SECTORS_STARTED %0d after rst_smp_n, 2 or 3 expected", started));
        end
        apb_expect_range(REG_PAIRS_DROPPED, drop_low, drop_high, "after rst_smp_n");

        // A later sector must detect exactly
        send_case_sector(0, 0, d);
        expect_normal_retire(d, case_passes[0], 0);
        wait_quiet(20000, "reset_smp");
        expect_counters(sector_count - sequence_base, sector_count - sequence_base, -1, 0, 0, 1, -1, 0,
                        "after rst_smp_n");
        apb_expect_range(REG_PAIRS_DROPPED, drop_low, drop_high, "at the end");

        // Assert rst_smp_n while each start waits for its slot
        taken = 0;
        for (int lead = START_LEAD_FIRST; lead <= START_LEAD_LAST; lead++)
            reset_after_start(lead, taken);
        wait_quiet(20000, "reset_smp");
        expect_counters(sector_count - sequence_base, sector_count - sequence_base, -1, 0, 0, 1 + taken, -1, 0,
                        "after the resets that follow a start");
        apb_expect_range(REG_PAIRS_DROPPED, drop_low, drop_high, "after the resets that follow a start");
    endtask

    // rst_det_n alone
    task automatic run_reset_det();
        int          y, z, a, b, c, d;
        int          jobs_before_reset;
        int          retires_before_reset;
        int          drop_low;
        int          drop_high;
        watchdog_ns = 150000.0;
        load_cases();
        if (!case_ok[0] || !case_ok[3]) begin
            fail("case0 or case3 vectors unusable, resets cannot be checked");
            return;
        end
        power_on_reset();
        agents_default();
        dec_distinct_hd = 1;
        dec_turnaround = 60;
        configure_case(0);

        // First sector's job held in the decoder
        dec_hold_new = 1;
        send_case_sector(0, 0, y);
        wait_job(y, 1, 1, 20000, "reset_det");
        dec_hold_new = 0;

        // Second sector through to retire, its stream held after the header
        send_case_sector(0, 0, z);
        wait_header(z, 50000, "reset_det");
        ret_hold = 1;

        // Third sector's dec_rd stream held part way
        send_case_sector(0, 0, a);
        hold_dec_rd_after(a, 1, 5, "reset_det");

        // Let the first sector's returns trickle in while the fourth arrives
        // The fourth sector runs one-window segments, because a first pass
        // follows ingress and longer segments of a short sector never keep
        // all four detectors busy at once.
        apb_write(REG_SEGMENT_LEN, 1);
        dec_gap_pct = 98;
        release_job(job_of(y, 1));
        b = sector_count;
        queue_random_pairs(18 * case_len[0], 1'b1, 0);
        wait_current_pairs(b, 36, "reset_det");
        wait_detectors_busy("reset_det");

        // Assert rst_det_n with an APB read under way
        fork
            begin
                logic [31:0] value;
                bit          error;
                apb_transfer(1'b0, REG_SECTORS_STARTED, '0, value, error);
                note($sformatf("read under way at rst_det_n: %s", error ? "pslverr" : $sformatf("%0d", value)));
                if (!error && value != 4)
                    fail($sformatf("SECTORS_STARTED read under way at rst_det_n gave %0d, 4 or pslverr expected", value));
            end
        join_none
        @(posedge apb_clock);
        @(posedge apb_clock);
        @(posedge det_clock);
        #0.3;
        if (wr_job < 0 || wr_job != job_of(y, 1))
            fail("bench set-up: the first sector's dec_wr stream is not under way at rst_det_n");
        else
            note($sformatf("dec_wr of sector %0d at word %0d, dec_rd of sector %0d held", sequence_of(y), wr_index,
                           sequence_of(a)));
        rst_det_n = 1'b0;
        shadow_reset();
        jobs_before_reset = job_count;
        retires_before_reset = retire_order.size();
        note("rst_det_n asserted in mid traffic");

        // Keep pairs arriving across the release
        queue_random_pairs(200, 1'b0, 0);

        // Check the APB side while the clk_det domain is in reset
        apb_read_error(REG_SECTOR_LEN, "rst_det_n asserted");
        apb_write_error(REG_PASS_LIMIT, 2, "rst_det_n asserted");
        apb_expect(REG_ID, ID_VALUE, "during rst_det_n");
        ret_hold = 0;
        dec_rd_hold = 0;

        // Release with an APB transfer set up, dec_rd_ready high and pairs arriving
        fork
            begin
                logic [31:0] value;
                bit          error;
                apb_transfer(1'b0, REG_SECTOR_LEN, '0, value, error);
                note($sformatf("read in the first cycle after rst_det_n: %s", error ? "pslverr" : $sformatf("%0d", value)));
                if (!error && value != 1024)
                    fail($sformatf("SECTOR_LEN read right after rst_det_n gave %0d, 1024 or pslverr expected", value));
            end
        join_none
        @(posedge apb_clock);
        @(posedge det_clock);
        #0.05;
        rst_det_n = 1'b1;
        note("rst_det_n released");
        wait_pairs_sent();
        wait_det(200);
        if (job_count != jobs_before_reset || retire_order.size() != retires_before_reset)
            fail("port traffic after rst_det_n with no sector started");

        // Everything is cleared; pairs after the release count as dropped
        drop_high = expected_drop;
        drop_low = expected_drop - SYNC_WINDOW_PAIRS;
        apb_expect(REG_STATUS, 32'h0000_0001, "after rst_det_n");
        expect_reset_values("after rst_det_n");
        expect_counters(0, 0, 0, 0, 0, 0, -1, 0, "after rst_det_n");
        apb_expect_range(REG_PAIRS_DROPPED, drop_low, drop_high, "after rst_det_n");

        // The next sectors start from sequence 0 and detect exactly on every detector
        dec_gap_pct = 0;
        configure_case(0);
        send_case_sector(0, 0, c);
        expect_normal_retire(c, case_passes[0], 0);
        if (sequence_of(c) != 0)
            fail("bench set-up: first sector after rst_det_n is not sequence 0");
        configure_case(3);
        send_case_sector(3, 0, d);
        expect_normal_retire(d, case_passes[3], 0);
        wait_quiet(20000, "reset_det");
        expect_counters(2, 2, case_passes[0] + case_passes[3], 0, 0, 0, -1, 0,
                        "after the sectors following rst_det_n");
        apb_expect_range(REG_PAIRS_DROPPED, drop_low, drop_high, "at the end");

        // Set up writes of PASS_LIMIT just after rst_det_n is asserted
        for (int round = 0; round < WRITE_ROUNDS; round++)
            write_across_det_reset(round, round >= WRITE_ROUNDS_AT_SETUP);
    endtask

    // Rounds with the setup phase driven 0 to 2 clk_det cycles after rst_det_n asserts, then
    // rounds with the setup edge there, so that the release falls in the access phase
    localparam int WRITE_ROUNDS_AT_SETUP = 12;
    localparam int WRITE_ROUNDS = 18;

    // Write PASS_LIMIT across a short rst_det_n; a refused write must leave the reset value
    task automatic write_across_det_reset(input int round, input bit lead_to_edge);
        realtime     lead_ns;
        realtime     hold_ns;
        bit          done;
        bit          error;
        logic [31:0] rdata;
        logic [31:0] value;
        string       point;
        string       outcome;
        lead_ns = $urandom_range(1999, 1) / 1000.0 * period_det_ns;
        hold_ns = (4.05 + $urandom_range(3950) / 1000.0) * period_det_ns;
        wait_det($urandom_range(40, 1));

        // Request the transfer after a pclk edge, so that the master drives psel at the next edge
        @(posedge apb_clock);
        #1.0;
        done = 0;
        fork
            begin
                apb_transfer(1'b1, REG_PASS_LIMIT, 7, rdata, error);
                done = 1;
            end
        join_none

        // Assert rst_det_n lead_ns before psel rises, or before the next pclk edge, which samples the setup phase
        #(lead_to_edge ? 19.0 - lead_ns : 9.0 + DRIVE_DELAY - lead_ns);
        rst_det_n = 1'b0;
        shadow_reset();
        #(hold_ns);
        rst_det_n = 1'b1;
        wait (done);
        wait_block_ready();

        // Check that the response agrees with what the register holds
        apb_read(REG_PASS_LIMIT, value);
        point = "psel rose";
        if (lead_to_edge)
            point = "the setup edge";
        outcome = "no error";
        if (error)
            outcome = "pslverr";
        note($sformatf("write round %0d: rst_det_n asserted %0.2f clk_det cycles before %s, held %0.2f: %s, PASS_LIMIT %0d",
                       round, lead_ns / period_det_ns, point, hold_ns / period_det_ns, outcome, value));
        if (error && value != 4)
            fail($sformatf("write round %0d: PASS_LIMIT write answered with pslverr, but PASS_LIMIT is %0d, 4 expected",
                           round, value));
        if (!error && value != 7)
            fail($sformatf("write round %0d: PASS_LIMIT write done without error, but PASS_LIMIT is %0d, 7 expected",
                           round, value));
    endtask

    // rst_apb_n alone
    task automatic run_reset_apb();
        int          a, b;
        realtime     asserted_ns;
        bit          first_error;
        logic [31:0] first_value;
        logic [31:0] value;
        watchdog_ns = 150000.0;
        load_cases();
        if (!case_ok[0]) begin
            fail("case0 vectors unusable, resets cannot be checked");
            return;
        end
        power_on_reset();
        agents_default();
        agents_stalling(10);
        configure_case(0);
        send_case_sector(0, 0, a);
        expect_normal_retire(a, case_passes[0], 0);
        queue_and_register(0, b);
        expect_normal_retire(b, case_passes[0], 0);

        // Assert rst_apb_n with a read in its access phase
        fork
            begin
                logic [31:0] value;
                bit          error;
                apb_transfer(1'b0, REG_SECTORS_STARTED, '0, value, error);
                if (!error && value != 2)
                    fail($sformatf("SECTORS_STARTED read under way at rst_apb_n gave %0d, 2 or pslverr expected", value));
            end
        join_none
        @(posedge apb_clock);
        @(posedge apb_clock);
        #2.0;
        rst_apb_n = 1'b0;
        asserted_ns = $realtime;
        note("rst_apb_n asserted in an access phase");
        while (apb_busy)
            @(posedge apb_clock);
        if (apb_last_done_ns > asserted_ns + 20.5)
            fail($sformatf("transfer under way ended %0.1f ns after rst_apb_n, at once expected",
                           apb_last_done_ns - asserted_ns));

        // Every transfer during the reset ends at once with pslverr
        for (int i = 0; i < 3; i++) begin
            logic [11:0] address;
            bit          error;
            address = i == 0 ? REG_SECTOR_LEN : (i == 1 ? REG_PASS_LIMIT : REG_ID);
            apb_transfer(i == 1, address, 32'd7, value, error);
            if (!error || apb_last_waits != 0)
                fail($sformatf("%s of %s during rst_apb_n: pslverr %0d after %0d wait states, at once expected",
                               i == 1 ? "write" : "read", reg_name(address), error, apb_last_waits));
        end

        // Release with a transfer set up for the first edge after it
        fork
            apb_transfer(1'b0, REG_SECTOR_LEN, '0, first_value, first_error);
        join_none
        @(posedge apb_clock);
        #0.3;
        rst_apb_n = 1'b1;
        note("rst_apb_n released with a transfer set up");
        while (apb_busy)
            @(posedge apb_clock);
        note($sformatf("read in the first cycle after rst_apb_n: %s", first_error ? "pslverr" : $sformatf("%0d", first_value)));
        if (!first_error && first_value != case_len[0])
            fail($sformatf("SECTOR_LEN read right after rst_apb_n gave %0d, %0d or pslverr expected", first_value,
                           case_len[0]));

        // The clk_det registers keep their values
        expect_case_values(0, "after rst_apb_n");

        // Assert it again with a write under way; the register then holds the old or the new value
        fork
            begin
                logic [31:0] value;
                bit          error;
                apb_transfer(1'b1, REG_SEGMENT_LEN, case_seg[0] + 1, value, error);
            end
        join_none
        @(posedge apb_clock);
        @(posedge apb_clock);
        #2.0;
        rst_apb_n = 1'b0;
        while (apb_busy)
            @(posedge apb_clock);
        repeat (5)
            @(posedge apb_clock);
        @(negedge apb_clock);
        rst_apb_n = 1'b1;
        wait_block_ready();
        apb_read(REG_SEGMENT_LEN, value);
        if (value != case_seg[0] && value != case_seg[0] + 1)
            fail($sformatf("SEGMENT_LEN %0d after a write cut by rst_apb_n, %0d or %0d expected", value, case_seg[0],
                           case_seg[0] + 1));
        apb_write(REG_SEGMENT_LEN, case_seg[0]);

        // Both sectors finish as if nothing happened
        wait_quiet(20000, "reset_apb");
        expect_counters(2, 2, 2 * case_passes[0], 0, 0, 0, 0, 0, "after rst_apb_n");
    endtask
