// Backward add-compare-select
module det_acs_backward (
    input  wire         clk,
    input  wire         rst,
    input  wire         enable,
    input  wire         clear,
    input  wire [127:0] costs,
    output reg  [95:0]  metrics,     // beta[s] in bits 12s+11..12s
    output wire [191:0] sums         // g[j] + beta[j >> 1] in bits 12j+11..12j
);

wire [95:0] previous;

genvar j;
genvar s;
generate
for (j = 0; j < 16; j = j + 1) begin : branch
    assign sums[12*j +: 12] = metrics[12*(j/2) +: 12] + {4'd0, costs[8*j +: 8]};
end

// keep the smaller branch out of state s in the modulo order
for (s = 0; s < 8; s = s + 1) begin : state
    wire [11:0] difference;
    assign difference = sums[12*s +: 12] - sums[12*(s+8) +: 12];
    assign previous[12*s +: 12] = difference[11] ? sums[12*s +: 12] : sums[12*(s+8) +: 12];
end
endgenerate

always @(posedge clk)
    if (rst || clear)
        metrics <= 96'd0;
    else if (enable)
        metrics <= previous;

endmodule
