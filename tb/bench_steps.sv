// Common bench steps

    // Forget the block's state at rst_det_n
    always @(negedge rst_det_n) begin
        decoder_reset();
        scoreboard_abandon();
        retire_reset();
    end

    task automatic wait_det(input int cycles);
        repeat (cycles) @(posedge det_clock);
    endtask

    task automatic agents_default();
        dec_turnaround   = 40;
        dec_rd_stall_pct = 0;
        dec_rd_hold      = 0;
        dec_gap_pct      = 0;
        dec_wr_extra     = 0;
        dec_hd_extra     = 0;
        dec_skew_max     = 0;
        dec_hold_new     = 0;
        ret_stall_pct    = 0;
        ret_hold         = 0;
    endtask

    // Stall every handshake at random and let either return stream of a job go first
    task automatic agents_stalling(input int percent);
        dec_rd_stall_pct = percent;
        dec_gap_pct      = percent;
        ret_stall_pct    = percent;
        dec_skew_max     = 100;
    endtask

    // Wait for the APB side to answer without error after a reset
    task automatic wait_block_ready();
        logic [31:0] value;
        bit          error;
        for (int i = 0; i < 50; i++) begin
            apb_transfer(1'b0, REG_STATUS, '0, value, error);
            if (!error)
                return;
        end
        fail("STATUS still answers with pslverr 50 transfers after reset");
    endtask

    // Assert every reset, then release each away from its clock edge
    task automatic power_on_reset();
        rst_det_n = 1'b0;
        rst_smp_n = 1'b0;
        rst_apb_n = 1'b0;
        #100.0;
        @(negedge smp_clock);
        rst_smp_n = 1'b1;
        @(negedge det_clock);
        rst_det_n = 1'b1;
        @(negedge apb_clock);
        rst_apb_n = 1'b1;
        wait_block_ready();
        note("out of reset");
    endtask

    function automatic int job_of(input int g, input int pass);
        if (g < 0 || pass < 1 || pass > sec_job_total[g])
            return -1;
        return sec_jobs[g][pass - 1];
    endfunction

    // Stage 0 first word, 1 dec_rd_last, 2 dec_wr done, 3 dec_hd done, 4 both returns done
    function automatic bit job_reached(input int j, input int stage);
        case (stage)
            0:       return 1;
            1:       return job_taken[j];
            2:       return job_wr_done[j];
            3:       return job_hd_done[j];
            default: return job_returns_done(j);
        endcase
    endfunction

    task automatic wait_job(input int g, input int pass, input int stage, input int timeout, input string what);
        longint deadline;
        deadline = det_cycle + timeout;
        forever begin
            int j;
            j = job_of(g, pass);
            if (j >= 0 && job_reached(j, stage))
                return;
            if (det_cycle >= deadline) begin
                fail($sformatf("%s: sector %0d pass %0d job did not reach stage %0d in %0d cycles", what,
                               sequence_of(g), pass, stage, timeout));
                return;
            end
            @(posedge det_clock);
        end
    endtask

    task automatic wait_header(input int g, input int timeout, input string what);
        longint deadline;
        deadline = det_cycle + timeout;
        while (!sec_header_seen[g] && det_cycle < deadline)
            @(posedge det_clock);
        if (!sec_header_seen[g])
            fail($sformatf("%s: no retire header of sector %0d in %0d cycles", what, sequence_of(g), timeout));
    endtask

    task automatic wait_retired(input int g, input int timeout, input string what);
        longint deadline;
        deadline = det_cycle + timeout;
        while (!sec_retired[g] && det_cycle < deadline)
            @(posedge det_clock);
        if (!sec_retired[g])
            fail($sformatf("%s: sector %0d did not retire in %0d cycles", what, sequence_of(g), timeout));
    endtask

    task automatic wait_resident_below(input int count, input int timeout);
        longint deadline;
        deadline = det_cycle + timeout;
        while (resident_count() >= count && det_cycle < deadline)
            @(posedge det_clock);
        if (resident_count() >= count)
            fail($sformatf("still %0d sectors resident after %0d cycles", resident_count(), timeout));
    endtask

    task automatic wait_all_retired(input int timeout, input string what);
        longint deadline;
        deadline = det_cycle + timeout;
        while (pending_retires() > 0 && det_cycle < deadline)
            @(posedge det_clock);
        for (int g = sequence_base; g < sector_count; g++)
            if (sec_live[g] && !sec_retired[g] && !exp_dropped[g])
                fail($sformatf("%s: sector %0d has not retired after %0d cycles", what, sequence_of(g), timeout));
    endtask

    function automatic bit decoder_idle();
        if (rd_job >= 0 || wr_job >= 0 || hd_job >= 0)
            return 0;
        for (int j = 0; j < job_count; j++)
            if (job_live[j] && job_taken[j] && !job_returns_done(j))
                return 0;
        return 1;
    endfunction

    task automatic wait_decoder_idle(input int timeout, input string what);
        longint deadline;
        deadline = det_cycle + timeout;
        while (!decoder_idle() && det_cycle < deadline)
            @(posedge det_clock);
        if (!decoder_idle())
            fail($sformatf("%s: decoder jobs still open after %0d cycles", what, timeout));
    endtask

    // Wait until every sector has left and STATUS shows the block idle
    task automatic wait_quiet(input int timeout, input string what);
        logic [31:0] status;
        wait_all_retired(timeout, what);
        wait_decoder_idle(timeout, what);
        for (int i = 0; i < 20; i++) begin
            apb_read(REG_STATUS, status);
            if (status == 32'h0000_0001)
                return;
            wait_det(50);
        end
        fail($sformatf("%s: STATUS is %08h with nothing in flight, 00000001 expected", what, status));
    endtask

    // Poll a counter until it reaches a value
    task automatic wait_counter(input logic [11:0] address, input int value, input int timeout, input string what);
        logic [31:0] seen;
        longint      deadline;
        deadline = det_cycle + timeout;
        forever begin
            apb_read(address, seen);
            if (int'(seen) >= value)
                return;
            if (det_cycle >= deadline) begin
                fail($sformatf("%s: %s is %0d after %0d cycles, %0d awaited", what, reg_name(address), seen, timeout,
                               value));
                return;
            end
        end
    endtask

    task automatic expect_normal_retire(input int g, input int passes, input int converged);
        exp_passes[g]    = passes;
        exp_converged[g] = converged;
        exp_evicted[g]   = 0;
        exp_decisions[g] = 1;
    endtask

    task automatic expect_evicted(input int g, input int passes, input int converged);
        exp_passes[g]    = passes;
        exp_converged[g] = converged;
        exp_evicted[g]   = 1;
        exp_decisions[g] = passes > 0;
    endtask

    task automatic print_figure(input string name, input string value);
        $display("FIGURE %s %s", name, value);
    endtask
