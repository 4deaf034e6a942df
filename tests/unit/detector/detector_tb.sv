// Detector unit bench
`timescale 1ns/1ps

module detector_tb;

localparam SAMPLE_WORDS = 6144;
localparam LLR_WORDS = 4096;
localparam PHASE_CYCLES = 200000;

reg clk = 1'b0;
reg rst = 1'b1;

always #0.5 clk = !clk;

// ports
reg         job_valid = 1'b0;
wire        job_ready;
reg  [3:0]  job_id = 4'd0;
reg  [1:0]  job_slot = 2'd0;
reg  [9:0]  job_first = 10'd0;
reg  [10:0] job_count = 11'd0;
reg  [10:0] job_sector_len = 11'd0;
reg         job_apriori = 1'b0;
reg  [23:0] job_taps = 24'd0;
reg  [1:0]  job_apri_shift = 2'd0;
reg  [2:0]  job_ext_shift = 3'd0;
wire        done_valid;
wire [3:0]  done_id;
reg  [2:0]  abort_slot = 3'd0;
reg  [38:0] slot_stored = 39'd0;
wire        busy;
wire        smp_req_valid;
wire [14:0] smp_req_addr;
reg         smp_gnt = 1'b0;
reg         smp_rvalid = 1'b0;
reg  [35:0] smp_rdata = 36'd0;
wire        llr_req_valid;
wire        llr_req_write;
wire [13:0] llr_req_addr;
wire [35:0] llr_req_wdata;
reg         llr_gnt = 1'b0;
reg         llr_rvalid = 1'b0;
reg  [35:0] llr_rdata = 36'd0;

detector dut (
    .clk(clk),
    .rst(rst),
    .job_valid(job_valid),
    .job_ready(job_ready),
    .job_id(job_id),
    .job_slot(job_slot),
    .job_first(job_first),
    .job_count(job_count),
    .job_sector_len(job_sector_len),
    .job_apriori(job_apriori),
    .job_taps(job_taps),
    .job_apri_shift(job_apri_shift),
    .job_ext_shift(job_ext_shift),
    .done_valid(done_valid),
    .done_id(done_id),
    .abort_slot(abort_slot),
    .slot_stored(slot_stored),
    .busy(busy),
    .smp_req_valid(smp_req_valid),
    .smp_req_addr(smp_req_addr),
    .smp_gnt(smp_gnt),
    .smp_rvalid(smp_rvalid),
    .smp_rdata(smp_rdata),
    .llr_req_valid(llr_req_valid),
    .llr_req_write(llr_req_write),
    .llr_req_addr(llr_req_addr),
    .llr_req_wdata(llr_req_wdata),
    .llr_gnt(llr_gnt),
    .llr_rvalid(llr_rvalid),
    .llr_rdata(llr_rdata)
);

// bank contents and expected LLR words
reg [35:0]  sample_memory [0:3*SAMPLE_WORDS-1];
reg [35:0]  llr_memory [0:3*LLR_WORDS-1];
reg [37:0]  expect_memory [0:3*LLR_WORDS-1];
reg         written [0:3*LLR_WORDS-1];
reg [127:0] jobs [0:63];
reg [31:0]  settings [0:9];
reg [31:0]  phase_total [0:0];

// read returns, three cycles after the grant
reg         sample_return_valid [0:3];
reg [35:0]  sample_return_data [0:3];
reg         llr_return_valid [0:3];
reg [35:0]  llr_return_data [0:3];

// job bookkeeping: waiting, running, done or aborted
localparam WAITING = 0;
localparam RUNNING = 1;
localparam DONE = 2;
localparam ABORTED = 3;
localparam JOBS = 64;
integer     accept_cycle [0:JOBS-1];
integer     state [0:JOBS-1];
integer     finishing;
integer     next_job;
integer     present_cycle;
integer     abort_cycle;
reg [2:0]   abort_mask;
reg [2:0]   blocked;
reg [2:0]   block_next;
reg         accepted;
integer     stored [0:2];
integer     ramp_count;

integer     cycle;
integer     errors;
integer     phase;
integer     phase_start;
integer     pass_cycles;
reg [31:0]  random_state;
string      directory;

// draw from a fixed xorshift sequence
function automatic integer draw_percent();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state % 100;
endfunction

task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 20)
        $display("error: cycle %0d phase %0d: %s", cycle, phase, message);
endtask

// load the files of one phase
task automatic load_phase(input integer number);
    integer index;
    for (index = 0; index < 3 * SAMPLE_WORDS; index = index + 1)
        sample_memory[index] = 36'd0;
    for (index = 0; index < 3 * LLR_WORDS; index = index + 1) begin
        llr_memory[index] = 36'd0;
        expect_memory[index] = 38'd0;
        written[index] = 1'b0;
    end
    $readmemh($sformatf("%s/phase%0d.samples", directory, number), sample_memory);
    $readmemh($sformatf("%s/phase%0d.priors", directory, number), llr_memory);
    $readmemh($sformatf("%s/phase%0d.expect", directory, number), expect_memory);
    $readmemh($sformatf("%s/phase%0d.jobs", directory, number), jobs);
    $readmemh($sformatf("%s/phase%0d.cfg", directory, number), settings);
endtask

// check the words of a finished job
task automatic check_job_words(input integer number);
    integer slot;
    integer first;
    integer count;
    integer word;
    slot = jobs[number][63:62];
    first = jobs[number][61:52];
    count = jobs[number][51:41];
    for (word = 4 * first; word < 4 * (first + count); word = word + 1)
        if (expect_memory[LLR_WORDS * slot + word][36] && !written[LLR_WORDS * slot + word])
            fail($sformatf("job %0d done before LLR word %0d of slot %0d", number, word, slot));
endtask

// find a running job of the slot whose windows hold the word
function automatic bit wanted(input integer slot, input integer word, input bit prior);
    integer index;
    integer first;
    integer last;
    for (index = 0; index < next_job; index = index + 1)
        if (state[index] == RUNNING && jobs[index][63:62] == slot) begin
            first = jobs[index][61:52];
            last = first + jobs[index][51:41] - 1;
            if (prior && jobs[index][29] && word >= 4 * first && word < 4 * (last + 1))
                return 1'b1;
            if (!prior && word >= 6 * (first == 0 ? 0 : first - 1) &&
                word < 6 * (last + 1 < jobs[index][40:30] ? last + 2 : last + 1))
                return 1'b1;
        end
    return 1'b0;
endfunction

// allow, but no longer require, the words of an aborted job
task automatic drop_job(input integer number);
    integer slot;
    integer first;
    integer count;
    integer word;
    slot = jobs[number][63:62];
    first = jobs[number][61:52];
    count = jobs[number][51:41];
    state[number] = ABORTED;
    for (word = 4 * first; word < 4 * (first + count); word = word + 1)
        expect_memory[LLR_WORDS * slot + word] = {2'b10, expect_memory[LLR_WORDS * slot + word][35:0]};
    $display("  job %0d aborted", number);
endtask

// one clock cycle of the bank and job model, evaluated mid-cycle
task automatic step_cycle();
    integer index;
    integer finish_next;
    integer slot;
    integer word;
    integer address;
    integer bank;
    reg [127:0] entry;
    @(negedge clk);
    cycle = cycle + 1;
    finish_next = -1;

    // end an abort pulse; the slot may issue nothing from now on
    abort_slot = 3'd0;
    blocked = blocked | block_next;
    block_next = 3'd0;

    // pulse an abort; its requests in this cycle may still be granted
    if (cycle == abort_cycle) begin
        abort_slot = abort_mask;
        block_next = abort_mask;
    end

    // grow the stored count of a slot that is still arriving
    if (settings[4] != 0 && stored[settings[3]] < settings[6 + settings[3]]) begin
        ramp_count = ramp_count + 1;
        if (ramp_count == settings[4]) begin
            ramp_count = 0;
            stored[settings[3]] = stored[settings[3]] + 1;
        end
    end
    slot_stored = {stored[2][12:0], stored[1][12:0], stored[0][12:0]};

    // return reads granted three cycles ago
    smp_rvalid = sample_return_valid[cycle % 4];
    smp_rdata = sample_return_data[cycle % 4];
    sample_return_valid[cycle % 4] = 1'b0;
    llr_rvalid = llr_return_valid[cycle % 4];
    llr_rdata = llr_return_data[cycle % 4];
    llr_return_valid[cycle % 4] = 1'b0;

    // present the next job once the previous one is taken
    if (accepted) begin
        job_valid = 1'b0;
        accepted = 1'b0;
    end
    if (!job_valid && next_job < settings[0] && cycle >= present_cycle) begin
        entry = jobs[next_job];
        job_id = entry[67:64];
        job_slot = entry[63:62];
        job_first = entry[61:52];
        job_count = entry[51:41];
        job_sector_len = entry[40:30];
        job_apriori = entry[29];
        job_taps = entry[28:5];
        job_apri_shift = entry[4:3];
        job_ext_shift = entry[2:0];
        job_valid = 1'b1;
    end
    if (job_valid && job_ready) begin
        entry = jobs[next_job];
        accept_cycle[next_job] = cycle;
        state[next_job] = RUNNING;
        if (entry[88:73] != 0) begin
            abort_cycle = cycle + entry[88:73];
            abort_mask = entry[72:70];
        end
        blocked[entry[63:62]] = 1'b0;
        block_next[entry[63:62]] = 1'b0;
        next_job = next_job + 1;
        if (next_job < settings[0])
            present_cycle = cycle + 1 + jobs[next_job][104:89];
        accepted = 1'b1;
    end

    // grant or refuse the sample request
    smp_gnt = 1'b0;
    if (smp_req_valid) begin
        bank = smp_req_addr[14:11];
        slot = bank / 3;
        word = (bank % 3) * 2048 + smp_req_addr[10:0];
        if (bank > 8)
            fail($sformatf("sample bank %0d", bank));
        else if (blocked[slot])
            fail($sformatf("sample request to aborted slot %0d", slot));
        else if (word >= stored[slot])
            fail($sformatf("sample word %0d of slot %0d not stored yet (%0d)", word, slot, stored[slot]));
        else if (!wanted(slot, word, 1'b0))
            fail($sformatf("sample word %0d of slot %0d outside the running jobs", word, slot));
        else if (draw_percent() >= settings[1]) begin
            smp_gnt = 1'b1;
            sample_return_valid[(cycle + 3) % 4] = 1'b1;
            sample_return_data[(cycle + 3) % 4] = sample_memory[SAMPLE_WORDS * slot + word];
        end
    end

    // grant or refuse the LLR request, and check each write
    llr_gnt = 1'b0;
    if (llr_req_valid) begin
        slot = llr_req_addr[13:12];
        address = LLR_WORDS * slot + llr_req_addr[11:0];
        if (slot > 2)
            fail($sformatf("LLR bank of slot %0d", slot));
        else if (blocked[slot])
            fail($sformatf("LLR request to aborted slot %0d", slot));
        else if (draw_percent() >= settings[2]) begin
            llr_gnt = 1'b1;
            if (llr_req_write) begin
                if (expect_memory[address][36]) begin
                    if (written[address])
                        fail($sformatf("LLR word %0d of slot %0d written twice", llr_req_addr[11:0], slot));
                    else if (llr_req_wdata != expect_memory[address][35:0])
                        fail($sformatf("LLR word %0d of slot %0d is %09x, expected %09x",
                                       llr_req_addr[11:0], slot, llr_req_wdata, expect_memory[address][35:0]));
                end else if (!expect_memory[address][37]) begin
                    fail($sformatf("unexpected LLR write to word %0d of slot %0d", llr_req_addr[11:0], slot));
                end
                written[address] = 1'b1;
                llr_memory[address] = llr_req_wdata;

                // the grant of a job's last word ends it
                for (index = 0; index < next_job; index = index + 1)
                    if (state[index] == RUNNING && jobs[index][63:62] == slot && !abort_slot[slot] &&
                        llr_req_addr[11:0] == 4 * (jobs[index][61:52] + jobs[index][51:41] - 1)) begin
                        state[index] = DONE;
                        finish_next = index;
                    end
            end else begin
                if (!wanted(slot, llr_req_addr[11:0], 1'b1))
                    fail($sformatf("a-priori word %0d of slot %0d read outside the running later passes",
                                   llr_req_addr[11:0], slot));
                llr_return_valid[(cycle + 3) % 4] = 1'b1;
                llr_return_data[(cycle + 3) % 4] = llr_memory[address];
            end
        end
    end

    // expect the completion one cycle after the last write
    if (finishing >= 0) begin
        if (!done_valid || done_id != jobs[finishing][67:64])
            fail($sformatf("no completion for job %0d after its last LLR write", finishing));
        for (index = 0; index < finishing; index = index + 1)
            if (state[index] == RUNNING)
                fail($sformatf("job %0d done before the older job %0d", finishing, index));
        check_job_words(finishing);
        $display("  job %0d done, %0d cycles from acceptance to its last LLR write",
                 finishing, cycle - accept_cycle[finishing]);
        pass_cycles = pass_cycles + cycle - accept_cycle[finishing];
    end else if (done_valid) begin
        fail($sformatf("completion for job id %0d without its last LLR write", done_id));
    end
    finishing = finish_next;

    // drop every job of an aborted slot that was running before this cycle's acceptance
    for (index = 0; index < next_job; index = index + 1)
        if (state[index] == RUNNING && abort_slot[jobs[index][63:62]] && !(accepted && index == next_job - 1))
            drop_job(index);
endtask

function automatic bit running();
    integer index;
    for (index = 0; index < next_job; index = index + 1)
        if (state[index] == RUNNING)
            return 1'b1;
    return 1'b0;
endfunction

task automatic run_phase(input integer number);
    integer index;
    integer quiet;
    load_phase(number);
    $display("phase %0d: %0d jobs, refusals %0d%% and %0d%%", number, settings[0], settings[1], settings[2]);
    for (index = 0; index < 3; index = index + 1)
        stored[index] = (settings[4] != 0 && settings[3] == index) ? settings[5] : settings[6 + index];
    ramp_count = 0;
    next_job = 0;
    present_cycle = cycle + 1;
    abort_cycle = -1;
    blocked = 3'b000;
    block_next = 3'b000;
    for (index = 0; index < JOBS; index = index + 1)
        state[index] = WAITING;
    finishing = -1;
    pass_cycles = 0;
    phase_start = cycle;
    quiet = 0;

    // run until every job is taken and done and the detector is idle
    while (quiet < 8) begin
        step_cycle();
        if (next_job == settings[0] && !running() && !job_valid && abort_slot == 3'd0 &&
            cycle > abort_cycle && !busy)
            quiet = quiet + 1;
        else
            quiet = 0;
        if (cycle - phase_start > PHASE_CYCLES) begin
            fail("phase does not finish");
            quiet = 8;
        end
    end

    // every job ended as expected, every expected word written, the detector free again
    for (index = 0; index < settings[0]; index = index + 1)
        if ((jobs[index][69:68] == 2'd1 && state[index] != DONE) ||
            (jobs[index][69:68] == 2'd2 && state[index] != ABORTED))
            fail($sformatf("job %0d ended in state %0d", index, state[index]));
    for (index = 0; index < 3 * LLR_WORDS; index = index + 1)
        if (expect_memory[index][36] && !written[index])
            fail($sformatf("LLR word %0d of slot %0d never written", index % LLR_WORDS, index / LLR_WORDS));
    if (!job_ready)
        fail("job_ready low when idle");
    $display("phase %0d: %0d cycles, %0d cycles of jobs", number, cycle - phase_start, pass_cycles);
    if (settings[9] != 0 && pass_cycles > settings[9])
        fail($sformatf("jobs took %0d cycles, more than %0d", pass_cycles, settings[9]));
endtask

initial begin
    integer index;
    errors = 0;
    cycle = 0;
    accepted = 1'b0;
    random_state = 32'h1234_5678;
    for (index = 0; index < 4; index = index + 1) begin
        sample_return_valid[index] = 1'b0;
        llr_return_valid[index] = 1'b0;
    end
    if (!$value$plusargs("cases=%s", directory))
        directory = "build/det/cases";
    $readmemh({directory, "/phases.cfg"}, phase_total);

    // reset, then run every phase
    repeat (4) @(negedge clk);
    rst = 1'b0;
    if (phase_total[0] == 0)
        fail("no phases to run");
    for (phase = 0; phase < phase_total[0]; phase = phase + 1)
        run_phase(phase);

    $display("%0d phases run", phase_total[0]);
    if (errors == 0)
        $display("BENCH PASS");
    else
        $display("BENCH FAIL: %0d errors", errors);
    $finish;
end

endmodule
