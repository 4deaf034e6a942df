// APB registers
module apb_regs (
    input  wire        pclk,            // after the test multiplexer
    input  wire        prst,            // pclk domain reset, synchronized
    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [11:0] apb_paddr,
    input  wire [31:0] apb_pwdata,
    output wire [31:0] apb_prdata,
    output wire        apb_pready,
    output wire        apb_pslverr,

    input  wire        clk,             // clk_det, rest-of-domain branch
    input  wire        rst,             // clk_det domain reset, synchronized

    output wire [10:0] cfg_sector_len,
    output wire [10:0] cfg_segment_len,
    output wire [3:0]  cfg_pass_limit,
    output wire [23:0] cfg_taps,
    output wire [1:0]  cfg_apri_shift,
    output wire [2:0]  cfg_ext_shift,

    input  wire [6:0]  ev_started,
    input  wire        ev_retired,
    input  wire        ev_pass,
    input  wire        ev_converged,
    input  wire        ev_evicted,
    input  wire [6:0]  ev_truncated,
    input  wire [6:0]  ev_retire_dropped,
    input  wire [1:0]  ev_pairs_dropped,  // pairs dropped this cycle, 0..3
    input  wire [15:0] pass_cycles,       // with ev_pass
    input  wire [2:0]  busy_count,
    input  wire [15:0] status
);

wire        request;
wire [4:0]  request_index;
wire        request_write;
wire [10:0] request_wdata;
wire        acknowledge;
wire        response_error;
wire [31:0] response_data;

// Answer transfers in pclk
apb_completer completer (
    .pclk           (pclk),
    .prst           (prst),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .det_rst        (rst),
    .request        (request),
    .request_index  (request_index),
    .request_write  (request_write),
    .request_wdata  (request_wdata),
    .acknowledge    (acknowledge),
    .response_error (response_error),
    .response_data  (response_data)
);

// Keep the registers in clk_det
apb_register_file register_file (
    .clk               (clk),
    .rst               (rst),
    .request           (request),
    .request_index     (request_index),
    .request_write     (request_write),
    .request_wdata     (request_wdata),
    .acknowledge       (acknowledge),
    .response_error    (response_error),
    .response_data     (response_data),
    .cfg_sector_len    (cfg_sector_len),
    .cfg_segment_len   (cfg_segment_len),
    .cfg_pass_limit    (cfg_pass_limit),
    .cfg_taps          (cfg_taps),
    .cfg_apri_shift    (cfg_apri_shift),
    .cfg_ext_shift     (cfg_ext_shift),
    .ev_started        (ev_started),
    .ev_retired        (ev_retired),
    .ev_pass           (ev_pass),
    .ev_converged      (ev_converged),
    .ev_evicted        (ev_evicted),
    .ev_truncated      (ev_truncated),
    .ev_retire_dropped (ev_retire_dropped),
    .ev_pairs_dropped  (ev_pairs_dropped),
    .pass_cycles       (pass_cycles),
    .busy_count        (busy_count),
    .status            (status)
);

endmodule
