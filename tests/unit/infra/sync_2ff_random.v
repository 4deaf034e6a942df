// Synchronizer model with random resolution
module sync_2ff #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    reg [WIDTH-1:0] stage1;
    reg [WIDTH-1:0] stage2;
    reg [WIDTH-1:0] last_d;
    reg [WIDTH-1:0] choice;

    integer seed;
    integer bit_index;

    initial begin
        seed = 3;
        if ($value$plusargs("sync_seed=%d", seed)) begin
            seed = seed;
        end
        seed = seed ^ $random;
    end

    // Resolve each changing bit to its old or new value at random
    // A first stage that went metastable does the same, so a word crossing
    // the domain can be seen half old and half new for a cycle.
    always @(posedge clk) begin
        choice = $random(seed);
        for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin
            if (d[bit_index] !== last_d[bit_index] && choice[bit_index]) begin
                stage1[bit_index] <= last_d[bit_index];
            end else begin
                stage1[bit_index] <= d[bit_index];
            end
        end
        stage2 <= stage1;
        last_d <= d;
    end

    assign q = stage2;

endmodule
