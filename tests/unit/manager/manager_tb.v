// Sector manager unit test
`timescale 1ns/1ps

module manager_tb;

localparam NUM_DET = 4;

reg clk;
reg rst;

initial begin
    clk = 1'b0;
    forever #0.588 clk = ~clk;
end

// Configuration
reg  [10:0]          cfg_sector_len;
reg  [10:0]          cfg_segment_len;
reg  [3:0]           cfg_pass_limit;
wire [23:0]          cfg_taps = 24'h03_09_09;
wire [1:0]           cfg_apri_shift = 2'd1;
wire [2:0]           cfg_ext_shift = 3'd3;

// Writer side
reg                  start_valid;
wire                 start_ready;
wire [1:0]           start_slot;
reg                  close_valid;
reg  [1:0]           close_slot;
reg  [12:0]          close_words;
reg                  trunc_valid = 1'b0;
reg  [5:0]           trunc_count = 6'd0;
reg  [12:0]          stored0;
reg  [12:0]          stored1;
reg  [12:0]          stored2;
wire [38:0]          slot_stored = {stored2, stored1, stored0};

// Detector side
wire [NUM_DET-1:0]   job_valid;
wire [NUM_DET-1:0]   job_ready;
wire [3:0]           job_id;
wire [1:0]           job_slot;
wire [9:0]           job_first;
wire [10:0]          job_count;
wire [10:0]          job_sector_len;
wire                 job_apriori;
wire [23:0]          job_taps;
wire [1:0]           job_apri_shift;
wire [2:0]           job_ext_shift;
reg  [NUM_DET-1:0]   done_valid;
reg  [NUM_DET*4-1:0] done_id;
wire [2:0]           abort_slot;
wire [NUM_DET-1:0]   det_busy;
wire [NUM_DET-1:0]   det_enable;

// Decoder port side
wire                 djob_valid;
wire                 djob_ready;
wire [1:0]           djob_slot;
wire [1:0]           djob_tag;
wire [10:0]          djob_len;
wire                 djob_kill;
reg                  drd_done;
reg                  wr_last_valid;
reg  [1:0]           wr_last_tag;
reg                  hd_last_valid;
reg  [1:0]           hd_last_tag;
reg                  hd_converged;
wire [3:0]           region_wr_enable;
wire [3:0]           region_hd_enable;
wire [7:0]           region_slot;

// Retire side
wire                 rjob_valid;
wire                 rjob_ready;
wire [31:0]          rjob_header;
wire [1:0]           rjob_region;
wire [10:0]          rjob_len;
reg                  rjob_done;
reg  [1:0]           rjob_done_region;

// Counters
wire [6:0]           ev_started;
wire                 ev_retired;
wire                 ev_pass;
wire                 ev_converged;
wire                 ev_evicted;
wire [6:0]           ev_truncated;
wire [6:0]           ev_retire_dropped;
wire [15:0]          pass_cycles;
wire [2:0]           busy_count;
wire [15:0]          status;

sector_manager #(.NUM_DET(NUM_DET)) dut (
    .clk               (clk),
    .rst               (rst),
    .cfg_sector_len    (cfg_sector_len),
    .cfg_segment_len   (cfg_segment_len),
    .cfg_pass_limit    (cfg_pass_limit),
    .cfg_taps          (cfg_taps),
    .cfg_apri_shift    (cfg_apri_shift),
    .cfg_ext_shift     (cfg_ext_shift),
    .start_valid       (start_valid),
    .start_ready       (start_ready),
    .start_slot        (start_slot),
    .close_valid       (close_valid),
    .close_slot        (close_slot),
    .close_words       (close_words),
    .trunc_valid       (trunc_valid),
    .trunc_count       (trunc_count),
    .slot_stored       (slot_stored),
    .job_valid         (job_valid),
    .job_ready         (job_ready),
    .job_id            (job_id),
    .job_slot          (job_slot),
    .job_first         (job_first),
    .job_count         (job_count),
    .job_sector_len    (job_sector_len),
    .job_apriori       (job_apriori),
    .job_taps          (job_taps),
    .job_apri_shift    (job_apri_shift),
    .job_ext_shift     (job_ext_shift),
    .done_valid        (done_valid),
    .done_id           (done_id),
    .abort_slot        (abort_slot),
    .det_busy          (det_busy),
    .det_enable        (det_enable),
    .djob_valid        (djob_valid),
    .djob_ready        (djob_ready),
    .djob_slot         (djob_slot),
    .djob_tag          (djob_tag),
    .djob_len          (djob_len),
    .djob_kill         (djob_kill),
    .drd_done          (drd_done),
    .wr_last_valid     (wr_last_valid),
    .wr_last_tag       (wr_last_tag),
    .hd_last_valid     (hd_last_valid),
    .hd_last_tag       (hd_last_tag),
    .hd_converged      (hd_converged),
    .region_wr_enable  (region_wr_enable),
    .region_hd_enable  (region_hd_enable),
    .region_slot       (region_slot),
    .rjob_valid        (rjob_valid),
    .rjob_ready        (rjob_ready),
    .rjob_header       (rjob_header),
    .rjob_region       (rjob_region),
    .rjob_len          (rjob_len),
    .rjob_done         (rjob_done),
    .rjob_done_region  (rjob_done_region),
    .ev_started        (ev_started),
    .ev_retired        (ev_retired),
    .ev_pass           (ev_pass),
    .ev_converged      (ev_converged),
    .ev_evicted        (ev_evicted),
    .ev_truncated      (ev_truncated),
    .ev_retire_dropped (ev_retire_dropped),
    .pass_cycles       (pass_cycles),
    .busy_count        (busy_count),
    .status            (status)
);

integer errors;
integer cycle;
integer last_start_cycle;

task check;
    input       ok;
    input [8*64-1:0] what;
    begin
        if (!ok) begin
            errors = errors + 1;
            $display("  FAIL at cycle %0d: %0s", cycle, what);
        end
    end
endtask

always @(posedge clk) begin
    cycle <= cycle + 1;
end

// Track which slots are closed, for the dispatch rule
reg  [2:0]  closed;
reg  [12:0] stored_now;

// Detector models: a job runs det_delay cycles unless det_hold is set, and an
// abort drops it after two more busy cycles. With det_timed set a job of n
// windows runs n + 1 periods of 36 cycles, one more for a warm-up, and 50
// cycles of fill.
reg              det_hold;
reg              det_timed;
integer          det_delay;
reg  [NUM_DET-1:0] det_active;
reg  [1:0]       det_drain [0:NUM_DET-1];
reg  [3:0]       det_id [0:NUM_DET-1];
reg  [1:0]       det_slot [0:NUM_DET-1];
integer          det_timer [0:NUM_DET-1];
integer          jobs;
integer          jobs_apriori;
integer          aborts;
reg  [9:0]       last_first;
reg  [10:0]      last_count;
integer          d;

genvar g;
generate
    for (g = 0; g < NUM_DET; g = g + 1) begin : det_model
        assign job_ready[g] = ~det_active[g] & (det_drain[g] == 2'd0);
        assign det_busy[g] = det_active[g] | (det_drain[g] != 2'd0);
    end
endgenerate

always @(posedge clk) begin
    for (d = 0; d < NUM_DET; d = d + 1) begin
        done_valid[d] <= 1'b0;
        if (rst) begin
            det_active[d] <= 1'b0;
            det_drain[d] <= 2'd0;
        end else if (job_valid[d] & job_ready[d]) begin
            det_active[d] <= 1'b1;
            det_id[d] <= job_id;
            det_slot[d] <= job_slot;
            det_timer[d] <= det_timed ? (job_count + 1 + (job_first != 10'd0)) * 36 + 50 : det_delay;
        end else if (det_active[d] & abort_slot[det_slot[d]]) begin
            det_active[d] <= 1'b0;
            det_drain[d] <= 2'd2;
        end else if (det_active[d] & ~det_hold) begin
            if (det_timer[d] == 0) begin
                det_active[d] <= 1'b0;
                done_valid[d] <= 1'b1;
                done_id[4*d +: 4] <= det_id[d];
            end else begin
                det_timer[d] <= det_timer[d] - 1;
            end
        end
        if (det_drain[d] != 2'd0) begin
            det_drain[d] <= det_drain[d] - 2'd1;
        end
    end
end

// Count the passes started in each slot, from the first segment of each
integer          later_jobs [0:2];
integer          slot_sector [0:2];
integer          pass_starts [0:63];
integer          starts_seen;
integer          start_at [0:63];
integer          pass_at [0:63][0:3];
integer          issue_at [0:63][0:3];
integer          read_at [0:63][0:3];
integer          issues [0:63];
integer          port_sector;

always @(posedge clk) begin
    if (!rst && start_ready) begin
        slot_sector[start_slot] = starts_seen;
        pass_starts[starts_seen] = 0;
        issues[starts_seen] = 0;
        start_at[starts_seen] = cycle;
        starts_seen = starts_seen + 1;
    end
    if (!rst && (|(job_valid & job_ready))) begin
        if (job_apriori) begin
            later_jobs[job_slot] = later_jobs[job_slot] + 1;
        end
        if (job_first == 10'd0) begin
            if (pass_starts[slot_sector[job_slot]] < 4) begin
                pass_at[slot_sector[job_slot]][pass_starts[slot_sector[job_slot]]] = cycle;
            end
            pass_starts[slot_sector[job_slot]] = pass_starts[slot_sector[job_slot]] + 1;
        end
    end
end

// Check every dispatched job against the slot's stored words
always @(posedge clk) begin
    if (!rst && (|(job_valid & job_ready))) begin
        jobs = jobs + 1;
        last_first = job_first;
        last_count = job_count;
        stored_now = (job_slot == 2'd0) ? stored0 : (job_slot == 2'd1) ? stored1 : stored2;
        if (job_apriori) begin
            jobs_apriori = jobs_apriori + 1;
        end else if (!closed[job_slot]) begin
            check(stored_now >= 6 * (((job_first + 2) < job_sector_len) ? (job_first + 2) : job_sector_len), "first-pass job before its words are stored");
        end
        check(job_count != 11'd0 && job_first + job_count <= job_sector_len, "job outside the sector");
    end
    if (!rst && (abort_slot != 3'd0)) begin
        aborts = aborts + 1;
    end
end

// Decoder port model: a stream runs stream_cycles cycles unless stream_hold is set
reg         stream_hold;
reg         djob_block;
integer     stream_cycles;
reg         port_active;
reg         port_killed;
reg  [1:0]  port_tag;
integer     port_timer;
integer     djobs;
integer     kills;
reg  [1:0]  slot_tag [0:2];

assign djob_ready = ~port_active & ~djob_block;

always @(posedge clk) begin
    drd_done <= 1'b0;
    if (rst) begin
        port_active <= 1'b0;
        port_killed <= 1'b0;
    end else if (djob_valid & djob_ready) begin
        port_active <= 1'b1;
        port_killed <= 1'b0;
        port_tag <= djob_tag;
        port_timer <= stream_cycles;
        djobs = djobs + 1;
        slot_tag[djob_slot] = djob_tag;
        check(djob_len == cfg_sector_len, "decoder job length");
    end else if (port_active) begin
        if (djob_kill) begin
            port_killed <= 1'b1;
            kills = kills + 1;
        end
        if (!stream_hold) begin
            if (port_timer == 0) begin
                port_active <= 1'b0;
                drd_done <= 1'b1;
            end else begin
                port_timer <= port_timer - 1;
            end
        end
    end
end

// Time each sector's decoder jobs
always @(posedge clk) begin
    if (!rst && djob_valid && djob_ready) begin
        port_sector = slot_sector[djob_slot];
        if (issues[port_sector] < 4) begin
            issue_at[port_sector][issues[port_sector]] = cycle;
        end
        issues[port_sector] = issues[port_sector] + 1;
    end
    if (!rst && drd_done && !port_killed && issues[port_sector] <= 4) begin
        read_at[port_sector][issues[port_sector] - 1] = cycle;
    end
end

// Note whether dec_hd of the watched tag could be stored from the cycle of
// drd_done on, the first cycle in which the decoder may return a word
reg  [1:0]  watch_tag;
reg         watch_drd;
reg         watch_hd_open;

always @(posedge clk) begin
    if (rst) begin
        watch_drd <= 1'b0;
        watch_hd_open <= 1'b0;
    end else begin
        if (drd_done) begin
            watch_drd <= 1'b1;
        end
        if ((drd_done | watch_drd) & region_hd_enable[watch_tag]) begin
            watch_hd_open <= 1'b1;
        end
    end
end

// Retire model: takes a job when allowed, ends its stream four cycles later
reg         retire_allow;
reg         ret_active;
integer     ret_timer;
integer     retires;
reg  [31:0] ret_header [0:255];
reg  [1:0]  ret_region [0:255];
reg  [10:0] ret_len [0:255];
reg  [1:0]  ret_region_now;

assign rjob_ready = ~ret_active & retire_allow;

always @(posedge clk) begin
    rjob_done <= 1'b0;
    if (rst) begin
        ret_active <= 1'b0;
    end else if (rjob_valid & rjob_ready) begin
        ret_active <= 1'b1;
        ret_timer <= 4;
        ret_header[retires] = rjob_header;
        ret_region[retires] = rjob_region;
        ret_len[retires] = rjob_len;
        ret_region_now <= rjob_region;
        retires = retires + 1;
    end else if (ret_active) begin
        if (ret_timer == 0) begin
            ret_active <= 1'b0;
            rjob_done <= 1'b1;
            rjob_done_region <= ret_region_now;
        end else begin
            ret_timer <= ret_timer - 1;
        end
    end
end

// Count the event pulses
integer n_started;
integer n_retired;
integer n_pass;
integer n_converged;
integer n_evicted;
integer n_truncated;
integer n_dropped;

integer last_pass_cycles;
integer max_started;
integer max_truncated;

always @(posedge clk) begin
    if (!rst && ev_pass) begin
        last_pass_cycles = pass_cycles;
    end
    if (!rst) begin
        n_started = n_started + ev_started;
        n_retired = n_retired + ev_retired;
        n_pass = n_pass + ev_pass;
        n_converged = n_converged + ev_converged;
        n_evicted = n_evicted + ev_evicted;
        n_truncated = n_truncated + ev_truncated;
        n_dropped = n_dropped + ev_retire_dropped;
        if (ev_started > max_started) begin
            max_started = ev_started;
        end
        if (ev_truncated > max_truncated) begin
            max_truncated = ev_truncated;
        end
    end
end

// Full-rate source: a sector every arrival_cycles, its words stored evenly
// and the sector closed one cycle before the next start
reg         source_run;
reg         source_filling;
integer     arrival_cycles;
integer     source_sectors;
integer     source_sent;
integer     source_next;
integer     source_begin;
integer     source_words;
reg  [1:0]  source_slot;

always @(negedge clk) begin
    if (source_run) begin
        close_valid = 1'b0;
        if (start_valid && start_ready) begin
            start_valid = 1'b0;
            source_slot = start_slot;
            source_begin = source_next;
            source_filling = 1'b1;
            closed[start_slot] = 1'b0;
        end else if (!source_filling && !start_valid && source_sent < source_sectors && cycle >= source_next) begin
            start_valid = 1'b1;
        end
        if (source_filling) begin
            source_words = (cycle - source_begin) * 6 * cfg_sector_len / (arrival_cycles - 2);
            if (source_words >= 6 * cfg_sector_len) begin
                source_words = 6 * cfg_sector_len;
                close_valid = 1'b1;
                close_slot = source_slot;
                close_words = source_words;
                closed[source_slot] = 1'b1;
                source_filling = 1'b0;
                source_sent = source_sent + 1;
                source_next = source_begin + arrival_cycles;
            end
            case (source_slot)
                2'd0: stored0 = source_words;
                2'd1: stored1 = source_words;
                default: stored2 = source_words;
            endcase
        end
    end
end

// Decoder returns: both lasts of a job return_cycles after its dec_rd_last
reg         returns_auto;
integer     return_cycles;
integer     return_due [0:3];
integer     tag_index;

always @(posedge clk) begin
    if (rst) begin
        for (tag_index = 0; tag_index < 4; tag_index = tag_index + 1) begin
            return_due[tag_index] = -1;
        end
    end else if (returns_auto && drd_done) begin
        return_due[port_tag] = cycle + return_cycles;
    end
end

always @(negedge clk) begin
    if (returns_auto) begin
        wr_last_valid = 1'b0;
        hd_last_valid = 1'b0;
        for (tag_index = 0; tag_index < 4; tag_index = tag_index + 1) begin
            if (return_due[tag_index] == cycle) begin
                wr_last_valid = 1'b1;
                wr_last_tag = tag_index;
                hd_last_valid = 1'b1;
                hd_last_tag = tag_index;
                hd_converged = 1'b0;
                return_due[tag_index] = -1;
            end
        end
    end
end

// Stimulus helpers

task step;
    input integer n;
    integer k;
    begin
        for (k = 0; k < n; k = k + 1) begin
            @(posedge clk);
        end
    end
endtask

task reset_all;
    begin
        @(negedge clk);
        rst = 1'b1;
        cfg_sector_len = 11'd8;
        cfg_segment_len = 11'd4;
        cfg_pass_limit = 4'd2;
        start_valid = 1'b0;
        close_valid = 1'b0;
        close_slot = 2'd0;
        close_words = 13'd0;
        trunc_valid = 1'b0;
        trunc_count = 6'd0;
        stored0 = 13'd0;
        stored1 = 13'd0;
        stored2 = 13'd0;
        closed = 3'd0;
        wr_last_valid = 1'b0;
        wr_last_tag = 2'd0;
        hd_last_valid = 1'b0;
        hd_last_tag = 2'd0;
        hd_converged = 1'b0;
        det_hold = 1'b0;
        det_timed = 1'b0;
        det_delay = 20;
        source_run = 1'b0;
        source_filling = 1'b0;
        returns_auto = 1'b0;
        stream_hold = 1'b0;
        djob_block = 1'b0;
        stream_cycles = 10;
        retire_allow = 1'b1;
        step(4);
        @(negedge clk);
        rst = 1'b0;
        jobs = 0;
        jobs_apriori = 0;
        aborts = 0;
        djobs = 0;
        kills = 0;
        retires = 0;
        starts_seen = 0;
        later_jobs[0] = 0;
        later_jobs[1] = 0;
        later_jobs[2] = 0;
        n_started = 0;
        n_retired = 0;
        n_pass = 0;
        n_converged = 0;
        n_evicted = 0;
        n_truncated = 0;
        n_dropped = 0;
        step(2);
    end
endtask

task set_stored;
    input [1:0]  slot;
    input [12:0] words;
    begin
        @(negedge clk);
        case (slot)
            2'd0: stored0 = words;
            2'd1: stored1 = words;
            default: stored2 = words;
        endcase
    end
endtask

// Ask for a slot as the writer does; start_valid falls after start_ready.
task start_sector;
    output [1:0] slot;
    integer k;
    begin
        @(negedge clk);
        start_valid = 1'b1;
        k = 0;
        @(posedge clk);
        while (!start_ready && k < 200) begin
            k = k + 1;
            @(posedge clk);
        end
        check(start_ready, "start_ready");
        slot = start_slot;
        last_start_cycle = cycle;
        @(negedge clk);
        start_valid = 1'b0;
        closed[slot] = 1'b0;
        case (slot)
            2'd0: stored0 = 13'd0;
            2'd1: stored1 = 13'd0;
            default: stored2 = 13'd0;
        endcase
    end
endtask

task close_sector;
    input [1:0]  slot;
    input [12:0] words;
    begin
        @(negedge clk);
        close_valid = 1'b1;
        close_slot = slot;
        close_words = words;
        if (words == 6 * cfg_sector_len) begin
            closed[slot] = 1'b1;
        end
        @(negedge clk);
        close_valid = 1'b0;
    end
endtask

// Start a sector, store all of it and close it
task full_sector;
    output [1:0] slot;
    begin
        start_sector(slot);
        set_stored(slot, 6 * cfg_sector_len);
        close_sector(slot, 6 * cfg_sector_len);
    end
endtask

// Pass on a count of sectors truncated without a slot, as the writer does
task send_count;
    input [5:0] count;
    begin
        @(negedge clk);
        trunc_valid = 1'b1;
        trunc_count = count;
        @(negedge clk);
        trunc_valid = 1'b0;
    end
endtask

// Close a slot and pass on a count in the same cycle
task close_with_count;
    input [1:0]  slot;
    input [12:0] words;
    input [5:0]  count;
    begin
        @(negedge clk);
        close_valid = 1'b1;
        close_slot = slot;
        close_words = words;
        trunc_valid = 1'b1;
        trunc_count = count;
        @(negedge clk);
        close_valid = 1'b0;
        trunc_valid = 1'b0;
    end
endtask

// Pass on a count and ask for a slot in the next cycle
task count_then_start;
    input  [5:0] count;
    output [1:0] slot;
    integer k;
    begin
        @(negedge clk);
        trunc_valid = 1'b1;
        trunc_count = count;
        @(negedge clk);
        trunc_valid = 1'b0;
        start_valid = 1'b1;
        k = 0;
        @(posedge clk);
        while (!start_ready && k < 200) begin
            k = k + 1;
            @(posedge clk);
        end
        check(start_ready, "start_ready after a count");
        slot = start_slot;
        last_start_cycle = cycle;
        @(negedge clk);
        start_valid = 1'b0;
        closed[slot] = 1'b0;
    end
endtask

// Check retire headers first to last: numbers in order from the first
// given, and each truncated sector alone with the error bit and no decisions
task check_run_headers;
    input integer     first;
    input integer     last;
    input [15:0]      number;
    integer k;
    begin
        for (k = first; k <= last; k = k + 1) begin
            if (ret_header[k][15:0] != number + k - first) begin
                errors = errors + 1;
                $display("  FAIL at cycle %0d: retire %0d has sector number %0d, expected %0d",
                         cycle, k, ret_header[k][15:0], number + k - first);
            end
            if (ret_header[k][31:16] != 16'h0080) begin
                errors = errors + 1;
                $display("  FAIL at cycle %0d: retire %0d of sector %0d has header %h, expected the error bit alone",
                         cycle, k, ret_header[k][15:0], ret_header[k]);
            end
        end
    end
endtask

task send_wr;
    input [1:0] tag;
    begin
        @(negedge clk);
        wr_last_valid = 1'b1;
        wr_last_tag = tag;
        @(negedge clk);
        wr_last_valid = 1'b0;
    end
endtask

task send_hd;
    input [1:0] tag;
    input       conv;
    begin
        @(negedge clk);
        hd_last_valid = 1'b1;
        hd_last_tag = tag;
        hd_converged = conv;
        @(negedge clk);
        hd_last_valid = 1'b0;
        hd_converged = 1'b0;
    end
endtask

task wait_djobs;
    input integer n;
    integer k;
    begin
        k = 0;
        while (djobs < n && k < 2000) begin
            k = k + 1;
            @(posedge clk);
        end
        check(djobs >= n, "decoder job issued");
    end
endtask

task wait_stream_end;
    integer k;
    begin
        k = 0;
        @(posedge clk);
        while (port_active && k < 2000) begin
            k = k + 1;
            @(posedge clk);
        end
        check(!port_active, "dec_rd stream ended");
        step(2);
    end
endtask

task wait_retires;
    input integer n;
    integer k;
    begin
        k = 0;
        while (retires < n && k < 2000) begin
            k = k + 1;
            @(posedge clk);
        end
        check(retires >= n, "retire job issued");
    end
endtask

task wait_idle;
    integer k;
    begin
        k = 0;
        while (!status[0] && k < 2000) begin
            k = k + 1;
            @(posedge clk);
        end
        check(status[0], "manager idle");
    end
endtask

task wait_since;
    input integer n;
    begin
        while (cycle < last_start_cycle + n) begin
            @(posedge clk);
        end
    end
endtask

// Finish a sector's decoder job: wait for its stream, then return both lasts
task finish_job;
    input [1:0] slot;
    begin
        wait_stream_end;
        send_hd(slot_tag[slot], 1'b0);
        send_wr(slot_tag[slot]);
    end
endtask

task check_header;
    input integer     k;
    input [15:0]      number;
    input [3:0]       passes;
    input             conv;
    input             evicted;
    input             decisions;
    input             error;
    begin
        check(ret_header[k][15:0] == number, "header sector number");
        check(ret_header[k][19:16] == passes, "header passes");
        check(ret_header[k][20] == conv, "header converged");
        check(ret_header[k][21] == evicted, "header evicted");
        check(ret_header[k][22] == decisions, "header decisions");
        check(ret_header[k][23] == error, "header error");
        check(ret_header[k][31:24] == 8'd0, "header reserved bits");
    end
endtask

reg  [1:0] slot_a;
reg  [1:0] slot_b;
reg  [1:0] slot_c;
reg  [1:0] slot_d;
reg  [1:0] tag_a;
integer    before;
integer    k;
integer    dead_jobs;
integer    full_segment_len;
integer    n;
integer    taken_jobs;

initial begin
    errors = 0;
    cycle = 0;
    rst = 1'b1;

    // Normal life through two passes
    $display("manager: sector life over two passes");
    reset_all;
    start_sector(slot_a);
    step(30);
    check(jobs == 0, "no job before 12 words are stored");
    set_stored(slot_a, 13'd12);
    step(30);
    check(jobs == 1 && last_first == 10'd0 && last_count == 11'd4, "first segment after 12 words");
    set_stored(slot_a, 13'd35);
    step(30);
    check(jobs == 1, "no second segment before 36 words");
    set_stored(slot_a, 13'd36);
    step(30);
    check(jobs == 2 && last_first == 10'd4 && last_count == 11'd4, "second segment after 36 words");
    set_stored(slot_a, 13'd48);
    close_sector(slot_a, 13'd48);
    wait_djobs(1);
    tag_a = djob_tag;
    check(n_pass == 1, "first pass counted");
    check(last_pass_cycles >= 40 && last_pass_cycles <= 50, "pass cycles summed over both segments");
    check(djob_slot == slot_a, "decoder job slot");
    wait_stream_end;
    check(region_wr_enable[tag_a] && region_hd_enable[tag_a], "returns stored while resident");
    check(region_slot[2*tag_a +: 2] == slot_a, "region slot");
    send_hd(tag_a, 1'b0);
    step(40);
    check(jobs == 2, "next pass waits for dec_wr_last");
    send_wr(tag_a);
    step(60);
    check(jobs_apriori == 2, "second pass with a-priori LLRs");
    wait_djobs(2);
    check(djob_tag == tag_a, "same tag for the second job");
    wait_stream_end;
    send_wr(tag_a);
    step(20);
    check(retires == 0, "retire waits for dec_hd_last");
    send_hd(tag_a, 1'b1);
    wait_retires(1);
    check_header(0, 16'd0, 4'd2, 1'b1, 1'b0, 1'b1, 1'b0);
    check(ret_region[0] == tag_a && ret_len[0] == 11'd8, "retire region and length");
    wait_idle;
    check(n_started == 1 && n_retired == 1 && n_converged == 1 && n_pass == 2, "counter events");

    // Eviction: first pass running, no job completed
    $display("manager: eviction during the first pass");
    reset_all;
    cfg_pass_limit = 4'd4;
    det_hold = 1'b1;
    full_sector(slot_a);
    full_sector(slot_b);
    full_sector(slot_c);
    step(30);
    before = aborts;
    start_sector(slot_d);
    check(slot_d == slot_a, "oldest slot given to the new sector");
    check(aborts == before + 1, "jobs of the evicted sector aborted");
    wait_retires(1);
    check_header(0, 16'd0, 4'd0, 1'b0, 1'b1, 1'b0, 1'b0);
    check(n_evicted == 1, "eviction counted");

    // Eviction: later pass running
    $display("manager: eviction during a later pass");
    reset_all;
    cfg_pass_limit = 4'd4;
    full_sector(slot_a);
    wait_djobs(1);
    tag_a = djob_tag;
    wait_stream_end;
    send_hd(tag_a, 1'b0);
    send_wr(tag_a);
    det_hold = 1'b1;
    step(40);
    full_sector(slot_b);
    full_sector(slot_c);
    start_sector(slot_d);
    check(slot_d == slot_a, "oldest slot given to the new sector");
    wait_retires(1);
    check_header(0, 16'd0, 4'd1, 1'b0, 1'b1, 1'b1, 1'b0);
    check(ret_region[0] == tag_a, "decisions of the last job from its region");

    // Eviction: decoder job queued
    $display("manager: eviction with a decoder job queued");
    reset_all;
    cfg_pass_limit = 4'd4;
    full_sector(slot_a);
    wait_djobs(1);
    tag_a = djob_tag;
    wait_stream_end;
    djob_block = 1'b1;
    send_hd(tag_a, 1'b0);
    send_wr(tag_a);
    step(120);
    check(n_pass == 2, "second pass complete and queued");
    det_hold = 1'b1;
    full_sector(slot_b);
    full_sector(slot_c);
    start_sector(slot_d);
    djob_block = 1'b0;
    wait_retires(1);
    check_header(0, 16'd0, 4'd1, 1'b0, 1'b1, 1'b1, 1'b0);
    step(40);
    check(djobs == 1, "queued decoder job cancelled");

    // Eviction: dec_rd under way
    $display("manager: eviction during dec_rd");
    reset_all;
    cfg_pass_limit = 4'd4;
    full_sector(slot_a);
    wait_djobs(1);
    tag_a = djob_tag;
    wait_stream_end;
    send_hd(tag_a, 1'b0);
    send_wr(tag_a);
    stream_hold = 1'b1;
    wait_djobs(2);
    det_hold = 1'b1;
    full_sector(slot_b);
    full_sector(slot_c);
    start_sector(slot_d);
    wait_retires(1);
    check(kills == 1, "stream under way finished with zeros");
    check_header(0, 16'd0, 4'd1, 1'b0, 1'b1, 1'b1, 1'b0);
    check(!region_wr_enable[tag_a] && !region_hd_enable[tag_a], "returns of a dead job dropped");
    check(status[12 + tag_a], "region held while its job is out");
    stream_hold = 1'b0;
    wait_stream_end;
    send_wr(tag_a);
    send_hd(tag_a, 1'b1);
    step(30);
    check(!status[12 + tag_a], "region freed after both returns and the retire");
    check(retires == 1, "no second retire for the dead job");

    // Eviction: job fully taken, returns pending
    $display("manager: eviction with returns pending");
    reset_all;
    cfg_pass_limit = 4'd4;
    full_sector(slot_a);
    wait_djobs(1);
    tag_a = djob_tag;
    wait_stream_end;
    det_hold = 1'b1;
    full_sector(slot_b);
    full_sector(slot_c);
    start_sector(slot_d);
    step(20);
    check(retires == 0, "parked sector waits for dec_hd_last");
    check(!region_wr_enable[tag_a] && region_hd_enable[tag_a], "dec_hd kept, dec_wr dropped");
    send_wr(tag_a);
    step(20);
    check(retires == 0, "dec_wr_last does not retire a parked sector");
    send_hd(tag_a, 1'b1);
    wait_retires(1);
    check_header(0, 16'd0, 4'd1, 1'b1, 1'b1, 1'b1, 1'b0);
    check(ret_region[0] == tag_a, "parked sector retires from its region");

    // Eviction: dec_hd_last seen, dec_wr pending
    $display("manager: eviction after dec_hd_last");
    reset_all;
    cfg_pass_limit = 4'd4;
    full_sector(slot_a);
    wait_djobs(1);
    tag_a = djob_tag;
    wait_stream_end;
    send_hd(tag_a, 1'b0);
    det_hold = 1'b1;
    full_sector(slot_b);
    full_sector(slot_c);
    start_sector(slot_d);
    wait_retires(1);
    check_header(0, 16'd0, 4'd1, 1'b0, 1'b1, 1'b1, 1'b0);
    check(!region_wr_enable[tag_a], "late dec_wr dropped");
    send_wr(tag_a);
    step(30);
    check(!status[12 + tag_a], "region freed after dec_wr_last");

    // Eviction around the end of dec_rd: the job is dead only if no dec_hd
    // word of it could have been stored
    $display("manager: eviction around dec_rd_last");
    dead_jobs = 0;
    taken_jobs = 0;
    for (k = 0; k < 16; k = k + 1) begin
        reset_all;
        cfg_pass_limit = 4'd4;
        stream_hold = 1'b1;
        full_sector(slot_a);
        wait_djobs(1);
        tag_a = djob_tag;
        watch_tag = tag_a;
        det_hold = 1'b1;
        full_sector(slot_b);
        full_sector(slot_c);
        step(20);
        @(negedge clk);
        port_timer = k;
        stream_hold = 1'b0;
        start_valid = 1'b1;
        @(posedge clk);
        while (!start_ready) begin
            @(posedge clk);
        end
        @(negedge clk);
        start_valid = 1'b0;
        wait_stream_end;
        step(10);
        if (retires == 1) begin
            dead_jobs = dead_jobs + 1;
            check(kills == 1, "a dead job's stream is killed");
            check(!watch_hd_open, "dead job while its dec_hd could be stored");
            check_header(0, 16'd0, 4'd0, 1'b0, 1'b1, 1'b0, 1'b0);
        end else begin
            taken_jobs = taken_jobs + 1;
            check(region_hd_enable[tag_a] && !region_wr_enable[tag_a], "taken job keeps dec_hd");
            send_wr(tag_a);
            send_hd(tag_a, 1'b0);
            wait_retires(1);
            check_header(0, 16'd0, 4'd1, 1'b0, 1'b1, 1'b1, 1'b0);
        end
    end
    $display("  %0d evictions found the job dead, %0d found it taken", dead_jobs, taken_jobs);
    check(dead_jobs > 0 && taken_jobs > 0, "both outcomes reached");

    // Truncated sector
    $display("manager: truncated sector");
    reset_all;
    start_sector(slot_a);
    set_stored(slot_a, 13'd20);
    step(20);
    check(jobs == 1, "first segment started");
    before = aborts;
    close_sector(slot_a, 13'd20);
    wait_retires(1);
    check(aborts == before + 1, "jobs of the truncated sector aborted");
    check_header(0, 16'd0, 4'd0, 1'b0, 1'b0, 1'b0, 1'b1);
    check(n_truncated == 1, "truncation counted");
    wait_idle;

    // Full retire queue
    $display("manager: retire queue full");
    reset_all;
    retire_allow = 1'b0;
    for (k = 0; k < 9; k = k + 1) begin
        start_sector(slot_a);
        close_sector(slot_a, 13'd6);
        step(12);
    end
    check(n_dropped == 1, "ninth retire dropped");
    check(status[11:8] == 4'd8, "eight entries queued");
    retire_allow = 1'b1;
    wait_retires(8);
    step(20);
    check(retires == 8 && ret_header[7][15:0] == 16'd7, "queued retires in order");
    wait_idle;

    // Sectors truncated without a slot, between sectors with a slot. Each
    // count is numbered where it arrives and leaves one header per sector.
    $display("manager: counts of sectors truncated without a slot");
    reset_all;
    cfg_pass_limit = 4'd1;
    returns_auto = 1'b1;
    return_cycles = 20;
    max_started = 0;
    max_truncated = 0;
    full_sector(slot_a);
    wait_retires(1);
    check_header(0, 16'd0, 4'd1, 1'b0, 1'b0, 1'b1, 1'b0);
    send_count(6'd3);
    wait_retires(4);
    check_run_headers(1, 3, 16'd1);
    start_sector(slot_b);
    close_with_count(slot_b, 13'd0, 6'd2);
    wait_retires(7);
    check_run_headers(4, 6, 16'd4);
    count_then_start(6'd1, slot_c);
    set_stored(slot_c, 6 * cfg_sector_len - 1);
    step(20);
    close_sector(slot_c, 6 * cfg_sector_len - 1);
    wait_retires(9);
    check_run_headers(7, 8, 16'd7);
    send_count(6'd1);
    send_count(6'd2);
    send_count(6'd63);
    wait_retires(75);
    check_run_headers(9, 74, 16'd9);
    count_then_start(6'd4, slot_a);
    set_stored(slot_a, 6 * cfg_sector_len);
    close_sector(slot_a, 6 * cfg_sector_len);
    wait_retires(80);
    check_run_headers(75, 78, 16'd75);
    check_header(79, 16'd79, 4'd1, 1'b0, 1'b0, 1'b1, 1'b0);
    step(30);
    check(retires == 80, "one retire for each sector");
    wait_idle;
    $display("  %0d retires, %0d started, %0d truncated, %0d retired, at most %0d started and %0d truncated in a cycle",
             retires, n_started, n_truncated, n_retired, max_started, max_truncated);
    check(n_started == 80, "SECTORS_STARTED counts each truncated sector");
    check(n_truncated == 78, "SECTORS_TRUNCATED counts each truncated sector");
    check(n_retired == 80, "SECTORS_RETIRED counts each header");
    check(n_dropped == 0, "no retire dropped");
    check(max_started > 1 && max_truncated > 1, "counts of more than one sector in a cycle");

    // Runs that find the retire queue full are dropped whole
    $display("manager: counts beyond the retire queue");
    reset_all;
    retire_allow = 1'b0;
    for (k = 1; k <= 8; k = k + 1) begin
        send_count(k);
        step(12);
    end
    check(status[11:8] == 4'd8, "eight runs queued");
    check(n_dropped == 0, "eight runs fit");
    send_count(6'd37);
    step(12);
    check(n_dropped == 37, "run of 37 dropped and counted whole");
    send_count(6'd5);
    step(4);
    start_sector(slot_a);
    close_sector(slot_a, 13'd0);
    step(12);
    check(n_dropped == 43, "later run and truncated close dropped and counted");
    check(n_started == 36 + 37 + 5 + 1 && n_truncated == 36 + 37 + 5 + 1, "dropped sectors started and truncated");
    retire_allow = 1'b1;
    wait_retires(36);
    step(30);
    check(retires == 36, "one retire for each queued sector");
    check_run_headers(0, 35, 16'd0);
    send_count(6'd1);
    wait_retires(37);
    check_run_headers(36, 36, 16'd79);
    step(30);
    wait_idle;
    $display("  %0d retires, %0d retired, %0d dropped", retires, n_retired, n_dropped);
    check(n_retired == 37, "SECTORS_RETIRED counts each header");

    // Later passes with no arrivals: a lone sector runs to the pass limit
    $display("manager: lone sector, four passes");
    reset_all;
    cfg_pass_limit = 4'd4;
    det_delay = 200;
    full_sector(slot_a);
    for (k = 0; k < 4; k = k + 1) begin
        wait_djobs(k + 1);
        finish_job(slot_a);
    end
    wait_retires(1);
    check_header(0, 16'd0, 4'd4, 1'b0, 1'b0, 1'b1, 1'b0);
    check(pass_starts[0] == 4, "four passes started");

    // Two residents 500 cycles apart: the older one is forced out by the
    // second start from now, about 1,000 cycles after the last start. A
    // later pass of two 200-cycle segments is expected to take about 235.
    $display("manager: later pass that finishes before its eviction");
    reset_all;
    cfg_pass_limit = 4'd4;
    det_delay = 200;
    full_sector(slot_a);
    before = last_start_cycle;
    wait_djobs(1);
    wait_stream_end;
    wait_since(500);
    full_sector(slot_b);
    check(last_start_cycle - before >= 500 && last_start_cycle - before < 510, "interval of about 500 cycles");
    wait_djobs(2);
    wait_stream_end;
    wait_since(300);
    send_hd(slot_tag[slot_a], 1'b0);
    send_wr(slot_tag[slot_a]);
    step(30);
    check(later_jobs[slot_a] > 0, "later pass started at once");

    $display("manager: later pass held while it cannot finish");
    reset_all;
    cfg_pass_limit = 4'd4;
    det_delay = 200;
    full_sector(slot_a);
    wait_djobs(1);
    wait_stream_end;
    wait_since(500);
    full_sector(slot_b);
    wait_djobs(2);
    wait_stream_end;
    wait_since(850);
    send_hd(slot_tag[slot_a], 1'b0);
    send_wr(slot_tag[slot_a]);
    send_hd(slot_tag[slot_b], 1'b0);
    send_wr(slot_tag[slot_b]);
    step(30);
    check(later_jobs[slot_b] > 0, "younger sector's later pass started");
    check(later_jobs[slot_a] == 0, "older sector's later pass held");
    wait_since(960);
    check(later_jobs[slot_a] == 0, "held while the next start is due");
    wait_since(1040);
    check(later_jobs[slot_a] > 0, "held pass started once the next start is overdue");

    // One segment a pass: no sharing, so the pass is expected to take all of
    // its 200 cycles and does not fit 800 cycles after the last start
    $display("manager: later pass of a single segment");
    reset_all;
    cfg_pass_limit = 4'd4;
    cfg_segment_len = 11'd8;
    det_delay = 200;
    full_sector(slot_a);
    wait_djobs(1);
    wait_stream_end;
    wait_since(500);
    full_sector(slot_b);
    wait_djobs(2);
    wait_stream_end;
    wait_since(800);
    send_hd(slot_tag[slot_a], 1'b0);
    send_wr(slot_tag[slot_a]);
    step(60);
    check(later_jobs[slot_a] == 0, "single-segment pass held");
    wait_since(1040);
    check(later_jobs[slot_a] > 0, "held pass started once the next start is overdue");

    // Three residents: the oldest is forced out by the next start, so only
    // one interval remains
    $display("manager: oldest of three residents");
    reset_all;
    cfg_pass_limit = 4'd4;
    det_delay = 200;
    full_sector(slot_a);
    wait_djobs(1);
    wait_stream_end;
    wait_since(500);
    full_sector(slot_b);
    wait_djobs(2);
    wait_stream_end;
    wait_since(500);
    full_sector(slot_c);
    wait_djobs(3);
    wait_stream_end;
    wait_since(300);
    send_hd(slot_tag[slot_a], 1'b0);
    send_wr(slot_tag[slot_a]);
    send_hd(slot_tag[slot_b], 1'b0);
    send_wr(slot_tag[slot_b]);
    step(30);
    check(later_jobs[slot_b] > 0, "middle sector's later pass started");
    check(later_jobs[slot_a] == 0, "oldest sector's later pass held");
    wait_since(960);
    check(later_jobs[slot_a] == 0, "held while the next start is due");
    wait_since(1040);
    check(later_jobs[slot_a] > 0, "held pass started once the next start is overdue");

    // Full rate: 4 KB sectors every 20,890 cycles at the reset segment length
    // unless +segment_len is given, no convergence, and the decoder's returns
    // end 300 + 4,096 cycles after dec_rd_last. Every sector forced out must
    // leave with two passes and have started no third. The last three run to
    // the limit.
    if (!$value$plusargs("segment_len=%d", full_segment_len)) begin
        full_segment_len = 128;
    end
    $display("manager: full rate, 12 sectors of 1024 windows, %0d-window segments", full_segment_len);
    reset_all;
    cfg_sector_len = 11'd1024;
    cfg_segment_len = full_segment_len;
    cfg_pass_limit = 4'd4;
    det_timed = 1'b1;
    stream_cycles = 4096;
    return_cycles = 300 + 4096;
    returns_auto = 1'b1;
    arrival_cycles = 20890;
    source_sectors = 12;
    source_sent = 0;
    source_next = cycle + 10;
    source_run = 1'b1;
    k = 0;
    while (retires < 12 && k < 400000) begin
        k = k + 1;
        @(posedge clk);
        if (k % 50000 == 0) begin
            $display("  cycle %0d: %0d started, %0d retired", k, starts_seen, retires);
        end
    end
    check(retires == 12, "every sector retired");
    source_run = 1'b0;
    returns_auto = 1'b0;
    for (k = 0; k < retires; k = k + 1) begin
        n = ret_header[k][15:0];
        $display("  sector %0d: %0d passes started, retired with pass %0d%0s", n, pass_starts[n],
                 ret_header[k][19:16], ret_header[k][21] ? ", evicted" : "");
        if (n < 9) begin
            $display("    from its start: job 1 issued %0d, dec_rd_last %0d; pass 2 started %0d, job 2 issued %0d, dec_rd_last %0d; forced out %0d",
                     issue_at[n][0] - start_at[n], read_at[n][0] - start_at[n], pass_at[n][1] - start_at[n],
                     issue_at[n][1] - start_at[n], read_at[n][1] - start_at[n], start_at[n + 3] - start_at[n]);
            check(ret_header[k][21] && ret_header[k][22], "evicted with decisions");
            check(ret_header[k][19:16] == 4'd2, "two passes decoded before eviction");
            check(pass_starts[n] == 2, "two passes started and no third");
        end else begin
            check(!ret_header[k][21] && ret_header[k][19:16] == 4'd4, "pass limit reached with no arrivals");
        end
    end

    if (errors == 0) begin
        $display("PASS");
    end else begin
        $display("FAIL (%0d errors)", errors);
    end
    $finish;
end

// Watchdog
initial begin
    #800000;
    $display("FAIL (watchdog)");
    $finish;
end

endmodule
