// SRAM bank with arbiter and crossbar input
module bank #(
    parameter BANK_ID     = 0,
    parameter NUM_MASTERS = 4,
    parameter ADDR_WIDTH  = 15,   // {bank, row[10:0]}
    parameter RR_FIRST    = 1,    // masters RR_FIRST .. RR_FIRST+RR_COUNT-1 share round robin
    parameter RR_COUNT    = 3     // master 0 is highest, masters above the group are lowest, in index order
) (
    input  wire                              clk,        // clk_det, rest-of-domain branch
    input  wire                              rst,
    input  wire                              test_mode,
    input  wire                              scan_en,

    input  wire [NUM_MASTERS-1:0]            req_valid,
    input  wire [NUM_MASTERS-1:0]            req_write,
    input  wire [NUM_MASTERS*ADDR_WIDTH-1:0] req_addr,
    input  wire [NUM_MASTERS*36-1:0]         req_wdata,
    output wire [NUM_MASTERS-1:0]            gnt,        // same cycle as the request

    output wire [NUM_MASTERS-1:0]            rvalid,     // registered, with rdata
    output wire [35:0]                       rdata
);
