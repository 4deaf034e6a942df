// SRAM macro model
module fakeram7_2048x39 (
    input  wire        clk,
    input  wire        ce_in,
    input  wire        we_in,
    input  wire [10:0] addr_in,
    input  wire [38:0] wd_in,
    output reg  [38:0] rd_out
);

    reg [38:0] mem [0:2047];

    // Replace the word on a write
    always @(posedge clk) begin
        if (ce_in && we_in)
            mem[addr_in] <= wd_in;
    end

    // Update the output only after a read, hold it otherwise
    always @(posedge clk) begin
        if (ce_in && !we_in)
            rd_out <= mem[addr_in];
    end

endmodule
