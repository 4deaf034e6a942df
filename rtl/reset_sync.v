// Reset synchronizer
module reset_sync (
    input  wire clk,
    input  wire rst_n,        // asynchronous, active low
    input  wire test_mode,    // bypass: the port drives the reset directly
    output wire rst           // synchronous, active high
);

    reg stage1;
    reg stage2;

    // Assert at once, release on the second edge
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    assign rst = test_mode ? ~rst_n : ~stage2;

endmodule
