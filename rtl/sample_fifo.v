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
    output wire        rd_other_rst     // clk_smp reset seen in clk_det
);

    reg  [38:0] memory [0:15];

    reg  [4:0]  wr_binary;
    reg  [4:0]  wr_gray;
    wire [4:0]  wr_binary_next;
    wire [4:0]  rd_gray_seen;
    wire        clear_request_seen;
    reg         wr_wait;
    wire        wr_hold;
    wire        wr_accept;

    reg  [4:0]  rd_binary;
    reg  [4:0]  rd_gray;
    wire [4:0]  rd_binary_next;
    wire [4:0]  wr_gray_seen;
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
        .WIDTH (5)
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
        .WIDTH (5)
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
    assign wr_full = wr_hold | (wr_gray == {~rd_gray_seen[4:3], rd_gray_seen[2:0]});
    assign wr_accept = wr_valid & ~wr_full;
    assign wr_binary_next = wr_binary + 5'd1;

    always @(posedge wr_clk) begin
        if (wr_accept) begin
            memory[wr_binary[3:0]] <= wr_data;
        end
    end

    // Advance the write pointer
    always @(posedge wr_clk) begin
        if (clear_request_seen) begin
            wr_binary <= 5'd0;
            wr_gray <= 5'd0;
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
    assign rd_data = memory[rd_binary[3:0]];
    assign rd_accept = rd_valid & rd_ready;
    assign rd_binary_next = rd_binary + 5'd1;

    // Advance the read pointer
    always @(posedge rd_clk) begin
        if (rd_hold) begin
            rd_binary <= 5'd0;
            rd_gray <= 5'd0;
        end else if (rd_accept) begin
            rd_binary <= rd_binary_next;
            rd_gray <= rd_binary_next ^ (rd_binary_next >> 1);
        end
    end

    assign rd_other_rst = wr_rst_seen;

endmodule
