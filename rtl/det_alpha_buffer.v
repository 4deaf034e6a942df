// Alpha buffer
module det_alpha_buffer (
    input  wire        clk,
    input  wire [35:0] write_select,     // one-hot entry, or none
    input  wire [95:0] write_data,
    input  wire [35:0] read_select,      // one-hot entry
    output reg  [95:0] read_data
);

wire [3455:0] entries;

genvar k;
generate
for (k = 0; k < 36; k = k + 1) begin : entry
    reg [95:0] metrics;
    always @(posedge clk)
        if (write_select[k])
            metrics <= write_data;
    assign entries[96*k +: 96] = metrics;
end
endgenerate

// select the entry
integer index;
always @(*) begin
    read_data = 96'd0;
    for (index = 0; index < 36; index = index + 1)
        read_data = read_data | (entries[96*index +: 96] & {96{read_select[index]}});
end

endmodule
