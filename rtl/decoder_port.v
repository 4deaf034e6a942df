// Decoder port
module decoder_port (
    input  wire        clk,
    input  wire        rst,

    // job from the sector manager
    input  wire        djob_valid,
    output wire        djob_ready,
    input  wire [1:0]  djob_slot,
    input  wire [1:0]  djob_tag,
    input  wire [10:0] djob_len,
    input  wire        djob_kill,
    output wire        drd_done,

    // returns to the sector manager
    output wire        wr_last_valid,
    output wire [1:0]  wr_last_tag,
    output wire        hd_last_valid,
    output wire [1:0]  hd_last_tag,
    output wire        hd_converged,
    input  wire [3:0]  region_wr_enable,
    input  wire [3:0]  region_hd_enable,
    input  wire [7:0]  region_slot,

    // decoder ports
    output wire        dec_rd_valid,
    input  wire        dec_rd_ready,
    output wire [35:0] dec_rd_data,
    output wire        dec_rd_last,
    output wire [1:0]  dec_rd_tag,
    input  wire        dec_wr_valid,
    output wire        dec_wr_ready,
    input  wire [35:0] dec_wr_data,
    input  wire        dec_wr_last,
    input  wire [1:0]  dec_wr_tag,
    input  wire        dec_hd_valid,
    output wire        dec_hd_ready,
    input  wire [31:0] dec_hd_data,
    input  wire        dec_hd_last,
    input  wire [1:0]  dec_hd_tag,
    input  wire        dec_hd_converged,

    // LLR read master (lowest priority)
    output wire        rd_req_valid,
    output wire [13:0] rd_req_addr,
    input  wire        rd_gnt,
    input  wire        rd_rvalid,
    input  wire [35:0] rd_rdata,

    // LLR write master (highest priority)
    output wire        wr_req_valid,
    output wire [13:0] wr_req_addr,
    output wire [35:0] wr_req_wdata,
    input  wire        wr_gnt,

    // decision write master (highest priority)
    output wire        hd_req_valid,
    output wire [11:0] hd_req_addr,
    output wire [35:0] hd_req_wdata,
    input  wire        hd_gnt
);

// Stream LLRs to the decoder
decoder_stream stream (
    .clk          (clk),
    .rst          (rst),
    .djob_valid   (djob_valid),
    .djob_ready   (djob_ready),
    .djob_slot    (djob_slot),
    .djob_tag     (djob_tag),
    .djob_len     (djob_len),
    .djob_kill    (djob_kill),
    .drd_done     (drd_done),
    .dec_rd_valid (dec_rd_valid),
    .dec_rd_ready (dec_rd_ready),
    .dec_rd_data  (dec_rd_data),
    .dec_rd_last  (dec_rd_last),
    .dec_rd_tag   (dec_rd_tag),
    .rd_req_valid (rd_req_valid),
    .rd_req_addr  (rd_req_addr),
    .rd_gnt       (rd_gnt),
    .rd_rvalid    (rd_rvalid),
    .rd_rdata     (rd_rdata)
);

// Write back LLRs and decisions
decoder_return write_back (
    .clk              (clk),
    .rst              (rst),
    .wr_last_valid    (wr_last_valid),
    .wr_last_tag      (wr_last_tag),
    .hd_last_valid    (hd_last_valid),
    .hd_last_tag      (hd_last_tag),
    .hd_converged     (hd_converged),
    .region_wr_enable (region_wr_enable),
    .region_hd_enable (region_hd_enable),
    .region_slot      (region_slot),
    .dec_wr_valid     (dec_wr_valid),
    .dec_wr_ready     (dec_wr_ready),
    .dec_wr_data      (dec_wr_data),
    .dec_wr_last      (dec_wr_last),
    .dec_wr_tag       (dec_wr_tag),
    .dec_hd_valid     (dec_hd_valid),
    .dec_hd_ready     (dec_hd_ready),
    .dec_hd_data      (dec_hd_data),
    .dec_hd_last      (dec_hd_last),
    .dec_hd_tag       (dec_hd_tag),
    .dec_hd_converged (dec_hd_converged),
    .wr_req_valid     (wr_req_valid),
    .wr_req_addr      (wr_req_addr),
    .wr_req_wdata     (wr_req_wdata),
    .wr_gnt           (wr_gnt),
    .hd_req_valid     (hd_req_valid),
    .hd_req_addr      (hd_req_addr),
    .hd_req_wdata     (hd_req_wdata),
    .hd_gnt           (hd_gnt)
);

endmodule
