// Sample FIFO
module sample_fifo (
    input  wire        wr_clk,
    input  wire        wr_rst,          // clk_smp domain reset, synchronized
    input  wire        wr_valid,
    input  wire [38:0] wr_data,
    output wire        wr_full,

    input  wire        rd_clk,
    input  wire        rd_rst,          // clk_det domain reset, synchronized
    output wire        rd_valid,
    output wire [38:0] rd_data,
    input  wire        rd_ready,
    output wire        rd_other_rst     // clk_smp reset seen in clk_det
);
