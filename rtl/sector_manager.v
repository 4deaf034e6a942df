// Sector manager
module sector_manager #(
    parameter NUM_DET = 3
) (
    input  wire                 clk,
    input  wire                 rst,

    // configuration, clk_det copy of the registers
    input  wire [10:0]          cfg_sector_len,
    input  wire [10:0]          cfg_segment_len,
    input  wire [3:0]           cfg_pass_limit,
    input  wire [23:0]          cfg_taps,
    input  wire [1:0]           cfg_apri_shift,
    input  wire [2:0]           cfg_ext_shift,

    // ingress writer
    input  wire                 start_valid,     // a start mark waits at the writer
    output wire                 start_ready,     // slot granted this cycle
    output wire [1:0]           start_slot,
    input  wire                 close_valid,     // sector in close_slot closed with close_words stored
    input  wire [1:0]           close_slot,
    input  wire [12:0]          close_words,
    input  wire                 trunc_valid,     // trunc_count sectors truncated without a slot
    input  wire [5:0]           trunc_count,
    input  wire [38:0]          slot_stored,

    // detectors
    output wire [NUM_DET-1:0]   job_valid,
    input  wire [NUM_DET-1:0]   job_ready,
    output wire [3:0]           job_id,
    output wire [1:0]           job_slot,
    output wire [9:0]           job_first,
    output wire [10:0]          job_count,
    output wire [10:0]          job_sector_len,
    output wire                 job_apriori,
    output wire [23:0]          job_taps,
    output wire [1:0]           job_apri_shift,
    output wire [2:0]           job_ext_shift,
    input  wire [NUM_DET-1:0]   done_valid,
    input  wire [NUM_DET*4-1:0] done_id,
    output wire [2:0]           abort_slot,
    input  wire [NUM_DET-1:0]   det_busy,
    output wire [NUM_DET-1:0]   det_enable,      // root clock gate enables

    // decoder port
    output wire                 djob_valid,
    input  wire                 djob_ready,
    output wire [1:0]           djob_slot,
    output wire [1:0]           djob_tag,
    output wire [10:0]          djob_len,        // windows; the stream is 4*len words
    output wire                 djob_kill,       // finish the stream under way with zeros
    input  wire                 drd_done,        // dec_rd_last accepted
    input  wire                 wr_last_valid,
    input  wire [1:0]           wr_last_tag,
    input  wire                 hd_last_valid,
    input  wire [1:0]           hd_last_tag,
    input  wire                 hd_converged,
    output wire [3:0]           region_wr_enable, // store dec_wr words of this tag
    output wire [3:0]           region_hd_enable, // store dec_hd words of this tag
    output wire [7:0]           region_slot,      // slot of each tag, {tag3, .., tag0}

    // retire
    output wire                 rjob_valid,
    input  wire                 rjob_ready,
    output wire [31:0]          rjob_header,
    output wire [1:0]           rjob_region,
    output wire [10:0]          rjob_len,
    input  wire                 rjob_done,        // retire stream of rjob's region ended
    input  wire [1:0]           rjob_done_region,

    // event counts for the counters
    output wire [6:0]           ev_started,
    output wire                 ev_retired,
    output wire                 ev_pass,
    output wire                 ev_converged,
    output wire                 ev_evicted,
    output wire [6:0]           ev_truncated,
    output wire [6:0]           ev_retire_dropped,
    output wire [15:0]          pass_cycles,      // cycles of the pass in ev_pass
    output wire [2:0]           busy_count,
    output wire [15:0]          status            // STATUS bits 15..0
);

localparam NUM_SLOTS   = 3;
localparam NUM_REGIONS = 4;

localparam PHASE_DETECT = 2'd0;
localparam PHASE_QUEUED = 2'd1;
localparam PHASE_DECODE = 2'd2;

localparam STATE_SELECT = 0;
localparam STATE_INDEX  = 1;
localparam STATE_FETCH  = 2;
localparam STATE_DECIDE = 3;
localparam STATE_WRITE  = 4;
localparam STATE_SETTLE = 5;

localparam EV_CLOSE    = 0;
localparam EV_TRUNC    = 1;
localparam EV_START    = 2;
localparam EV_DONE     = 3;
localparam EV_HD       = 4;
localparam EV_WR       = 5;
localparam EV_RDONE    = 6;
localparam EV_DJOB     = 7;
localparam EV_DISPATCH = 8;

genvar s;
genvar r;
genvar d;
genvar e;

// Table fields, flattened

wire [NUM_SLOTS-1:0]      s_resident;
wire [16*NUM_SLOTS-1:0]   s_number;
wire [11*NUM_SLOTS-1:0]   s_len;
wire [4*NUM_SLOTS-1:0]    s_limit;
wire [24*NUM_SLOTS-1:0]   s_taps;
wire [2*NUM_SLOTS-1:0]    s_apri_shift;
wire [3*NUM_SLOTS-1:0]    s_ext_shift;
wire [NUM_SLOTS-1:0]      s_closed;
wire [4*NUM_SLOTS-1:0]    s_pass;
wire [2*NUM_SLOTS-1:0]    s_phase;
wire [11*NUM_SLOTS-1:0]   s_first;
wire [11*NUM_SLOTS-1:0]   s_done;
wire [16*NUM_SLOTS-1:0]   s_cycles;
wire [NUM_SLOTS-1:0]      s_has_region;
wire [2*NUM_SLOTS-1:0]    s_region;
wire [13*NUM_SLOTS-1:0]   s_full_words;
wire [11*NUM_SLOTS-1:0]   s_segment_count;
wire [11*NUM_SLOTS-1:0]   s_remaining;
wire [NUM_SLOTS-1:0]      s_ready_first;
wire [NUM_SLOTS-1:0]      s_ready_later;

wire [NUM_REGIONS-1:0]    r_resident;
wire [2*NUM_REGIONS-1:0]  r_slot;
wire [NUM_REGIONS-1:0]    r_job;
wire [NUM_REGIONS-1:0]    r_dead;
wire [NUM_REGIONS-1:0]    r_parked;
wire [NUM_REGIONS-1:0]    r_wr_seen;
wire [NUM_REGIONS-1:0]    r_hd_seen;
wire [NUM_REGIONS-1:0]    r_conv;
wire [NUM_REGIONS-1:0]    r_retiring;
wire [4*NUM_REGIONS-1:0]  r_park_pass;
wire [16*NUM_REGIONS-1:0] r_number;
wire [11*NUM_REGIONS-1:0] r_len;
wire [NUM_REGIONS-1:0]    r_free;

wire [2*NUM_DET-1:0]      t_valid;
wire [8*NUM_DET-1:0]      t_id;
wire [4*NUM_DET-1:0]      t_slot;
wire [22*NUM_DET-1:0]     t_count;
wire [32*NUM_DET-1:0]     t_elapsed;
wire [2*NUM_DET-1:0]      t_serial;
wire [NUM_DET-1:0]        t_free;

// Global state

reg  [8:0]             older;          // bit 3i+j: slot i started before slot j
reg  [8:0]             queued_before;  // bit 3i+j: slot i's pass completed before slot j's
reg                    streaming;
reg  [1:0]             stream_slot;
reg                    inflight;
reg  [1:0]             inflight_region;
reg                    inflight_decisions;
reg                    inflight_converged;
reg  [15:0]            next_number;
reg  [15:0]            pass_cycles_q;

// arrival pressure
reg  [16:0]            since_start;
reg  [15:0]            start_interval;
reg                    pressure;
reg  [17:0]            stay_three;
reg  [17:0]            finish_share;
reg  [17:0]            finish_whole;

// pending events
reg                    pend_close;
reg  [1:0]             pend_close_slot;
reg  [12:0]            pend_close_words;
reg  [6:0]             pend_trunc;
reg  [NUM_DET-1:0]     pend_done;
reg  [4*NUM_DET-1:0]   pend_done_id;
reg  [NUM_REGIONS-1:0] pend_hd;
reg  [NUM_REGIONS-1:0] pend_hd_conv;
reg  [NUM_REGIONS-1:0] pend_wr;
reg                    pend_rdone;

// registered views of the tables
reg                    view_free;
reg  [1:0]             view_free_slot;
reg  [1:0]             view_oldest;
reg                    view_head;
reg  [1:0]             view_head_slot;
reg                    view_region_ok;
reg  [1:0]             view_region;

// event processor
reg  [5:0]             state;          // one-hot, so that each stage enable is a flop
reg  [8:0]             ev;
reg  [1:0]             ev_det;
reg  [3:0]             ev_id;
reg  [1:0]             ev_region;
reg                    ev_conv;
reg  [1:0]             ev_close_slot;
reg  [12:0]            ev_close_words;
reg  [6:0]             ev_trunc_count;

// Capture the event pulses

reg  [NUM_DET-1:0]     take_done;
reg  [NUM_REGIONS-1:0] take_hd;
reg  [NUM_REGIONS-1:0] take_wr;
wire                   take_close;
wire                   take_trunc;
wire                   take_rdone;
wire [NUM_REGIONS-1:0] hd_arrive;
wire [NUM_REGIONS-1:0] wr_arrive;

generate
    for (r = 0; r < NUM_REGIONS; r = r + 1) begin : arrive
        assign hd_arrive[r] = hd_last_valid & (hd_last_tag == r);
        assign wr_arrive[r] = wr_last_valid & (wr_last_tag == r);
    end
endgenerate

// Keep a pulse that arrives in the cycle that selects the previous one of
// its source.
always @(posedge clk) begin
    if (rst) begin
        pend_close <= 1'b0;
    end else if (close_valid) begin
        pend_close <= 1'b1;
    end else if (take_close) begin
        pend_close <= 1'b0;
    end
end

always @(posedge clk) begin
    if (rst) begin
        pend_close_slot <= 2'd0;
        pend_close_words <= 13'd0;
    end else if (close_valid) begin
        pend_close_slot <= close_slot;
        pend_close_words <= close_words;
    end
end

// Add up the sectors truncated without a slot until their event takes them
always @(posedge clk) begin
    if (rst) begin
        pend_trunc <= 7'd0;
    end else if (trunc_valid | take_trunc) begin
        pend_trunc <= (take_trunc ? 7'd0 : pend_trunc) + (trunc_valid ? {1'b0, trunc_count} : 7'd0);
    end
end

generate
    for (d = 0; d < NUM_DET; d = d + 1) begin : done_capture
        always @(posedge clk) begin
            if (rst) begin
                pend_done[d] <= 1'b0;
                pend_done_id[4*d +: 4] <= 4'd0;
            end else if (done_valid[d]) begin
                pend_done[d] <= 1'b1;
                pend_done_id[4*d +: 4] <= done_id[4*d +: 4];
            end else if (take_done[d]) begin
                pend_done[d] <= 1'b0;
            end
        end
    end

    for (r = 0; r < NUM_REGIONS; r = r + 1) begin : last_capture
        always @(posedge clk) begin
            if (rst) begin
                pend_hd[r] <= 1'b0;
                pend_hd_conv[r] <= 1'b0;
            end else if (hd_arrive[r]) begin
                pend_hd[r] <= 1'b1;
                pend_hd_conv[r] <= hd_converged;
            end else if (take_hd[r]) begin
                pend_hd[r] <= 1'b0;
            end
        end

        always @(posedge clk) begin
            if (rst) begin
                pend_wr[r] <= 1'b0;
            end else if (wr_arrive[r]) begin
                pend_wr[r] <= 1'b1;
            end else if (take_wr[r]) begin
                pend_wr[r] <= 1'b0;
            end
        end
    end
endgenerate

always @(posedge clk) begin
    if (rst) begin
        pend_rdone <= 1'b0;
    end else if (rjob_done & inflight_decisions) begin
        pend_rdone <= 1'b1;
    end else if (take_rdone) begin
        pend_rdone <= 1'b0;
    end
end

// Register views of the tables

reg  [NUM_SLOTS-1:0]   oldest_hot;
reg  [NUM_SLOTS-1:0]   head_hot;
reg  [NUM_SLOTS-1:0]   queued;
reg  [1:0]             free_slot;
reg                    free_any;
reg  [1:0]             oldest_slot;
reg  [1:0]             head_slot;
reg                    head_any;
reg  [1:0]             free_region;
reg                    free_region_any;

always @(*) begin : order_views
    integer i;
    integer j;

    for (i = 0; i < NUM_SLOTS; i = i + 1) begin
        queued[i] = s_resident[i] & (s_phase[2*i +: 2] == PHASE_QUEUED);
    end
    for (i = 0; i < NUM_SLOTS; i = i + 1) begin
        oldest_hot[i] = s_resident[i];
        head_hot[i] = queued[i];
        for (j = 0; j < NUM_SLOTS; j = j + 1) begin
            if (j != i) begin
                oldest_hot[i] = oldest_hot[i] & (~s_resident[j] | older[3*i+j]);
                head_hot[i] = head_hot[i] & (~queued[j] | queued_before[3*i+j]);
            end
        end
    end
end

always @(*) begin : first_free
    integer i;

    free_any = ~&s_resident;
    free_slot = 2'd0;
    oldest_slot = 2'd0;
    head_slot = 2'd0;
    head_any = |queued;
    for (i = NUM_SLOTS - 1; i >= 0; i = i - 1) begin
        if (~s_resident[i]) begin
            free_slot = i[1:0];
        end
        if (oldest_hot[i]) begin
            oldest_slot = i[1:0];
        end
        if (head_hot[i]) begin
            head_slot = i[1:0];
        end
    end
    free_region_any = |r_free;
    free_region = 2'd0;
    for (i = NUM_REGIONS - 1; i >= 0; i = i - 1) begin
        if (r_free[i]) begin
            free_region = i[1:0];
        end
    end
end

wire [10:0] view_next;
wire [10:0] view_now;

assign view_next = {free_any, free_slot, oldest_slot, head_any, head_slot,
                    head_any & (s_has_region[head_slot] | free_region_any),
                    s_has_region[head_slot] ? s_region[2*head_slot +: 2] : free_region};
assign view_now = {view_free, view_free_slot, view_oldest, view_head, view_head_slot,
                   view_region_ok, view_region};

// Load the views only when they change
always @(posedge clk) begin
    if (rst) begin
        view_free <= 1'b1;
        view_free_slot <= 2'd0;
        view_oldest <= 2'd0;
        view_head <= 1'b0;
        view_head_slot <= 2'd0;
        view_region_ok <= 1'b0;
        view_region <= 2'd0;
    end else if (view_next != view_now) begin
        {view_free, view_free_slot, view_oldest, view_head, view_head_slot,
         view_region_ok, view_region} <= view_next;
    end
end

// Select an event, highest priority first

wire                   job_pending;
wire [NUM_DET-1:0]     det_available;
reg  [1:0]             pick_done;
reg  [1:0]             pick_det;
reg  [1:0]             pick_hd;
reg  [1:0]             pick_wr;
reg  [8:0]             want;
reg  [8:0]             chosen;

assign job_pending = |(s_ready_first | s_ready_later);
assign det_available = job_ready & t_free;

always @(*) begin : pick_sources
    integer i;

    pick_done = 2'd0;
    pick_det = 2'd0;
    for (i = NUM_DET - 1; i >= 0; i = i - 1) begin
        if (pend_done[i]) begin
            pick_done = i[1:0];
        end
        if (det_available[i]) begin
            pick_det = i[1:0];
        end
    end
    pick_hd = 2'd0;
    pick_wr = 2'd0;
    for (i = NUM_REGIONS - 1; i >= 0; i = i - 1) begin
        if (pend_hd[i]) begin
            pick_hd = i[1:0];
        end
        if (pend_wr[i]) begin
            pick_wr = i[1:0];
        end
    end
end

// The writer closes a sector before it passes on the short sectors behind it
// and asks for the next slot, so sectors are numbered in order when a close
// goes ahead of a count and a count ahead of a start.
always @(*) begin : event_priority
    integer i;

    want[EV_CLOSE] = pend_close;
    want[EV_TRUNC] = (pend_trunc != 7'd0) & ~close_valid & ~pend_close;
    want[EV_START] = start_valid & ~close_valid & ~pend_close & ~trunc_valid & (pend_trunc == 7'd0);
    want[EV_DONE] = |pend_done;
    want[EV_HD] = |pend_hd;
    want[EV_WR] = |pend_wr;
    want[EV_RDONE] = pend_rdone;
    want[EV_DJOB] = view_head & view_region_ok & ~streaming & djob_ready;
    want[EV_DISPATCH] = job_pending & (|det_available);
    chosen = 9'd0;
    for (i = 8; i >= 0; i = i - 1) begin
        if (want[i]) begin
            chosen = 9'd0;
            chosen[i] = 1'b1;
        end
    end
    if (~state[STATE_SELECT]) begin
        chosen = 9'd0;
    end
end

assign take_close = chosen[EV_CLOSE];
assign take_trunc = chosen[EV_TRUNC];
assign take_rdone = chosen[EV_RDONE];

always @(*) begin
    take_done = {NUM_DET{1'b0}};
    take_hd = {NUM_REGIONS{1'b0}};
    take_wr = {NUM_REGIONS{1'b0}};
    take_done[pick_done] = chosen[EV_DONE];
    take_hd[pick_hd] = chosen[EV_HD];
    take_wr[pick_wr] = chosen[EV_WR];
end

always @(posedge clk) begin
    if (rst) begin
        ev <= 9'd0;
        ev_det <= 2'd0;
        ev_id <= 4'd0;
        ev_region <= 2'd0;
        ev_conv <= 1'b0;
        ev_close_slot <= 2'd0;
        ev_close_words <= 13'd0;
        ev_trunc_count <= 7'd0;
    end else if (state[STATE_SELECT] & ((|chosen) | (|ev))) begin
        ev <= chosen;
        ev_det <= chosen[EV_DONE] ? pick_done : pick_det;
        ev_id <= pend_done_id[4*pick_done +: 4];
        ev_region <= chosen[EV_HD] ? pick_hd : pick_wr;
        ev_conv <= pend_hd_conv[pick_hd];
        ev_close_slot <= pend_close_slot;
        ev_close_words <= pend_close_words;
        ev_trunc_count <= pend_trunc;
    end
end

// One event at a time: select, index, fetch, decide, write, settle. The
// settle cycle lets the views, two cycles deep, catch up with the write
// before the next index cycle reads them.
always @(posedge clk) begin
    if (rst) begin
        state <= 6'd1 << STATE_SELECT;
    end else if (~state[STATE_SELECT] | (|chosen)) begin
        state <= {state[STATE_SETTLE-1:0], state[STATE_SETTLE]};
    end
end

// Find the slot, region and job of the event

reg  [NUM_SLOTS-1:0]   ready_set;
reg  [NUM_SLOTS-1:0]   candidate_hot;
reg  [1:0]             candidate;
reg                    candidate_any;
reg                    match_first;
reg                    match_second;
reg                    entry_match;
reg                    entry_pick;
reg  [1:0]             entry_slot;
reg  [1:0]             fetch_slot;
reg  [1:0]             fetch_region;
reg                    fetch_valid;

// Pick first-pass segments before later ones, oldest sector first
always @(*) begin : candidate_pick
    integer i;
    integer j;

    ready_set = (|s_ready_first) ? s_ready_first : s_ready_later;
    candidate_any = |ready_set;
    for (i = 0; i < NUM_SLOTS; i = i + 1) begin
        candidate_hot[i] = ready_set[i];
        for (j = 0; j < NUM_SLOTS; j = j + 1) begin
            if (j != i) begin
                candidate_hot[i] = candidate_hot[i] & ~(ready_set[j] & older[3*j+i]);
            end
        end
    end
    candidate = 2'd0;
    for (i = NUM_SLOTS - 1; i >= 0; i = i - 1) begin
        if (candidate_hot[i]) begin
            candidate = i[1:0];
        end
    end
end

// A done that matches no held job belongs to an aborted job and is ignored.
always @(*) begin
    match_first = t_valid[2*ev_det] & (t_id[8*ev_det +: 4] == ev_id);
    match_second = t_valid[2*ev_det+1] & (t_id[8*ev_det+4 +: 4] == ev_id);
    entry_match = match_first | match_second;
    entry_pick = ~match_first;
    entry_slot = t_slot[4*ev_det+2*entry_pick +: 2];
end

always @(*) begin
    fetch_valid = 1'b1;
    fetch_slot = ev_close_slot;
    fetch_region = ev_region;
    if (ev[EV_START]) begin
        fetch_slot = view_free ? view_free_slot : view_oldest;
    end
    if (ev[EV_START] | ev[EV_CLOSE]) begin
        fetch_region = s_region[2*fetch_slot +: 2];
    end
    if (ev[EV_DONE]) begin
        fetch_valid = entry_match;
        fetch_slot = entry_slot;
    end
    if (ev[EV_HD] | ev[EV_WR]) begin
        fetch_slot = r_slot[2*ev_region +: 2];
    end
    if (ev[EV_RDONE]) begin
        fetch_valid = inflight;
        fetch_region = inflight_region;
    end
    if (ev[EV_DJOB]) begin
        fetch_valid = view_head & view_region_ok;
        fetch_slot = view_head_slot;
        fetch_region = view_region;
    end
    if (ev[EV_DISPATCH]) begin
        fetch_valid = candidate_any;
        fetch_slot = candidate;
    end
end

reg                    op_valid;
reg                    op_alloc;
reg  [1:0]             op_slot;
reg  [1:0]             op_region;
reg                    op_entry;
reg                    op_stream;

always @(posedge clk) begin
    if (rst) begin
        op_valid <= 1'b0;
        op_alloc <= 1'b0;
        op_slot <= 2'd0;
        op_region <= 2'd0;
        op_entry <= 1'b0;
        op_stream <= 1'b0;
    end else if (state[STATE_INDEX]) begin
        op_valid <= fetch_valid;
        op_alloc <= view_free;
        op_slot <= fetch_slot;
        op_region <= fetch_region;
        op_entry <= entry_pick;
        op_stream <= stream_slot == fetch_slot;
    end
end

// Fetch the operands of the event

reg                    op_s_resident;
reg  [15:0]            op_s_number;
reg  [10:0]            op_s_len;
reg  [3:0]             op_s_limit;
reg  [23:0]            op_s_taps;
reg  [1:0]             op_s_apri_shift;
reg  [2:0]             op_s_ext_shift;
reg                    op_s_closed;
reg  [3:0]             op_s_pass;
reg  [1:0]             op_s_phase;
reg  [10:0]            op_s_first;
reg  [10:0]            op_s_done;
reg  [15:0]            op_s_cycles;
reg                    op_s_has_region;
reg  [1:0]             op_s_region;
reg  [12:0]            op_s_full_words;
reg  [10:0]            op_s_segment_count;
reg  [10:0]            op_s_remaining;
reg                    op_r_resident;
reg  [1:0]             op_r_slot;
reg                    op_r_job;
reg                    op_r_dead;
reg                    op_r_parked;
reg                    op_r_wr_seen;
reg                    op_r_hd_seen;
reg                    op_r_conv;
reg                    op_r_retiring;
reg  [3:0]             op_r_park_pass;
reg  [15:0]            op_r_number;
reg  [10:0]            op_r_len;
reg  [10:0]            op_e_count;
reg  [15:0]            op_e_elapsed;
reg  [1:0]             op_serial;

always @(posedge clk) begin
    if (rst) begin
        op_s_resident <= 1'b0;
        op_s_number <= 16'd0;
        op_s_len <= 11'd0;
        op_s_limit <= 4'd0;
        op_s_taps <= 24'd0;
        op_s_apri_shift <= 2'd0;
        op_s_ext_shift <= 3'd0;
        op_s_closed <= 1'b0;
        op_s_pass <= 4'd0;
        op_s_phase <= PHASE_DETECT;
        op_s_first <= 11'd0;
        op_s_done <= 11'd0;
        op_s_cycles <= 16'd0;
        op_s_has_region <= 1'b0;
        op_s_region <= 2'd0;
        op_s_full_words <= 13'd0;
        op_s_segment_count <= 11'd0;
        op_s_remaining <= 11'd0;
        op_r_resident <= 1'b0;
        op_r_slot <= 2'd0;
        op_r_job <= 1'b0;
        op_r_dead <= 1'b0;
        op_r_parked <= 1'b0;
        op_r_wr_seen <= 1'b0;
        op_r_hd_seen <= 1'b0;
        op_r_conv <= 1'b0;
        op_r_retiring <= 1'b0;
        op_r_park_pass <= 4'd0;
        op_r_number <= 16'd0;
        op_r_len <= 11'd0;
        op_e_count <= 11'd0;
        op_e_elapsed <= 16'd0;
        op_serial <= 2'd0;
    end else if (state[STATE_FETCH]) begin
        op_s_resident <= s_resident[op_slot];
        op_s_number <= s_number[16*op_slot +: 16];
        op_s_len <= s_len[11*op_slot +: 11];
        op_s_limit <= s_limit[4*op_slot +: 4];
        op_s_taps <= s_taps[24*op_slot +: 24];
        op_s_apri_shift <= s_apri_shift[2*op_slot +: 2];
        op_s_ext_shift <= s_ext_shift[3*op_slot +: 3];
        op_s_closed <= s_closed[op_slot];
        op_s_pass <= s_pass[4*op_slot +: 4];
        op_s_phase <= s_phase[2*op_slot +: 2];
        op_s_first <= s_first[11*op_slot +: 11];
        op_s_done <= s_done[11*op_slot +: 11];
        op_s_cycles <= s_cycles[16*op_slot +: 16];
        op_s_has_region <= s_has_region[op_slot];
        op_s_region <= s_region[2*op_slot +: 2];
        op_s_full_words <= s_full_words[13*op_slot +: 13];
        op_s_segment_count <= s_segment_count[11*op_slot +: 11];
        op_s_remaining <= s_remaining[11*op_slot +: 11];
        op_r_resident <= r_resident[op_region];
        op_r_slot <= r_slot[2*op_region +: 2];
        op_r_job <= r_job[op_region];
        op_r_dead <= r_dead[op_region];
        op_r_parked <= r_parked[op_region];
        op_r_wr_seen <= r_wr_seen[op_region];
        op_r_hd_seen <= r_hd_seen[op_region];
        op_r_conv <= r_conv[op_region];
        op_r_retiring <= r_retiring[op_region];
        op_r_park_pass <= r_park_pass[4*op_region +: 4];
        op_r_number <= r_number[16*op_region +: 16];
        op_r_len <= r_len[11*op_region +: 11];
        op_e_count <= t_count[22*ev_det+11*op_entry +: 11];
        op_e_elapsed <= t_elapsed[32*ev_det+16*op_entry +: 16];
        op_serial <= t_serial[2*ev_det +: 2];
    end
end

// Decide the writes of the event

reg                    d_slot_update;
reg                    d_slot_alloc;
reg                    d_resident;
reg                    d_closed;
reg  [3:0]             d_pass;
reg  [1:0]             d_phase;
reg  [10:0]            d_first;
reg  [10:0]            d_done;
reg  [15:0]            d_cycles;
reg                    d_has_region;
reg  [1:0]             d_region;
reg                    d_region_update;
reg                    d_region_alloc;
reg                    d_r_resident;
reg  [1:0]             d_r_slot;
reg                    d_r_job;
reg                    d_r_wr_seen;
reg                    d_r_hd_seen;
reg                    d_r_conv;
reg                    d_r_retiring;
reg  [3:0]             d_r_park_pass;
reg                    d_r_dead_taken;
reg                    d_r_parked_taken;
reg                    d_r_dead_killed;
reg                    d_r_parked_killed;
reg                    d_retire_taken;
reg  [23:0]            d_header_taken;
reg                    d_retire_killed;
reg  [23:0]            d_header_killed;
reg  [1:0]             d_retire_region;
reg  [10:0]            d_retire_len;
reg                    d_alternative;
reg                    d_abort;
reg                    d_start;
reg                    d_job;
reg                    d_djob;
reg                    d_stream;
reg                    d_queue;
reg                    d_entry_remove;
reg                    d_inflight_clear;
reg                    d_started;
reg                    d_pass_done;
reg                    d_evicted;
reg                    d_truncated;
reg  [6:0]             d_trunc_count;
reg                    d_retired;
reg                    d_converged;

wire [23:0]            header_last;
wire [23:0]            header_evicted_job;
wire [23:0]            header_parked;
wire [23:0]            header_truncated;
wire [10:0]            done_sum;
wire [16:0]            cycles_sum;
wire [15:0]            cycles_pass;
wire                   pass_complete;
wire                   job_final_hd;
wire                   job_final_wr;
wire                   both_hd;
wire                   both_wr;

// Form the retire headers of evicted and truncated sectors:
// {error, decisions, evicted, converged, passes, number}
assign header_last = (op_s_pass != 4'd1) ? {4'b0110, op_s_pass - 4'd1, op_s_number} : {4'b0010, 4'd0, op_s_number};
assign header_evicted_job = {3'b011, op_r_conv, op_s_pass, op_s_number};
assign header_parked = {3'b011, ev_conv, op_r_park_pass, op_r_number};
assign header_truncated = {4'b1000, 4'd0, op_s_number};

assign done_sum = op_s_done + op_e_count;
assign cycles_sum = {1'b0, op_s_cycles} + {1'b0, op_e_elapsed};
assign cycles_pass = cycles_sum[16] ? 16'hFFFF : cycles_sum[15:0];
assign pass_complete = (op_e_count == op_s_remaining);

// A job is complete when both lasts have arrived.
assign both_hd = op_r_job & op_r_wr_seen;
assign both_wr = op_r_job & op_r_hd_seen;
assign job_final_hd = ev_conv | (op_s_pass == op_s_limit);
assign job_final_wr = op_r_conv | (op_s_pass == op_s_limit);

always @(*) begin
    d_slot_update = 1'b0;
    d_slot_alloc = 1'b0;
    d_resident = op_s_resident;
    d_closed = op_s_closed;
    d_pass = op_s_pass;
    d_phase = op_s_phase;
    d_first = op_s_first;
    d_done = op_s_done;
    d_cycles = op_s_cycles;
    d_has_region = op_s_has_region;
    d_region = op_s_region;
    d_region_update = 1'b0;
    d_region_alloc = 1'b0;
    d_r_resident = op_r_resident;
    d_r_slot = op_r_slot;
    d_r_job = op_r_job;
    d_r_wr_seen = op_r_wr_seen;
    d_r_hd_seen = op_r_hd_seen;
    d_r_conv = op_r_conv;
    d_r_retiring = op_r_retiring;
    d_r_park_pass = op_r_park_pass;
    d_r_dead_taken = op_r_dead;
    d_r_parked_taken = op_r_parked;
    d_r_dead_killed = op_r_dead;
    d_r_parked_killed = op_r_parked;
    d_retire_taken = 1'b0;
    d_header_taken = header_evicted_job;
    d_retire_killed = 1'b0;
    d_header_killed = header_last;
    d_retire_region = op_region;
    d_retire_len = op_s_len;
    d_alternative = 1'b0;
    d_abort = 1'b0;
    d_start = 1'b0;
    d_job = 1'b0;
    d_djob = 1'b0;
    d_stream = 1'b0;
    d_queue = 1'b0;
    d_entry_remove = 1'b0;
    d_inflight_clear = 1'b0;
    d_started = 1'b0;
    d_pass_done = 1'b0;
    d_evicted = 1'b0;
    d_truncated = 1'b0;
    d_trunc_count = 7'd0;
    d_retired = 1'b0;
    d_converged = 1'b0;

    // sector closed: complete, or truncated and retired at once
    if (ev[EV_CLOSE] & op_s_resident) begin
        d_slot_update = 1'b1;
        if (ev_close_words == op_s_full_words) begin
            d_closed = 1'b1;
        end else begin
            d_resident = 1'b0;
            d_abort = 1'b1;
            d_truncated = 1'b1;
            d_retire_taken = 1'b1;
            d_header_taken = header_truncated;
            d_retire_len = 11'd1;
        end
    end

    // sectors truncated without a slot: numbered in order, retired as one entry
    if (ev[EV_TRUNC]) begin
        d_trunc_count = ev_trunc_count;
        d_retire_taken = 1'b1;
        d_header_taken = {4'b1000, 4'd0, next_number};
        d_retire_len = {4'd0, ev_trunc_count};
    end

    // sector start: take a free slot, or evict the oldest sector
    if (ev[EV_START] & op_alloc) begin
        d_slot_update = 1'b1;
        d_slot_alloc = 1'b1;
        d_resident = 1'b1;
        d_closed = 1'b0;
        d_pass = 4'd1;
        d_phase = PHASE_DETECT;
        d_first = 11'd0;
        d_done = 11'd0;
        d_cycles = 16'd0;
        d_has_region = 1'b0;
        d_region = 2'd0;
        d_start = 1'b1;
        d_started = 1'b1;
    end

    if (ev[EV_START] & ~op_alloc) begin
        d_slot_update = 1'b1;
        d_resident = 1'b0;
        d_abort = 1'b1;
        d_evicted = 1'b1;
        d_region_update = op_s_has_region;
        d_r_resident = 1'b0;
        d_retire_region = op_s_region;
        d_retire_taken = 1'b1;
        d_header_taken = header_last;
        if (op_s_phase == PHASE_DECODE) begin
            d_alternative = op_stream & streaming;
            d_retire_taken = op_r_hd_seen;
            d_header_taken = header_evicted_job;
            d_r_parked_taken = ~op_r_hd_seen;
            d_r_park_pass = op_s_pass;
            d_retire_killed = 1'b1;
            d_header_killed = header_last;
            d_r_dead_killed = 1'b1;
            d_r_parked_killed = 1'b0;
        end
    end

    // segment done: count its windows and cycles, queue a complete pass
    if (ev[EV_DONE] & op_valid) begin
        d_slot_update = 1'b1;
        d_entry_remove = 1'b1;
        d_done = done_sum;
        d_cycles = cycles_pass;
        if (pass_complete) begin
            d_phase = PHASE_QUEUED;
            d_cycles = 16'd0;
            d_queue = 1'b1;
            d_pass_done = 1'b1;
        end
    end

    // dec_hd_last: retire a parked sector, complete the job
    if (ev[EV_HD] & op_r_job) begin
        d_region_update = 1'b1;
        d_r_hd_seen = 1'b1;
        d_r_conv = ev_conv;
        d_retire_len = op_r_len;
        if (op_r_parked) begin
            d_r_parked_taken = 1'b0;
            d_retire_taken = 1'b1;
            d_header_taken = header_parked;
        end
        if (both_hd) begin
            d_r_job = 1'b0;
            d_r_wr_seen = 1'b0;
            d_r_hd_seen = 1'b0;
            d_r_dead_taken = 1'b0;
        end
        if (both_hd & op_r_resident) begin
            d_slot_update = 1'b1;
            if (job_final_hd) begin
                d_resident = 1'b0;
                d_r_resident = 1'b0;
                d_retire_taken = 1'b1;
                d_header_taken = {3'b010, ev_conv, op_s_pass, op_s_number};
            end else begin
                d_pass = op_s_pass + 4'd1;
                d_phase = PHASE_DETECT;
                d_first = 11'd0;
                d_done = 11'd0;
            end
        end
    end

    // dec_wr_last: complete the job
    if (ev[EV_WR] & op_r_job) begin
        d_region_update = 1'b1;
        d_r_wr_seen = 1'b1;
        if (both_wr) begin
            d_r_job = 1'b0;
            d_r_wr_seen = 1'b0;
            d_r_hd_seen = 1'b0;
            d_r_dead_taken = 1'b0;
        end
        if (both_wr & op_r_resident) begin
            d_slot_update = 1'b1;
            if (job_final_wr) begin
                d_resident = 1'b0;
                d_r_resident = 1'b0;
                d_retire_taken = 1'b1;
                d_header_taken = {3'b010, op_r_conv, op_s_pass, op_s_number};
            end else begin
                d_pass = op_s_pass + 4'd1;
                d_phase = PHASE_DETECT;
                d_first = 11'd0;
                d_done = 11'd0;
            end
        end
    end

    // retire stream ended: release the region
    if (ev[EV_RDONE] & op_valid) begin
        d_region_update = inflight_decisions;
        d_r_retiring = 1'b0;
        d_inflight_clear = 1'b1;
        d_retired = 1'b1;
        d_converged = inflight_converged;
    end

    // decoder job: offered for one cycle, taken with the region
    if (ev[EV_DJOB] & op_valid) begin
        d_djob = 1'b1;
        d_stream = 1'b1;
        d_slot_update = 1'b1;
        d_phase = PHASE_DECODE;
        d_has_region = 1'b1;
        d_region = op_region;
        d_region_update = 1'b1;
        d_region_alloc = ~op_s_has_region;
        d_r_resident = 1'b1;
        d_r_slot = op_slot;
        d_r_job = 1'b1;
        d_r_dead_taken = 1'b0;
        d_r_parked_taken = 1'b0;
        d_r_wr_seen = 1'b0;
        d_r_hd_seen = 1'b0;
        d_r_conv = 1'b0;
    end

    // segment dispatch: offered for one cycle
    if (ev[EV_DISPATCH] & op_valid) begin
        d_job = 1'b1;
        d_slot_update = 1'b1;
        d_first = op_s_first + op_s_segment_count;
    end
end

// Register the decision; offers and pulses are high in the write cycle only

reg                    w_slot_update;
reg                    w_slot_alloc;
reg  [1:0]             w_slot;
reg                    w_resident;
reg                    w_closed;
reg  [3:0]             w_pass;
reg  [1:0]             w_phase;
reg  [10:0]            w_first;
reg  [10:0]            w_done;
reg  [15:0]            w_cycles;
reg                    w_has_region;
reg  [1:0]             w_region_of_slot;
reg                    w_region_update;
reg                    w_region_alloc;
reg  [1:0]             w_region;
reg  [15:0]            w_region_number;
reg  [10:0]            w_region_len;
reg                    w_r_resident;
reg  [1:0]             w_r_slot;
reg                    w_r_job;
reg                    w_r_wr_seen;
reg                    w_r_hd_seen;
reg                    w_r_conv;
reg                    w_r_retiring;
reg  [3:0]             w_r_park_pass;
reg                    w_r_dead_taken;
reg                    w_r_parked_taken;
reg                    w_r_dead_killed;
reg                    w_r_parked_killed;
reg                    w_retire_taken;
reg  [23:0]            w_header_taken;
reg                    w_retire_killed;
reg  [23:0]            w_header_killed;
reg  [1:0]             w_retire_region;
reg  [10:0]            w_retire_len;
reg                    w_alternative;
reg                    w_needs_job;
reg                    w_needs_djob;
reg                    w_stream;
reg                    w_queue;
reg                    w_entry_remove;
reg  [1:0]             w_det;
reg                    w_entry;
reg                    w_inflight_clear;
reg                    w_started;
reg                    w_pass_done;
reg                    w_evicted;
reg                    w_truncated;
reg  [6:0]             w_trunc_count;
reg                    w_retired;
reg                    w_converged;
reg  [15:0]            w_pass_cycles;

reg  [2:0]             abort_q;
reg                    start_ready_q;
reg  [1:0]             start_slot_q;
reg  [NUM_DET-1:0]     job_valid_q;
reg  [3:0]             job_id_q;
reg  [1:0]             job_slot_q;
reg  [9:0]             job_first_q;
reg  [10:0]            job_count_q;
reg  [10:0]            job_sector_len_q;
reg                    job_apriori_q;
reg  [23:0]            job_taps_q;
reg  [1:0]             job_apri_shift_q;
reg  [2:0]             job_ext_shift_q;
reg                    djob_valid_q;
reg  [1:0]             djob_slot_q;
reg  [1:0]             djob_tag_q;
reg  [10:0]            djob_len_q;
reg                    djob_kill_q;

wire                   deciding;

assign deciding = state[STATE_DECIDE];

always @(posedge clk) begin
    if (rst) begin
        w_slot_update <= 1'b0;
        w_slot_alloc <= 1'b0;
        w_slot <= 2'd0;
        w_resident <= 1'b0;
        w_closed <= 1'b0;
        w_pass <= 4'd0;
        w_phase <= PHASE_DETECT;
        w_first <= 11'd0;
        w_done <= 11'd0;
        w_cycles <= 16'd0;
        w_has_region <= 1'b0;
        w_region_of_slot <= 2'd0;
        w_region_update <= 1'b0;
        w_region_alloc <= 1'b0;
        w_region <= 2'd0;
        w_region_number <= 16'd0;
        w_region_len <= 11'd0;
        w_r_resident <= 1'b0;
        w_r_slot <= 2'd0;
        w_r_job <= 1'b0;
        w_r_wr_seen <= 1'b0;
        w_r_hd_seen <= 1'b0;
        w_r_conv <= 1'b0;
        w_r_retiring <= 1'b0;
        w_r_park_pass <= 4'd0;
        w_r_dead_taken <= 1'b0;
        w_r_parked_taken <= 1'b0;
        w_r_dead_killed <= 1'b0;
        w_r_parked_killed <= 1'b0;
        w_retire_taken <= 1'b0;
        w_header_taken <= 24'd0;
        w_retire_killed <= 1'b0;
        w_header_killed <= 24'd0;
        w_retire_region <= 2'd0;
        w_retire_len <= 11'd0;
        w_alternative <= 1'b0;
        w_needs_job <= 1'b0;
        w_needs_djob <= 1'b0;
        w_stream <= 1'b0;
        w_queue <= 1'b0;
        w_entry_remove <= 1'b0;
        w_det <= 2'd0;
        w_entry <= 1'b0;
        w_inflight_clear <= 1'b0;
        w_started <= 1'b0;
        w_pass_done <= 1'b0;
        w_evicted <= 1'b0;
        w_truncated <= 1'b0;
        w_trunc_count <= 7'd0;
        w_retired <= 1'b0;
        w_converged <= 1'b0;
        w_pass_cycles <= 16'd0;
    end else if (deciding) begin
        w_slot_update <= d_slot_update;
        w_slot_alloc <= d_slot_alloc;
        w_slot <= op_slot;
        w_resident <= d_resident;
        w_closed <= d_closed;
        w_pass <= d_pass;
        w_phase <= d_phase;
        w_first <= d_first;
        w_done <= d_done;
        w_cycles <= d_cycles;
        w_has_region <= d_has_region;
        w_region_of_slot <= d_region;
        w_region_update <= d_region_update;
        w_region_alloc <= d_region_alloc;
        w_region <= op_region;
        w_region_number <= op_s_number;
        w_region_len <= op_s_len;
        w_r_resident <= d_r_resident;
        w_r_slot <= d_r_slot;
        w_r_job <= d_r_job;
        w_r_wr_seen <= d_r_wr_seen;
        w_r_hd_seen <= d_r_hd_seen;
        w_r_conv <= d_r_conv;
        w_r_retiring <= d_r_retiring;
        w_r_park_pass <= d_r_park_pass;
        w_r_dead_taken <= d_r_dead_taken;
        w_r_parked_taken <= d_r_parked_taken;
        w_r_dead_killed <= d_r_dead_killed;
        w_r_parked_killed <= d_r_parked_killed;
        w_retire_taken <= d_retire_taken;
        w_header_taken <= d_header_taken;
        w_retire_killed <= d_retire_killed;
        w_header_killed <= d_header_killed;
        w_retire_region <= d_retire_region;
        w_retire_len <= d_retire_len;
        w_alternative <= d_alternative;
        w_needs_job <= d_job;
        w_needs_djob <= d_djob;
        w_stream <= d_stream;
        w_queue <= d_queue;
        w_entry_remove <= d_entry_remove;
        w_det <= ev_det;
        w_entry <= op_entry;
        w_inflight_clear <= d_inflight_clear;
        w_started <= d_started;
        w_pass_done <= d_pass_done;
        w_evicted <= d_evicted;
        w_truncated <= d_truncated;
        w_trunc_count <= d_trunc_count;
        w_retired <= d_retired;
        w_converged <= d_converged;
        w_pass_cycles <= cycles_pass;
    end
end

always @(posedge clk) begin
    if (rst) begin
        abort_q <= 3'd0;
        start_ready_q <= 1'b0;
        job_valid_q <= {NUM_DET{1'b0}};
        djob_valid_q <= 1'b0;
        djob_kill_q <= 1'b0;
    end else if (deciding | (|{abort_q, start_ready_q, job_valid_q, djob_valid_q, djob_kill_q})) begin
        abort_q <= {3{deciding & d_abort}} & (3'd1 << op_slot);
        start_ready_q <= deciding & d_start;
        job_valid_q <= {NUM_DET{deciding & d_job}} & ({{(NUM_DET-1){1'b0}}, 1'b1} << ev_det);
        djob_valid_q <= deciding & d_djob;
        djob_kill_q <= deciding & d_alternative;
    end
end

always @(posedge clk) begin
    if (rst) begin
        start_slot_q <= 2'd0;
        job_id_q <= 4'd0;
        job_slot_q <= 2'd0;
        job_first_q <= 10'd0;
        job_count_q <= 11'd0;
        job_sector_len_q <= 11'd0;
        job_apriori_q <= 1'b0;
        job_taps_q <= 24'd0;
        job_apri_shift_q <= 2'd0;
        job_ext_shift_q <= 3'd0;
        djob_slot_q <= 2'd0;
        djob_tag_q <= 2'd0;
        djob_len_q <= 11'd0;
    end else if (deciding) begin
        start_slot_q <= op_slot;
        job_id_q <= {op_slot, op_serial};
        job_slot_q <= op_slot;
        job_first_q <= op_s_first[9:0];
        job_count_q <= op_s_segment_count;
        job_sector_len_q <= op_s_len;
        job_apriori_q <= (op_s_pass != 4'd1);
        job_taps_q <= op_s_taps;
        job_apri_shift_q <= op_s_apri_shift;
        job_ext_shift_q <= op_s_ext_shift;
        djob_slot_q <= op_slot;
        djob_tag_q <= op_region;
        djob_len_q <= op_s_len;
    end
end

// Write the tables

wire                   writing;
wire                   job_taken;
wire                   djob_taken;
wire                   proceed;
wire                   killed;
wire                   retire_want;
wire [23:0]            retire_header;
wire                   retire_push;
wire                   retire_drop;
wire                   retire_full;
wire [3:0]             retire_held;
wire [NUM_SLOTS-1:0]   slot_update;
wire [NUM_SLOTS-1:0]   slot_alloc;
wire [NUM_REGIONS-1:0] region_update;
wire [NUM_REGIONS-1:0] region_alloc;
wire                   next_r_dead;
wire                   next_r_parked;
wire                   next_r_retiring;

assign writing = state[STATE_WRITE];
assign job_taken = |(job_valid_q & job_ready);
assign djob_taken = djob_valid_q & djob_ready;
assign proceed = writing & (~w_needs_job | job_taken) & (~w_needs_djob | djob_taken);

// An evicted sector's job is dead only if dec_rd_last has not been accepted
// by this cycle, so that a job the decoder has taken keeps its dec_hd words.
assign killed = w_alternative & streaming & ~drd_done;

assign retire_want = killed ? w_retire_killed : w_retire_taken;
assign retire_header = killed ? w_header_killed : w_header_taken;
assign retire_push = writing & retire_want & ~retire_full;
assign retire_drop = writing & retire_want & retire_full;
assign next_r_dead = killed ? w_r_dead_killed : w_r_dead_taken;
assign next_r_parked = killed ? w_r_parked_killed : w_r_parked_taken;
assign next_r_retiring = w_r_retiring | (retire_push & retire_header[22]);

assign slot_update = {NUM_SLOTS{proceed & w_slot_update}} & (3'd1 << w_slot);
assign slot_alloc = {NUM_SLOTS{proceed & w_slot_alloc}} & (3'd1 << w_slot);
assign region_update = {NUM_REGIONS{proceed & w_region_update}} & (4'd1 << w_region);
assign region_alloc = {NUM_REGIONS{proceed & w_region_alloc}} & (4'd1 << w_region);

// Order the slots by start and by pass completion
generate
    for (s = 0; s < NUM_SLOTS; s = s + 1) begin : order_row
        for (e = 0; e < NUM_SLOTS; e = e + 1) begin : order_column
            if (s == e) begin : diagonal
                always @(posedge clk) begin
                    older[3*s+e] <= 1'b0;
                    queued_before[3*s+e] <= 1'b0;
                end
            end else begin : pair
                always @(posedge clk) begin
                    if (rst | slot_alloc[s]) begin
                        older[3*s+e] <= 1'b0;
                    end else if (slot_alloc[e]) begin
                        older[3*s+e] <= 1'b1;
                    end
                end

                always @(posedge clk) begin
                    if (rst | (proceed & w_queue & (w_slot == s))) begin
                        queued_before[3*s+e] <= 1'b0;
                    end else if (proceed & w_queue & (w_slot == e)) begin
                        queued_before[3*s+e] <= 1'b1;
                    end
                end
            end
        end
    end
endgenerate

// Number the sectors
always @(posedge clk) begin
    if (rst) begin
        next_number <= 16'd0;
    end else if (proceed & (w_slot_alloc | (w_trunc_count != 7'd0))) begin
        next_number <= next_number + {15'd0, w_slot_alloc} + {9'd0, w_trunc_count};
    end
end

// Track the dec_rd stream; dec_rd_last clears the flag directly
always @(posedge clk) begin
    if (rst) begin
        streaming <= 1'b0;
        stream_slot <= 2'd0;
    end else if (proceed & w_stream) begin
        streaming <= 1'b1;
        stream_slot <= w_slot;
    end else if (drd_done) begin
        streaming <= 1'b0;
    end
end

// Track the retire job in flight
// A retire without decisions holds no region, so its end is taken here and
// not as an event.
wire                   rjob_take;
wire                   header_done;

assign header_done = rjob_done & ~inflight_decisions;
wire [23:0]            queue_header;
wire [1:0]             queue_region;
wire [10:0]            queue_len;

assign rjob_take = rjob_valid & rjob_ready;

always @(posedge clk) begin
    if (rst) begin
        inflight <= 1'b0;
        inflight_region <= 2'd0;
        inflight_decisions <= 1'b0;
        inflight_converged <= 1'b0;
    end else if (rjob_take) begin
        inflight <= 1'b1;
        inflight_region <= queue_region;
        inflight_decisions <= queue_header[22];
        inflight_converged <= queue_header[20];
    end else if ((proceed & w_inflight_clear) | header_done) begin
        inflight <= 1'b0;
    end
end

// Predict evictions from the arrivals
// A resident sector is forced out by the k-th start from now, where k is 3
// less the number of resident sectors younger than it. Its stay therefore
// ends k measured intervals after the last start. Arrivals count as pressure
// only until the next start is one interval overdue, so that later passes
// resume when the input slows down or stops.
localparam SHARE_SHIFT = (NUM_DET >= 4) ? 1 : 0;

wire                   start_taken;
wire [15:0]            pass_share;
wire [17:0]            stay_one;
wire [17:0]            stay_two;

assign start_taken = proceed & w_slot_alloc;
assign pass_share = pass_cycles_q >> SHARE_SHIFT;

// Measure the interval between sector starts
// An interval of 16'hFFFF means that none has been measured, or that the
// gap was too long to count, and then no pressure is assumed.
always @(posedge clk) begin
    if (rst) begin
        since_start <= 17'h1FFFF;
        start_interval <= 16'hFFFF;
    end else if (start_taken) begin
        since_start <= 17'd0;
        start_interval <= (since_start[16] | (&since_start[15:0])) ? 16'hFFFF : since_start[15:0];
    end else if (~&since_start) begin
        since_start <= since_start + 17'd1;
    end
end

always @(posedge clk) begin
    if (rst) begin
        pressure <= 1'b0;
    end else begin
        pressure <= (start_interval != 16'hFFFF) & (since_start < {start_interval, 1'b0});
    end
end

// Count the ends of each stay and the finish of a later pass from the last
// start. With four detectors a later pass is expected to get two of them,
// because first passes of younger sectors take detectors before it.
assign stay_one = {2'd0, start_interval};
assign stay_two = {1'b0, start_interval, 1'b0};

// Flag a cycle after since_start, start_interval or pass_cycles_q has moved,
// so that the sums below load only then and keep their gate shut in idle.
reg                    timing_moved;

always @(posedge clk) begin
    timing_moved <= rst | start_taken | (~&since_start) | (proceed & w_pass_done);
end

always @(posedge clk) begin
    if (rst | timing_moved) begin
        stay_three <= {2'd0, start_interval} + {1'b0, start_interval, 1'b0};
        finish_share <= {1'b0, since_start} + {2'd0, pass_share};
        finish_whole <= {1'b0, since_start} + {2'd0, pass_cycles_q};
    end
end

// Hold the slot table; sizes follow it one cycle behind, ready flags two
generate
    for (s = 0; s < NUM_SLOTS; s = s + 1) begin : slot_table
        reg         resident;
        reg  [15:0] number;
        reg  [10:0] sector_len;
        reg  [10:0] segment_len;
        reg  [3:0]  pass_limit;
        reg  [23:0] taps;
        reg  [1:0]  apri_shift;
        reg  [2:0]  ext_shift;
        reg         closed;
        reg  [3:0]  pass;
        reg  [1:0]  phase;
        reg  [10:0] first;
        reg  [10:0] done;
        reg  [15:0] cycles;
        reg         has_region;
        reg  [1:0]  region;
        reg  [12:0] full_words;
        reg  [10:0] segment_count;
        reg  [10:0] remaining;
        reg  [12:0] threshold;
        reg         ready_first;
        reg         ready_later;
        reg  [17:0] finish_due;

        wire [12:0] stored;
        wire [12:0] first_words;
        wire [10:0] windows_left;
        wire        segment_short;
        wire        detecting;
        wire        segments_left;
        wire [1:0]  younger;
        wire [17:0] stay_due;
        wire        fits;
        reg         sizes_due;

        // Copy the configuration at the start
        always @(posedge clk) begin
            if (rst) begin
                number <= 16'd0;
                sector_len <= 11'd0;
                segment_len <= 11'd0;
                pass_limit <= 4'd0;
                taps <= 24'd0;
                apri_shift <= 2'd0;
                ext_shift <= 3'd0;
            end else if (slot_alloc[s]) begin
                number <= next_number;
                sector_len <= cfg_sector_len;
                segment_len <= cfg_segment_len;
                pass_limit <= cfg_pass_limit;
                taps <= cfg_taps;
                apri_shift <= cfg_apri_shift;
                ext_shift <= cfg_ext_shift;
            end
        end

        // Update the sector state
        always @(posedge clk) begin
            if (rst) begin
                resident <= 1'b0;
                closed <= 1'b0;
                pass <= 4'd0;
                phase <= PHASE_DETECT;
                first <= 11'd0;
                done <= 11'd0;
                cycles <= 16'd0;
                has_region <= 1'b0;
                region <= 2'd0;
            end else if (slot_update[s]) begin
                resident <= w_resident;
                closed <= w_closed;
                pass <= w_pass;
                phase <= w_phase;
                first <= w_first;
                done <= w_done;
                cycles <= w_cycles;
                has_region <= w_has_region;
                region <= w_region_of_slot;
            end
        end

        // Derive the sizes
        assign first_words = {first, 2'b00} + {1'b0, first, 1'b0} + 13'd12;
        assign windows_left = sector_len - first;
        assign segment_short = windows_left < segment_len;

        // Load the sizes only in the cycle after the slot is written, when
        // their sources can have changed. The flag is set by the reset, so
        // that the sizes of an empty slot are loaded once as before.
        always @(posedge clk) begin
            if (rst) begin
                sizes_due <= 1'b1;
            end else begin
                sizes_due <= slot_alloc[s] | slot_update[s];
            end
        end

        always @(posedge clk) begin
            if (rst) begin
                full_words <= 13'd0;
                segment_count <= 11'd0;
                remaining <= 11'd0;
                threshold <= 13'd0;
            end else if (sizes_due) begin
                full_words <= {sector_len, 2'b00} + {1'b0, sector_len, 1'b0};
                segment_count <= segment_short ? windows_left : segment_len;
                remaining <= sector_len - done;
                threshold <= first_words;
            end
        end

        // Predict the dec_rd_last of a later pass started now
        // The prediction loads only while the slot is resident or being
        // written. A slot that is not resident never reads it, and the write
        // that makes a slot resident loads it in the same edge.
        always @(posedge clk) begin
            if (rst | resident | slot_update[s]) begin
                finish_due <= ((segment_len >= sector_len) ? finish_whole : finish_share) + {5'd0, sector_len, 2'b00};
            end
        end

        assign younger = {1'b0, s_resident[(s+1)%3] & older[3*s+(s+1)%3]} + {1'b0, s_resident[(s+2)%3] & older[3*s+(s+2)%3]};
        assign stay_due = (younger == 2'd0) ? stay_three : (younger == 2'd1) ? stay_two : stay_one;
        assign fits = ~pressure | (finish_due <= stay_due);

        // Flag a segment ready for a detector. A first-pass segment needs the
        // words of its first two windows, 6 (w0 + 2), or the whole sector
        // when that is shorter. A later pass starts only if it is expected
        // to finish before the sector is forced out, and then runs to its end.
        assign stored = slot_stored[13*s +: 13];
        assign detecting = resident & (phase == PHASE_DETECT);
        assign segments_left = first < sector_len;

        always @(posedge clk) begin
            if (rst) begin
                ready_first <= 1'b0;
                ready_later <= 1'b0;
            end else begin
                ready_first <= detecting & segments_left & (pass == 4'd1) & (closed | (stored >= threshold) | (stored >= full_words));
                ready_later <= detecting & segments_left & (pass != 4'd1) & ((first != 11'd0) | fits);
            end
        end

        assign s_resident[s] = resident;
        assign s_number[16*s +: 16] = number;
        assign s_len[11*s +: 11] = sector_len;
        assign s_limit[4*s +: 4] = pass_limit;
        assign s_taps[24*s +: 24] = taps;
        assign s_apri_shift[2*s +: 2] = apri_shift;
        assign s_ext_shift[3*s +: 3] = ext_shift;
        assign s_closed[s] = closed;
        assign s_pass[4*s +: 4] = pass;
        assign s_phase[2*s +: 2] = phase;
        assign s_first[11*s +: 11] = first;
        assign s_done[11*s +: 11] = done;
        assign s_cycles[16*s +: 16] = cycles;
        assign s_has_region[s] = has_region;
        assign s_region[2*s +: 2] = region;
        assign s_full_words[13*s +: 13] = full_words;
        assign s_segment_count[11*s +: 11] = segment_count;
        assign s_remaining[11*s +: 11] = remaining;
        assign s_ready_first[s] = ready_first;
        assign s_ready_later[s] = ready_later;
    end
endgenerate

// Hold the region table
generate
    for (r = 0; r < NUM_REGIONS; r = r + 1) begin : region_table
        reg         resident;
        reg  [1:0]  slot;
        reg         job;
        reg         dead;
        reg         parked;
        reg         wr_seen;
        reg         hd_seen;
        reg         conv;
        reg         retiring;
        reg  [3:0]  park_pass;
        reg  [15:0] number;
        reg  [10:0] len;

        // Record the owner
        always @(posedge clk) begin
            if (rst) begin
                number <= 16'd0;
                len <= 11'd0;
            end else if (region_alloc[r]) begin
                number <= w_region_number;
                len <= w_region_len;
            end
        end

        // Update the region state
        always @(posedge clk) begin
            if (rst) begin
                resident <= 1'b0;
                slot <= 2'd0;
                job <= 1'b0;
                dead <= 1'b0;
                parked <= 1'b0;
                wr_seen <= 1'b0;
                hd_seen <= 1'b0;
                conv <= 1'b0;
                retiring <= 1'b0;
                park_pass <= 4'd0;
            end else if (region_update[r]) begin
                resident <= w_r_resident;
                slot <= w_r_slot;
                job <= w_r_job;
                dead <= next_r_dead;
                parked <= next_r_parked;
                wr_seen <= w_r_wr_seen;
                hd_seen <= w_r_hd_seen;
                conv <= w_r_conv;
                retiring <= next_r_retiring;
                park_pass <= w_r_park_pass;
            end
        end

        assign r_resident[r] = resident;
        assign r_slot[2*r +: 2] = slot;
        assign r_job[r] = job;
        assign r_dead[r] = dead;
        assign r_parked[r] = parked;
        assign r_wr_seen[r] = wr_seen;
        assign r_hd_seen[r] = hd_seen;
        assign r_conv[r] = conv;
        assign r_retiring[r] = retiring;
        assign r_park_pass[4*r +: 4] = park_pass;
        assign r_number[16*r +: 16] = number;
        assign r_len[11*r +: 11] = len;
        assign r_free[r] = ~resident & ~job & ~retiring & ~parked;

        // Enable the decoder returns of this tag
        assign region_wr_enable[r] = resident & job & ~dead;
        assign region_hd_enable[r] = (resident | parked) & job & ~dead;
        assign region_slot[2*r +: 2] = slot;
    end
endgenerate

// Hold the jobs of each detector, two at most
generate
    for (d = 0; d < NUM_DET; d = d + 1) begin : detector_table
        reg  [1:0] serial;
        wire       add;
        wire       remove;
        wire       add_entry;

        assign add = proceed & w_needs_job & (w_det == d);
        assign remove = proceed & w_entry_remove & (w_det == d);
        assign add_entry = t_valid[2*d];

        // Number the jobs of this detector
        always @(posedge clk) begin
            if (rst) begin
                serial <= 2'd0;
            end else if (add) begin
                serial <= serial + 2'd1;
            end
        end

        assign t_serial[2*d +: 2] = serial;
        assign t_free[d] = ~t_valid[2*d] | ~t_valid[2*d+1];

        for (e = 0; e < 2; e = e + 1) begin : entry
            reg        held;
            reg  [3:0] held_id;
            reg  [1:0] held_slot;
            reg [10:0] held_count;
            reg [15:0] held_elapsed;
            reg        frozen;

            wire       write;
            wire       aborted;
            wire       clear;
            wire       finished;

            assign write = add & (add_entry == e);
            assign aborted = ((held_slot == 2'd0) & abort_q[0]) | ((held_slot == 2'd1) & abort_q[1]) | ((held_slot == 2'd2) & abort_q[2]);
            assign clear = (remove & (w_entry == e)) | aborted;
            assign finished = done_valid[d] & held & (done_id[4*d +: 4] == held_id);

            // Hold the job
            always @(posedge clk) begin
                if (rst) begin
                    held <= 1'b0;
                end else if (write) begin
                    held <= 1'b1;
                end else if (clear) begin
                    held <= 1'b0;
                end
            end

            always @(posedge clk) begin
                if (rst) begin
                    held_id <= 4'd0;
                    held_slot <= 2'd0;
                    held_count <= 11'd0;
                end else if (write) begin
                    held_id <= job_id_q;
                    held_slot <= job_slot_q;
                    held_count <= job_count_q;
                end
            end

            // Count cycles from acceptance to the done pulse, saturating
            always @(posedge clk) begin
                if (rst) begin
                    frozen <= 1'b0;
                end else if (write) begin
                    frozen <= 1'b0;
                end else if (finished) begin
                    frozen <= 1'b1;
                end
            end

            always @(posedge clk) begin
                if (rst) begin
                    held_elapsed <= 16'd0;
                end else if (write) begin
                    held_elapsed <= 16'd0;
                end else if (held & ~frozen & (held_elapsed != 16'hFFFF)) begin
                    held_elapsed <= held_elapsed + 16'd1;
                end
            end

            assign t_valid[2*d+e] = held;
            assign t_id[8*d+4*e +: 4] = held_id;
            assign t_slot[4*d+2*e +: 2] = held_slot;
            assign t_count[22*d+11*e +: 11] = held_count;
            assign t_elapsed[32*d+16*e +: 16] = held_elapsed;
        end
    end
endgenerate

// Retire queue of eight entries. A push sees the count before a pop of the
// same cycle, and the sector at the retire unit counts as one of the eight.
// An entry with the error bit holds a run of truncated sectors, numbered on
// from its header, with the run length in the length field. It leaves one
// header at a time and is popped with its last.
reg  [36:0] retire_entry [0:7];
reg  [2:0]  retire_write_ptr;
reg  [2:0]  retire_read_ptr;
reg  [3:0]  queue_count;
wire        run_step;
wire        queue_pop;

assign run_step = rjob_take & queue_header[23] & (queue_len > 11'd1);
assign queue_pop = rjob_take & ~run_step;

generate
    for (e = 0; e < 8; e = e + 1) begin : retire_store
        always @(posedge clk) begin
            if (rst) begin
                retire_entry[e] <= 37'd0;
            end else if (retire_push & (retire_write_ptr == e)) begin
                retire_entry[e] <= {retire_header, w_retire_region, w_retire_len};
            end else if (run_step & (retire_read_ptr == e)) begin
                retire_entry[e] <= {queue_header[23:16], queue_header[15:0] + 16'd1, queue_region, queue_len - 11'd1};
            end
        end
    end
endgenerate

always @(posedge clk) begin
    if (rst) begin
        retire_write_ptr <= 3'd0;
        retire_read_ptr <= 3'd0;
        queue_count <= 4'd0;
    end else begin
        if (retire_push) begin
            retire_write_ptr <= retire_write_ptr + 3'd1;
        end
        if (queue_pop) begin
            retire_read_ptr <= retire_read_ptr + 3'd1;
        end
        if (retire_push | queue_pop) begin
            queue_count <= queue_count + {3'd0, retire_push} - {3'd0, queue_pop};
        end
    end
end

assign queue_header = retire_entry[retire_read_ptr][36:13];
assign queue_region = retire_entry[retire_read_ptr][12:11];
assign queue_len = retire_entry[retire_read_ptr][10:0];
assign retire_held = queue_count + {3'd0, inflight};
assign retire_full = retire_held[3];

// Drive the outputs

assign start_ready = start_ready_q;
assign start_slot = start_slot_q;
assign abort_slot = abort_q;

assign job_valid = job_valid_q;
assign job_id = job_id_q;
assign job_slot = job_slot_q;
assign job_first = job_first_q;
assign job_count = job_count_q;
assign job_sector_len = job_sector_len_q;
assign job_apriori = job_apriori_q;
assign job_taps = job_taps_q;
assign job_apri_shift = job_apri_shift_q;
assign job_ext_shift = job_ext_shift_q;

assign djob_valid = djob_valid_q;
assign djob_slot = djob_slot_q;
assign djob_tag = djob_tag_q;
assign djob_len = djob_len_q;
assign djob_kill = djob_kill_q;

assign rjob_valid = (queue_count != 4'd0) & ~inflight;
assign rjob_header = {8'd0, queue_header};
assign rjob_region = queue_region;
assign rjob_len = queue_len;

// Register the root gate enables, status and counter events
reg  [NUM_DET-1:0]     det_enable_q;
reg  [6:0]             ev_started_q;
reg                    ev_retired_q;
reg                    ev_pass_q;
reg                    ev_converged_q;
reg                    ev_evicted_q;
reg  [6:0]             ev_truncated_q;
reg  [6:0]             ev_retire_dropped_q;
reg  [2:0]             busy_count_q;
reg  [15:0]            status_q;
reg  [2:0]             busy_sum;
reg  [3:0]             busy_bits;

wire [NUM_DET-1:0]     det_enable_next;
wire [15:0]            status_next;

assign det_enable_next = det_busy | {NUM_DET{job_pending}};
assign status_next = {~r_free, retire_held, busy_bits, s_resident, ~(|s_resident) & (&r_free) & (retire_held == 4'd0)};

always @(*) begin : busy_sum_count
    integer i;

    busy_sum = 3'd0;
    busy_bits = 4'd0;
    for (i = 0; i < NUM_DET; i = i + 1) begin
        busy_sum = busy_sum + {2'd0, det_busy[i]};
        busy_bits[i] = det_busy[i];
    end
end

always @(posedge clk) begin
    if (rst) begin
        det_enable_q <= {NUM_DET{1'b0}};
        busy_count_q <= 3'd0;
        status_q <= 16'h0001;
    end else if ({det_enable_next, busy_sum, status_next} != {det_enable_q, busy_count_q, status_q}) begin
        det_enable_q <= det_enable_next;
        busy_count_q <= busy_sum;
        status_q <= status_next;
    end
end

always @(posedge clk) begin
    if (rst) begin
        ev_started_q <= 7'd0;
        ev_retired_q <= 1'b0;
        ev_pass_q <= 1'b0;
        ev_converged_q <= 1'b0;
        ev_evicted_q <= 1'b0;
        ev_truncated_q <= 7'd0;
        ev_retire_dropped_q <= 7'd0;
        pass_cycles_q <= 16'd0;
    end else if (writing | header_done | (|{ev_started_q, ev_retired_q, ev_pass_q, ev_converged_q, ev_evicted_q, ev_truncated_q, ev_retire_dropped_q})) begin
        ev_started_q <= proceed ? {6'd0, w_started} + w_trunc_count : 7'd0;
        ev_retired_q <= (proceed & w_retired) | header_done;
        ev_pass_q <= proceed & w_pass_done;
        ev_converged_q <= proceed & w_converged;
        ev_evicted_q <= proceed & w_evicted;
        ev_truncated_q <= proceed ? {6'd0, w_truncated} + w_trunc_count : 7'd0;
        ev_retire_dropped_q <= ~retire_drop ? 7'd0 : retire_header[23] ? w_retire_len[6:0] : 7'd1;
        if (proceed & w_pass_done) begin
            pass_cycles_q <= w_pass_cycles;
        end
    end
end

assign det_enable = det_enable_q;
assign ev_started = ev_started_q;
assign ev_retired = ev_retired_q;
assign ev_pass = ev_pass_q;
assign ev_converged = ev_converged_q;
assign ev_evicted = ev_evicted_q;
assign ev_truncated = ev_truncated_q;
assign ev_retire_dropped = ev_retire_dropped_q;
assign pass_cycles = pass_cycles_q;
assign busy_count = busy_count_q;
assign status = status_q;

endmodule
