// Max-log-MAP detector
module detector (
    input  wire        clk,
    input  wire        rst,

    // job from the sector manager (fields are shared by all detectors)
    input  wire        job_valid,
    output wire        job_ready,
    input  wire [3:0]  job_id,
    input  wire [1:0]  job_slot,
    input  wire [9:0]  job_first,        // first window w0
    input  wire [10:0] job_count,        // windows n, 1..1024
    input  wire [10:0] job_sector_len,   // L
    input  wire        job_apriori,      // 1: read a-priori LLRs (pass 2 and later)
    input  wire [23:0] job_taps,         // {t3, t2, t1, t0}, 6-bit two's complement each
    input  wire [1:0]  job_apri_shift,   // A
    input  wire [2:0]  job_ext_shift,    // E

    // completion of a job, one cycle, never for an aborted job
    output wire        done_valid,
    output wire [3:0]  done_id,

    // abort every job of these slots (one cycle)
    input  wire [2:0]  abort_slot,

    // sample words stored in each slot, {slot2, slot1, slot0}
    input  wire [38:0] slot_stored,

    output wire        busy,             // a job is held or requests are in flight

    // sample bank master
    output wire        smp_req_valid,
    output wire [14:0] smp_req_addr,
    input  wire        smp_gnt,
    input  wire        smp_rvalid,
    input  wire [35:0] smp_rdata,

    // LLR bank master: a-priori reads and extrinsic writes
    output wire        llr_req_valid,
    output wire        llr_req_write,
    output wire [13:0] llr_req_addr,
    output wire [35:0] llr_req_wdata,
    input  wire        llr_gnt,
    input  wire        llr_rvalid,
    input  wire [35:0] llr_rdata
);
