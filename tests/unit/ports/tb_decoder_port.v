// Decoder port unit test
`timescale 1ns/1ps

module tb_decoder_port;

reg clk = 1'b0;
reg rst = 1'b1;
integer cycle = 0;
integer errors = 0;

always #0.588 clk = ~clk;

always @(posedge clk) begin
    cycle <= cycle + 1;
end

// job and return side
reg         djob_valid = 1'b0;
reg  [1:0]  djob_slot = 2'd0;
reg  [1:0]  djob_tag = 2'd0;
reg  [10:0] djob_len = 11'd0;
reg         djob_kill = 1'b0;
wire        djob_ready;
wire        drd_done;
wire        wr_last_valid;
wire [1:0]  wr_last_tag;
wire        hd_last_valid;
wire [1:0]  hd_last_tag;
wire        hd_converged;
reg  [3:0]  region_wr_enable = 4'd0;
reg  [3:0]  region_hd_enable = 4'd0;
reg  [7:0]  region_slot = 8'd0;

// decoder side
wire        dec_rd_valid;
reg         dec_rd_ready = 1'b0;
wire [35:0] dec_rd_data;
wire        dec_rd_last;
wire [1:0]  dec_rd_tag;
reg         dec_wr_valid = 1'b0;
wire        dec_wr_ready;
reg  [35:0] dec_wr_data = 36'd0;
reg         dec_wr_last = 1'b0;
reg  [1:0]  dec_wr_tag = 2'd0;
reg         dec_hd_valid = 1'b0;
wire        dec_hd_ready;
reg  [31:0] dec_hd_data = 32'd0;
reg         dec_hd_last = 1'b0;
reg  [1:0]  dec_hd_tag = 2'd0;
reg         dec_hd_converged = 1'b0;

// bank side
wire        rd_req_valid;
wire [13:0] rd_req_addr;
wire        rd_gnt;
reg         rd_rvalid = 1'b0;
reg  [35:0] rd_rdata = 36'd0;
wire        wr_req_valid;
wire [13:0] wr_req_addr;
wire [35:0] wr_req_wdata;
wire        wr_gnt;
wire        hd_req_valid;
wire [11:0] hd_req_addr;
wire [35:0] hd_req_wdata;
wire        hd_gnt;

decoder_port dut (
    .clk              (clk),
    .rst              (rst),
    .djob_valid       (djob_valid),
    .djob_ready       (djob_ready),
    .djob_slot        (djob_slot),
    .djob_tag         (djob_tag),
    .djob_len         (djob_len),
    .djob_kill        (djob_kill),
    .drd_done         (drd_done),
    .wr_last_valid    (wr_last_valid),
    .wr_last_tag      (wr_last_tag),
    .hd_last_valid    (hd_last_valid),
    .hd_last_tag      (hd_last_tag),
    .hd_converged     (hd_converged),
    .region_wr_enable (region_wr_enable),
    .region_hd_enable (region_hd_enable),
    .region_slot      (region_slot),
    .dec_rd_valid     (dec_rd_valid),
    .dec_rd_ready     (dec_rd_ready),
    .dec_rd_data      (dec_rd_data),
    .dec_rd_last      (dec_rd_last),
    .dec_rd_tag       (dec_rd_tag),
    .dec_wr_valid     (dec_wr_valid),
    .dec_wr_ready     (dec_wr_ready),
    .dec_wr_data      (dec_wr_data),
    .dec_wr_last      (dec_wr_last),
    .dec_wr_tag       (dec_wr_tag),
    .dec_hd_valid     (dec_hd_valid),
    .dec_hd_ready     (dec_hd_ready),
    .dec_hd_data      (dec_hd_data),
    .dec_hd_last      (dec_hd_last),
    .dec_hd_tag       (dec_hd_tag),
    .dec_hd_converged (dec_hd_converged),
    .rd_req_valid     (rd_req_valid),
    .rd_req_addr      (rd_req_addr),
    .rd_gnt           (rd_gnt),
    .rd_rvalid        (rd_rvalid),
    .rd_rdata         (rd_rdata),
    .wr_req_valid     (wr_req_valid),
    .wr_req_addr      (wr_req_addr),
    .wr_req_wdata     (wr_req_wdata),
    .wr_gnt           (wr_gnt),
    .hd_req_valid     (hd_req_valid),
    .hd_req_addr      (hd_req_addr),
    .hd_req_wdata     (hd_req_wdata),
    .hd_gnt           (hd_gnt)
);

// Index of a bank word, from the bank and row rules of the specification.
function integer llr_index;
    input integer slot;
    input integer word;
    begin
        llr_index = (2 * slot + word / 2048) * 2048 + word % 2048;
    end
endfunction

function integer decision_index;
    input integer region;
    input integer word;
    begin
        decision_index = (word % 2) * 2048 + 512 * region + word / 2;
    end
endfunction

// Every stored LLR word has bit 35 set, so a zero word is always a fill word.
function [35:0] llr_pattern;
    input integer index;
    reg [13:0] a;
    begin
        a = index;
        llr_pattern = {1'b1, ~a[6:0], a ^ 14'h1F3A, a};
    end
endfunction

// banks
reg  [35:0] llr_mem [0:16383];
reg  [35:0] llr_expect [0:16383];
reg  [35:0] hd_mem [0:4095];
reg  [35:0] hd_expect [0:4095];
integer     grant_percent = 100;
integer     ready_percent = 100;
reg         bank_free = 1'b1;
reg         stage1 = 1'b0;
reg         stage2 = 1'b0;
reg  [13:0] stage1_addr = 14'd0;
reg  [13:0] stage2_addr = 14'd0;
integer     llr_writes = 0;
integer     hd_writes = 0;

always @(negedge clk) begin
    bank_free <= ($urandom % 100) < grant_percent;
    dec_rd_ready <= ($urandom % 100) < ready_percent;
end

assign rd_gnt = rd_req_valid & bank_free;
assign wr_gnt = wr_req_valid;
assign hd_gnt = hd_req_valid;

// Return read data in the third cycle after the grant.
always @(posedge clk) begin
    if (rst) begin
        stage1 <= 1'b0;
        stage2 <= 1'b0;
        rd_rvalid <= 1'b0;
    end else begin
        stage1 <= rd_req_valid & rd_gnt;
        stage1_addr <= rd_req_addr;
        stage2 <= stage1;
        stage2_addr <= stage1_addr;
        rd_rvalid <= stage2;
        rd_rdata <= llr_mem[stage2_addr];
    end
end

always @(posedge clk) begin
    if (wr_req_valid & wr_gnt) begin
        llr_mem[wr_req_addr] <= wr_req_wdata;
        llr_writes <= llr_writes + 1;
    end
    if (hd_req_valid & hd_gnt) begin
        hd_mem[hd_req_addr] <= hd_req_wdata;
        hd_writes <= hd_writes + 1;
    end
end

// stream checker
integer     expect_slot = 0;
integer     expect_tag = 0;
integer     expect_words = 0;
integer     words_seen = 0;
integer     real_words = 0;
integer     words_at_kill = 0;
integer     grants_after_kill = 0;
integer     job_start = 0;
integer     accepted_jobs = 0;
integer     done_pulses = 0;
reg         kill_seen = 1'b0;
reg         zero_seen = 1'b0;
reg         stream_open = 1'b0;
reg         last_taken = 1'b0;
reg         held = 1'b0;
reg  [35:0] held_data = 36'd0;
reg         held_last = 1'b0;
reg  [1:0]  held_tag = 2'd0;

// figures of the last stream that ended
integer     final_words = 0;
integer     final_real = 0;
integer     final_at_kill = 0;
integer     final_grants = 0;
integer     final_cycles = 0;
reg         final_killed = 1'b0;

always @(posedge clk) begin
    if (!rst) begin
        // check the held word
        if (held) begin
            if (!dec_rd_valid || dec_rd_data !== held_data || dec_rd_last !== held_last || dec_rd_tag !== held_tag) begin
                if (errors < 10) $display("FAIL: dec_rd word changed while waiting for ready at cycle %0d", cycle);
                errors = errors + 1;
            end
        end
        held <= dec_rd_valid & ~dec_rd_ready;
        held_data <= dec_rd_data;
        held_last <= dec_rd_last;
        held_tag <= dec_rd_tag;

        // check each accepted word
        if (dec_rd_valid && dec_rd_ready) begin
            if (!stream_open) begin
                if (errors < 10) $display("FAIL: dec_rd word outside a job at cycle %0d", cycle);
                errors = errors + 1;
            end
            if (dec_rd_tag !== expect_tag) begin
                if (errors < 10) $display("FAIL: dec_rd_tag %0d, expected %0d", dec_rd_tag, expect_tag);
                errors = errors + 1;
            end
            if (dec_rd_last !== (words_seen == expect_words - 1)) begin
                if (errors < 10) $display("FAIL: dec_rd_last %b on word %0d of %0d", dec_rd_last, words_seen, expect_words);
                errors = errors + 1;
            end
            if (dec_rd_data == 36'd0) begin
                if (!kill_seen) begin
                    if (errors < 10) $display("FAIL: zero word %0d without a kill", words_seen);
                    errors = errors + 1;
                end
                zero_seen = 1'b1;
            end else begin
                if (zero_seen) begin
                    if (errors < 10) $display("FAIL: data word %0d after a zero word", words_seen);
                    errors = errors + 1;
                end
                if (dec_rd_data !== llr_mem[llr_index(expect_slot, words_seen)]) begin
                    if (errors < 10) $display("FAIL: word %0d is %h, expected %h", words_seen, dec_rd_data, llr_mem[llr_index(expect_slot, words_seen)]);
                    errors = errors + 1;
                end
                real_words = real_words + 1;
            end
            words_seen = words_seen + 1;
            if (dec_rd_last) begin
                stream_open = 1'b0;
                final_words = words_seen;
                final_real = real_words;
                final_at_kill = djob_kill ? words_seen : words_at_kill;
                final_grants = grants_after_kill;
                final_cycles = cycle - job_start;
                final_killed = kill_seen | djob_kill;
            end
        end

        // check that a kill stops the reads
        if (kill_seen && stream_open && rd_req_valid) begin
            grants_after_kill = grants_after_kill + 1;
        end
        if (djob_kill) begin
            kill_seen = 1'b1;
            words_at_kill = words_seen;
        end

        // check drd_done
        if (drd_done) begin
            done_pulses = done_pulses + 1;
            if (!last_taken) begin
                if (errors < 10) $display("FAIL: drd_done without dec_rd_last accepted in the cycle before");
                errors = errors + 1;
            end
        end
        last_taken <= dec_rd_valid & dec_rd_ready & dec_rd_last;

        // take the expectations of a new job
        if (djob_valid && djob_ready) begin
            if (stream_open) begin
                if (errors < 10) $display("FAIL: job taken while a stream is open at cycle %0d", cycle);
                errors = errors + 1;
            end
            expect_slot = djob_slot;
            expect_tag = djob_tag;
            expect_words = 4 * djob_len;
            words_seen = 0;
            real_words = 0;
            words_at_kill = 0;
            grants_after_kill = 0;
            kill_seen = 1'b0;
            zero_seen = 1'b0;
            stream_open = 1'b1;
            job_start = cycle;
            accepted_jobs = accepted_jobs + 1;
        end
    end
end

// Offer a job and wait until it is taken.
task offer_job;
    input integer slot;
    input integer tag;
    input integer len;
    integer taken_before;
    integer watchdog;
    begin
        taken_before = accepted_jobs;
        @(negedge clk);
        djob_valid = 1'b1;
        djob_slot = slot;
        djob_tag = tag;
        djob_len = len;
        watchdog = 0;
        while (accepted_jobs == taken_before) begin
            @(negedge clk);
            watchdog = watchdog + 1;
            if (watchdog > 20000) begin
                $display("FAIL: job not taken");
                $finish(0);
            end
        end
        djob_valid = 1'b0;
    end
endtask

// Wait for the stream under way to end, then check its figures.
task finish_job;
    input integer len;
    input integer kill_after;
    integer watchdog;
    integer done_before;
    begin
        done_before = done_pulses;
        watchdog = 0;
        while (done_pulses == done_before) begin
            @(negedge clk);
            watchdog = watchdog + 1;
            if (watchdog > 160 * len + 200) begin
                $display("FAIL: stream of %0d words stuck at word %0d", 4 * len, words_seen);
                $finish(0);
            end
        end
        if (final_words != 4 * len) begin
            if (errors < 10) $display("FAIL: %0d words, expected %0d", final_words, 4 * len);
            errors = errors + 1;
        end
        if (kill_after >= 0) begin
            if (!final_killed || final_grants != 0) begin
                if (errors < 10) $display("FAIL: %0d read requests after the kill", final_grants);
                errors = errors + 1;
            end
            if (final_real > final_at_kill + 1) begin
                if (errors < 10) $display("FAIL: %0d data words after a kill at word %0d", final_real, final_at_kill);
                errors = errors + 1;
            end
        end else if (final_real != 4 * len) begin
            if (errors < 10) $display("FAIL: %0d data words of %0d", final_real, 4 * len);
            errors = errors + 1;
        end
        $display("  len %0d: %0d words (%0d read, %0d zero) in %0d cycles",
                 len, final_words, final_real, final_words - final_real, final_cycles);
    end
endtask

// Kill after kill_after words, unless it is negative.
task kill_at;
    input integer kill_after;
    begin
        if (kill_after >= 0) begin
            while (words_seen < kill_after) begin
                @(negedge clk);
            end
            djob_kill = 1'b1;
            @(negedge clk);
            djob_kill = 1'b0;
        end
    end
endtask

// Run one job with the given ready and grant rates.
task run_job;
    input integer slot;
    input integer tag;
    input integer len;
    input integer ready_pct;
    input integer grant_pct;
    input integer kill_after;
    begin
        ready_percent = ready_pct;
        grant_percent = grant_pct;
        $display("  job slot %0d tag %0d len %0d, ready %0d%%, grant %0d%%", slot, tag, len, ready_pct, grant_pct);
        offer_job(slot, tag, len);
        kill_at(kill_after);
        finish_job(len, kill_after);
    end
endtask

// Kill a stream near its end with the next job already offered.
task kill_and_follow;
    input integer kill_after;
    integer taken_before;
    begin
        ready_percent = 100;
        grant_percent = 50;
        $display("  kill after word %0d with the next job waiting", kill_after);
        offer_job(0, 1, 8);
        taken_before = accepted_jobs;
        djob_valid = 1'b1;
        djob_slot = 2;
        djob_tag = 3;
        djob_len = 4;
        kill_at(kill_after);
        finish_job(8, kill_after);
        while (accepted_jobs == taken_before) begin
            @(negedge clk);
        end
        djob_valid = 1'b0;
        finish_job(4, -1);
    end
endtask

// write-back streams
integer     wr_len [0:3];
integer     wr_round [0:3];
integer     wr_word [0:3];
integer     hd_round [0:3];
integer     hd_word [0:3];
integer     wr_last_count [0:3];
integer     hd_last_count [0:3];
integer     converged_errors = 0;
integer     slot_of [0:3];

function [35:0] wr_pattern;
    input integer tag;
    input integer round;
    input integer word;
    reg [11:0] w;
    begin
        w = word;
        wr_pattern = {tag[1:0], round[0], 1'b1, w ^ 12'hA5C, 8'h3C ^ tag[7:0], w};
    end
endfunction

function [31:0] hd_pattern;
    input integer tag;
    input integer round;
    input integer word;
    reg [9:0] v;
    begin
        v = word;
        hd_pattern = {tag[1:0], round[0], 1'b1, ~v, 8'h96, v};
    end
endfunction

always @(posedge clk) begin
    if (!rst) begin
        if (wr_last_valid) begin
            wr_last_count[wr_last_tag] = wr_last_count[wr_last_tag] + 1;
        end
        if (hd_last_valid) begin
            if (hd_converged !== ((hd_last_tag + hd_last_count[hd_last_tag]) % 2)) begin
                converged_errors = converged_errors + 1;
            end
            hd_last_count[hd_last_tag] = hd_last_count[hd_last_tag] + 1;
        end
        if ((dec_wr_valid && !dec_wr_ready) || (dec_hd_valid && !dec_hd_ready)) begin
            if (errors < 10) $display("FAIL: return port not ready at cycle %0d", cycle);
            errors = errors + 1;
        end
    end
end

task write_back;
    integer tag;
    integer index;
    integer pending;
    integer pick;
    integer expect_llr;
    integer expect_hd;
    begin
        // slots 1, 2, 0, 0 for tags 0 to 3; tag 2 LLRs and tag 3 decisions dropped
        region_slot = {2'd0, 2'd0, 2'd2, 2'd1};
        region_wr_enable = 4'b1011;
        region_hd_enable = 4'b0111;
        wr_len[0] = 1024;
        wr_len[1] = 8;
        wr_len[2] = 20;
        wr_len[3] = 12;
        expect_llr = 0;
        expect_hd = 0;
        for (tag = 0; tag < 4; tag = tag + 1) begin
            slot_of[tag] = region_slot[2 * tag +: 2];
            wr_round[tag] = 0;
            wr_word[tag] = 0;
            hd_round[tag] = 0;
            hd_word[tag] = 0;
            wr_last_count[tag] = 0;
            hd_last_count[tag] = 0;
        end
        for (index = 0; index < 16384; index = index + 1) begin
            llr_expect[index] = llr_mem[index];
        end
        for (index = 0; index < 4096; index = index + 1) begin
            hd_mem[index] = {4'd0, index[15:0], 16'hD0D0};
            hd_expect[index] = hd_mem[index];
        end

        // expected images after two rounds per tag
        for (tag = 0; tag < 4; tag = tag + 1) begin
            for (index = 0; index < 4 * wr_len[tag]; index = index + 1) begin
                if (region_wr_enable[tag]) begin
                    llr_expect[llr_index(slot_of[tag], index)] = wr_pattern(tag, 1, index);
                end
            end
            for (index = 0; index < wr_len[tag]; index = index + 1) begin
                if (region_hd_enable[tag]) begin
                    hd_expect[decision_index(tag, index)] = {4'd0, hd_pattern(tag, 1, index)};
                end
            end
            if (region_wr_enable[tag]) begin
                expect_llr = expect_llr + 2 * 4 * wr_len[tag];
            end
            if (region_hd_enable[tag]) begin
                expect_hd = expect_hd + 2 * wr_len[tag];
            end
        end
        llr_writes = 0;
        hd_writes = 0;

        // Interleave the tags' streams at random, with gaps.
        pending = 1;
        while (pending) begin
            @(negedge clk);
            dec_wr_valid = 1'b0;
            dec_hd_valid = 1'b0;
            pending = 0;
            for (tag = 0; tag < 4; tag = tag + 1) begin
                if (wr_round[tag] < 2 || hd_round[tag] < 2) begin
                    pending = 1;
                end
            end
            pick = $urandom % 4;
            if (wr_round[pick] < 2 && ($urandom % 100) < 80) begin
                dec_wr_valid = 1'b1;
                dec_wr_tag = pick;
                dec_wr_data = wr_pattern(pick, wr_round[pick], wr_word[pick]);
                dec_wr_last = (wr_word[pick] == 4 * wr_len[pick] - 1);
                if (dec_wr_last) begin
                    wr_word[pick] = 0;
                    wr_round[pick] = wr_round[pick] + 1;
                end else begin
                    wr_word[pick] = wr_word[pick] + 1;
                end
            end
            pick = $urandom % 4;
            if (hd_round[pick] < 2 && ($urandom % 100) < 60) begin
                dec_hd_valid = 1'b1;
                dec_hd_tag = pick;
                dec_hd_data = hd_pattern(pick, hd_round[pick], hd_word[pick]);
                dec_hd_last = (hd_word[pick] == wr_len[pick] - 1);
                dec_hd_converged = dec_hd_last ? ((pick + hd_round[pick]) % 2) : ($urandom % 2);
                if (dec_hd_last) begin
                    hd_word[pick] = 0;
                    hd_round[pick] = hd_round[pick] + 1;
                end else begin
                    hd_word[pick] = hd_word[pick] + 1;
                end
            end
        end
        repeat (4) @(negedge clk);

        // compare the banks with the expected images
        for (index = 0; index < 16384; index = index + 1) begin
            if (llr_mem[index] !== llr_expect[index]) begin
                if (errors < 10) begin
                    if (errors < 10) $display("FAIL: LLR bank %0d row %0d is %h, expected %h", index / 2048, index % 2048, llr_mem[index], llr_expect[index]);
                end
                errors = errors + 1;
            end
        end
        for (index = 0; index < 4096; index = index + 1) begin
            if (hd_mem[index] !== hd_expect[index]) begin
                if (errors < 10) begin
                    if (errors < 10) $display("FAIL: decision bank %0d row %0d is %h, expected %h", index / 2048, index % 2048, hd_mem[index], hd_expect[index]);
                end
                errors = errors + 1;
            end
        end
        if (llr_writes != expect_llr || hd_writes != expect_hd) begin
            if (errors < 10) $display("FAIL: %0d LLR and %0d decision writes, expected %0d and %0d", llr_writes, hd_writes, expect_llr, expect_hd);
            errors = errors + 1;
        end
        for (tag = 0; tag < 4; tag = tag + 1) begin
            if (wr_last_count[tag] != 2 || hd_last_count[tag] != 2) begin
                if (errors < 10) $display("FAIL: tag %0d gave %0d wr_last and %0d hd_last pulses, expected 2 and 2", tag, wr_last_count[tag], hd_last_count[tag]);
                errors = errors + 1;
            end
        end
        if (converged_errors != 0) begin
            if (errors < 10) $display("FAIL: hd_converged wrong on %0d last words", converged_errors);
            errors = errors + 1;
        end
        $display("  write-back: %0d LLR and %0d decision words stored", llr_writes, hd_writes);
    end
endtask

// Reset during a stream, with the bank reset alongside as in the block.
task reset_mid_stream;
    begin
        ready_percent = 60;
        grant_percent = 70;
        offer_job(2, 2, 64);
        while (words_seen < 30) begin
            @(negedge clk);
        end
        rst = 1'b1;
        stream_open = 1'b0;
        @(negedge clk);
        @(negedge clk);
        if (dec_rd_valid !== 1'b0 || dec_wr_ready !== 1'b0 || dec_hd_ready !== 1'b0 || rd_req_valid !== 1'b0) begin
            if (errors < 10) $display("FAIL: stream or ready still active in reset");
            errors = errors + 1;
        end
        @(negedge clk);
        @(negedge clk);
        rst = 1'b0;
        $display("  reset after word %0d of 256", words_seen);
    end
endtask

integer index;

initial begin
    for (index = 0; index < 16384; index = index + 1) begin
        llr_mem[index] = llr_pattern(index);
    end

    // check the ports while in reset
    $display("decoder_port: reset");
    repeat (4) @(negedge clk);
    if (dec_wr_ready !== 1'b0 || dec_hd_ready !== 1'b0 || dec_rd_valid !== 1'b0 || rd_req_valid !== 1'b0) begin
        if (errors < 10) $display("FAIL: ports active in reset");
        errors = errors + 1;
    end
    rst = 1'b0;
    @(negedge clk);
    @(negedge clk);
    if (dec_wr_ready !== 1'b1 || dec_hd_ready !== 1'b1) begin
        if (errors < 10) $display("FAIL: dec_wr_ready or dec_hd_ready low after reset");
        errors = errors + 1;
    end
    if (^{djob_ready, drd_done, wr_last_valid, wr_last_tag, hd_last_valid, hd_last_tag, hd_converged,
          dec_rd_valid, dec_rd_data, dec_rd_last, dec_rd_tag, rd_req_valid, rd_req_addr,
          wr_req_valid, wr_req_addr, wr_req_wdata, hd_req_valid, hd_req_addr, hd_req_wdata} === 1'bx) begin
        if (errors < 10) $display("FAIL: unknown output after reset");
        errors = errors + 1;
    end

    // run full-rate and stalled streams
    $display("decoder_port: streams");
    run_job(1, 2, 1024, 100, 100, -1);
    if (final_cycles > 4096 + 12) begin
        if (errors < 10) $display("FAIL: 4096 words took %0d cycles with free banks and ready high", final_cycles);
        errors = errors + 1;
    end
    run_job(2, 1, 8, 50, 60, -1);
    run_job(0, 3, 1024, 70, 40, -1);

    // kill mid-stream, then run the next job at once
    $display("decoder_port: kill");
    run_job(0, 3, 64, 50, 60, 37);
    run_job(1, 0, 16, 50, 60, -1);
    run_job(2, 2, 64, 100, 100, 10);
    run_job(2, 1, 8, 100, 100, -1);
    run_job(1, 3, 16, 20, 100, 2);
    run_job(0, 0, 8, 100, 30, 31);
    for (index = 26; index < 32; index = index + 1) begin
        kill_and_follow(index);
    end

    // reset in mid-stream
    $display("decoder_port: reset in mid-stream");
    reset_mid_stream;
    run_job(1, 1, 32, 80, 80, -1);

    // write-back mapping, enables and lasts
    $display("decoder_port: write-back");
    write_back;

    if (errors == 0) begin
        $display("PASS");
    end else begin
        $display("FAIL: %0d errors", errors);
    end
    $finish(0);
end

endmodule
