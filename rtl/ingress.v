// Sample ingress
module ingress (
    input  wire        clk_input,       // clk_smp, input stage branch
    input  wire        clk,             // clk_smp, ingress branch
    input  wire        rst,             // clk_smp domain reset, synchronized
    input  wire [11:0] smp_data,
    input  wire        smp_valid,
    input  wire        smp_start,
    output wire        gate_enable,     // ingress branch enable, for occ_smp
    output wire        fifo_valid,
    output wire [38:0] fifo_data,       // {start, pairs[1:0], word[35:0]}
    input  wire        fifo_full
);

    reg        pin_valid;
    reg        pin_start;
    reg [11:0] pin_data;
    reg        pair_valid;
    reg        pair_start;
    reg [11:0] pair_data;

    reg [1:0]  held_pairs;
    reg        held_start;
    reg [11:0] held_pair0;
    reg [11:0] held_pair1;

    wire       flush;
    wire       complete;
    wire [11:0] partial_pair1;

    // Capture the pins
    // The input stage is two ranks deep because a root gate opens one cycle
    // after its enable: the first rank opens the ingress branch in time for
    // the pair that reaches the second rank.
    always @(posedge clk_input) begin
        if (rst) begin
            pin_valid <= 1'b0;
            pair_valid <= 1'b0;
        end else begin
            pin_valid <= smp_valid;
            pair_valid <= pin_valid;
        end
    end

    always @(posedge clk_input) begin
        pin_start <= smp_start & smp_valid;
        pin_data <= smp_data;
        pair_start <= pin_start;
        pair_data <= pin_data;
    end

    // Open the ingress branch
    // The branch also stays open while the FIFO reports full, so that its
    // write side sees the reader drain and finishes a reset handshake.
    assign gate_enable = pin_valid | (held_pairs != 2'd0) | fifo_full | rst;

    // Emit a full word or a partial word ahead of a start
    assign flush = pair_valid & pair_start & (held_pairs != 2'd0);
    assign complete = pair_valid & ~pair_start & (held_pairs == 2'd2);
    assign partial_pair1 = (held_pairs == 2'd2) ? held_pair1 : 12'd0;

    assign fifo_valid = flush | complete;
    assign fifo_data = pair_start ? {held_start, held_pairs, 12'd0, partial_pair1, held_pair0}
                                  : {held_start, 2'd3, pair_data, held_pair1, held_pair0};

    // Count the pairs held
    always @(posedge clk) begin
        if (rst) begin
            held_pairs <= 2'd0;
            held_start <= 1'b0;
        end else if (pair_valid) begin
            if (pair_start) begin
                held_pairs <= 2'd1;
                held_start <= 1'b1;
            end else if (held_pairs == 2'd2) begin
                held_pairs <= 2'd0;
            end else begin
                held_pairs <= held_pairs + 2'd1;
                if (held_pairs == 2'd0) begin
                    held_start <= 1'b0;
                end
            end
        end
    end

    // Hold the first two pairs of the word
    always @(posedge clk) begin
        if (pair_valid & (pair_start | (held_pairs == 2'd0))) begin
            held_pair0 <= pair_data;
        end
        if (pair_valid & ~pair_start & (held_pairs == 2'd1)) begin
            held_pair1 <= pair_data;
        end
    end

endmodule
