// Retire unit test
`timescale 1ns/1ps

module tb_retire;

reg clk = 1'b0;
reg rst = 1'b1;
integer cycle = 0;
integer errors = 0;

always #0.588 clk = ~clk;

always @(posedge clk) begin
    cycle <= cycle + 1;
end

reg         rjob_valid = 1'b0;
wire        rjob_ready;
reg  [31:0] rjob_header = 32'd0;
reg  [1:0]  rjob_region = 2'd0;
reg  [10:0] rjob_len = 11'd0;
wire        rjob_done;
wire [1:0]  rjob_done_region;
wire        ret_valid;
reg         ret_ready = 1'b0;
wire [31:0] ret_data;
wire        ret_last;
wire        rd_req_valid;
wire [11:0] rd_req_addr;
wire        rd_gnt;
reg         rd_rvalid = 1'b0;
reg  [35:0] rd_rdata = 36'd0;

retire dut (
    .clk              (clk),
    .rst              (rst),
    .rjob_valid       (rjob_valid),
    .rjob_ready       (rjob_ready),
    .rjob_header      (rjob_header),
    .rjob_region      (rjob_region),
    .rjob_len         (rjob_len),
    .rjob_done        (rjob_done),
    .rjob_done_region (rjob_done_region),
    .ret_valid        (ret_valid),
    .ret_ready        (ret_ready),
    .ret_data         (ret_data),
    .ret_last         (ret_last),
    .rd_req_valid     (rd_req_valid),
    .rd_req_addr      (rd_req_addr),
    .rd_gnt           (rd_gnt),
    .rd_rvalid        (rd_rvalid),
    .rd_rdata         (rd_rdata)
);

// Index of decision word v of region h: bank v mod 2, row 512h + v/2.
function integer decision_index;
    input integer region;
    input integer word;
    begin
        decision_index = (word % 2) * 2048 + 512 * region + word / 2;
    end
endfunction

// banks
reg  [35:0] hd_mem [0:4095];
integer     grant_percent = 100;
integer     ready_percent = 100;
reg         bank_free = 1'b1;
reg         stage1 = 1'b0;
reg         stage2 = 1'b0;
reg  [11:0] stage1_addr = 12'd0;
reg  [11:0] stage2_addr = 12'd0;
integer     reads = 0;

always @(negedge clk) begin
    bank_free <= ($urandom % 100) < grant_percent;
    ret_ready <= ($urandom % 100) < ready_percent;
end

assign rd_gnt = rd_req_valid & bank_free;

// Return read data in the third cycle after the grant; bits 35..32 carry noise.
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
        rd_rdata <= hd_mem[stage2_addr] | {4'hF, 32'd0};
        if (rd_req_valid & rd_gnt) begin
            reads <= reads + 1;
        end
    end
end

// stream checker
reg  [31:0] expect_header = 32'd0;
integer     expect_region = 0;
integer     expect_words = 0;
integer     words_seen = 0;
integer     done_pulses = 0;
reg         stream_open = 1'b0;
reg         last_taken = 1'b0;
reg  [1:0]  last_region = 2'd0;
reg         held = 1'b0;
reg  [31:0] held_data = 32'd0;
reg         held_last = 1'b0;

always @(posedge clk) begin
    if (!rst) begin
        // check the held word
        if (held) begin
            if (!ret_valid || ret_data !== held_data || ret_last !== held_last) begin
                if (errors < 10) $display("FAIL: retire word changed while waiting for ready at cycle %0d", cycle);
                errors = errors + 1;
            end
        end
        held <= ret_valid & ~ret_ready;
        held_data <= ret_data;
        held_last <= ret_last;

        // check each accepted word
        if (ret_valid && ret_ready) begin
            if (!stream_open) begin
                if (errors < 10) $display("FAIL: retire word outside a job at cycle %0d", cycle);
                errors = errors + 1;
            end
            if (words_seen == 0) begin
                if (ret_data !== expect_header) begin
                    if (errors < 10) $display("FAIL: header %h, expected %h", ret_data, expect_header);
                    errors = errors + 1;
                end
            end else if (ret_data !== hd_mem[decision_index(expect_region, words_seen - 1)][31:0]) begin
                if (errors < 10) $display("FAIL: decision word %0d is %h, expected %h", words_seen - 1, ret_data, hd_mem[decision_index(expect_region, words_seen - 1)][31:0]);
                errors = errors + 1;
            end
            if (ret_last !== (words_seen == expect_words)) begin
                if (errors < 10) $display("FAIL: ret_last %b on word %0d of %0d", ret_last, words_seen, expect_words + 1);
                errors = errors + 1;
            end
            words_seen = words_seen + 1;
            if (ret_last) begin
                stream_open <= 1'b0;
            end
        end

        // check rjob_done
        if (rjob_done) begin
            done_pulses = done_pulses + 1;
            if (!last_taken || rjob_done_region !== last_region) begin
                if (errors < 10) $display("FAIL: rjob_done region %0d without ret_last accepted in the cycle before", rjob_done_region);
                errors = errors + 1;
            end
        end
        last_taken <= ret_valid & ret_ready & ret_last;
        last_region <= expect_region;
    end
end

// Retire one sector; words follow when the header's bit 22 is set.
task run_job;
    input [31:0] header;
    input integer region;
    input integer len;
    input integer ready_pct;
    input integer grant_pct;
    integer watchdog;
    integer done_before;
    integer reads_before;
    integer start;
    begin
        expect_header = header;
        expect_region = region;
        expect_words = header[22] ? len : 0;
        words_seen = 0;
        done_before = done_pulses;
        reads_before = reads;
        ready_percent = ready_pct;
        grant_percent = grant_pct;

        // offer the job
        @(negedge clk);
        rjob_valid = 1'b1;
        rjob_header = header;
        rjob_region = region;
        rjob_len = len;
        watchdog = 0;
        @(posedge clk);
        while (!rjob_ready) begin
            watchdog = watchdog + 1;
            if (watchdog > 100) begin
                $display("FAIL: retire job not taken");
                $finish(0);
            end
            @(posedge clk);
        end
        stream_open = 1'b1;
        start = cycle;
        @(negedge clk);
        rjob_valid = 1'b0;

        // wait for rjob_done
        watchdog = 0;
        while (done_pulses == done_before) begin
            @(negedge clk);
            watchdog = watchdog + 1;
            if (watchdog > 40 * expect_words + 200) begin
                $display("FAIL: retire stream stuck at word %0d", words_seen);
                $finish(0);
            end
        end
        if (words_seen != expect_words + 1) begin
            if (errors < 10) $display("FAIL: %0d words, expected %0d", words_seen, expect_words + 1);
            errors = errors + 1;
        end
        if (reads - reads_before != expect_words) begin
            if (errors < 10) $display("FAIL: %0d bank reads, expected %0d", reads - reads_before, expect_words);
            errors = errors + 1;
        end
        $display("  region %0d header %h: %0d words in %0d cycles", region, header, words_seen, cycle - start);
    end
endtask

integer index;

initial begin
    for (index = 0; index < 4096; index = index + 1) begin
        hd_mem[index] = {4'd0, index[11:0] ^ 12'h5A3, 8'hC3, index[11:0]};
    end

    // check the port in reset
    $display("retire: reset");
    repeat (4) @(negedge clk);
    if (ret_valid !== 1'b0 || rd_req_valid !== 1'b0 || rjob_done !== 1'b0) begin
        if (errors < 10) $display("FAIL: retire active in reset");
        errors = errors + 1;
    end
    rst = 1'b0;
    @(negedge clk);
    if (^{rjob_ready, rjob_done, rjob_done_region, ret_valid, ret_data, ret_last, rd_req_valid, rd_req_addr} === 1'bx) begin
        if (errors < 10) $display("FAIL: unknown output after reset");
        errors = errors + 1;
    end

    // header alone
    $display("retire: header only");
    run_job(32'h00A1_0007, 0, 1024, 100, 100);
    run_job(32'h0080_0008, 3, 8, 30, 100);
    run_job(32'h0020_0009, 2, 0, 100, 100);

    // header and decisions
    $display("retire: header and decisions");
    run_job(32'h0053_000A, 1, 8, 100, 100);
    run_job(32'h0042_000B, 3, 1024, 100, 100);
    run_job(32'h0074_000C, 2, 37, 40, 50);
    run_job(32'h0041_000D, 0, 1024, 70, 30);

    // back-to-back with ready low for long stretches
    $display("retire: backpressure");
    run_job(32'h0046_000E, 1, 64, 5, 100);
    run_job(32'h0000_000F, 1, 64, 5, 100);
    run_job(32'h0045_0010, 2, 9, 50, 10);

    // reset in mid-stream, then a sector in the first cycle after reset
    $display("retire: reset in mid-stream");
    ready_percent = 60;
    @(negedge clk);
    rjob_valid = 1'b1;
    rjob_header = 32'h0044_0011;
    rjob_region = 3;
    rjob_len = 100;
    expect_header = rjob_header;
    expect_region = 3;
    expect_words = 100;
    words_seen = 0;
    @(posedge clk);
    stream_open = 1'b1;
    @(negedge clk);
    rjob_valid = 1'b0;
    while (words_seen < 20) begin
        @(negedge clk);
    end
    rst = 1'b1;
    stream_open = 1'b0;
    repeat (2) @(negedge clk);
    if (ret_valid !== 1'b0 || rd_req_valid !== 1'b0) begin
        if (errors < 10) $display("FAIL: retire stream still active in reset");
        errors = errors + 1;
    end
    repeat (2) @(negedge clk);
    rst = 1'b0;
    $display("  reset after word %0d of 101", words_seen);
    run_job(32'h0043_0012, 0, 16, 80, 80);

    if (errors == 0) begin
        $display("PASS");
    end else begin
        $display("FAIL: %0d errors", errors);
    end
    $finish(0);
end

endmodule
