// Branch cost pipeline
module det_branch_metric (
    input  wire         clk,

    input  wire         in_valid,
    input  wire [5:0]   sample,
    input  wire [3:0]   prior,

    // settings of the job in stage 1
    input  wire [95:0]  targets,
    input  wire [1:0]   prior_shift,

    output reg  [127:0] costs,       // g[j] in bits 8j+7..8j, stage 3
    output reg  [3:0]   cost_prior   // a-priori LLR of the same step
);

// stage 1
reg               valid1;
reg signed [5:0]  sample1;
reg signed [3:0]  prior1;

// stage 2
reg               valid2;
reg [95:0]        distance2;
reg [6:0]         penalty0;
reg [6:0]         penalty1;
reg [3:0]         prior2;

wire [95:0]       distance;
wire [3:0]        prior_magnitude;
wire [6:0]        prior_scaled;

always @(posedge clk) begin
    valid1 <= in_valid;
    valid2 <= valid1;
end

// capture the sample and a-priori LLR
always @(posedge clk)
    if (in_valid) begin
        sample1 <= sample;
        prior1 <= prior;
    end

// take the distance to each target
genvar j;
generate
for (j = 0; j < 16; j = j + 1) begin : branch
    wire signed [6:0] difference;
    assign difference = sample1 - $signed(targets[6*j +: 6]);
    assign distance[6*j +: 6] = difference[6] ? -difference[5:0] : difference[5:0];
end
endgenerate

// scale the a-priori LLR into the cost of the disfavoured bit
assign prior_magnitude = prior1[3] ? -prior1 : prior1;
assign prior_scaled = {3'b000, prior_magnitude} << prior_shift;

always @(posedge clk)
    if (valid1) begin
        distance2 <= distance;
        penalty0 <= (!prior1[3] && prior1 != 4'd0) ? prior_scaled : 7'd0;
        penalty1 <= prior1[3] ? prior_scaled : 7'd0;
        prior2 <= prior1;
    end

// square, scale and add the a-priori term
generate
for (j = 0; j < 16; j = j + 1) begin : cost
    wire [11:0] square;
    assign square = distance2[6*j +: 6] * distance2[6*j +: 6];
    always @(posedge clk)
        if (valid2)
            costs[8*j +: 8] <= {1'b0, square[11:5]} + {1'b0, (j < 8) ? penalty0 : penalty1};
end
endgenerate

always @(posedge clk)
    if (valid2)
        cost_prior <= prior2;

endmodule
