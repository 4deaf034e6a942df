// Max-log-MAP detector
module detector (
    input  wire        clk,
    input  wire        rst,

    // job from the sector manager (fields are shared by all detectors)
    input  wire        job_valid,
    output wire        job_ready,
    input  wire [3:0]  job_id,
    input  wire [1:0]  job_slot,
    input  wire [9:0]  job_first,        // first window w0
    input  wire [10:0] job_count,        // windows n, 1..1024
    input  wire [10:0] job_sector_len,   // L
    input  wire        job_apriori,      // 1: read a-priori LLRs (pass 2 and later)
    input  wire [23:0] job_taps,         // {t3, t2, t1, t0}, 6-bit two's complement each
    input  wire [1:0]  job_apri_shift,   // A
    input  wire [2:0]  job_ext_shift,    // E

    // completion of a job, one cycle, never for an aborted job
    output wire        done_valid,
    output wire [3:0]  done_id,

    // abort every job of these slots (one cycle)
    input  wire [2:0]  abort_slot,

    // sample words stored in each slot, {slot2, slot1, slot0}
    input  wire [38:0] slot_stored,

    output wire        busy,             // a job is held or requests are in flight

    // sample bank master
    output wire        smp_req_valid,
    output wire [14:0] smp_req_addr,
    input  wire        smp_gnt,
    input  wire        smp_rvalid,
    input  wire [35:0] smp_rdata,

    // LLR bank master: a-priori reads and extrinsic writes
    output wire        llr_req_valid,
    output wire        llr_req_write,
    output wire [13:0] llr_req_addr,
    output wire [35:0] llr_req_wdata,
    input  wire        llr_gnt,
    input  wire        llr_rvalid,
    input  wire [35:0] llr_rdata
);

localparam LAST_STEP = 6'd35;

// job contexts
reg  [1:0]   held;
reg          older;
reg  [7:0]   held_id;
reg  [3:0]   held_slot;
reg  [21:0]  start_window;
reg  [21:0]  last_window;
reg  [21:0]  fetch_end;
reg  [21:0]  sector_length;
reg  [1:0]   apriori;
reg  [3:0]   prior_shift;
reg  [5:0]   extrinsic_shift;
reg  [191:0] targets;
reg  [23:0]  pending_taps;
reg          pending_targets;
reg          pending_context;
reg  [21:0]  fetch_window;
reg  [1:0]   fetch_done;
reg  [21:0]  period_window;
reg  [1:0]   period_done;

// window buffers
reg  [3:0]   buffer_busy;
reg  [3:0]   buffer_context;
reg  [39:0]  buffer_window;
reg  [3:0]   sample_ready;
reg  [3:0]   prior_ready;
reg  [3:0]   prior_zero;

// window fetch
reg          fetch_active;
reg          fetch_context;
reg  [1:0]   fetch_buffer;
reg  [12:0]  fetch_sample_word;
reg  [2:0]   fetch_sample_count;
reg  [11:0]  fetch_prior_word;
reg  [2:0]   fetch_prior_count;

// request registers
reg          sample_request_valid;
reg  [14:0]  sample_request_address;
reg  [5:0]   sample_request_tag;
reg          llr_request_valid_q;
reg          llr_request_write_q;
reg  [13:0]  llr_request_address_q;
reg  [35:0]  llr_request_data;
reg  [4:0]   llr_request_tag;
reg          llr_request_last;

// forward lane: forward and acquisition units
reg          forward_active;
reg  [5:0]   forward_step;
reg          forward_context;
reg  [1:0]   forward_buffer;
reg          forward_last;
reg          forward_release;
reg          acquire_on;
reg  [1:0]   acquire_buffer;
reg          acquire_release;
reg          acquire_unit;
reg          forward_descending;

// backward lane
reg          backward_active;
reg  [5:0]   backward_step;
reg          backward_context;
reg  [1:0]   backward_buffer;
reg          backward_unit;
reg          backward_descending;
reg  [9:0]   backward_window;
reg          backward_last;

// lane history; the reverse unit that acquires beta in one period runs the backward recursion from it in the next
reg          descending;
reg          beta_unit;

// step control, stages 1 to 4
reg  [3:0]   forward_valid;
reg  [3:0]   forward_job;
reg  [17:0]  forward_index;
reg  [2:0]   forward_descending_stage;
reg  [3:0]   forward_clear;
reg  [3:0]   reverse0_valid;
reg  [3:0]   reverse0_job;
reg  [3:0]   reverse0_clear;
reg  [3:0]   reverse1_valid;
reg  [3:0]   reverse1_job;
reg  [3:0]   reverse1_clear;
reg  [3:0]   llr_step_valid;
reg  [3:0]   llr_step_job;
reg  [3:0]   llr_step_unit;
reg  [23:0]  llr_step_index;
reg  [2:0]   llr_step_descending;

// buffer reads, stage 1
reg  [23:0]  read_position;
reg  [1:0]   forward_read_buffer;
reg  [3:0]   reverse_read_buffer;

// alpha buffer selects, stage 4
reg  [35:0]  alpha_write_select;
reg  [35:0]  alpha_read_select;

// unit owners
reg          forward_owner_valid;
reg          forward_owner;
reg  [1:0]   reverse_owner_valid;
reg  [1:0]   reverse_owner;

// LLR words of a window
reg  [143:0] collect;
reg  [3:0]   word_busy;
reg  [3:0]   word_full;
reg  [3:0]   word_context;
reg  [3:0]   word_last;
reg  [55:0]  word_address;
reg  [1:0]   write_word;

// status
reg          busy_q;
reg          done_q;
reg  [3:0]   done_id_q;

// job intake

wire         accept;
wire         accept_context;
wire [10:0]  job_start;
wire         job_warm;
wire [10:0]  job_end;
wire [95:0]  job_targets;
wire [1:0]   abort_now;
wire         llr_free;
wire         write_granted;
wire         finish;
wire         finish_context;
wire [1:0]   held_next;
wire         sample_fifo_empty;
wire         sample_fifo_empty_next;
wire         prior_fifo_empty;
wire         prior_fifo_empty_next;

assign accept = job_valid && job_ready;
assign accept_context = held[0];
assign job_start = {1'b0, job_first};
assign job_warm = job_first != 10'd0;
assign job_end = job_start + job_count;

det_targets job_branch_targets (
    .taps(pending_taps),
    .targets(job_targets)
);

// take a job when idle, or beside one that is in its last period
assign job_ready = (held == 2'b00) ? (sample_fifo_empty && prior_fifo_empty) :
                   (held != 2'b11) && ((held & period_done) != 2'b00);

// match the aborted slots
assign abort_now[0] = held[0] && ((held_slot[1:0] == 2'd0 && abort_slot[0]) ||
                                  (held_slot[1:0] == 2'd1 && abort_slot[1]) ||
                                  (held_slot[1:0] == 2'd2 && abort_slot[2]));
assign abort_now[1] = held[1] && ((held_slot[3:2] == 2'd0 && abort_slot[0]) ||
                                  (held_slot[3:2] == 2'd1 && abort_slot[1]) ||
                                  (held_slot[3:2] == 2'd2 && abort_slot[2]));

// end a job at the grant of its last LLR write
assign write_granted = llr_request_valid_q && llr_request_write_q && llr_gnt;
assign finish_context = llr_request_tag[0];
assign finish = write_granted && llr_request_last && !abort_now[finish_context];

assign held_next[0] = (held[0] && !abort_now[0] && !(finish && !finish_context)) || (accept && !accept_context);
assign held_next[1] = (held[1] && !abort_now[1] && !(finish && finish_context)) || (accept && accept_context);

always @(posedge clk)
    if (rst) begin
        held <= 2'b00;
        older <= 1'b0;
    end else begin
        held <= held_next;
        if (!held_next[older] && held_next[!older])
            older <= !older;
    end

// record the job and derive its windows
// Each held job is written under its own compare to avoid variable
// part-selects on the left-hand side, which one of the tools misreads.
always @(posedge clk) begin : record_job
    integer held_index;
    if (accept) begin
        for (held_index = 0; held_index < 2; held_index = held_index + 1) begin
            if (accept_context == held_index) begin
                held_id[4*held_index +: 4] <= job_id;
                held_slot[2*held_index +: 2] <= job_slot;
                start_window[11*held_index +: 11] <= job_start;
                last_window[11*held_index +: 11] <= job_end - 11'd1;
                fetch_end[11*held_index +: 11] <= (job_end < job_sector_len) ? job_end : job_end - 11'd1;
                sector_length[11*held_index +: 11] <= job_sector_len;
                apriori[held_index] <= job_apriori;
                prior_shift[2*held_index +: 2] <= job_apri_shift;
                extrinsic_shift[3*held_index +: 3] <= job_ext_shift;
            end
        end
        pending_taps <= job_taps;
        pending_context <= accept_context;
    end
end

// form the targets in the cycle after acceptance, long before the first step
always @(posedge clk)
    if (rst)
        pending_targets <= 1'b0;
    else
        pending_targets <= accept;

always @(posedge clk) begin : record_targets
    integer held_index;
    for (held_index = 0; held_index < 2; held_index = held_index + 1)
        if (pending_targets && pending_context == held_index)
            targets[96*held_index +: 96] <= job_targets;
end

// window fetch

wire         fetch_pick;
wire         fetch_wanted;
wire [10:0]  fetch_next;
wire         fetch_prior;
wire         fetch_complete;
wire         buffer_free;
reg  [1:0]   free_buffer;
wire         allocate;
wire [1:0]   fetch_slot;
wire [12:0]  stored;
wire         sample_free;
wire         sample_room;
wire         sample_load;
wire         prior_room;
wire         prior_load;
wire         write_load;
wire [5:0]   sample_head;
wire         sample_head_discard;
wire [4:0]   prior_head;
wire         prior_head_discard;
wire         sample_write;
wire         prior_write;

// fetch the older job's windows first
assign fetch_pick = (held[older] && !fetch_done[older]) ? older : !older;
assign fetch_wanted = held[fetch_pick] && !fetch_done[fetch_pick] && !abort_now[fetch_pick];
assign fetch_next = fetch_window[11*fetch_pick +: 11];
assign fetch_prior = apriori[fetch_pick] &&
                     fetch_next >= start_window[11*fetch_pick +: 11] &&
                     fetch_next <= last_window[11*fetch_pick +: 11];
assign fetch_complete = fetch_sample_count == 3'd6 && fetch_prior_count == 3'd4;

always @(*) begin : free_search
    integer index;
    free_buffer = 2'd0;
    for (index = 3; index >= 0; index = index - 1)
        if (!buffer_busy[index])
            free_buffer = index[1:0];
end
assign buffer_free = buffer_busy != 4'b1111;
assign allocate = fetch_wanted && buffer_free && (!fetch_active || fetch_complete);

always @(posedge clk) begin : advance_fetch
    integer held_index;
    if (rst) begin
        fetch_done <= 2'b00;
    end else begin
        for (held_index = 0; held_index < 2; held_index = held_index + 1) begin
            if (accept && accept_context == held_index) begin
                fetch_window[11*held_index +: 11] <= job_start - {10'd0, job_warm};
                fetch_done[held_index] <= 1'b0;
            end
            if (allocate && fetch_pick == held_index) begin
                fetch_window[11*held_index +: 11] <= fetch_next + 11'd1;
                if (fetch_next == fetch_end[11*held_index +: 11])
                    fetch_done[held_index] <= 1'b1;
            end
        end
    end
end

// step through the words of the window being fetched
assign fetch_slot = held_slot[2*fetch_context +: 2];
assign stored = slot_stored[13*fetch_slot +: 13];
assign sample_free = !sample_request_valid || smp_gnt;
assign sample_load = sample_free && fetch_active && fetch_sample_count != 3'd6 &&
                     fetch_sample_word < stored && sample_room && !abort_now[fetch_context];
assign llr_free = !llr_request_valid_q || llr_gnt;
assign write_load = llr_free && word_full[write_word] && !abort_now[word_context[write_word]];
assign prior_load = llr_free && !write_load && fetch_active && fetch_prior_count != 3'd4 &&
                    prior_room && !abort_now[fetch_context];

always @(posedge clk)
    if (rst) begin
        fetch_active <= 1'b0;
    end else if (allocate) begin
        fetch_active <= 1'b1;
        fetch_context <= fetch_pick;
        fetch_buffer <= free_buffer;
        fetch_sample_word <= {fetch_next[9:0], 2'b00} + {1'b0, fetch_next[9:0], 1'b0};
        fetch_sample_count <= 3'd0;
        fetch_prior_word <= {fetch_next[9:0], 2'b00};
        fetch_prior_count <= fetch_prior ? 3'd0 : 3'd4;
    end else begin
        if (abort_now[fetch_context])
            fetch_active <= 1'b0;
        if (sample_load) begin
            fetch_sample_word <= fetch_sample_word + 13'd1;
            fetch_sample_count <= fetch_sample_count + 3'd1;
        end
        if (prior_load) begin
            fetch_prior_word <= fetch_prior_word + 12'd1;
            fetch_prior_count <= fetch_prior_count + 3'd1;
        end
    end

// load the sample request register
always @(posedge clk)
    if (rst) begin
        sample_request_valid <= 1'b0;
    end else if (sample_load) begin
        sample_request_valid <= 1'b1;
        sample_request_address <= {{2'b00, fetch_slot} + {1'b0, fetch_slot, 1'b0} + {2'b00, fetch_sample_word[12:11]},
                                   fetch_sample_word[10:0]};
        sample_request_tag <= {fetch_sample_count, fetch_buffer, fetch_context};
    end else if (sample_free || abort_now[sample_request_tag[0]]) begin
        sample_request_valid <= 1'b0;
    end

assign smp_req_valid = sample_request_valid;
assign smp_req_addr = sample_request_address;

// load the LLR request register, writes first
always @(posedge clk)
    if (rst) begin
        llr_request_valid_q <= 1'b0;
        write_word <= 2'd3;
    end else if (write_load) begin
        llr_request_valid_q <= 1'b1;
        llr_request_write_q <= 1'b1;
        llr_request_address_q <= word_address[14*write_word +: 14];
        llr_request_data <= collect[36*write_word +: 36];
        llr_request_tag <= {4'd0, word_context[write_word]};
        llr_request_last <= word_last[write_word];
        write_word <= write_word - 2'd1;
    end else begin
        if (prior_load) begin
            llr_request_valid_q <= 1'b1;
            llr_request_write_q <= 1'b0;
            llr_request_address_q <= {fetch_slot, fetch_prior_word};
            llr_request_tag <= {fetch_prior_count[1:0], fetch_buffer, fetch_context};
            llr_request_last <= 1'b0;
        end else if (llr_free || abort_now[llr_request_tag[0]]) begin
            llr_request_valid_q <= 1'b0;
        end

        // step past words dropped by an abort
        if (!word_busy[write_word] && word_busy != 4'b0000)
            write_word <= write_word - 2'd1;
    end

assign llr_req_valid = llr_request_valid_q;
assign llr_req_write = llr_request_write_q;
assign llr_req_addr = llr_request_address_q;
assign llr_req_wdata = llr_request_data;

// queue the tags of reads in flight
det_tag_fifo #(.WIDTH(6)) sample_tags (
    .clk(clk),
    .rst(rst),
    .push(sample_request_valid && smp_gnt),
    .push_tag(sample_request_tag),
    .push_discard(abort_now[sample_request_tag[0]]),
    .pop(smp_rvalid),
    .discard_context(abort_now),
    .head_tag(sample_head),
    .head_discard(sample_head_discard),
    .room(sample_room),
    .empty(sample_fifo_empty),
    .empty_next(sample_fifo_empty_next)
);

det_tag_fifo #(.WIDTH(5)) prior_tags (
    .clk(clk),
    .rst(rst),
    .push(llr_request_valid_q && !llr_request_write_q && llr_gnt),
    .push_tag(llr_request_tag),
    .push_discard(abort_now[llr_request_tag[0]]),
    .pop(llr_rvalid),
    .discard_context(abort_now),
    .head_tag(prior_head),
    .head_discard(prior_head_discard),
    .room(prior_room),
    .empty(prior_fifo_empty),
    .empty_next(prior_fifo_empty_next)
);

assign sample_write = smp_rvalid && !sample_head_discard;
assign prior_write = llr_rvalid && !prior_head_discard;

// period schedule

wire         schedule_pick;
wire         schedule_wanted;
wire [10:0]  period;
wire [10:0]  period_start;
wire [10:0]  period_last;
wire         need_forward;
wire         need_backward;
wire         warm_up;
wire         acquire_next;
wire         stall;
wire         issue;
wire         forward_free;
wire         backward_free;
reg  [1:0]   forward_found;
reg  [1:0]   acquire_found;
reg  [1:0]   backward_found;
reg          forward_ready;
reg          acquire_ready;
reg          backward_ready;
wire         start;
wire         start_forward;
wire         start_backward;
wire         new_unit;
wire         new_descending;
wire [1:0]   boundary_word;
wire         boundary;

// start the older job's periods first
assign schedule_pick = (held[older] && !period_done[older]) ? older : !older;
assign schedule_wanted = held[schedule_pick] && !period_done[schedule_pick] && !abort_now[schedule_pick];
assign period = period_window[11*schedule_pick +: 11];
assign period_start = start_window[11*schedule_pick +: 11];
assign period_last = last_window[11*schedule_pick +: 11];
assign need_forward = period <= period_last;
assign need_backward = period > period_start;
assign warm_up = period < period_start;
assign acquire_next = need_forward && !warm_up &&
                      (period + 11'd1 != sector_length[11*schedule_pick +: 11]);

// find the buffers of windows W, W+1 and W-1
always @(*) begin : window_search
    integer index;
    forward_found = 2'd0;
    acquire_found = 2'd0;
    backward_found = 2'd0;
    forward_ready = 1'b0;
    acquire_ready = 1'b0;
    backward_ready = 1'b0;
    for (index = 0; index < 4; index = index + 1)
        if (buffer_busy[index] && buffer_context[index] == schedule_pick) begin
            if (buffer_window[10*index +: 10] == period[9:0]) begin
                forward_found = index[1:0];
                forward_ready = sample_ready[index] && prior_ready[index];
            end
            if (buffer_window[10*index +: 10] == period[9:0] + 10'd1) begin
                acquire_found = index[1:0];
                acquire_ready = sample_ready[index] && prior_ready[index];
            end
            if (buffer_window[10*index +: 10] == period[9:0] - 10'd1) begin
                backward_found = index[1:0];
                backward_ready = 1'b1;
            end
        end
end

// hold every lane while the LLR word that the next step opens is still queued
assign boundary = backward_step == 6'd0 || backward_step == 6'd9 ||
                  backward_step == 6'd18 || backward_step == 6'd27;
assign boundary_word = (backward_step == 6'd0) ? 2'd3 :
                       (backward_step == 6'd9) ? 2'd2 :
                       (backward_step == 6'd18) ? 2'd1 : 2'd0;
assign stall = backward_active && boundary && word_busy[boundary_word];
assign issue = !stall;

assign forward_free = !forward_active || (forward_step == LAST_STEP && issue);
assign backward_free = !backward_active || (backward_step == LAST_STEP && issue);
// wait for the job's previous period on the forward lane, even when this period needs only the backward lane
assign start = schedule_wanted && forward_free &&
               (!need_forward || forward_ready) &&
               (!acquire_next || acquire_ready) &&
               (!need_backward || (backward_ready && backward_free));
assign start_forward = start && need_forward;
assign start_backward = start && need_backward;

// keep a new forward run clear of the unit and addresses that a running backward run still reads
assign new_unit = (!need_backward && backward_active) ? !backward_unit : !beta_unit;
assign new_descending = (!need_backward && backward_active) ? backward_descending : !descending;

always @(posedge clk) begin : advance_period
    integer held_index;
    if (rst) begin
        period_done <= 2'b00;
    end else begin
        for (held_index = 0; held_index < 2; held_index = held_index + 1) begin
            if (accept && accept_context == held_index) begin
                period_window[11*held_index +: 11] <= job_start - {10'd0, job_warm};
                period_done[held_index] <= 1'b0;
            end
            if (start && schedule_pick == held_index) begin
                period_window[11*held_index +: 11] <= period + 11'd1;
                if (!need_forward)
                    period_done[held_index] <= 1'b1;
            end
        end
    end
end

// forward lane
always @(posedge clk)
    if (rst) begin
        forward_active <= 1'b0;
        forward_step <= 6'd0;
        descending <= 1'b0;
        beta_unit <= 1'b0;
    end else if (start_forward) begin
        forward_active <= 1'b1;
        forward_step <= 6'd0;
        forward_context <= schedule_pick;
        forward_buffer <= forward_found;
        forward_last <= period == period_last;
        forward_release <= warm_up;
        acquire_on <= acquire_next;
        acquire_buffer <= acquire_found;
        acquire_release <= period == period_last;
        acquire_unit <= new_unit;
        forward_descending <= new_descending;
        descending <= new_descending;
        beta_unit <= new_unit;
    end else if (abort_now[forward_context]) begin
        forward_active <= 1'b0;
    end else if (forward_active && issue) begin
        forward_step <= forward_step + 6'd1;
        if (forward_step == LAST_STEP)
            forward_active <= 1'b0;
    end

// backward lane
always @(posedge clk)
    if (rst) begin
        backward_active <= 1'b0;
        backward_step <= 6'd0;
    end else if (start_backward) begin
        backward_active <= 1'b1;
        backward_step <= 6'd0;
        backward_context <= schedule_pick;
        backward_buffer <= backward_found;
        backward_unit <= beta_unit;
        backward_descending <= !descending;
        backward_window <= period[9:0] - 10'd1;
        backward_last <= !need_forward;
    end else if (abort_now[backward_context]) begin
        backward_active <= 1'b0;
    end else if (backward_active && issue) begin
        backward_step <= backward_step + 6'd1;
        if (backward_step == LAST_STEP)
            backward_active <= 1'b0;
    end

// window buffers

wire         forward_issue;
wire         backward_issue;
wire         forward_end;
wire         backward_end;
wire [5:0]   reverse_forward_step;
wire [5:0]   reverse_backward_step;
wire [23:0]  read_sample;
wire [15:0]  read_prior;
wire [1:0]   acquire_here;
wire [1:0]   backward_here;
wire [1:0]   reverse_issue;
wire [3:0]   reverse_buffer;

assign forward_issue = forward_active && issue;
assign backward_issue = backward_active && issue;
assign forward_end = forward_issue && forward_step == LAST_STEP;
assign backward_end = backward_issue && backward_step == LAST_STEP;

// free a buffer when its last step issues; the stage 1 read of that step comes before any new word can return
always @(posedge clk) begin : buffer_use
    integer index;
    if (rst) begin
        buffer_busy <= 4'b0000;
    end else begin
        for (index = 0; index < 4; index = index + 1) begin
            if (forward_end && forward_release && forward_buffer == index)
                buffer_busy[index] <= 1'b0;
            if (forward_end && acquire_on && acquire_release && acquire_buffer == index)
                buffer_busy[index] <= 1'b0;
            if (backward_end && backward_buffer == index)
                buffer_busy[index] <= 1'b0;
            if (abort_now[buffer_context[index]])
                buffer_busy[index] <= 1'b0;
            if (allocate && free_buffer == index)
                buffer_busy[index] <= 1'b1;
        end
    end
end

// mark a window ready when its last word returns
always @(posedge clk) begin : buffer_state
    integer index;
    for (index = 0; index < 4; index = index + 1) begin
        if (allocate && free_buffer == index) begin
            buffer_context[index] <= fetch_pick;
            buffer_window[10*index +: 10] <= fetch_next[9:0];
            sample_ready[index] <= 1'b0;
            prior_ready[index] <= !fetch_prior;
            prior_zero[index] <= !fetch_prior;
        end
        if (sample_write && sample_head[2:1] == index && sample_head[5:3] == 3'd5)
            sample_ready[index] <= 1'b1;
        if (prior_write && prior_head[2:1] == index && prior_head[4:3] == 2'd3)
            prior_ready[index] <= 1'b1;
    end
end

// register the step of each buffer and the buffer of each unit, then read in stage 1
assign reverse_forward_step = LAST_STEP - forward_step;
assign reverse_backward_step = LAST_STEP - backward_step;

genvar u;
generate
for (u = 0; u < 2; u = u + 1) begin : role
    assign acquire_here[u] = forward_active && acquire_on && acquire_unit == u;
    assign backward_here[u] = backward_active && backward_unit == u;
    assign reverse_issue[u] = issue && (acquire_here[u] || backward_here[u]);
    assign reverse_buffer[2*u +: 2] = acquire_here[u] ? acquire_buffer : backward_buffer;
end
endgenerate

always @(posedge clk) begin : read_stage
    integer index;
    for (index = 0; index < 4; index = index + 1)
        read_position[6*index +: 6] <= (forward_active && forward_buffer == index) ? forward_step :
                                       (forward_active && acquire_on && acquire_buffer == index) ? reverse_forward_step :
                                       reverse_backward_step;
    forward_read_buffer <= forward_buffer;
    reverse_read_buffer <= reverse_buffer;
end

det_window_buffer windows (
    .clk(clk),
    .sample_write(sample_write),
    .sample_buffer(sample_head[2:1]),
    .sample_word(sample_head[5:3]),
    .sample_data(smp_rdata),
    .prior_write(prior_write),
    .prior_buffer(prior_head[2:1]),
    .prior_word(prior_head[4:3]),
    .prior_data(llr_rdata),
    .position(read_position),
    .prior_zero(prior_zero),
    .sample(read_sample),
    .prior(read_prior)
);

// recursion units

wire [127:0] forward_costs;
wire [127:0] reverse0_costs;
wire [127:0] reverse1_costs;
wire [3:0]   reverse0_cost_prior;
wire [3:0]   reverse1_cost_prior;
wire [95:0]  alpha;
wire [191:0] sums0;
wire [191:0] sums1;
wire         forward_abort;
wire [1:0]   reverse_abort;
wire         forward_unit_clear;
wire         reverse0_unit_clear;
wire         reverse1_unit_clear;
wire [5:0]   alpha_write_address;
wire [5:0]   alpha_read_address;
wire [95:0]  alpha_read;

// pass the step control down stages 1 to 4, dropping the steps of an aborted job
always @(posedge clk)
    if (rst) begin
        forward_valid <= 4'd0;
        reverse0_valid <= 4'd0;
        reverse1_valid <= 4'd0;
        llr_step_valid <= 4'd0;
    end else begin
        forward_valid[0] <= forward_issue && !abort_now[forward_context];
        reverse0_valid[0] <= reverse_issue[0] && !abort_now[acquire_here[0] ? forward_context : backward_context];
        reverse1_valid[0] <= reverse_issue[1] && !abort_now[acquire_here[1] ? forward_context : backward_context];
        llr_step_valid[0] <= backward_issue && !abort_now[backward_context];
        forward_valid[3:1] <= forward_valid[2:0] & ~{abort_now[forward_job[2]], abort_now[forward_job[1]], abort_now[forward_job[0]]};
        reverse0_valid[3:1] <= reverse0_valid[2:0] & ~{abort_now[reverse0_job[2]], abort_now[reverse0_job[1]], abort_now[reverse0_job[0]]};
        reverse1_valid[3:1] <= reverse1_valid[2:0] & ~{abort_now[reverse1_job[2]], abort_now[reverse1_job[1]], abort_now[reverse1_job[0]]};
        llr_step_valid[3:1] <= llr_step_valid[2:0] & ~{abort_now[llr_step_job[2]], abort_now[llr_step_job[1]], abort_now[llr_step_job[0]]};
    end

always @(posedge clk) begin
    forward_job <= {forward_job[2:0], forward_context};
    forward_index <= {forward_index[11:0], forward_step};
    forward_descending_stage <= {forward_descending_stage[1:0], forward_descending};
    forward_clear <= {forward_clear[2:0], forward_last && forward_step == LAST_STEP};
    reverse0_job <= {reverse0_job[2:0], acquire_here[0] ? forward_context : backward_context};
    reverse0_clear <= {reverse0_clear[2:0], !acquire_here[0] && backward_step == LAST_STEP};
    reverse1_job <= {reverse1_job[2:0], acquire_here[1] ? forward_context : backward_context};
    reverse1_clear <= {reverse1_clear[2:0], !acquire_here[1] && backward_step == LAST_STEP};
    llr_step_job <= {llr_step_job[2:0], backward_context};
    llr_step_unit <= {llr_step_unit[2:0], backward_unit};
    llr_step_index <= {llr_step_index[17:0], backward_step};
    llr_step_descending <= {llr_step_descending[1:0], backward_descending};
end

// compute the branch costs of each unit
det_branch_metric forward_metric (
    .clk(clk),
    .in_valid(forward_valid[0]),
    .sample(read_sample[6*forward_read_buffer +: 6]),
    .prior(read_prior[4*forward_read_buffer +: 4]),
    .targets(targets[96*forward_job[1] +: 96]),
    .prior_shift(prior_shift[2*forward_job[1] +: 2]),
    .costs(forward_costs),
    .cost_prior()
);

det_branch_metric reverse0_metric (
    .clk(clk),
    .in_valid(reverse0_valid[0]),
    .sample(read_sample[6*reverse_read_buffer[1:0] +: 6]),
    .prior(read_prior[4*reverse_read_buffer[1:0] +: 4]),
    .targets(targets[96*reverse0_job[1] +: 96]),
    .prior_shift(prior_shift[2*reverse0_job[1] +: 2]),
    .costs(reverse0_costs),
    .cost_prior(reverse0_cost_prior)
);

det_branch_metric reverse1_metric (
    .clk(clk),
    .in_valid(reverse1_valid[0]),
    .sample(read_sample[6*reverse_read_buffer[3:2] +: 6]),
    .prior(read_prior[4*reverse_read_buffer[3:2] +: 4]),
    .targets(targets[96*reverse1_job[1] +: 96]),
    .prior_shift(prior_shift[2*reverse1_job[1] +: 2]),
    .costs(reverse1_costs),
    .cost_prior(reverse1_cost_prior)
);

// clear a unit at the end of its job's run or when its job is aborted
assign forward_abort = (forward_owner_valid && abort_now[forward_owner]) ||
                       (forward_valid[3] && abort_now[forward_job[3]]);
assign reverse_abort[0] = (reverse_owner_valid[0] && abort_now[reverse_owner[0]]) ||
                          (reverse0_valid[3] && abort_now[reverse0_job[3]]);
assign reverse_abort[1] = (reverse_owner_valid[1] && abort_now[reverse_owner[1]]) ||
                          (reverse1_valid[3] && abort_now[reverse1_job[3]]);
assign forward_unit_clear = (forward_valid[3] && forward_clear[3]) || forward_abort;
assign reverse0_unit_clear = (reverse0_valid[3] && reverse0_clear[3]) || reverse_abort[0];
assign reverse1_unit_clear = (reverse1_valid[3] && reverse1_clear[3]) || reverse_abort[1];

always @(posedge clk)
    if (rst) begin
        forward_owner_valid <= 1'b0;
        reverse_owner_valid <= 2'b00;
    end else begin
        if (forward_unit_clear)
            forward_owner_valid <= 1'b0;
        else if (forward_valid[3])
            forward_owner_valid <= 1'b1;
        if (reverse0_unit_clear)
            reverse_owner_valid[0] <= 1'b0;
        else if (reverse0_valid[3])
            reverse_owner_valid[0] <= 1'b1;
        if (reverse1_unit_clear)
            reverse_owner_valid[1] <= 1'b0;
        else if (reverse1_valid[3])
            reverse_owner_valid[1] <= 1'b1;
    end

always @(posedge clk) begin
    if (forward_valid[3])
        forward_owner <= forward_job[3];
    if (reverse0_valid[3])
        reverse_owner[0] <= reverse0_job[3];
    if (reverse1_valid[3])
        reverse_owner[1] <= reverse1_job[3];
end

// run the three add-compare-select units
det_acs_forward forward_acs (
    .clk(clk),
    .rst(rst),
    .enable(forward_valid[3]),
    .clear(forward_unit_clear),
    .costs(forward_costs),
    .metrics(alpha)
);

det_acs_backward reverse0_acs (
    .clk(clk),
    .rst(rst),
    .enable(reverse0_valid[3]),
    .clear(reverse0_unit_clear),
    .costs(reverse0_costs),
    .metrics(),
    .sums(sums0)
);

det_acs_backward reverse1_acs (
    .clk(clk),
    .rst(rst),
    .enable(reverse1_valid[3]),
    .clear(reverse1_unit_clear),
    .costs(reverse1_costs),
    .metrics(),
    .sums(sums1)
);

// store alpha in this window's address order and read the previous window in reverse
assign alpha_write_address = forward_descending_stage[2] ? LAST_STEP - forward_index[17:12] : forward_index[17:12];
assign alpha_read_address = llr_step_descending[2] ? LAST_STEP - llr_step_index[17:12] : llr_step_index[17:12];

// decode both addresses a stage early
always @(posedge clk) begin : alpha_select
    integer index;
    for (index = 0; index < 36; index = index + 1) begin
        alpha_write_select[index] <= forward_valid[2] && alpha_write_address == index;
        alpha_read_select[index] <= alpha_read_address == index;
    end
end

det_alpha_buffer alpha_buffer (
    .clk(clk),
    .write_select(alpha_write_select),
    .write_data(alpha),
    .read_select(alpha_read_select),
    .read_data(alpha_read)
);

// LLR output

wire         extrinsic_valid;
wire         extrinsic_context;
wire [5:0]   extrinsic_position;
wire [3:0]   extrinsic_value;
wire         extrinsic_keep;
wire         word_reserve;

det_llr llr (
    .clk(clk),
    .rst(rst),
    .in_valid(llr_step_valid[3] && !abort_now[llr_step_job[3]]),
    .in_context(llr_step_job[3]),
    .in_position(LAST_STEP - llr_step_index[23:18]),
    .in_prior(llr_step_unit[3] ? reverse1_cost_prior : reverse0_cost_prior),
    .in_prior_shift(prior_shift[2*llr_step_job[3] +: 2]),
    .in_extrinsic_shift(extrinsic_shift[3*llr_step_job[3] +: 3]),
    .alpha(alpha_read),
    .sums(llr_step_unit[3] ? sums1 : sums0),
    .flush(abort_now),
    .out_valid(extrinsic_valid),
    .out_context(extrinsic_context),
    .out_position(extrinsic_position),
    .out_value(extrinsic_value)
);

// collect the LLRs of a window into its four words
assign extrinsic_keep = extrinsic_valid && !abort_now[extrinsic_context];

always @(posedge clk) begin : collect_write
    integer index;
    for (index = 0; index < 36; index = index + 1)
        if (extrinsic_keep && extrinsic_position == index)
            collect[4*index +: 4] <= extrinsic_value;
end

// reserve a word when the backward lane issues its first step
assign word_reserve = backward_issue && boundary;

always @(posedge clk) begin : word_state
    integer index;
    if (rst) begin
        word_busy <= 4'b0000;
        word_full <= 4'b0000;
    end else begin
        for (index = 0; index < 4; index = index + 1) begin
            if (abort_now[word_context[index]]) begin
                word_busy[index] <= 1'b0;
                word_full[index] <= 1'b0;
            end
            if (extrinsic_keep && extrinsic_position == 9 * index)
                word_full[index] <= 1'b1;
        end
        if (write_load) begin
            word_busy[write_word] <= 1'b0;
            word_full[write_word] <= 1'b0;
        end
        if (word_reserve && !abort_now[backward_context])
            word_busy[boundary_word] <= 1'b1;
    end
end

always @(posedge clk) begin : reserve_word
    integer word;
    for (word = 0; word < 4; word = word + 1)
        if (word_reserve && boundary_word == word) begin
            word_context[word] <= backward_context;
            word_last[word] <= backward_last && boundary_word == 2'd0;
            word_address[14*word +: 14] <= {held_slot[2*backward_context +: 2], backward_window, boundary_word};
        end
end

// status outputs

always @(posedge clk)
    if (rst) begin
        busy_q <= 1'b0;
        done_q <= 1'b0;
    end else begin
        busy_q <= (held_next != 2'b00) || !sample_fifo_empty_next || !prior_fifo_empty_next || finish;
        done_q <= finish;
    end

always @(posedge clk)
    if (finish)
        done_id_q <= held_id[4*finish_context +: 4];

assign busy = busy_q;
assign done_valid = done_q;
assign done_id = done_id_q;

endmodule
