// Ingress writer
module ingress_writer (
    input  wire        clk,
    input  wire        rst,

    input  wire        fifo_valid,
    input  wire [38:0] fifo_data,
    output wire        fifo_ready,
    input  wire        fifo_mark_ahead,  // a start or partial word behind the head
    input  wire        smp_rst,          // clk_smp reset seen in clk_det

    input  wire [10:0] cfg_sector_len,

    output wire        start_valid,
    input  wire        start_ready,
    input  wire [1:0]  start_slot,
    output wire        close_valid,
    output wire [1:0]  close_slot,
    output wire [12:0] close_words,      // whole words of three pairs stored
    output wire        trunc_valid,
    output wire [5:0]  trunc_count,      // sectors truncated before a slot was asked for
    output wire [38:0] slot_stored,      // {slot2, slot1, slot0}, 13 bits each
    output wire [1:0]  pairs_dropped,    // this cycle

    output wire        req_valid,
    output wire [14:0] req_addr,
    output wire [35:0] req_wdata,
    input  wire        gnt
);

    // A sector whose end is already in the FIFO is truncated without a slot
    // and passed on as a count. A sector found short while its slot request
    // is open has its words dropped. Either way the FIFO drains while the
    // sector manager works through earlier sectors.
    localparam [2:0] STATE_IDLE = 3'd0;   // no sector at the head
    localparam [2:0] STATE_HOLD = 3'd1;   // start word held, no slot asked for
    localparam [2:0] STATE_ASK  = 3'd2;   // slot asked for, waiting for it
    localparam [2:0] STATE_SKIP = 3'd3;   // slot asked for, sector short, words dropped
    localparam [2:0] STATE_FILL = 3'd4;   // writing the sector

    reg  [2:0]  state;
    reg         asking;
    reg         asked_short;
    reg  [5:0]  held_count;
    reg  [1:0]  slot;
    reg  [3:0]  bank_base;
    reg  [12:0] word_limit;
    reg  [12:0] word_count;
    reg         partial;
    reg  [35:0] first_word;

    reg         request_valid;
    reg  [14:0] request_addr;
    reg  [35:0] request_wdata;

    reg         close_pulse;
    reg  [1:0]  close_slot_q;
    reg  [12:0] close_words_q;
    reg         trunc_pulse;
    reg  [5:0]  trunc_count_q;
    reg  [1:0]  dropped;
    reg  [12:0] stored0;
    reg  [12:0] stored1;
    reg  [12:0] stored2;

    wire        head_start;
    wire        head_whole;
    wire [1:0]  head_pairs;
    wire [35:0] head_word;
    wire        end_seen;
    wire        request_free;
    wire        fill_close;
    wire        fill_write;
    wire        idle_start;
    wire        idle_drop;
    wire        hold_reset;
    wire        hold_next;
    wire        hold_skip;
    wire        hold_ask;
    wire        ask_end;
    wire        skip_word;
    wire        slot_granted;
    wire        short_granted;
    wire        short_close;
    wire [1:0]  ended;
    wire [5:0]  ended_total;
    wire        pass_on;
    wire [3:0]  start_base;
    wire [3:0]  fill_bank;
    wire        stored_write;

    assign head_start = fifo_data[38];
    assign head_pairs = fifo_data[37:36];
    assign head_whole = (head_pairs == 2'd3);
    assign head_word = fifo_data[35:0];
    assign request_free = ~request_valid | gnt;

    // A start or a partial word ends the sector at the head. Ingress emits a
    // partial word only ahead of a start, so a sector that ends in one is short.
    assign end_seen = (fifo_valid & (head_start | ~head_whole)) | fifo_mark_ahead;

    // Decide the step of this cycle
    assign idle_start = (state == STATE_IDLE) & fifo_valid & head_start;
    assign idle_drop = (state == STATE_IDLE) & fifo_valid & ~head_start;
    assign hold_reset = (state == STATE_HOLD) & smp_rst;
    assign hold_next = (state == STATE_HOLD) & ~smp_rst & fifo_valid & head_start;
    assign hold_skip = (state == STATE_HOLD) & ~smp_rst & fifo_valid & ~head_start & end_seen;
    assign hold_ask = (state == STATE_HOLD) & ~smp_rst & ~end_seen & ~asking;
    assign ask_end = (state == STATE_ASK) & ~start_ready & (smp_rst | end_seen);
    assign skip_word = (state == STATE_SKIP) & ~smp_rst & fifo_valid & ~head_start;
    assign slot_granted = (state == STATE_ASK) & start_ready;
    assign fill_close = (state == STATE_FILL) & (smp_rst | (word_count == word_limit) | (fifo_valid & head_start));
    assign fill_write = (state == STATE_FILL) & ~fill_close & fifo_valid & request_free;

    assign fifo_ready = fill_write | idle_start | idle_drop | hold_next | hold_skip | skip_word;
    assign start_valid = asking;

    // Count the sectors that end without a slot this cycle
    assign ended = {1'b0, idle_start & ~head_whole}
                 + {1'b0, hold_reset | hold_next}
                 + {1'b0, hold_next & ~head_whole}
                 + {1'b0, hold_skip & ~head_whole};

    // Step through the sectors at the head
    always @(posedge clk) begin
        if (rst) begin
            state <= STATE_IDLE;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (idle_start & head_whole) begin
                        state <= STATE_HOLD;
                    end
                end
                STATE_HOLD: begin
                    if (hold_reset | (hold_next & ~head_whole) | (hold_skip & ~head_whole)) begin
                        state <= STATE_IDLE;
                    end else if (hold_ask) begin
                        state <= STATE_ASK;
                    end
                end
                STATE_ASK: begin
                    if (start_ready) begin
                        state <= STATE_FILL;
                    end else if (smp_rst) begin
                        state <= STATE_IDLE;
                    end else if (end_seen) begin
                        state <= STATE_SKIP;
                    end
                end
                STATE_SKIP: begin
                    if (smp_rst | (fifo_valid & (head_start | ~head_whole))) begin
                        state <= STATE_IDLE;
                    end
                end
                default: begin
                    if (fill_close) begin
                        state <= STATE_IDLE;
                    end
                end
            endcase
        end
    end

    // Keep the slot request until it is granted
    // A sector found short while it waits is closed at once when its slot
    // comes, which may be after later sectors have been passed on as counts.
    assign short_granted = asking & asked_short & start_ready;

    always @(posedge clk) begin
        if (rst) begin
            asking <= 1'b0;
            asked_short <= 1'b0;
        end else if (hold_ask) begin
            asking <= 1'b1;
            asked_short <= 1'b0;
        end else if (start_ready) begin
            asking <= 1'b0;
            asked_short <= 1'b0;
        end else if (ask_end) begin
            asked_short <= 1'b1;
        end
    end

    // Pass on the short sectors in order
    // Counts wait while a slot request is open, because that sector is
    // numbered first. They go out with the close of a short request, which
    // the manager takes ahead of them.
    assign pass_on = ~asking | start_ready;
    assign ended_total = held_count + {4'd0, ended};

    always @(posedge clk) begin
        if (rst) begin
            held_count <= 6'd0;
            trunc_pulse <= 1'b0;
            trunc_count_q <= 6'd0;
        end else if (pass_on) begin
            held_count <= 6'd0;
            trunc_pulse <= (ended_total != 6'd0);
            trunc_count_q <= ended_total;
        end else begin
            held_count <= ended_total;
            trunc_pulse <= 1'b0;
        end
    end

    assign trunc_valid = trunc_pulse;
    assign trunc_count = trunc_count_q;

    // Keep the start word until a slot is granted
    always @(posedge clk) begin
        if (idle_start | hold_next) begin
            first_word <= head_word;
        end
    end

    // Latch the slot and the sector length
    assign start_base = {start_slot, 1'b0} + {2'b00, start_slot};

    always @(posedge clk) begin
        if (slot_granted) begin
            slot <= start_slot;
            bank_base <= start_base;
            word_limit <= {cfg_sector_len, 2'b00} + {1'b0, cfg_sector_len, 1'b0};
        end
    end

    // Count the words of the sector and note a partial one
    always @(posedge clk) begin
        if (slot_granted) begin
            word_count <= 13'd1;
            partial <= 1'b0;
        end else if (fill_write) begin
            word_count <= word_count + 13'd1;
            partial <= partial | ~head_whole;
        end
    end

    // Load the request register
    assign fill_bank = bank_base + {2'b00, word_count[12:11]};

    always @(posedge clk) begin
        if (rst) begin
            request_valid <= 1'b0;
        end else if (slot_granted | fill_write) begin
            request_valid <= 1'b1;
        end else if (gnt) begin
            request_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (slot_granted) begin
            request_addr <= {start_base, 11'd0};
            request_wdata <= first_word;
        end else if (fill_write) begin
            request_addr <= {fill_bank, word_count[10:0]};
            request_wdata <= head_word;
        end
    end

    assign req_valid = request_valid;
    assign req_addr = request_addr;
    assign req_wdata = request_wdata;

    // Report a closed sector
    // Only whole words count, so a sector that ends in a partial word is never
    // taken as complete.
    assign short_close = short_granted;

    always @(posedge clk) begin
        if (rst) begin
            close_pulse <= 1'b0;
        end else begin
            close_pulse <= fill_close | short_close;
        end
    end

    always @(posedge clk) begin
        if (short_close) begin
            close_slot_q <= start_slot;
            close_words_q <= 13'd0;
        end else if (fill_close) begin
            close_slot_q <= slot;
            close_words_q <= word_count - {12'd0, partial};
        end
    end

    assign close_valid = close_pulse;
    assign close_slot = close_slot_q;
    assign close_words = close_words_q;

    // Count pairs dropped outside a sector
    always @(posedge clk) begin
        if (rst) begin
            dropped <= 2'd0;
        end else if (idle_drop) begin
            dropped <= head_pairs;
        end else begin
            dropped <= 2'd0;
        end
    end

    assign pairs_dropped = dropped;

    // Count the words stored in each slot
    assign stored_write = request_valid & gnt;

    always @(posedge clk) begin
        if (rst | (start_ready & (start_slot == 2'd0))) begin
            stored0 <= 13'd0;
        end else if (stored_write & (slot == 2'd0)) begin
            stored0 <= stored0 + 13'd1;
        end
    end

    always @(posedge clk) begin
        if (rst | (start_ready & (start_slot == 2'd1))) begin
            stored1 <= 13'd0;
        end else if (stored_write & (slot == 2'd1)) begin
            stored1 <= stored1 + 13'd1;
        end
    end

    always @(posedge clk) begin
        if (rst | (start_ready & (start_slot == 2'd2))) begin
            stored2 <= 13'd0;
        end else if (stored_write & (slot == 2'd2)) begin
            stored2 <= stored2 + 13'd1;
        end
    end

    assign slot_stored = {stored2, stored1, stored0};

endmodule
