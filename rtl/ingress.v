// Sample ingress
module ingress (
    input  wire        clk_input,       // clk_smp, input stage branch
    input  wire        clk,             // clk_smp, ingress branch
    input  wire        rst,             // clk_smp domain reset, synchronized
    input  wire [11:0] smp_data,
    input  wire        smp_valid,
    input  wire        smp_start,
    output wire        gate_enable,     // ingress branch enable, for occ_smp
    output wire        fifo_valid,
    output wire [38:0] fifo_data,       // {start, pairs[1:0], word[35:0]}
    input  wire        fifo_full
);
