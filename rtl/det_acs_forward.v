// Forward add-compare-select
module det_acs_forward (
    input  wire         clk,
    input  wire         rst,
    input  wire         enable,
    input  wire         clear,
    input  wire [127:0] costs,
    output reg  [95:0]  metrics      // alpha[s] in bits 12s+11..12s
);

wire [95:0] following;

genvar s;
generate
for (s = 0; s < 8; s = s + 1) begin : state
    wire [11:0] path0;
    wire [11:0] path1;
    wire [11:0] difference;

    // add the two branches into state s from 2(s & 3) and 2(s & 3) + 1
    assign path0 = metrics[12*(2*(s%4)) +: 12] + {4'd0, costs[8*(8*(s/4) + 2*(s%4)) +: 8]};
    assign path1 = metrics[12*(2*(s%4)+1) +: 12] + {4'd0, costs[8*(8*(s/4) + 2*(s%4)+1) +: 8]};

    // keep the smaller in the modulo order
    assign difference = path0 - path1;
    assign following[12*s +: 12] = difference[11] ? path0 : path1;
end
endgenerate

always @(posedge clk)
    if (rst || clear)
        metrics <= 96'd0;
    else if (enable)
        metrics <= following;

endmodule
