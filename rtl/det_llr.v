// LLR pipeline
module det_llr (
    input  wire         clk,
    input  wire         rst,

    input  wire         in_valid,
    input  wire         in_context,
    input  wire [5:0]   in_position,
    input  wire [3:0]   in_prior,
    input  wire [1:0]   in_prior_shift,
    input  wire [2:0]   in_extrinsic_shift,
    input  wire [95:0]  alpha,
    input  wire [191:0] sums,            // g[j] + beta[j >> 1]

    input  wire [1:0]   flush,           // drop the steps of these contexts

    output wire         out_valid,
    output wire         out_context,
    output wire [5:0]   out_position,
    output wire [3:0]   out_value
);

// step fields through the five stages
reg [4:0]   valid;
reg [4:0]   job;
reg [29:0]  position;
reg [15:0]  prior;
reg [7:0]   prior_shift;
reg [14:0]  extrinsic_shift;

// data
reg [191:0] totals;
reg [95:0]  best8;
reg [47:0]  best4;
reg [23:0]  best2;
reg [11:0]  full;
reg [7:0]   prior_term;

always @(posedge clk)
    if (rst) begin
        valid <= 5'd0;
    end else begin
        valid[0] <= in_valid && !flush[in_context];
        valid[1] <= valid[0] && !flush[job[0]];
        valid[2] <= valid[1] && !flush[job[1]];
        valid[3] <= valid[2] && !flush[job[2]];
        valid[4] <= valid[3] && !flush[job[3]];
    end

always @(posedge clk) begin
    job <= {job[3:0], in_context};
    position <= {position[23:0], in_position};
    prior <= {prior[11:0], in_prior};
    prior_shift <= {prior_shift[5:0], in_prior_shift};
    extrinsic_shift <= {extrinsic_shift[11:0], in_extrinsic_shift};
end

// add alpha to each branch sum
genvar j;
generate
for (j = 0; j < 16; j = j + 1) begin : total
    always @(posedge clk)
        if (in_valid)
            totals[12*j +: 12] <= alpha[12*(j%8) +: 12] + sums[12*j +: 12];
end

// reduce each half to its smallest total in three levels
for (j = 0; j < 8; j = j + 1) begin : level1
    wire [11:0] difference;
    assign difference = totals[24*j +: 12] - totals[24*j+12 +: 12];
    always @(posedge clk)
        if (valid[0])
            best8[12*j +: 12] <= difference[11] ? totals[24*j +: 12] : totals[24*j+12 +: 12];
end
for (j = 0; j < 4; j = j + 1) begin : level2
    wire [11:0] difference;
    assign difference = best8[24*j +: 12] - best8[24*j+12 +: 12];
    always @(posedge clk)
        if (valid[1])
            best4[12*j +: 12] <= difference[11] ? best8[24*j +: 12] : best8[24*j+12 +: 12];
end
for (j = 0; j < 2; j = j + 1) begin : level3
    wire [11:0] difference;
    assign difference = best4[24*j +: 12] - best4[24*j+12 +: 12];
    always @(posedge clk)
        if (valid[2])
            best2[12*j +: 12] <= difference[11] ? best4[24*j +: 12] : best4[24*j+12 +: 12];
end
endgenerate

// subtract the best total of bit 1 from that of bit 0
wire [7:0] prior_wide;
assign prior_wide = {{4{prior[15]}}, prior[15:12]};

always @(posedge clk)
    if (valid[3]) begin
        full <= best2[11:0] - best2[23:12];
        prior_term <= prior_wide << prior_shift[7:6];
    end

// remove the a-priori term, shift and saturate
wire signed [12:0] extrinsic;
wire signed [12:0] scaled;
assign extrinsic = {full[11], full} - {{5{prior_term[7]}}, prior_term};
assign scaled = extrinsic >>> extrinsic_shift[14:12];

assign out_valid = valid[4];
assign out_context = job[4];
assign out_position = position[29:24];
assign out_value = (scaled > 13'sd7) ? 4'd7 :
                   (scaled < -13'sd8) ? 4'b1000 :
                   scaled[3:0];

endmodule
