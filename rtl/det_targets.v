// Branch targets
module det_targets (
    input  wire [23:0] taps,       // {t3, t2, t1, t0}
    output wire [95:0] targets     // y[j] in bits 6j+5..6j
);

wire signed [8:0] tap0;
wire signed [8:0] tap1;
wire signed [8:0] tap2;
wire signed [8:0] tap3;
wire signed [8:0] pair01_same;
wire signed [8:0] pair01_split;
wire signed [8:0] pair23_same;
wire signed [8:0] pair23_split;

assign tap0 = {{3{taps[5]}}, taps[5:0]};
assign tap1 = {{3{taps[11]}}, taps[11:6]};
assign tap2 = {{3{taps[17]}}, taps[17:12]};
assign tap3 = {{3{taps[23]}}, taps[23:18]};

// form the pair sums
assign pair01_same = tap0 + tap1;
assign pair01_split = tap0 - tap1;
assign pair23_same = tap2 + tap3;
assign pair23_split = tap2 - tap3;

genvar j;
generate
for (j = 0; j < 16; j = j + 1) begin : branch
    wire signed [8:0] upper;
    wire signed [8:0] lower;
    wire signed [8:0] sum;

    // pick the signs of x[k], x[k-1] from bits 3, 2 and of x[k-2], x[k-3] from bits 1, 0
    assign upper = (j / 8 == 1) ? ((j / 4 % 2 == 1) ? pair01_same : pair01_split) :
                                  ((j / 4 % 2 == 1) ? -pair01_split : -pair01_same);
    assign lower = (j / 2 % 2 == 1) ? ((j % 2 == 1) ? pair23_same : pair23_split) :
                                      ((j % 2 == 1) ? -pair23_split : -pair23_same);
    assign sum = upper + lower;

    // clamp to six bits
    assign targets[6*j +: 6] = (sum > 9'sd31) ? 6'd31 :
                               (sum < -9'sd32) ? 6'b100000 :
                               sum[5:0];
end
endgenerate

endmodule
