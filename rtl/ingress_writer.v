// Ingress writer
module ingress_writer (
    input  wire        clk,
    input  wire        rst,

    input  wire        fifo_valid,
    input  wire [38:0] fifo_data,
    output wire        fifo_ready,
    input  wire        smp_rst,          // clk_smp reset seen in clk_det

    input  wire [10:0] cfg_sector_len,

    output wire        start_valid,
    input  wire        start_ready,
    input  wire [1:0]  start_slot,
    output wire        close_valid,
    output wire [1:0]  close_slot,
    output wire [12:0] close_words,
    output wire [38:0] slot_stored,     // {slot2, slot1, slot0}, 13 bits each
    output wire [1:0]  pairs_dropped,   // this cycle

    output wire        req_valid,
    output wire [14:0] req_addr,
    output wire [35:0] req_wdata,
    input  wire        gnt
);
