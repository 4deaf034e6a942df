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

    input  wire        ev_started,
    input  wire        ev_retired,
    input  wire        ev_pass,
    input  wire        ev_converged,
    input  wire        ev_evicted,
    input  wire        ev_truncated,
    input  wire        ev_retire_dropped,
    input  wire [1:0]  ev_pairs_dropped,  // pairs dropped this cycle, 0..3
    input  wire [15:0] pass_cycles,       // with ev_pass
    input  wire [2:0]  busy_count,
    input  wire [15:0] status
);
