// Sample FIFO
module sample_fifo (
    input  wire        wr_clk,
    input  wire        wr_rst,          // clk_smp domain reset, synchronized
    input  wire        wr_valid,
    input  wire [38:0] wr_data,
    output wire        wr_full,

    input  wire        rd_clk,
    input  wire        rd_rst,          // clk_det domain reset, synchronized
    output wire        rd_valid,
    output wire [38:0] rd_data,
    input  wire        rd_ready,
    output wire        rd_mark_ahead,   // a start or partial word behind the head
    output wire        rd_other_rst     // clk_smp reset seen in clk_det
);

    // The FIFO is 32 words deep so that the words of a sector that waits for
    // its slot fit while the sector manager grants the slots of earlier ones.
    reg  [38:0] memory [0:31];

    reg  [5:0]  wr_binary;
    reg  [5:0]  wr_gray;
    wire [5:0]  wr_binary_next;
    wire [5:0]  rd_gray_seen;
    wire        clear_request_seen;
    reg         wr_wait;
    wire        wr_hold;
    wire        wr_accept;

    reg  [5:0]  rd_binary;
    reg  [5:0]  rd_gray;
    wire [5:0]  rd_binary_next;
    wire [5:0]  wr_gray_seen;
    wire [5:0]  wr_binary_seen;
    wire [5:0]  held;
    reg  [31:0] mark_ahead;
    wire        wr_rst_seen;
    wire        clear_done_seen;
    reg         clear_request;
    wire        rd_hold;
    wire        rd_accept;

    // Reset handshake
    // A reset on either side raises clear_request in the read domain. The
    // write side clears its pointer only while it sees that request, so the
    // read side is already held when the write pointer jumps to 0; a write
    // reset alone only stops writes until then. The read side stays held
    // until the request has gone round and back, so both pointers are 0 and
    // settled in both synchronizers before the first word moves.

    // Pass the write reset and the write pointer to the read side
    sync_2ff #(
        .WIDTH (1)
    ) u_wr_rst_sync (
        .clk (rd_clk),
        .d   (wr_rst),
        .q   (wr_rst_seen)
    );

    sync_2ff #(
        .WIDTH (6)
    ) u_wr_gray_sync (
        .clk (rd_clk),
        .d   (wr_gray),
        .q   (wr_gray_seen)
    );

    // Pass the clear request and the read pointer to the write side
    sync_2ff #(
        .WIDTH (1)
    ) u_clear_request_sync (
        .clk (wr_clk),
        .d   (clear_request),
        .q   (clear_request_seen)
    );

    sync_2ff #(
        .WIDTH (6)
    ) u_rd_gray_sync (
        .clk (wr_clk),
        .d   (rd_gray),
        .q   (rd_gray_seen)
    );

    // Return the write side's acknowledgement
    sync_2ff #(
        .WIDTH (1)
    ) u_clear_done_sync (
        .clk (rd_clk),
        .d   (clear_request_seen),
        .q   (clear_done_seen)
    );

    // Hold the write side
    // A write reset holds the side until the clear request arrives, so that
    // wr_full keeps the write clock's gate open for the whole handshake.
    always @(posedge wr_clk) begin
        if (wr_rst) begin
            wr_wait <= 1'b1;
        end else if (clear_request_seen) begin
            wr_wait <= 1'b0;
        end
    end

    assign wr_hold = wr_rst | wr_wait | clear_request_seen;

    // Write a word unless full or held
    assign wr_full = wr_hold | (wr_gray == {~rd_gray_seen[5:4], rd_gray_seen[3:0]});
    assign wr_accept = wr_valid & ~wr_full;
    assign wr_binary_next = wr_binary + 6'd1;

    always @(posedge wr_clk) begin
        if (wr_accept) begin
            memory[wr_binary[4:0]] <= wr_data;
        end
    end

    // Advance the write pointer
    always @(posedge wr_clk) begin
        if (clear_request_seen) begin
            wr_binary <= 6'd0;
            wr_gray <= 6'd0;
        end else if (wr_accept) begin
            wr_binary <= wr_binary_next;
            wr_gray <= wr_binary_next ^ (wr_binary_next >> 1);
        end
    end

    // Request a clear on either reset
    always @(posedge rd_clk) begin
        if (rd_rst | wr_rst_seen) begin
            clear_request <= 1'b1;
        end else if (clear_done_seen) begin
            clear_request <= 1'b0;
        end
    end

    assign rd_hold = rd_rst | wr_rst_seen | clear_request | clear_done_seen;

    // Read a word when not empty
    assign rd_valid = ~rd_hold & (rd_gray != wr_gray_seen);
    assign rd_data = memory[rd_binary[4:0]];
    assign rd_accept = rd_valid & rd_ready;
    assign rd_binary_next = rd_binary + 6'd1;

    // Count the words held
    assign wr_binary_seen[5] = wr_gray_seen[5];
    assign wr_binary_seen[4] = wr_binary_seen[5] ^ wr_gray_seen[4];
    assign wr_binary_seen[3] = wr_binary_seen[4] ^ wr_gray_seen[3];
    assign wr_binary_seen[2] = wr_binary_seen[3] ^ wr_gray_seen[2];
    assign wr_binary_seen[1] = wr_binary_seen[2] ^ wr_gray_seen[1];
    assign wr_binary_seen[0] = wr_binary_seen[1] ^ wr_gray_seen[0];
    assign held = wr_binary_seen - rd_binary;

    // Look for the end of the head's sector among the words behind it
    always @(*) begin : find_marks
        integer e;
        reg [4:0] offset;
        for (e = 0; e < 32; e = e + 1) begin
            offset = e[4:0] - rd_binary[4:0];
            mark_ahead[e] = (offset != 5'd0) & ({1'b0, offset} < held)
                          & (memory[e][38] | (memory[e][37:36] != 2'd3));
        end
    end

    assign rd_mark_ahead = ~rd_hold & (|mark_ahead);

    // Advance the read pointer
    always @(posedge rd_clk) begin
        if (rd_hold) begin
            rd_binary <= 6'd0;
            rd_gray <= 6'd0;
        end else if (rd_accept) begin
            rd_binary <= rd_binary_next;
            rd_gray <= rd_binary_next ^ (rd_binary_next >> 1);
        end
    end

    assign rd_other_rst = wr_rst_seen;

endmodule
