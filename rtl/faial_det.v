// Faial-DET top
module faial_det #(
    parameter NUM_DET    = 3,
    parameter NUM_CHAINS = 48
) (
    input  wire                  clk_det,
    input  wire                  rst_det_n,

    input  wire                  clk_smp,
    input  wire                  rst_smp_n,
    input  wire [11:0]           smp_data,
    input  wire                  smp_valid,
    input  wire                  smp_start,

    output wire                  dec_rd_valid,
    input  wire                  dec_rd_ready,
    output wire [35:0]           dec_rd_data,
    output wire                  dec_rd_last,
    output wire [1:0]            dec_rd_tag,
    input  wire                  dec_wr_valid,
    output wire                  dec_wr_ready,
    input  wire [35:0]           dec_wr_data,
    input  wire                  dec_wr_last,
    input  wire [1:0]            dec_wr_tag,
    input  wire                  dec_hd_valid,
    output wire                  dec_hd_ready,
    input  wire [31:0]           dec_hd_data,
    input  wire                  dec_hd_last,
    input  wire [1:0]            dec_hd_tag,
    input  wire                  dec_hd_converged,

    output wire                  ret_valid,
    input  wire                  ret_ready,
    output wire [31:0]           ret_data,
    output wire                  ret_last,

    input  wire                  pclk,
    input  wire                  rst_apb_n,
    input  wire                  apb_psel,
    input  wire                  apb_penable,
    input  wire                  apb_pwrite,
    input  wire [11:0]           apb_paddr,
    input  wire [31:0]           apb_pwdata,
    output wire [31:0]           apb_prdata,
    output wire                  apb_pready,
    output wire                  apb_pslverr,

    input  wire                  scan_clk,
    input  wire                  scan_en,
    input  wire                  test_mode,
    input  wire [NUM_CHAINS-1:0] scan_in,
    output wire [NUM_CHAINS-1:0] scan_out
);
