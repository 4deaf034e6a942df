// Ingress writer
module ingress_writer (
    input  wire        clk,
    input  wire        rst,

    input  wire        fifo_valid,
    input  wire [38:0] fifo_data,
    output wire        fifo_ready,
    input  wire        smp_rst,          // clk_smp reset seen in clk_det

    input  wire [10:0] cfg_sector_len,

    output wire        start_valid,
    input  wire        start_ready,
    input  wire [1:0]  start_slot,
    output wire        close_valid,
    output wire [1:0]  close_slot,
    output wire [12:0] close_words,
    output wire [38:0] slot_stored,     // {slot2, slot1, slot0}, 13 bits each
    output wire [1:0]  pairs_dropped,   // this cycle

    output wire        req_valid,
    output wire [14:0] req_addr,
    output wire [35:0] req_wdata,
    input  wire        gnt
);

    localparam [1:0] STATE_IDLE  = 2'd0;   // no sector in progress
    localparam [1:0] STATE_START = 2'd1;   // waiting for a slot
    localparam [1:0] STATE_FILL  = 2'd2;   // writing the sector

    reg  [1:0]  state;
    reg  [1:0]  slot;
    reg  [3:0]  bank_base;
    reg  [12:0] word_limit;
    reg  [12:0] word_count;
    reg  [35:0] first_word;
    reg         truncate;

    reg         request_valid;
    reg  [14:0] request_addr;
    reg  [35:0] request_wdata;

    reg         close_pulse;
    reg  [1:0]  close_slot_q;
    reg  [12:0] close_words_q;
    reg  [1:0]  dropped;
    reg  [12:0] stored0;
    reg  [12:0] stored1;
    reg  [12:0] stored2;

    wire        head_start;
    wire [1:0]  head_pairs;
    wire [35:0] head_word;
    wire        request_free;
    wire        fill_close;
    wire        fill_write;
    wire        idle_start;
    wire        idle_drop;
    wire        slot_granted;
    wire [3:0]  start_base;
    wire [3:0]  fill_bank;
    wire        stored_write;

    assign head_start = fifo_data[38];
    assign head_pairs = fifo_data[37:36];
    assign head_word = fifo_data[35:0];
    assign request_free = ~request_valid | gnt;

    // Decide the step of this cycle
    assign fill_close = (state == STATE_FILL) & (smp_rst | truncate | (word_count == word_limit) | (fifo_valid & head_start));
    assign fill_write = (state == STATE_FILL) & ~fill_close & fifo_valid & request_free;
    assign idle_start = (state == STATE_IDLE) & fifo_valid & head_start;
    assign idle_drop = (state == STATE_IDLE) & fifo_valid & ~head_start;
    assign slot_granted = (state == STATE_START) & start_ready;

    assign fifo_ready = fill_write | idle_start | idle_drop;
    assign start_valid = (state == STATE_START);

    // Step through the sector
    always @(posedge clk) begin
        if (rst) begin
            state <= STATE_IDLE;
            truncate <= 1'b0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (idle_start) begin
                        state <= STATE_START;
                        truncate <= 1'b0;
                    end
                end
                STATE_START: begin
                    if (smp_rst) begin
                        truncate <= 1'b1;
                    end
                    if (start_ready) begin
                        state <= STATE_FILL;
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

    // Keep the start word until a slot is granted
    always @(posedge clk) begin
        if (idle_start) begin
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

    // Count the words of the sector
    always @(posedge clk) begin
        if (slot_granted) begin
            word_count <= 13'd1;
        end else if (fill_write) begin
            word_count <= word_count + 13'd1;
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
    always @(posedge clk) begin
        if (rst) begin
            close_pulse <= 1'b0;
        end else begin
            close_pulse <= fill_close;
        end
    end

    always @(posedge clk) begin
        if (fill_close) begin
            close_slot_q <= slot;
            close_words_q <= word_count;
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
        if (rst | (slot_granted & (start_slot == 2'd0))) begin
            stored0 <= 13'd0;
        end else if (stored_write & (slot == 2'd0)) begin
            stored0 <= stored0 + 13'd1;
        end
    end

    always @(posedge clk) begin
        if (rst | (slot_granted & (start_slot == 2'd1))) begin
            stored1 <= 13'd0;
        end else if (stored_write & (slot == 2'd1)) begin
            stored1 <= stored1 + 13'd1;
        end
    end

    always @(posedge clk) begin
        if (rst | (slot_granted & (start_slot == 2'd2))) begin
            stored2 <= 13'd0;
        end else if (stored_write & (slot == 2'd2)) begin
            stored2 <= stored2 + 13'd1;
        end
    end

    assign slot_stored = {stored2, stored1, stored0};

endmodule
