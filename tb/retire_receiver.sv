// Retire receiver

    int          ret_stall_pct = 0;
    bit          ret_hold = 0;
    bit          ret_quiet = 0;
    bit          ret_in_stream = 0;
    int          ret_sector = 0;
    int          ret_job = 0;
    int          ret_index = 0;
    int          ret_words = 0;
    int          ret_mismatches = 0;
    bit          ret_waiting = 0;
    logic [32:0] ret_waiting_word;
    longint      ret_valid_since = 0;

    // Retired sectors in the order of their headers
    int          retire_order [$];

    function automatic string header_text(input logic [31:0] h);
        return $sformatf("sequence %0d passes %0d converged %0d evicted %0d decisions %0d error %0d", h[15:0], h[19:16],
                         h[20], h[21], h[22], h[23]);
    endfunction

    function automatic string decision_origin(input logic [31:0] word);
        if (word[31:28] == 4'hA)
            return $sformatf(" (word %0d of job %0d)", word[15:0], word[27:16]);
        return "";
    endfunction

    // Compare a header field with what the bench expects, -1 meaning free
    task automatic header_field(input int g, input string field, input int seen, input int expected);
        if (expected >= 0 && seen != expected)
            fail($sformatf("retire header of sector %0d: %s %0d, %0d expected", sequence_of(g), field, seen, expected));
    endtask

    task automatic ret_header(input logic [31:0] data, input logic last, input longint first_valid);
        int g;
        int j;
        int passes;
        bit converged;
        bit evicted;
        bit decisions;
        bit error;
        passes    = int'(data[19:16]);
        converged = data[20];
        evicted   = data[21];
        decisions = data[22];
        error     = data[23];
        g = sequence_base + int'(data[15:0]);
        ret_job = -1;
        ret_index = 0;
        ret_mismatches = 0;
        if (data[31:24] != 8'h00)
            fail($sformatf("retire header %08h: reserved bits set", data));

        // Find the sector
        if (g >= sector_count || !sec_live[g]) begin
            fail($sformatf("retire header %08h (%s) for a sector that was never started", data, header_text(data)));
            ret_sector = -1;
            ret_words = decisions ? 1 << 30 : 0;
        end else if (sec_header_seen[g]) begin
            fail($sformatf("sector %0d retired a second time: %s", sequence_of(g), header_text(data)));
            ret_sector = -1;
            ret_words = decisions ? sec_len[g] : 0;
        end else begin
            ret_sector = g;
            ret_words = decisions ? sec_len[g] : 0;
            sec_header_seen[g] = 1;
            sec_header[g] = data;
            sec_header_cycle[g] = first_valid;
            retire_order.push_back(g);
            if (!ret_quiet)
                note($sformatf("retire %s", header_text(data)));
            if (exp_dropped[g])
                fail($sformatf("sector %0d retired, a drop at the full retire queue was expected", sequence_of(g)));

            // Check the header against the jobs the decoder finished
            if (sec_truncated[g]) begin
                header_field(g, "error", error, 1);
                header_field(g, "passes", passes, 0);
                header_field(g, "decisions", decisions, 0);
                header_field(g, "converged", converged, 0);
                header_field(g, "evicted", evicted, 0);
            end else begin
                header_field(g, "error", error, 0);
                j = retire_job(g, first_valid, evicted);
                header_field(g, "decisions", decisions, j >= 0);
                header_field(g, "passes", passes, j >= 0 ? job_pass[j] : 0);
                header_field(g, "converged", converged, j >= 0 ? job_converged[j] : 0);
                ret_job = j;
            end
            header_field(g, "passes", passes, exp_passes[g]);
            header_field(g, "converged", converged, exp_converged[g]);
            header_field(g, "evicted", evicted, exp_evicted[g]);
            header_field(g, "decisions", decisions, exp_decisions[g]);
        end

        // Check where the stream ends
        if (decisions && last)
            fail($sformatf("retire header %08h has decisions and ret_last", data));
        if (!decisions && !last)
            fail($sformatf("retire header %08h has no decisions and no ret_last", data));
        ret_in_stream = decisions && !last;
        if (!ret_in_stream && ret_sector >= 0)
            sec_retired[ret_sector] = 1;
    endtask

    task automatic ret_decision(input logic [31:0] data, input logic last);
        if (ret_job >= 0) begin
            logic [31:0] expected;
            expected = hd_store[job_hd_base[ret_job] + ret_index];
            if (data != expected) begin
                ret_mismatches++;
                if (ret_mismatches <= 4)
                    fail($sformatf("retire sector %0d word %0d: expected %08h (job %0d), seen %08h%s",
                                   sequence_of(ret_sector), ret_index, expected, ret_job, data, decision_origin(data)));
            end
        end
        ret_index++;
        if (last != (ret_index == ret_words))
            fail($sformatf("retire sector %0d: ret_last %0d on decision word %0d of %0d", sequence_of(ret_sector), last,
                           ret_index - 1, ret_words));
        if (last || ret_index == ret_words) begin
            if (ret_mismatches > 4)
                fail($sformatf("retire sector %0d: %0d decision words differ in all", sequence_of(ret_sector),
                               ret_mismatches));
            ret_in_stream = 0;
            if (ret_sector >= 0)
                sec_retired[ret_sector] = 1;
        end
    endtask

    // Sample the retire stream at the clock edge
    task automatic ret_sample();
        logic [32:0] word;
        if (!rst_det_n) begin
            ret_waiting = 0;
            return;
        end
        word = {ret_last, ret_data};
        if (ret_waiting && (!ret_valid || word != ret_waiting_word))
            fail($sformatf("retire word %08h changed or withdrawn while waiting for ret_ready", ret_waiting_word[31:0]));
        if (ret_valid && !ret_waiting)
            ret_valid_since = det_cycle;
        ret_waiting = ret_valid && !ret_ready;
        ret_waiting_word = word;
        if (ret_valid && ret_ready) begin
            if (ret_in_stream)
                ret_decision(ret_data, ret_last);
            else
                ret_header(ret_data, ret_last, ret_valid_since);
        end
    endtask

    task automatic ret_drive();
        if (!rst_det_n)
            ret_ready = 1'($urandom);
        else if (ret_hold)
            ret_ready = 1'b0;
        else
            ret_ready = $urandom_range(99) >= ret_stall_pct;
    endtask

    task automatic retire_reset();
        ret_in_stream = 0;
        ret_waiting = 0;
        ret_sector = -1;
        ret_job = -1;
    endtask
