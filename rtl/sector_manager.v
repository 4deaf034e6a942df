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

    // event pulses for the counters
    output wire                 ev_started,
    output wire                 ev_retired,
    output wire                 ev_pass,
    output wire                 ev_converged,
    output wire                 ev_evicted,
    output wire                 ev_truncated,
    output wire                 ev_retire_dropped,
    output wire [15:0]          pass_cycles,      // cycles of the pass in ev_pass
    output wire [2:0]           busy_count,
    output wire [15:0]          status            // STATUS bits 15..0
);

    localparam NUM_RECORDS = 2 * NUM_DET;

    // Slot states
    // SLOT_DETECT covers filling, waiting for detection and detecting, which
    // slot_closed and the dispatch fields tell apart.
    localparam [2:0] SLOT_FREE     = 3'd0;
    localparam [2:0] SLOT_DETECT   = 3'd1;
    localparam [2:0] SLOT_QUEUED   = 3'd2;
    localparam [2:0] SLOT_READING  = 3'd3;
    localparam [2:0] SLOT_DECODING = 3'd4;

    // Actions, highest priority first
    // A close goes first so that a truncated sector gives up its slot before
    // the next start, and a start goes before every completion.
    localparam ACT_CLOSE    = 0;
    localparam ACT_READ     = 1;
    localparam ACT_START    = 2;
    localparam ACT_HELD     = 3;
    localparam ACT_COMPLETE = 4;
    localparam ACT_DONE     = 5;
    localparam ACT_ISSUE    = 6;
    localparam ACT_DISPATCH = 7;

    // Sample words of the first two windows, 6 * min(2, L) with L >= 8
    localparam [12:0] FIRST_NEED = 13'd12;

    // Slot table
    reg  [8:0]               slot_state;
    reg  [2:0]               slot_closed;
    reg  [47:0]              slot_sequence;
    reg  [32:0]              slot_length;
    reg  [32:0]              slot_segment;
    reg  [71:0]              slot_taps;
    reg  [5:0]               slot_apri_shift;
    reg  [8:0]               slot_ext_shift;
    reg  [11:0]              slot_pass_limit;
    reg  [38:0]              slot_words;
    reg  [38:0]              slot_segment_words;
    reg  [38:0]              slot_need;
    reg  [32:0]              slot_window;
    reg  [32:0]              slot_rest;
    reg  [2:0]               slot_dispatched;
    reg  [8:0]               slot_outstanding;
    reg  [11:0]              slot_passes;
    reg  [5:0]               slot_region;
    reg  [2:0]               slot_has_region;
    reg  [2:0]               slot_queued;
    reg  [8:0]               slot_older;
    reg  [8:0]               queue_older;
    reg  [47:0]              slot_cycles;
    reg  [8:0]               slot_active;
    reg  [15:0]              start_count;

    // Region table
    reg  [3:0]               region_used;
    reg  [3:0]               region_hold;
    reg  [7:0]               region_owner;
    reg  [3:0]               region_job;
    reg  [3:0]               region_read;
    reg  [3:0]               region_dead;
    reg  [3:0]               region_orphan;
    reg  [3:0]               region_wr_seen;
    reg  [3:0]               region_hd_seen;
    reg  [3:0]               region_converged;
    reg  [15:0]              region_number;
    reg  [3:0]               region_held;
    reg  [63:0]              region_held_sequence;
    reg  [43:0]              region_held_length;

    // Detector job records, two for each detector
    reg  [NUM_RECORDS-1:0]   record_valid;
    reg  [NUM_RECORDS-1:0]   record_done;
    reg  [2*NUM_RECORDS-1:0] record_slot;
    reg  [3*NUM_RECORDS-1:0] record_generation;

    // Retire queue
    reg  [191:0]             retire_header;
    reg  [15:0]              retire_region;
    reg  [7:0]               retire_has_region;
    reg  [87:0]              retire_length;
    reg  [2:0]               retire_head;
    reg  [2:0]               retire_tail;
    reg  [3:0]               retire_count;
    reg                      retire_handed;

    // Decoder stream and captured pulses
    reg                      reading;
    reg  [1:0]               reading_region;
    reg                      kill;
    reg                      drd_pending;
    reg                      close_pending;
    reg  [1:0]               close_slot_q;
    reg                      close_short;

    // Values prepared from the tables
    reg  [2:0]               first_ready;
    reg  [2:0]               later_ready;
    reg  [38:0]              need_next;
    reg  [32:0]              segment_count;
    reg  [2:0]               segment_last;
    reg  [2:0]               victim;
    reg  [2:0]               free_slot;
    reg  [2:0]               queue_head;
    reg  [2:0]               job_decided;
    reg  [11:0]              job_number;
    reg  [2:0]               job_converged;
    reg  [3:0]               held_ready;
    reg  [3:0]               complete_ready;
    reg  [3:0]               finish_ready;
    reg  [3:0]               free_region;
    reg  [NUM_DET-1:0]       detector_ready;
    reg                      wake;

    // Action register
    reg                      action_valid;
    reg  [7:0]               action_kind;
    reg  [1:0]               action_slot;
    reg  [1:0]               action_new_slot;
    reg  [1:0]               action_region;
    reg  [2:0]               action_entry;
    reg  [2:0]               action_state;
    reg                      action_evict;
    reg                      action_held;
    reg                      action_truncate;
    reg                      action_mark_closed;
    reg                      action_live;
    reg                      action_finish;
    reg                      action_pass_done;
    reg  [3:0]               action_job_number;
    reg  [10:0]              action_count;
    reg                      action_last;
    reg                      action_retire;
    reg  [23:0]              action_header;
    reg  [1:0]               action_retire_region;
    reg                      action_retire_has_region;
    reg  [10:0]              action_retire_length;
    reg                      settle;
    reg                      allocated;

    // Port registers
    reg                      start_ready_q;
    reg  [1:0]               start_slot_q;
    reg  [NUM_DET-1:0]       job_valid_q;
    reg  [3:0]               job_id_q;
    reg  [1:0]               job_slot_q;
    reg  [9:0]               job_first_q;
    reg  [10:0]              job_count_q;
    reg  [10:0]              job_sector_len_q;
    reg                      job_apriori_q;
    reg  [23:0]              job_taps_q;
    reg  [1:0]               job_apri_shift_q;
    reg  [2:0]               job_ext_shift_q;
    reg  [2:0]               abort_slot_q;
    reg                      djob_valid_q;
    reg  [1:0]               djob_slot_q;
    reg  [1:0]               djob_tag_q;
    reg  [10:0]              djob_len_q;
    reg                      ev_started_q;
    reg                      ev_retired_q;
    reg                      ev_pass_q;
    reg                      ev_converged_q;
    reg                      ev_evicted_q;
    reg                      ev_truncated_q;
    reg                      ev_retire_dropped_q;
    reg  [15:0]              pass_cycles_q;
    reg  [2:0]               busy_count_q;
    reg  [15:0]              status_q;

    // Decision of this cycle
    reg  [7:0]               candidate;
    reg  [7:0]               choice;
    reg  [2:0]               dispatch_pick;
    reg  [1:0]               dispatch_slot;
    reg  [7:0]               detector_pick;
    reg  [1:0]               detector_index;
    reg  [2:0]               dispatch_entry;
    reg  [1:0]               victim_slot;
    reg  [1:0]               new_slot;
    reg  [2:0]               victim_state;
    reg                      victim_held;
    reg  [1:0]               held_pick;
    reg  [1:0]               complete_pick;
    reg  [1:0]               complete_slot;
    reg  [1:0]               read_slot;
    reg  [2:0]               done_pick;
    reg  [1:0]               done_slot;
    reg  [1:0]               head_slot;
    reg  [1:0]               issue_region;
    reg                      close_live;
    reg  [23:0]              evict_header;

    wire                     decide;
    wire                     accept_dispatch;
    wire                     accept_issue;
    wire                     applying_close;
    wire                     applying_read;
    wire                     applying_start;
    wire                     applying_held;
    wire                     applying_complete;
    wire                     applying_done;
    wire                     applying_issue;
    wire                     applying_dispatch;
    wire                     abort_now;
    wire                     retire_push;
    wire                     retire_drop;
    wire                     retire_pop;
    wire [23:0]              head_header;
    wire [1:0]               head_region;
    wire                     head_has_region;
    wire [2:0]               slot_resident;
    wire [3:0]               busy_padded;

    reg  [2:0]               active_sum;

    integer s;
    integer j;
    integer r;
    integer e;
    integer d;

    // Pick the first set bit
    function [7:0] first_one;
        input [7:0] set;
        integer i;
        reg     found;
        begin
            found = 1'b0;
            for (i = 0; i < 8; i = i + 1) begin
                first_one[i] = set[i] & ~found;
                found = found | set[i];
            end
        end
    endfunction

    // Encode a one-hot set
    function [2:0] index_of;
        input [7:0] onehot;
        begin
            index_of[0] = onehot[1] | onehot[3] | onehot[5] | onehot[7];
            index_of[1] = onehot[2] | onehot[3] | onehot[6] | onehot[7];
            index_of[2] = onehot[4] | onehot[5] | onehot[6] | onehot[7];
        end
    endfunction

    // Pick the oldest slot of a set
    function [2:0] oldest;
        input [2:0] set;
        input [8:0] older;
        integer a;
        integer b;
        reg     hit;
        begin
            for (a = 0; a < 3; a = a + 1) begin
                hit = set[a];
                for (b = 0; b < 3; b = b + 1) begin
                    if (b != a && set[b] && !older[3*a + b]) begin
                        hit = 1'b0;
                    end
                end
                oldest[a] = hit;
            end
        end
    endfunction

    genvar g;

    generate
        for (g = 0; g < 3; g = g + 1) begin : gen_resident
            assign slot_resident[g] = slot_state[3*g +: 3] != SLOT_FREE;
        end
    endgenerate

    // Capture the closes and the end of each stream
    always @(posedge clk) begin
        if (rst) begin
            close_pending <= 1'b0;
        end else if (close_valid) begin
            close_pending <= 1'b1;
        end else if (applying_close) begin
            close_pending <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            close_slot_q <= 2'd0;
            close_short <= 1'b0;
        end else if (close_valid) begin
            close_slot_q <= close_slot;
            close_short <= close_words < slot_words[13*close_slot +: 13];
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            drd_pending <= 1'b0;
        end else if (drd_done) begin
            drd_pending <= 1'b1;
        end else if (applying_read) begin
            drd_pending <= 1'b0;
        end
    end

    // Prepare the slot values for the next decision
    always @(posedge clk) begin
        if (rst) begin
            first_ready <= 3'b000;
            later_ready <= 3'b000;
            job_decided <= 3'b000;
        end else begin
            for (s = 0; s < 3; s = s + 1) begin
                first_ready[s] <= (slot_state[3*s +: 3] == SLOT_DETECT) & (slot_passes[4*s +: 4] == 4'd0) &
                                  ~slot_dispatched[s] &
                                  (slot_closed[s] | (slot_stored[13*s +: 13] >= slot_need[13*s +: 13]));
                later_ready[s] <= (slot_state[3*s +: 3] == SLOT_DETECT) & (slot_passes[4*s +: 4] != 4'd0) &
                                  ~slot_dispatched[s];
                job_decided[s] <= region_hd_seen[slot_region[2*s +: 2]];
            end
        end
    end

    always @(posedge clk) begin
        for (s = 0; s < 3; s = s + 1) begin
            if ({1'b0, slot_need[13*s +: 13]} + {1'b0, slot_segment_words[13*s +: 13]} > {1'b0, slot_words[13*s +: 13]}) begin
                need_next[13*s +: 13] <= slot_words[13*s +: 13];
            end else begin
                need_next[13*s +: 13] <= slot_need[13*s +: 13] + slot_segment_words[13*s +: 13];
            end
            if (slot_segment[11*s +: 11] < slot_rest[11*s +: 11]) begin
                segment_count[11*s +: 11] <= slot_segment[11*s +: 11];
            end else begin
                segment_count[11*s +: 11] <= slot_rest[11*s +: 11];
            end
            segment_last[s] <= slot_segment[11*s +: 11] >= slot_rest[11*s +: 11];
            job_number[4*s +: 4] <= region_number[4*slot_region[2*s +: 2] +: 4];
            job_converged[s] <= region_converged[slot_region[2*s +: 2]];
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            victim <= 3'b000;
            free_slot <= 3'b000;
            queue_head <= 3'b000;
        end else begin
            victim <= oldest(slot_resident, slot_older);
            free_slot <= first_one({5'd0, ~slot_resident});
            queue_head <= oldest(slot_queued, queue_older);
        end
    end

    // Prepare the region values for the next decision
    always @(posedge clk) begin
        if (rst) begin
            held_ready <= 4'b0000;
            complete_ready <= 4'b0000;
            free_region <= 4'b0000;
        end else begin
            held_ready <= region_held & region_hd_seen;
            complete_ready <= region_job & region_read & region_wr_seen & region_hd_seen & ~region_held;
            free_region <= first_one({4'd0, ~region_used});
        end
    end

    always @(posedge clk) begin
        for (r = 0; r < 4; r = r + 1) begin
            finish_ready[r] <= region_converged[r] |
                               (region_number[4*r +: 4] >= slot_pass_limit[4*region_owner[2*r +: 2] +: 4]);
        end
    end

    // Note the detectors that can take a job
    always @(posedge clk) begin
        if (rst) begin
            detector_ready <= {NUM_DET{1'b0}};
            wake <= 1'b0;
        end else begin
            for (d = 0; d < NUM_DET; d = d + 1) begin
                detector_ready[d] <= job_ready[d] & ~job_valid_q[d] & ~(record_valid[2*d] & record_valid[2*d + 1]);
            end
            wake <= |(first_ready | later_ready);
        end
    end

    // Decide one action at a time from settled tables
    // Prepared values lag the tables by a cycle, so a decision waits one
    // cycle after each apply, and two after a slot is taken.
    assign decide = ~action_valid & ~settle & ~start_ready_q & ~allocated;

    always @* begin
        candidate = 8'd0;
        candidate[ACT_CLOSE] = close_pending;
        candidate[ACT_READ] = drd_pending;
        candidate[ACT_START] = start_valid;
        candidate[ACT_HELD] = |held_ready;
        candidate[ACT_COMPLETE] = |complete_ready;
        candidate[ACT_DONE] = |record_done;
        candidate[ACT_ISSUE] = (|queue_head) & ~reading & djob_ready & ((|(slot_has_region & queue_head)) | (|free_region));
        candidate[ACT_DISPATCH] = (|(first_ready | later_ready)) & (|detector_ready);
        choice = first_one(candidate) & {8{decide}};
    end

    // Select the operands of each action
    always @* begin
        close_live = (slot_state[3*close_slot_q +: 3] == SLOT_DETECT) & ~slot_closed[close_slot_q];

        victim_slot = index_of({5'd0, victim});
        new_slot = (|free_slot) ? index_of({5'd0, free_slot}) : victim_slot;
        victim_state = slot_state[3*victim_slot +: 3];
        victim_held = (victim_state == SLOT_DECODING) & ~job_decided[victim_slot];
        if (victim_state == SLOT_DECODING) begin
            evict_header = {3'b011, job_converged[victim_slot], job_number[4*victim_slot +: 4],
                            slot_sequence[16*victim_slot +: 16]};
        end else begin
            evict_header = {1'b0, slot_passes[4*victim_slot +: 4] != 4'd0, 2'b10, slot_passes[4*victim_slot +: 4],
                            slot_sequence[16*victim_slot +: 16]};
        end

        held_pick = index_of({4'd0, first_one({4'd0, held_ready})});
        complete_pick = index_of({4'd0, first_one({4'd0, complete_ready})});
        complete_slot = region_owner[2*complete_pick +: 2];
        read_slot = region_owner[2*reading_region +: 2];
        done_pick = index_of(first_one({{(8 - NUM_RECORDS){1'b0}}, record_done}));
        done_slot = record_slot[2*done_pick +: 2];
        head_slot = index_of({5'd0, queue_head});
        issue_region = slot_has_region[head_slot] ? slot_region[2*head_slot +: 2] : index_of({4'd0, free_region});

        if (|first_ready) begin
            dispatch_pick = oldest(first_ready, slot_older);
        end else begin
            dispatch_pick = oldest(later_ready, slot_older);
        end
        dispatch_slot = index_of({5'd0, dispatch_pick});
        detector_pick = first_one({{(8 - NUM_DET){1'b0}}, detector_ready});
        detector_index = index_of(detector_pick);
        dispatch_entry = {detector_index, record_valid[2*detector_index]};
    end

    // Load the action register
    always @(posedge clk) begin
        if (rst) begin
            action_valid <= 1'b0;
            action_kind <= 8'd0;
            settle <= 1'b0;
            allocated <= 1'b0;
        end else begin
            action_valid <= |choice;
            action_kind <= choice;
            settle <= action_valid;
            allocated <= start_ready_q;
        end
    end

    always @(posedge clk) begin
        if (|choice) begin
            action_slot <= 2'd0;
            action_new_slot <= new_slot;
            action_region <= 2'd0;
            action_entry <= 3'd0;
            action_state <= victim_state;
            action_evict <= ~(|free_slot);
            action_held <= 1'b0;
            action_truncate <= 1'b0;
            action_mark_closed <= 1'b0;
            action_live <= 1'b0;
            action_finish <= 1'b0;
            action_pass_done <= 1'b0;
            action_job_number <= 4'd0;
            action_count <= segment_count[11*dispatch_slot +: 11];
            action_last <= segment_last[dispatch_slot];
            action_retire <= 1'b0;
            action_header <= 24'd0;
            action_retire_region <= 2'd0;
            action_retire_has_region <= 1'b0;
            action_retire_length <= 11'd0;

            // Close: mark the sector complete, or retire it with the error bit
            if (choice[ACT_CLOSE]) begin
                action_slot <= close_slot_q;
                action_truncate <= close_live & close_short;
                action_mark_closed <= close_live & ~close_short;
                action_retire <= close_live & close_short;
                action_header <= {8'h80, slot_sequence[16*close_slot_q +: 16]};
            end

            // End of dec_rd: the job is with the decoder
            if (choice[ACT_READ]) begin
                action_slot <= read_slot;
                action_region <= reading_region;
                action_live <= ~region_dead[reading_region];
            end

            // Start: evict the oldest sector when no slot is free
            if (choice[ACT_START]) begin
                action_slot <= victim_slot;
                action_region <= slot_region[2*victim_slot +: 2];
                action_held <= victim_held & ~(|free_slot);
                action_retire <= ~victim_held & ~(|free_slot);
                action_header <= evict_header;
                action_retire_region <= slot_region[2*victim_slot +: 2];
                action_retire_has_region <= slot_has_region[victim_slot];
                action_retire_length <= slot_length[11*victim_slot +: 11];
            end

            // Decisions of an evicted sector's job have arrived
            if (choice[ACT_HELD]) begin
                action_region <= held_pick;
                action_retire <= 1'b1;
                action_header <= {3'b011, region_converged[held_pick], region_number[4*held_pick +: 4],
                               region_held_sequence[16*held_pick +: 16]};
                action_retire_region <= held_pick;
                action_retire_has_region <= 1'b1;
                action_retire_length <= region_held_length[11*held_pick +: 11];
            end

            // Both return streams of a job have ended
            if (choice[ACT_COMPLETE]) begin
                action_slot <= complete_slot;
                action_region <= complete_pick;
                action_live <= ~region_dead[complete_pick] & ~region_orphan[complete_pick];
                action_finish <= finish_ready[complete_pick];
                action_job_number <= region_number[4*complete_pick +: 4];
                action_retire <= ~region_dead[complete_pick] & ~region_orphan[complete_pick] & finish_ready[complete_pick];
                action_header <= {3'b010, region_converged[complete_pick], region_number[4*complete_pick +: 4],
                               slot_sequence[16*complete_slot +: 16]};
                action_retire_region <= complete_pick;
                action_retire_has_region <= 1'b1;
                action_retire_length <= slot_length[11*complete_slot +: 11];
            end

            // A segment has completed
            if (choice[ACT_DONE]) begin
                action_slot <= done_slot;
                action_entry <= done_pick;
                action_pass_done <= (slot_outstanding[3*done_slot +: 3] == 3'd1) & slot_dispatched[done_slot];
            end

            // Offer the head of the decoder queue
            if (choice[ACT_ISSUE]) begin
                action_slot <= head_slot;
                action_region <= issue_region;
                action_job_number <= slot_passes[4*head_slot +: 4] + 4'd1;
            end

            // Offer the next segment to a detector
            if (choice[ACT_DISPATCH]) begin
                action_slot <= dispatch_slot;
                action_entry <= dispatch_entry;
            end
        end
    end

    // Name the action being applied
    assign applying_close = action_valid & action_kind[ACT_CLOSE];
    assign applying_read = action_valid & action_kind[ACT_READ];
    assign applying_start = action_valid & action_kind[ACT_START];
    assign applying_held = action_valid & action_kind[ACT_HELD];
    assign applying_complete = action_valid & action_kind[ACT_COMPLETE];
    assign applying_done = action_valid & action_kind[ACT_DONE];
    assign applying_issue = action_valid & action_kind[ACT_ISSUE];
    assign applying_dispatch = action_valid & action_kind[ACT_DISPATCH];

    assign accept_dispatch = |(job_valid_q & job_ready);
    assign accept_issue = djob_valid_q & djob_ready;
    assign abort_now = (applying_start & action_evict) | (applying_close & action_truncate);

    // Offer a job to one detector for one cycle
    always @(posedge clk) begin
        if (rst) begin
            job_valid_q <= {NUM_DET{1'b0}};
        end else begin
            job_valid_q <= detector_pick[NUM_DET-1:0] & {NUM_DET{choice[ACT_DISPATCH]}};
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            job_id_q <= 4'd0;
            job_slot_q <= 2'd0;
            job_first_q <= 10'd0;
            job_count_q <= 11'd0;
            job_sector_len_q <= 11'd0;
            job_apriori_q <= 1'b0;
            job_taps_q <= 24'd0;
            job_apri_shift_q <= 2'd0;
            job_ext_shift_q <= 3'd0;
        end else if (choice[ACT_DISPATCH]) begin
            job_id_q <= {record_generation[3*dispatch_entry +: 3], dispatch_entry[0]};
            job_slot_q <= dispatch_slot;
            job_first_q <= slot_window[11*dispatch_slot +: 10];
            job_count_q <= segment_count[11*dispatch_slot +: 11];
            job_sector_len_q <= slot_length[11*dispatch_slot +: 11];
            job_apriori_q <= slot_passes[4*dispatch_slot +: 4] != 4'd0;
            job_taps_q <= slot_taps[24*dispatch_slot +: 24];
            job_apri_shift_q <= slot_apri_shift[2*dispatch_slot +: 2];
            job_ext_shift_q <= slot_ext_shift[3*dispatch_slot +: 3];
        end
    end

    // Offer a decoder job for one cycle
    always @(posedge clk) begin
        if (rst) begin
            djob_valid_q <= 1'b0;
        end else begin
            djob_valid_q <= choice[ACT_ISSUE];
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            djob_slot_q <= 2'd0;
            djob_tag_q <= 2'd0;
            djob_len_q <= 11'd0;
        end else if (choice[ACT_ISSUE]) begin
            djob_slot_q <= head_slot;
            djob_tag_q <= issue_region;
            djob_len_q <= slot_length[11*head_slot +: 11];
        end
    end

    // Grant a slot the cycle after the start is applied
    always @(posedge clk) begin
        if (rst) begin
            start_ready_q <= 1'b0;
        end else begin
            start_ready_q <= applying_start;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            start_slot_q <= 2'd0;
        end else if (applying_start) begin
            start_slot_q <= action_new_slot;
        end
    end

    // Abort the detector jobs of a slot that is given up
    always @(posedge clk) begin
        if (rst) begin
            abort_slot_q <= 3'b000;
        end else begin
            abort_slot_q <= {action_slot == 2'd2, action_slot == 2'd1, action_slot == 2'd0} & {3{abort_now}};
        end
    end

    // Track the dec_rd stream
    always @(posedge clk) begin
        if (rst) begin
            reading <= 1'b0;
            kill <= 1'b0;
        end else if (applying_issue & accept_issue) begin
            reading <= 1'b1;
        end else if (applying_read) begin
            reading <= 1'b0;
            kill <= 1'b0;
        end else if (applying_start & action_evict & (action_state == SLOT_READING)) begin
            kill <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            reading_region <= 2'd0;
        end else if (applying_issue & accept_issue) begin
            reading_region <= action_region;
        end
    end

    // Update the slot table
    always @(posedge clk) begin
        if (rst) begin
            slot_state <= 9'd0;
            slot_queued <= 3'b000;
            slot_dispatched <= 3'b000;
            slot_outstanding <= 9'd0;
            slot_closed <= 3'b000;
            slot_has_region <= 3'b000;
            slot_region <= 6'd0;
            slot_passes <= 12'd0;
            start_count <= 16'd0;
        end else begin
            for (s = 0; s < 3; s = s + 1) begin

                // Close or truncate the filling sector
                if (applying_close && action_slot == s && action_truncate) begin
                    slot_state[3*s +: 3] <= SLOT_FREE;
                end
                if (applying_close && action_slot == s && action_mark_closed) begin
                    slot_closed[s] <= 1'b1;
                end

                // Hand the job to the decoder
                if (applying_read && action_slot == s && action_live) begin
                    slot_state[3*s +: 3] <= SLOT_DECODING;
                end

                // Free the evicted slot
                if (applying_start && action_slot == s && action_evict) begin
                    slot_state[3*s +: 3] <= SLOT_FREE;
                    slot_queued[s] <= 1'b0;
                end

                // Retire the sector or start its next pass
                if (applying_complete && action_slot == s && action_live) begin
                    slot_passes[4*s +: 4] <= action_job_number;
                    if (action_finish) begin
                        slot_state[3*s +: 3] <= SLOT_FREE;
                    end else begin
                        slot_state[3*s +: 3] <= SLOT_DETECT;
                        slot_window[11*s +: 11] <= 11'd0;
                        slot_rest[11*s +: 11] <= slot_length[11*s +: 11];
                        slot_need[13*s +: 13] <= FIRST_NEED;
                        slot_dispatched[s] <= 1'b0;
                    end
                end

                // Count a completed segment and queue the decoder job after the last
                if (applying_done && action_slot == s) begin
                    slot_outstanding[3*s +: 3] <= slot_outstanding[3*s +: 3] - 3'd1;
                    if (action_pass_done) begin
                        slot_state[3*s +: 3] <= SLOT_QUEUED;
                        slot_queued[s] <= 1'b1;
                    end
                end

                // Take the region as the job leaves the queue
                if (applying_issue && action_slot == s && accept_issue) begin
                    slot_state[3*s +: 3] <= SLOT_READING;
                    slot_queued[s] <= 1'b0;
                    slot_has_region[s] <= 1'b1;
                    slot_region[2*s +: 2] <= action_region;
                end

                // Step to the next segment
                if (applying_dispatch && action_slot == s && accept_dispatch) begin
                    slot_window[11*s +: 11] <= slot_window[11*s +: 11] + action_count;
                    slot_rest[11*s +: 11] <= slot_rest[11*s +: 11] - action_count;
                    slot_need[13*s +: 13] <= need_next[13*s +: 13];
                    slot_dispatched[s] <= action_last;
                    slot_outstanding[3*s +: 3] <= slot_outstanding[3*s +: 3] + 3'd1;
                end

                // Take the slot and copy the configuration
                if (start_ready_q && start_slot_q == s) begin
                    slot_state[3*s +: 3] <= SLOT_DETECT;
                    slot_queued[s] <= 1'b0;
                    slot_closed[s] <= 1'b0;
                    slot_has_region[s] <= 1'b0;
                    slot_passes[4*s +: 4] <= 4'd0;
                    slot_sequence[16*s +: 16] <= start_count;
                    slot_length[11*s +: 11] <= cfg_sector_len;
                    slot_segment[11*s +: 11] <= cfg_segment_len;
                    slot_taps[24*s +: 24] <= cfg_taps;
                    slot_apri_shift[2*s +: 2] <= cfg_apri_shift;
                    slot_ext_shift[3*s +: 3] <= cfg_ext_shift;
                    slot_pass_limit[4*s +: 4] <= cfg_pass_limit;
                    slot_words[13*s +: 13] <= {cfg_sector_len, 2'b00} + {1'b0, cfg_sector_len, 1'b0};
                    slot_segment_words[13*s +: 13] <= {cfg_segment_len, 2'b00} + {1'b0, cfg_segment_len, 1'b0};
                    slot_need[13*s +: 13] <= FIRST_NEED;
                    slot_window[11*s +: 11] <= 11'd0;
                    slot_rest[11*s +: 11] <= cfg_sector_len;
                    slot_dispatched[s] <= 1'b0;
                    slot_outstanding[3*s +: 3] <= 3'd0;
                end
            end
            if (start_ready_q) begin
                start_count <= start_count + 16'd1;
            end
        end
    end

    // Order the slots by arrival and the queued jobs by pass completion
    always @(posedge clk) begin
        if (rst) begin
            slot_older <= 9'd0;
            queue_older <= 9'd0;
        end else begin
            for (s = 0; s < 3; s = s + 1) begin
                for (j = 0; j < 3; j = j + 1) begin
                    if (start_ready_q && start_slot_q == s) begin
                        slot_older[3*s + j] <= 1'b0;
                    end
                    if (start_ready_q && start_slot_q == j && s != j) begin
                        slot_older[3*s + j] <= 1'b1;
                    end
                    if (applying_done && action_pass_done && action_slot == s) begin
                        queue_older[3*s + j] <= 1'b0;
                    end
                    if (applying_done && action_pass_done && action_slot == j && s != j) begin
                        queue_older[3*s + j] <= 1'b1;
                    end
                end
            end
        end
    end

    // Sum the detector cycles of each slot's running segments
    always @(posedge clk) begin
        if (rst) begin
            slot_active <= 9'd0;
        end else begin
            for (s = 0; s < 3; s = s + 1) begin
                active_sum = 3'd0;
                for (e = 0; e < NUM_RECORDS; e = e + 1) begin
                    if (record_valid[e] && !record_done[e] && record_slot[2*e +: 2] == s) begin
                        active_sum = active_sum + 3'd1;
                    end
                end
                slot_active[3*s +: 3] <= active_sum;
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            slot_cycles <= 48'd0;
        end else begin
            for (s = 0; s < 3; s = s + 1) begin
                if ((start_ready_q && start_slot_q == s) || (applying_done && action_pass_done && action_slot == s)) begin
                    slot_cycles[16*s +: 16] <= 16'd0;
                end else if ({1'b0, slot_cycles[16*s +: 16]} + {14'd0, slot_active[3*s +: 3]} > 17'h0FFFF) begin
                    slot_cycles[16*s +: 16] <= 16'hFFFF;
                end else begin
                    slot_cycles[16*s +: 16] <= slot_cycles[16*s +: 16] + {13'd0, slot_active[3*s +: 3]};
                end
            end
        end
    end

    // Update the detector job records
    always @(posedge clk) begin
        if (rst) begin
            record_valid <= {NUM_RECORDS{1'b0}};
            record_done <= {NUM_RECORDS{1'b0}};
            record_generation <= {3*NUM_RECORDS{1'b0}};
            record_slot <= {2*NUM_RECORDS{1'b0}};
        end else begin
            for (e = 0; e < NUM_RECORDS; e = e + 1) begin

                // Mark the job done; a done of an aborted job finds no record
                if (done_valid[e/2] && done_id[4*(e/2)] == e[0] && done_id[4*(e/2) + 1 +: 3] == record_generation[3*e +: 3] &&
                    record_valid[e]) begin
                    record_done[e] <= 1'b1;
                end

                // Drop the record of a counted or aborted job
                if ((applying_done && action_entry == e) ||
                    (abort_now && record_valid[e] && record_slot[2*e +: 2] == action_slot)) begin
                    record_valid[e] <= 1'b0;
                    record_done[e] <= 1'b0;
                    record_generation[3*e +: 3] <= record_generation[3*e +: 3] + 3'd1;
                end

                // Record an accepted job
                if (applying_dispatch && action_entry == e && accept_dispatch) begin
                    record_valid[e] <= 1'b1;
                    record_done[e] <= 1'b0;
                    record_slot[2*e +: 2] <= action_slot;
                end
            end
        end
    end

    // Update the region table
    always @(posedge clk) begin
        if (rst) begin
            region_used <= 4'b0000;
            region_hold <= 4'b0000;
            region_job <= 4'b0000;
            region_read <= 4'b0000;
            region_dead <= 4'b0000;
            region_orphan <= 4'b0000;
            region_wr_seen <= 4'b0000;
            region_hd_seen <= 4'b0000;
            region_converged <= 4'b0000;
            region_held <= 4'b0000;
        end else begin
            for (r = 0; r < 4; r = r + 1) begin

                // Free a region once its sector and its job have both gone
                if (region_used[r] && !region_hold[r] && !region_job[r]) begin
                    region_used[r] <= 1'b0;
                end

                // Note the last word of each return stream
                if (wr_last_valid && wr_last_tag == r && region_job[r]) begin
                    region_wr_seen[r] <= 1'b1;
                end
                if (hd_last_valid && hd_last_tag == r && region_job[r]) begin
                    region_hd_seen[r] <= 1'b1;
                    region_converged[r] <= hd_converged;
                end

                // Release the region after its retire stream
                if (retire_pop && head_has_region && head_region == r) begin
                    region_hold[r] <= 1'b0;
                end

                // Release the region of a sector dropped at the full queue
                if (retire_drop && action_retire_has_region && action_retire_region == r) begin
                    region_hold[r] <= 1'b0;
                end

                // Give up the job of an evicted sector
                if (applying_start && action_evict && action_region == r) begin
                    if (action_state == SLOT_READING) begin
                        region_dead[r] <= 1'b1;
                    end
                    if (action_state == SLOT_DECODING) begin
                        region_orphan[r] <= 1'b1;
                    end
                    if (action_held) begin
                        region_held[r] <= 1'b1;
                    end
                end

                if (applying_held && action_region == r) begin
                    region_held[r] <= 1'b0;
                end

                if (applying_read && action_region == r) begin
                    region_read[r] <= 1'b1;
                end

                if (applying_complete && action_region == r) begin
                    region_job[r] <= 1'b0;
                    region_read[r] <= 1'b0;
                    region_wr_seen[r] <= 1'b0;
                    region_hd_seen[r] <= 1'b0;
                    region_dead[r] <= 1'b0;
                    region_orphan[r] <= 1'b0;
                end

                // Open a job under the tag
                if (applying_issue && action_region == r && accept_issue) begin
                    region_used[r] <= 1'b1;
                    region_hold[r] <= 1'b1;
                    region_job[r] <= 1'b1;
                    region_read[r] <= 1'b0;
                    region_dead[r] <= 1'b0;
                    region_orphan[r] <= 1'b0;
                    region_held[r] <= 1'b0;
                    region_wr_seen[r] <= 1'b0;
                    region_hd_seen[r] <= 1'b0;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            region_owner <= 8'd0;
            region_number <= 16'd0;
        end else begin
            for (r = 0; r < 4; r = r + 1) begin
                if (applying_issue && action_region == r && accept_issue) begin
                    region_owner[2*r +: 2] <= action_slot;
                    region_number[4*r +: 4] <= action_job_number;
                end
            end
        end
    end

    always @(posedge clk) begin
        for (r = 0; r < 4; r = r + 1) begin
            if (applying_start && action_evict && action_region == r && action_held) begin
                region_held_sequence[16*r +: 16] <= action_header[15:0];
                region_held_length[11*r +: 11] <= slot_length[11*action_slot +: 11];
            end
        end
    end

    // Queue the retires
    assign retire_push = action_valid & action_retire & ~retire_count[3];
    assign retire_drop = action_valid & action_retire & retire_count[3];
    assign retire_pop = rjob_done;

    assign head_header = retire_header[24*retire_head +: 24];
    assign head_region = retire_region[2*retire_head +: 2];
    assign head_has_region = retire_has_region[retire_head];

    always @(posedge clk) begin
        if (rst) begin
            retire_header <= 192'd0;
            retire_region <= 16'd0;
            retire_has_region <= 8'd0;
            retire_length <= 88'd0;
        end else if (retire_push) begin
            retire_header[24*retire_tail +: 24] <= action_header;
            retire_region[2*retire_tail +: 2] <= action_retire_region;
            retire_has_region[retire_tail] <= action_retire_has_region;
            retire_length[11*retire_tail +: 11] <= action_retire_length;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            retire_head <= 3'd0;
            retire_tail <= 3'd0;
            retire_count <= 4'd0;
            retire_handed <= 1'b0;
        end else begin
            if (retire_push) begin
                retire_tail <= retire_tail + 3'd1;
            end
            if (retire_pop) begin
                retire_head <= retire_head + 3'd1;
            end
            retire_count <= retire_count + {3'd0, retire_push} - {3'd0, retire_pop};
            if (retire_pop) begin
                retire_handed <= 1'b0;
            end else if (rjob_valid & rjob_ready) begin
                retire_handed <= 1'b1;
            end
        end
    end

    // Report the events
    always @(posedge clk) begin
        if (rst) begin
            ev_started_q <= 1'b0;
            ev_retired_q <= 1'b0;
            ev_pass_q <= 1'b0;
            ev_converged_q <= 1'b0;
            ev_evicted_q <= 1'b0;
            ev_truncated_q <= 1'b0;
            ev_retire_dropped_q <= 1'b0;
        end else begin
            ev_started_q <= start_ready_q;
            ev_retired_q <= retire_pop;
            ev_pass_q <= applying_done & action_pass_done;
            ev_converged_q <= retire_pop & head_header[20];
            ev_evicted_q <= applying_start & action_evict;
            ev_truncated_q <= applying_close & action_truncate;
            ev_retire_dropped_q <= retire_drop;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            pass_cycles_q <= 16'd0;
        end else if (applying_done & action_pass_done) begin
            pass_cycles_q <= slot_cycles[16*action_slot +: 16];
        end
    end

    // Report the status
    generate
        if (NUM_DET < 4) begin : gen_busy_pad
            assign busy_padded = {{(4 - NUM_DET){1'b0}}, det_busy};
        end else begin : gen_busy_full
            assign busy_padded = det_busy[3:0];
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            busy_count_q <= 3'd0;
            status_q <= 16'h0001;
        end else begin
            busy_count_q <= {2'b00, busy_padded[0]} + {2'b00, busy_padded[1]} + {2'b00, busy_padded[2]} +
                            {2'b00, busy_padded[3]};
            status_q <= {region_used, retire_count, busy_padded, slot_resident,
                         ~(|slot_resident) & (retire_count == 4'd0) & ~(|region_used)};
        end
    end

    // Drive the outputs
    assign start_ready = start_ready_q;
    assign start_slot = start_slot_q;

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
    assign abort_slot = abort_slot_q;
    assign det_enable = det_busy | {NUM_DET{wake}};

    assign djob_valid = djob_valid_q;
    assign djob_slot = djob_slot_q;
    assign djob_tag = djob_tag_q;
    assign djob_len = djob_len_q;
    assign djob_kill = kill;

    assign region_wr_enable = region_job & ~region_dead & ~region_orphan;
    assign region_hd_enable = region_job & ~region_dead;
    assign region_slot = region_owner;

    assign rjob_valid = (retire_count != 4'd0) & ~retire_handed;
    assign rjob_header = {8'd0, head_header};
    assign rjob_region = head_region;
    assign rjob_len = retire_length[11*retire_head +: 11];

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
