// Retire stream
module retire (
    input  wire        clk,
    input  wire        rst,

    input  wire        rjob_valid,
    output wire        rjob_ready,
    input  wire [31:0] rjob_header,       // bit 22 set: rjob_len decision words follow
    input  wire [1:0]  rjob_region,
    input  wire [10:0] rjob_len,
    output wire        rjob_done,
    output wire [1:0]  rjob_done_region,

    output wire        ret_valid,
    input  wire        ret_ready,
    output wire [31:0] ret_data,
    output wire        ret_last,

    // decision read master (lowest priority)
    output wire        rd_req_valid,
    output wire [11:0] rd_req_addr,
    input  wire        rd_gnt,
    input  wire        rd_rvalid,
    input  wire [35:0] rd_rdata
);
