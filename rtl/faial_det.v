// Faial-DET top
module faial_det #(
    parameter NUM_DET    = 4,
    parameter NUM_CHAINS = 80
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

    localparam NUM_SMP_BANKS   = 9;
    localparam NUM_LLR_BANKS   = 6;
    localparam NUM_HD_BANKS    = 2;
    localparam NUM_SMP_MASTERS = NUM_DET + 1;
    localparam NUM_LLR_MASTERS = NUM_DET + 2;
    localparam NUM_HD_MASTERS  = 2;

    // Clocks and resets
    wire                           clk_det_root;
    wire                           clk_smp_root;
    wire                           pclk_root;
    wire                           func_mode;
    wire                           rst_det;
    wire                           rst_smp;
    wire                           rst_apb;
    wire [NUM_DET:0]               det_gate_enable;
    wire [NUM_DET:0]               det_gate_open;
    wire [NUM_DET:0]               det_gclk;
    wire [1:0]                     smp_gate_enable;
    wire [1:0]                     smp_gate_open;
    wire [1:0]                     smp_gclk;
    wire                           clk_main;
    wire                           clk_input;
    wire                           clk_ingress;
    wire                           det_rst_in_smp;
    reg  [1:0]                     det_rst_stretch;
    reg                            ingress_rst;

    // Ingress path
    wire                           ingress_gate_enable;
    wire                           ingress_fifo_valid;
    wire [38:0]                    ingress_fifo_data;
    wire                           ingress_fifo_full;
    wire                           writer_fifo_valid;
    wire [38:0]                    writer_fifo_data;
    wire                           writer_fifo_ready;
    wire                           writer_fifo_mark_ahead;
    wire                           trunc_valid;
    wire [5:0]                     trunc_count;
    wire                           smp_rst_in_det;
    wire                           start_valid;
    wire                           start_ready;
    wire [1:0]                     start_slot;
    wire                           close_valid;
    wire [1:0]                     close_slot;
    wire [12:0]                    close_words;
    wire [38:0]                    slot_stored;
    wire [1:0]                     pairs_dropped;
    wire                           writer_req_valid;
    wire [14:0]                    writer_req_addr;
    wire [35:0]                    writer_req_wdata;

    // Configuration and events
    wire [10:0]                    cfg_sector_len;
    wire [10:0]                    cfg_segment_len;
    wire [3:0]                     cfg_pass_limit;
    wire [23:0]                    cfg_taps;
    wire [1:0]                     cfg_apri_shift;
    wire [2:0]                     cfg_ext_shift;
    wire [6:0]                     ev_started;
    wire                           ev_retired;
    wire                           ev_pass;
    wire                           ev_converged;
    wire                           ev_evicted;
    wire [6:0]                     ev_truncated;
    wire [6:0]                     ev_retire_dropped;
    wire [15:0]                    pass_cycles;
    wire [2:0]                     busy_count;
    wire [15:0]                    status;

    // Detector jobs
    wire [NUM_DET-1:0]             job_valid;
    wire [NUM_DET-1:0]             det_job_ready;
    wire [NUM_DET-1:0]             job_ready;
    wire [3:0]                     job_id;
    wire [1:0]                     job_slot;
    wire [9:0]                     job_first;
    wire [10:0]                    job_count;
    wire [10:0]                    job_sector_len;
    wire                           job_apriori;
    wire [23:0]                    job_taps;
    wire [1:0]                     job_apri_shift;
    wire [2:0]                     job_ext_shift;
    wire [NUM_DET-1:0]             done_valid;
    wire [NUM_DET*4-1:0]           done_id;
    wire [2:0]                     abort_slot;
    wire [NUM_DET-1:0]             det_busy;
    wire [NUM_DET-1:0]             det_enable;

    // Decoder jobs and retire jobs
    wire                           djob_valid;
    wire                           djob_ready;
    wire [1:0]                     djob_slot;
    wire [1:0]                     djob_tag;
    wire [10:0]                    djob_len;
    wire                           djob_kill;
    wire                           drd_done;
    wire                           wr_last_valid;
    wire [1:0]                     wr_last_tag;
    wire                           hd_last_valid;
    wire [1:0]                     hd_last_tag;
    wire                           hd_converged;
    wire [3:0]                     region_wr_enable;
    wire [3:0]                     region_hd_enable;
    wire [7:0]                     region_slot;
    wire                           rjob_valid;
    wire                           rjob_ready;
    wire [31:0]                    rjob_header;
    wire [1:0]                     rjob_region;
    wire [10:0]                    rjob_len;
    wire                           rjob_done;
    wire [1:0]                     rjob_done_region;

    // Detector bank masters
    wire [NUM_DET-1:0]             det_smp_req_valid;
    wire [NUM_DET*15-1:0]          det_smp_req_addr;
    wire [NUM_DET-1:0]             det_llr_req_valid;
    wire [NUM_DET-1:0]             det_llr_req_write;
    wire [NUM_DET*14-1:0]          det_llr_req_addr;
    wire [NUM_DET*36-1:0]          det_llr_req_wdata;

    // Decoder and retire bank masters
    wire                           dec_llr_rd_valid;
    wire [13:0]                    dec_llr_rd_addr;
    wire                           dec_llr_wr_valid;
    wire [13:0]                    dec_llr_wr_addr;
    wire [35:0]                    dec_llr_wr_wdata;
    wire                           dec_hd_wr_valid;
    wire [11:0]                    dec_hd_wr_addr;
    wire [35:0]                    dec_hd_wr_wdata;
    wire                           ret_hd_rd_valid;
    wire [11:0]                    ret_hd_rd_addr;

    // Requests to each kind of bank, master 0 first
    wire [NUM_SMP_MASTERS-1:0]     smp_req_valid;
    wire [NUM_SMP_MASTERS-1:0]     smp_req_write;
    wire [NUM_SMP_MASTERS*15-1:0]  smp_req_addr;
    wire [NUM_SMP_MASTERS*36-1:0]  smp_req_wdata;
    wire [NUM_LLR_MASTERS-1:0]     llr_req_valid;
    wire [NUM_LLR_MASTERS-1:0]     llr_req_write;
    wire [NUM_LLR_MASTERS*14-1:0]  llr_req_addr;
    wire [NUM_LLR_MASTERS*36-1:0]  llr_req_wdata;
    wire [NUM_HD_MASTERS-1:0]      hd_req_valid;
    wire [NUM_HD_MASTERS-1:0]      hd_req_write;
    wire [NUM_HD_MASTERS*12-1:0]   hd_req_addr;
    wire [NUM_HD_MASTERS*36-1:0]   hd_req_wdata;

    // Bank answers, bank k in slice k
    wire [NUM_SMP_BANKS*NUM_SMP_MASTERS-1:0] smp_bank_gnt;
    wire [NUM_SMP_BANKS*NUM_SMP_MASTERS-1:0] smp_bank_rvalid;
    wire [NUM_SMP_BANKS*36-1:0]              smp_bank_rdata;
    wire [NUM_LLR_BANKS*NUM_LLR_MASTERS-1:0] llr_bank_gnt;
    wire [NUM_LLR_BANKS*NUM_LLR_MASTERS-1:0] llr_bank_rvalid;
    wire [NUM_LLR_BANKS*36-1:0]              llr_bank_rdata;
    wire [NUM_HD_BANKS*NUM_HD_MASTERS-1:0]   hd_bank_gnt;
    wire [NUM_HD_BANKS*NUM_HD_MASTERS-1:0]   hd_bank_rvalid;
    wire [NUM_HD_BANKS*36-1:0]               hd_bank_rdata;

    // Answers to each master, master 0 first
    reg  [NUM_SMP_MASTERS-1:0]     smp_gnt;
    reg  [NUM_SMP_MASTERS-1:0]     smp_rvalid;
    reg  [NUM_SMP_MASTERS*36-1:0]  smp_rdata;
    reg  [NUM_LLR_MASTERS-1:0]     llr_gnt;
    reg  [NUM_LLR_MASTERS-1:0]     llr_rvalid;
    reg  [NUM_LLR_MASTERS*36-1:0]  llr_rdata;
    reg  [NUM_HD_MASTERS-1:0]      hd_gnt;
    reg  [NUM_HD_MASTERS-1:0]      hd_rvalid;
    reg  [NUM_HD_MASTERS*36-1:0]   hd_rdata;

    integer smp_bank;
    integer smp_master;
    integer llr_bank;
    integer llr_master;
    integer hd_bank;
    integer hd_master;
    genvar  d;

    // Synchronize the resets
    reset_sync u_rst_det_sync (
        .clk       (clk_det_root),
        .rst_n     (rst_det_n),
        .test_mode (test_mode),
        .rst       (rst_det)
    );

    reset_sync u_rst_smp_sync (
        .clk       (clk_smp_root),
        .rst_n     (rst_smp_n),
        .test_mode (test_mode),
        .rst       (rst_smp)
    );

    reset_sync u_rst_apb_sync (
        .clk       (pclk_root),
        .rst_n     (rst_apb_n),
        .test_mode (test_mode),
        .rst       (rst_apb)
    );

    // Control the clk_det branches
    // Gate d clocks detector d, and the last gate the rest of the domain.
    assign det_gate_enable = {1'b1, det_enable};

    occ #(
        .NUM_GATES (NUM_DET + 1)
    ) u_occ_det (
        .clk_func  (clk_det),
        .scan_clk  (scan_clk),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .rst       (rst_det),
        .enable    (det_gate_enable),
        .clk_root  (clk_det_root),
        .gate_open (det_gate_open),
        .gclk      (det_gclk)
    );

    assign clk_main = det_gclk[NUM_DET];

    // Reset the ingress side with clk_det too
    // The FIFO is reset as one unit, so pairs held in the packer must not
    // outlive a clk_det reset either. The reset also opens the ingress
    // branch, which the FIFO's write side needs for its reset handshake
    // even when no sample arrives.
    sync_2ff #(
        .WIDTH (1)
    ) u_det_rst_sync (
        .clk (clk_input),
        .d   (rst_det),
        .q   (det_rst_in_smp)
    );

    // Stretch the clk_det reset seen here to three cycles
    // The ingress branch opens one cycle after its enable, so a reset seen
    // for a single cycle of a slow clk_smp would reach no flop behind it.
    always @(posedge clk_input) begin
        det_rst_stretch <= {det_rst_stretch[0], det_rst_in_smp};
    end

    // Register the combined ingress reset
    // The FIFO synchronizes it into clk_det, and an OR of three flops could
    // glitch there as one input falls while another rises.
    always @(posedge clk_input) begin
        ingress_rst <= rst_smp | det_rst_in_smp | (|det_rst_stretch);
    end

    // Control the clk_smp branches
    assign smp_gate_enable = {ingress_gate_enable, 1'b1};

    occ #(
        .NUM_GATES (2)
    ) u_occ_smp (
        .clk_func  (clk_smp),
        .scan_clk  (scan_clk),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .rst       (rst_smp),
        .enable    (smp_gate_enable),
        .clk_root  (clk_smp_root),
        .gate_open (smp_gate_open),
        .gclk      (smp_gclk)
    );

    assign clk_input = smp_gclk[0];
    assign clk_ingress = smp_gclk[1];

    // Run pclk on scan_clk in test mode
    assign func_mode = ~test_mode;

    clock_mux u_pclk_mux (
        .clk_a    (pclk),
        .select_a (func_mode),
        .clk_b    (scan_clk),
        .select_b (test_mode),
        .clk      (pclk_root)
    );

    // Capture and pack the samples
    ingress u_ingress (
        .clk_input   (clk_input),
        .clk         (clk_ingress),
        .rst         (ingress_rst),
        .smp_data    (smp_data),
        .smp_valid   (smp_valid),
        .smp_start   (smp_start),
        .gate_enable (ingress_gate_enable),
        .fifo_valid  (ingress_fifo_valid),
        .fifo_data   (ingress_fifo_data),
        .fifo_full   (ingress_fifo_full)
    );

    sample_fifo u_sample_fifo (
        .wr_clk       (clk_ingress),
        .wr_rst       (ingress_rst),
        .wr_valid     (ingress_fifo_valid),
        .wr_data      (ingress_fifo_data),
        .wr_full      (ingress_fifo_full),
        .rd_clk       (clk_main),
        .rd_rst       (rst_det),
        .rd_valid     (writer_fifo_valid),
        .rd_data      (writer_fifo_data),
        .rd_ready     (writer_fifo_ready),
        .rd_mark_ahead (writer_fifo_mark_ahead),
        .rd_other_rst (smp_rst_in_det)
    );

    ingress_writer u_ingress_writer (
        .clk            (clk_main),
        .rst            (rst_det),
        .fifo_valid     (writer_fifo_valid),
        .fifo_data      (writer_fifo_data),
        .fifo_ready     (writer_fifo_ready),
        .fifo_mark_ahead (writer_fifo_mark_ahead),
        .smp_rst        (smp_rst_in_det),
        .cfg_sector_len (cfg_sector_len),
        .start_valid    (start_valid),
        .start_ready    (start_ready),
        .start_slot     (start_slot),
        .close_valid    (close_valid),
        .close_slot     (close_slot),
        .close_words    (close_words),
        .trunc_valid    (trunc_valid),
        .trunc_count    (trunc_count),
        .slot_stored    (slot_stored),
        .pairs_dropped  (pairs_dropped),
        .req_valid      (writer_req_valid),
        .req_addr       (writer_req_addr),
        .req_wdata      (writer_req_wdata),
        .gnt            (smp_gnt[0])
    );

    // Run the detectors, each on its own branch
    // The manager sees a detector ready only once its gate is open, so that
    // no job is handed to a detector whose clock is still stopped.
    generate
        for (d = 0; d < NUM_DET; d = d + 1) begin : gen_det
            detector u_det (
                .clk            (det_gclk[d]),
                .rst            (rst_det),
                .job_valid      (job_valid[d]),
                .job_ready      (det_job_ready[d]),
                .job_id         (job_id),
                .job_slot       (job_slot),
                .job_first      (job_first),
                .job_count      (job_count),
                .job_sector_len (job_sector_len),
                .job_apriori    (job_apriori),
                .job_taps       (job_taps),
                .job_apri_shift (job_apri_shift),
                .job_ext_shift  (job_ext_shift),
                .done_valid     (done_valid[d]),
                .done_id        (done_id[d*4 +: 4]),
                .abort_slot     (abort_slot),
                .slot_stored    (slot_stored),
                .busy           (det_busy[d]),
                .smp_req_valid  (det_smp_req_valid[d]),
                .smp_req_addr   (det_smp_req_addr[d*15 +: 15]),
                .smp_gnt        (smp_gnt[d+1]),
                .smp_rvalid     (smp_rvalid[d+1]),
                .smp_rdata      (smp_rdata[(d+1)*36 +: 36]),
                .llr_req_valid  (det_llr_req_valid[d]),
                .llr_req_write  (det_llr_req_write[d]),
                .llr_req_addr   (det_llr_req_addr[d*14 +: 14]),
                .llr_req_wdata  (det_llr_req_wdata[d*36 +: 36]),
                .llr_gnt        (llr_gnt[d+1]),
                .llr_rvalid     (llr_rvalid[d+1]),
                .llr_rdata      (llr_rdata[(d+1)*36 +: 36])
            );

            assign job_ready[d] = det_job_ready[d] & det_gate_open[d];
        end
    endgenerate

    // Schedule sectors, jobs and retires
    sector_manager #(
        .NUM_DET (NUM_DET)
    ) u_sector_manager (
        .clk               (clk_main),
        .rst               (rst_det),
        .cfg_sector_len    (cfg_sector_len),
        .cfg_segment_len   (cfg_segment_len),
        .cfg_pass_limit    (cfg_pass_limit),
        .cfg_taps          (cfg_taps),
        .cfg_apri_shift    (cfg_apri_shift),
        .cfg_ext_shift     (cfg_ext_shift),
        .start_valid       (start_valid),
        .start_ready       (start_ready),
        .start_slot        (start_slot),
        .close_valid       (close_valid),
        .close_slot        (close_slot),
        .close_words       (close_words),
        .trunc_valid       (trunc_valid),
        .trunc_count       (trunc_count),
        .slot_stored       (slot_stored),
        .job_valid         (job_valid),
        .job_ready         (job_ready),
        .job_id            (job_id),
        .job_slot          (job_slot),
        .job_first         (job_first),
        .job_count         (job_count),
        .job_sector_len    (job_sector_len),
        .job_apriori       (job_apriori),
        .job_taps          (job_taps),
        .job_apri_shift    (job_apri_shift),
        .job_ext_shift     (job_ext_shift),
        .done_valid        (done_valid),
        .done_id           (done_id),
        .abort_slot        (abort_slot),
        .det_busy          (det_busy),
        .det_enable        (det_enable),
        .djob_valid        (djob_valid),
        .djob_ready        (djob_ready),
        .djob_slot         (djob_slot),
        .djob_tag          (djob_tag),
        .djob_len          (djob_len),
        .djob_kill         (djob_kill),
        .drd_done          (drd_done),
        .wr_last_valid     (wr_last_valid),
        .wr_last_tag       (wr_last_tag),
        .hd_last_valid     (hd_last_valid),
        .hd_last_tag       (hd_last_tag),
        .hd_converged      (hd_converged),
        .region_wr_enable  (region_wr_enable),
        .region_hd_enable  (region_hd_enable),
        .region_slot       (region_slot),
        .rjob_valid        (rjob_valid),
        .rjob_ready        (rjob_ready),
        .rjob_header       (rjob_header),
        .rjob_region       (rjob_region),
        .rjob_len          (rjob_len),
        .rjob_done         (rjob_done),
        .rjob_done_region  (rjob_done_region),
        .ev_started        (ev_started),
        .ev_retired        (ev_retired),
        .ev_pass           (ev_pass),
        .ev_converged      (ev_converged),
        .ev_evicted        (ev_evicted),
        .ev_truncated      (ev_truncated),
        .ev_retire_dropped (ev_retire_dropped),
        .pass_cycles       (pass_cycles),
        .busy_count        (busy_count),
        .status            (status)
    );

    // Exchange LLRs and decisions with the decoder
    decoder_port u_decoder_port (
        .clk              (clk_main),
        .rst              (rst_det),
        .djob_valid       (djob_valid),
        .djob_ready       (djob_ready),
        .djob_slot        (djob_slot),
        .djob_tag         (djob_tag),
        .djob_len         (djob_len),
        .djob_kill        (djob_kill),
        .drd_done         (drd_done),
        .wr_last_valid    (wr_last_valid),
        .wr_last_tag      (wr_last_tag),
        .hd_last_valid    (hd_last_valid),
        .hd_last_tag      (hd_last_tag),
        .hd_converged     (hd_converged),
        .region_wr_enable (region_wr_enable),
        .region_hd_enable (region_hd_enable),
        .region_slot      (region_slot),
        .dec_rd_valid     (dec_rd_valid),
        .dec_rd_ready     (dec_rd_ready),
        .dec_rd_data      (dec_rd_data),
        .dec_rd_last      (dec_rd_last),
        .dec_rd_tag       (dec_rd_tag),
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
        .rd_req_valid     (dec_llr_rd_valid),
        .rd_req_addr      (dec_llr_rd_addr),
        .rd_gnt           (llr_gnt[NUM_DET+1]),
        .rd_rvalid        (llr_rvalid[NUM_DET+1]),
        .rd_rdata         (llr_rdata[(NUM_DET+1)*36 +: 36]),
        .wr_req_valid     (dec_llr_wr_valid),
        .wr_req_addr      (dec_llr_wr_addr),
        .wr_req_wdata     (dec_llr_wr_wdata),
        .wr_gnt           (llr_gnt[0]),
        .hd_req_valid     (dec_hd_wr_valid),
        .hd_req_addr      (dec_hd_wr_addr),
        .hd_req_wdata     (dec_hd_wr_wdata),
        .hd_gnt           (hd_gnt[0])
    );

    // Stream retired sectors
    retire u_retire (
        .clk              (clk_main),
        .rst              (rst_det),
        .rjob_valid       (rjob_valid),
        .rjob_ready       (rjob_ready),
        .rjob_header      (rjob_header),
        .rjob_region      (rjob_region),
        .rjob_len         (rjob_len),
        .rjob_done        (rjob_done),
        .rjob_done_region (rjob_done_region),
        .ret_valid        (ret_valid),
        .ret_ready        (ret_ready),
        .ret_data         (ret_data),
        .ret_last         (ret_last),
        .rd_req_valid     (ret_hd_rd_valid),
        .rd_req_addr      (ret_hd_rd_addr),
        .rd_gnt           (hd_gnt[1]),
        .rd_rvalid        (hd_rvalid[1]),
        .rd_rdata         (hd_rdata[36 +: 36])
    );

    // Serve the registers
    apb_regs u_apb_regs (
        .pclk              (pclk_root),
        .prst              (rst_apb),
        .apb_psel          (apb_psel),
        .apb_penable       (apb_penable),
        .apb_pwrite        (apb_pwrite),
        .apb_paddr         (apb_paddr),
        .apb_pwdata        (apb_pwdata),
        .apb_prdata        (apb_prdata),
        .apb_pready        (apb_pready),
        .apb_pslverr       (apb_pslverr),
        .clk               (clk_main),
        .rst               (rst_det),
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
        .ev_pairs_dropped  (pairs_dropped),
        .pass_cycles       (pass_cycles),
        .busy_count        (busy_count),
        .status            (status)
    );

    // Collect the requests to the sample banks
    assign smp_req_valid = {det_smp_req_valid, writer_req_valid};
    assign smp_req_write = {{NUM_DET{1'b0}}, 1'b1};
    assign smp_req_addr = {det_smp_req_addr, writer_req_addr};
    assign smp_req_wdata = {{(NUM_DET*36){1'b0}}, writer_req_wdata};

    // Collect the requests to the LLR banks
    assign llr_req_valid = {dec_llr_rd_valid, det_llr_req_valid, dec_llr_wr_valid};
    assign llr_req_write = {1'b0, det_llr_req_write, 1'b1};
    assign llr_req_addr = {dec_llr_rd_addr, det_llr_req_addr, dec_llr_wr_addr};
    assign llr_req_wdata = {36'd0, det_llr_req_wdata, dec_llr_wr_wdata};

    // Collect the requests to the decision banks
    assign hd_req_valid = {ret_hd_rd_valid, dec_hd_wr_valid};
    assign hd_req_write = 2'b01;
    assign hd_req_addr = {ret_hd_rd_addr, dec_hd_wr_addr};
    assign hd_req_wdata = {36'd0, dec_hd_wr_wdata};

    // Sample banks S0 to S8
    bank #(
        .BANK_ID     (0),
        .NUM_MASTERS (NUM_SMP_MASTERS),
        .ADDR_WIDTH  (15),
        .RR_FIRST    (1),
        .RR_COUNT    (NUM_DET)
    ) u_bank_s0 (
        .clk       (clk_main),
        .rst       (rst_det),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .req_valid (smp_req_valid),
        .req_write (smp_req_write),
        .req_addr  (smp_req_addr),
        .req_wdata (smp_req_wdata),
        .gnt       (smp_bank_gnt[0 +: NUM_SMP_MASTERS]),
        .rvalid    (smp_bank_rvalid[0 +: NUM_SMP_MASTERS]),
        .rdata     (smp_bank_rdata[0 +: 36])
    );

    bank #(
        .BANK_ID     (1),
        .NUM_MASTERS (NUM_SMP_MASTERS),
        .ADDR_WIDTH  (15),
        .RR_FIRST    (1),
        .RR_COUNT    (NUM_DET)
    ) u_bank_s1 (
        .clk       (clk_main),
        .rst       (rst_det),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .req_valid (smp_req_valid),
        .req_write (smp_req_write),
        .req_addr  (smp_req_addr),
        .req_wdata (smp_req_wdata),
        .gnt       (smp_bank_gnt[NUM_SMP_MASTERS +: NUM_SMP_MASTERS]),
        .rvalid    (smp_bank_rvalid[NUM_SMP_MASTERS +: NUM_SMP_MASTERS]),
        .rdata     (smp_bank_rdata[36 +: 36])
    );

    bank #(
        .BANK_ID     (2),
        .NUM_MASTERS (NUM_SMP_MASTERS),
        .ADDR_WIDTH  (15),
        .RR_FIRST    (1),
        .RR_COUNT    (NUM_DET)
    ) u_bank_s2 (
        .clk       (clk_main),
        .rst       (rst_det),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .req_valid (smp_req_valid),
        .req_write (smp_req_write),
        .req_addr  (smp_req_addr),
        .req_wdata (smp_req_wdata),
        .gnt       (smp_bank_gnt[2*NUM_SMP_MASTERS +: NUM_SMP_MASTERS]),
        .rvalid    (smp_bank_rvalid[2*NUM_SMP_MASTERS +: NUM_SMP_MASTERS]),
        .rdata     (smp_bank_rdata[72 +: 36])
    );

    bank #(
        .BANK_ID     (3),
        .NUM_MASTERS (NUM_SMP_MASTERS),
        .ADDR_WIDTH  (15),
        .RR_FIRST    (1),
        .RR_COUNT    (NUM_DET)
    ) u_bank_s3 (
        .clk       (clk_main),
        .rst       (rst_det),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .req_valid (smp_req_valid),
        .req_write (smp_req_write),
        .req_addr  (smp_req_addr),
        .req_wdata (smp_req_wdata),
        .gnt       (smp_bank_gnt[3*NUM_SMP_MASTERS +: NUM_SMP_MASTERS]),
        .rvalid    (smp_bank_rvalid[3*NUM_SMP_MASTERS +: NUM_SMP_MASTERS]),
        .rdata     (smp_bank_rdata[108 +: 36])
    );

    bank #(
        .BANK_ID     (4),
        .NUM_MASTERS (NUM_SMP_MASTERS),
        .ADDR_WIDTH  (15),
        .RR_FIRST    (1),
        .RR_COUNT    (NUM_DET)
    ) u_bank_s4 (
        .clk       (clk_main),
        .rst       (rst_det),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .req_valid (smp_req_valid),
        .req_write (smp_req_write),
        .req_addr  (smp_req_addr),
        .req_wdata (smp_req_wdata),
        .gnt       (smp_bank_gnt[4*NUM_SMP_MASTERS +: NUM_SMP_MASTERS]),
        .rvalid    (smp_bank_rvalid[4*NUM_SMP_MASTERS +: NUM_SMP_MASTERS]),
        .rdata     (smp_bank_rdata[144 +: 36])
    );

    bank #(
        .BANK_ID     (5),
        .NUM_MASTERS (NUM_SMP_MASTERS),
        .ADDR_WIDTH  (15),
        .RR_FIRST    (1),
        .RR_COUNT    (NUM_DET)
    ) u_bank_s5 (
        .clk       (clk_main),
        .rst       (rst_det),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .req_valid (smp_req_valid),
        .req_write (smp_req_write),
        .req_addr  (smp_req_addr),
        .req_wdata (smp_req_wdata),
        .gnt       (smp_bank_gnt[5*NUM_SMP_MASTERS +: NUM_SMP_MASTERS]),
        .rvalid    (smp_bank_rvalid[5*NUM_SMP_MASTERS +: NUM_SMP_MASTERS]),
        .rdata     (smp_bank_rdata[180 +: 36])
    );

    bank #(
        .BANK_ID     (6),
        .NUM_MASTERS (NUM_SMP_MASTERS),
        .ADDR_WIDTH  (15),
        .RR_FIRST    (1),
        .RR_COUNT    (NUM_DET)
    ) u_bank_s6 (
        .clk       (clk_main),
        .rst       (rst_det),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .req_valid (smp_req_valid),
        .req_write (smp_req_write),
        .req_addr  (smp_req_addr),
        .req_wdata (smp_req_wdata),
        .gnt       (smp_bank_gnt[6*NUM_SMP_MASTERS +: NUM_SMP_MASTERS]),
        .rvalid    (smp_bank_rvalid[6*NUM_SMP_MASTERS +: NUM_SMP_MASTERS]),
        .rdata     (smp_bank_rdata[216 +: 36])
    );

    bank #(
        .BANK_ID     (7),
        .NUM_MASTERS (NUM_SMP_MASTERS),
        .ADDR_WIDTH  (15),
        .RR_FIRST    (1),
        .RR_COUNT    (NUM_DET)
    ) u_bank_s7 (
        .clk       (clk_main),
        .rst       (rst_det),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .req_valid (smp_req_valid),
        .req_write (smp_req_write),
        .req_addr  (smp_req_addr),
        .req_wdata (smp_req_wdata),
        .gnt       (smp_bank_gnt[7*NUM_SMP_MASTERS +: NUM_SMP_MASTERS]),
        .rvalid    (smp_bank_rvalid[7*NUM_SMP_MASTERS +: NUM_SMP_MASTERS]),
        .rdata     (smp_bank_rdata[252 +: 36])
    );

    bank #(
        .BANK_ID     (8),
        .NUM_MASTERS (NUM_SMP_MASTERS),
        .ADDR_WIDTH  (15),
        .RR_FIRST    (1),
        .RR_COUNT    (NUM_DET)
    ) u_bank_s8 (
        .clk       (clk_main),
        .rst       (rst_det),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .req_valid (smp_req_valid),
        .req_write (smp_req_write),
        .req_addr  (smp_req_addr),
        .req_wdata (smp_req_wdata),
        .gnt       (smp_bank_gnt[8*NUM_SMP_MASTERS +: NUM_SMP_MASTERS]),
        .rvalid    (smp_bank_rvalid[8*NUM_SMP_MASTERS +: NUM_SMP_MASTERS]),
        .rdata     (smp_bank_rdata[288 +: 36])
    );

    // LLR banks L0 to L5
    bank #(
        .BANK_ID     (0),
        .NUM_MASTERS (NUM_LLR_MASTERS),
        .ADDR_WIDTH  (14),
        .RR_FIRST    (1),
        .RR_COUNT    (NUM_DET)
    ) u_bank_l0 (
        .clk       (clk_main),
        .rst       (rst_det),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .req_valid (llr_req_valid),
        .req_write (llr_req_write),
        .req_addr  (llr_req_addr),
        .req_wdata (llr_req_wdata),
        .gnt       (llr_bank_gnt[0 +: NUM_LLR_MASTERS]),
        .rvalid    (llr_bank_rvalid[0 +: NUM_LLR_MASTERS]),
        .rdata     (llr_bank_rdata[0 +: 36])
    );

    bank #(
        .BANK_ID     (1),
        .NUM_MASTERS (NUM_LLR_MASTERS),
        .ADDR_WIDTH  (14),
        .RR_FIRST    (1),
        .RR_COUNT    (NUM_DET)
    ) u_bank_l1 (
        .clk       (clk_main),
        .rst       (rst_det),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .req_valid (llr_req_valid),
        .req_write (llr_req_write),
        .req_addr  (llr_req_addr),
        .req_wdata (llr_req_wdata),
        .gnt       (llr_bank_gnt[NUM_LLR_MASTERS +: NUM_LLR_MASTERS]),
        .rvalid    (llr_bank_rvalid[NUM_LLR_MASTERS +: NUM_LLR_MASTERS]),
        .rdata     (llr_bank_rdata[36 +: 36])
    );

    bank #(
        .BANK_ID     (2),
        .NUM_MASTERS (NUM_LLR_MASTERS),
        .ADDR_WIDTH  (14),
        .RR_FIRST    (1),
        .RR_COUNT    (NUM_DET)
    ) u_bank_l2 (
        .clk       (clk_main),
        .rst       (rst_det),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .req_valid (llr_req_valid),
        .req_write (llr_req_write),
        .req_addr  (llr_req_addr),
        .req_wdata (llr_req_wdata),
        .gnt       (llr_bank_gnt[2*NUM_LLR_MASTERS +: NUM_LLR_MASTERS]),
        .rvalid    (llr_bank_rvalid[2*NUM_LLR_MASTERS +: NUM_LLR_MASTERS]),
        .rdata     (llr_bank_rdata[72 +: 36])
    );

    bank #(
        .BANK_ID     (3),
        .NUM_MASTERS (NUM_LLR_MASTERS),
        .ADDR_WIDTH  (14),
        .RR_FIRST    (1),
        .RR_COUNT    (NUM_DET)
    ) u_bank_l3 (
        .clk       (clk_main),
        .rst       (rst_det),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .req_valid (llr_req_valid),
        .req_write (llr_req_write),
        .req_addr  (llr_req_addr),
        .req_wdata (llr_req_wdata),
        .gnt       (llr_bank_gnt[3*NUM_LLR_MASTERS +: NUM_LLR_MASTERS]),
        .rvalid    (llr_bank_rvalid[3*NUM_LLR_MASTERS +: NUM_LLR_MASTERS]),
        .rdata     (llr_bank_rdata[108 +: 36])
    );

    bank #(
        .BANK_ID     (4),
        .NUM_MASTERS (NUM_LLR_MASTERS),
        .ADDR_WIDTH  (14),
        .RR_FIRST    (1),
        .RR_COUNT    (NUM_DET)
    ) u_bank_l4 (
        .clk       (clk_main),
        .rst       (rst_det),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .req_valid (llr_req_valid),
        .req_write (llr_req_write),
        .req_addr  (llr_req_addr),
        .req_wdata (llr_req_wdata),
        .gnt       (llr_bank_gnt[4*NUM_LLR_MASTERS +: NUM_LLR_MASTERS]),
        .rvalid    (llr_bank_rvalid[4*NUM_LLR_MASTERS +: NUM_LLR_MASTERS]),
        .rdata     (llr_bank_rdata[144 +: 36])
    );

    bank #(
        .BANK_ID     (5),
        .NUM_MASTERS (NUM_LLR_MASTERS),
        .ADDR_WIDTH  (14),
        .RR_FIRST    (1),
        .RR_COUNT    (NUM_DET)
    ) u_bank_l5 (
        .clk       (clk_main),
        .rst       (rst_det),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .req_valid (llr_req_valid),
        .req_write (llr_req_write),
        .req_addr  (llr_req_addr),
        .req_wdata (llr_req_wdata),
        .gnt       (llr_bank_gnt[5*NUM_LLR_MASTERS +: NUM_LLR_MASTERS]),
        .rvalid    (llr_bank_rvalid[5*NUM_LLR_MASTERS +: NUM_LLR_MASTERS]),
        .rdata     (llr_bank_rdata[180 +: 36])
    );

    // Decision banks H0 and H1
    bank #(
        .BANK_ID     (0),
        .NUM_MASTERS (NUM_HD_MASTERS),
        .ADDR_WIDTH  (12),
        .RR_FIRST    (1),
        .RR_COUNT    (1)
    ) u_bank_h0 (
        .clk       (clk_main),
        .rst       (rst_det),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .req_valid (hd_req_valid),
        .req_write (hd_req_write),
        .req_addr  (hd_req_addr),
        .req_wdata (hd_req_wdata),
        .gnt       (hd_bank_gnt[0 +: NUM_HD_MASTERS]),
        .rvalid    (hd_bank_rvalid[0 +: NUM_HD_MASTERS]),
        .rdata     (hd_bank_rdata[0 +: 36])
    );

    bank #(
        .BANK_ID     (1),
        .NUM_MASTERS (NUM_HD_MASTERS),
        .ADDR_WIDTH  (12),
        .RR_FIRST    (1),
        .RR_COUNT    (1)
    ) u_bank_h1 (
        .clk       (clk_main),
        .rst       (rst_det),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .req_valid (hd_req_valid),
        .req_write (hd_req_write),
        .req_addr  (hd_req_addr),
        .req_wdata (hd_req_wdata),
        .gnt       (hd_bank_gnt[NUM_HD_MASTERS +: NUM_HD_MASTERS]),
        .rvalid    (hd_bank_rvalid[NUM_HD_MASTERS +: NUM_HD_MASTERS]),
        .rdata     (hd_bank_rdata[36 +: 36])
    );

    // Return grants and read data to each master
    always @* begin
        smp_gnt = {NUM_SMP_MASTERS{1'b0}};
        smp_rvalid = {NUM_SMP_MASTERS{1'b0}};
        smp_rdata = {(NUM_SMP_MASTERS*36){1'b0}};
        for (smp_bank = 0; smp_bank < NUM_SMP_BANKS; smp_bank = smp_bank + 1) begin
            for (smp_master = 0; smp_master < NUM_SMP_MASTERS; smp_master = smp_master + 1) begin
                smp_gnt[smp_master] = smp_gnt[smp_master] | smp_bank_gnt[smp_bank*NUM_SMP_MASTERS + smp_master];
                smp_rvalid[smp_master] = smp_rvalid[smp_master] | smp_bank_rvalid[smp_bank*NUM_SMP_MASTERS + smp_master];
                smp_rdata[smp_master*36 +: 36] = smp_rdata[smp_master*36 +: 36] | ({36{smp_bank_rvalid[smp_bank*NUM_SMP_MASTERS + smp_master]}} & smp_bank_rdata[smp_bank*36 +: 36]);
            end
        end
    end

    always @* begin
        llr_gnt = {NUM_LLR_MASTERS{1'b0}};
        llr_rvalid = {NUM_LLR_MASTERS{1'b0}};
        llr_rdata = {(NUM_LLR_MASTERS*36){1'b0}};
        for (llr_bank = 0; llr_bank < NUM_LLR_BANKS; llr_bank = llr_bank + 1) begin
            for (llr_master = 0; llr_master < NUM_LLR_MASTERS; llr_master = llr_master + 1) begin
                llr_gnt[llr_master] = llr_gnt[llr_master] | llr_bank_gnt[llr_bank*NUM_LLR_MASTERS + llr_master];
                llr_rvalid[llr_master] = llr_rvalid[llr_master] | llr_bank_rvalid[llr_bank*NUM_LLR_MASTERS + llr_master];
                llr_rdata[llr_master*36 +: 36] = llr_rdata[llr_master*36 +: 36] | ({36{llr_bank_rvalid[llr_bank*NUM_LLR_MASTERS + llr_master]}} & llr_bank_rdata[llr_bank*36 +: 36]);
            end
        end
    end

    always @* begin
        hd_gnt = {NUM_HD_MASTERS{1'b0}};
        hd_rvalid = {NUM_HD_MASTERS{1'b0}};
        hd_rdata = {(NUM_HD_MASTERS*36){1'b0}};
        for (hd_bank = 0; hd_bank < NUM_HD_BANKS; hd_bank = hd_bank + 1) begin
            for (hd_master = 0; hd_master < NUM_HD_MASTERS; hd_master = hd_master + 1) begin
                hd_gnt[hd_master] = hd_gnt[hd_master] | hd_bank_gnt[hd_bank*NUM_HD_MASTERS + hd_master];
                hd_rvalid[hd_master] = hd_rvalid[hd_master] | hd_bank_rvalid[hd_bank*NUM_HD_MASTERS + hd_master];
                hd_rdata[hd_master*36 +: 36] = hd_rdata[hd_master*36 +: 36] | ({36{hd_bank_rvalid[hd_bank*NUM_HD_MASTERS + hd_master]}} & hd_bank_rdata[hd_bank*36 +: 36]);
            end
        end
    end

    // Leave the scan chains to the flow
    assign scan_out = {NUM_CHAINS{1'b0}};

endmodule
