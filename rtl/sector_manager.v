// Sector manager
module sector_manager #(
    parameter NUM_DET = 3
) (
    input  wire                 clk,
    input  wire                 rst,

    // configuration, clk_det copy of the registers
    input  wire [10:0]          cfg_sector_len,
    input  wire [10:0]          cfg_segment_len,
    input  wire [3:0]           cfg_pass_limit,
    input  wire [23:0]          cfg_taps,
    input  wire [1:0]           cfg_apri_shift,
    input  wire [2:0]           cfg_ext_shift,

    // ingress writer
    input  wire                 start_valid,     // a start mark waits at the writer
    output wire                 start_ready,     // slot granted this cycle
    output wire [1:0]           start_slot,
    input  wire                 close_valid,     // sector in close_slot closed with close_words stored
    input  wire [1:0]           close_slot,
    input  wire [12:0]          close_words,
    input  wire [38:0]          slot_stored,

    // detectors
    output wire [NUM_DET-1:0]   job_valid,
    input  wire [NUM_DET-1:0]   job_ready,
    output wire [3:0]           job_id,
    output wire [1:0]           job_slot,
    output wire [9:0]           job_first,
    output wire [10:0]          job_count,
    output wire [10:0]          job_sector_len,
    output wire                 job_apriori,
    output wire [23:0]          job_taps,
    output wire [1:0]           job_apri_shift,
    output wire [2:0]           job_ext_shift,
    input  wire [NUM_DET-1:0]   done_valid,
    input  wire [NUM_DET*4-1:0] done_id,
    output wire [2:0]           abort_slot,
    input  wire [NUM_DET-1:0]   det_busy,
    output wire [NUM_DET-1:0]   det_enable,      // root clock gate enables

    // decoder port
    output wire                 djob_valid,
    input  wire                 djob_ready,
    output wire [1:0]           djob_slot,
    output wire [1:0]           djob_tag,
    output wire [10:0]          djob_len,        // windows; the stream is 4*len words
    output wire                 djob_kill,       // finish the stream under way with zeros
    input  wire                 drd_done,        // dec_rd_last accepted
    input  wire                 wr_last_valid,
    input  wire [1:0]           wr_last_tag,
    input  wire                 hd_last_valid,
    input  wire [1:0]           hd_last_tag,
    input  wire                 hd_converged,
    output wire [3:0]           region_wr_enable, // store dec_wr words of this tag
    output wire [3:0]           region_hd_enable, // store dec_hd words of this tag
    output wire [7:0]           region_slot,      // slot of each tag, {tag3, .., tag0}

    // retire
    output wire                 rjob_valid,
    input  wire                 rjob_ready,
    output wire [31:0]          rjob_header,
    output wire [1:0]           rjob_region,
    output wire [10:0]          rjob_len,
    input  wire                 rjob_done,        // retire stream of rjob's region ended
    input  wire [1:0]           rjob_done_region,

    // event pulses for the counters
    output wire                 ev_started,
    output wire                 ev_retired,
    output wire                 ev_pass,
    output wire                 ev_converged,
    output wire                 ev_evicted,
    output wire                 ev_truncated,
    output wire                 ev_retire_dropped,
    output wire [15:0]          pass_cycles,      // cycles of the pass in ev_pass
    output wire [2:0]           busy_count,
    output wire [15:0]          status            // STATUS bits 15..0
);
