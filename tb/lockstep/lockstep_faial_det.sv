// Lockstep wrapper: the RTL drives the bench's ports, and the gate-level
// netlist runs beside it on the same inputs. Every clk_det cycle after the
// first release of both data resets, the outputs are compared (data while
// their valid is high), and so are the registers that lockstep_regs.svh
// names, each from the first cycle in which the two sides agree, since flops
// without a reset start from different values. APB read data is compared at
// each read's completion.
module faial_det #(
    parameter NUM_DET    = 4,
    parameter NUM_CHAINS = 80
) (
    input  wire clk_det, rst_det_n, clk_smp, rst_smp_n,
    input  wire [11:0] smp_data, input wire smp_valid, smp_start,
    output wire dec_rd_valid, input wire dec_rd_ready, output wire [35:0] dec_rd_data,
    output wire dec_rd_last, output wire [1:0] dec_rd_tag,
    input  wire dec_wr_valid, output wire dec_wr_ready, input wire [35:0] dec_wr_data,
    input  wire dec_wr_last, input wire [1:0] dec_wr_tag,
    input  wire dec_hd_valid, output wire dec_hd_ready, input wire [31:0] dec_hd_data,
    input  wire dec_hd_last, input wire [1:0] dec_hd_tag, input wire dec_hd_converged,
    output wire ret_valid, input wire ret_ready, output wire [31:0] ret_data, output wire ret_last,
    input  wire pclk, rst_apb_n, apb_psel, apb_penable, apb_pwrite,
    input  wire [11:0] apb_paddr, input wire [31:0] apb_pwdata,
    output wire [31:0] apb_prdata, output wire apb_pready, output wire apb_pslverr,
    input  wire scan_clk, scan_en, test_mode,
    input  wire [NUM_CHAINS-1:0] scan_in, output wire [NUM_CHAINS-1:0] scan_out
);
    wire        g_rd_valid, g_rd_last, g_wr_ready, g_hd_ready, g_ret_valid, g_ret_last;
    wire        g_pready, g_pslverr;
    wire [35:0] g_rd_data;
    wire [1:0]  g_rd_tag;
    wire [31:0] g_ret_data, g_prdata;
    wire [NUM_CHAINS-1:0] g_scan_out;

    faial_det_rtl r (.*);

    faial_det_gate g (
        .clk_det, .rst_det_n, .clk_smp, .rst_smp_n, .smp_data, .smp_valid, .smp_start,
        .dec_rd_valid(g_rd_valid), .dec_rd_ready, .dec_rd_data(g_rd_data),
        .dec_rd_last(g_rd_last), .dec_rd_tag(g_rd_tag),
        .dec_wr_valid, .dec_wr_ready(g_wr_ready), .dec_wr_data, .dec_wr_last, .dec_wr_tag,
        .dec_hd_valid, .dec_hd_ready(g_hd_ready), .dec_hd_data, .dec_hd_last, .dec_hd_tag,
        .dec_hd_converged,
        .ret_valid(g_ret_valid), .ret_ready, .ret_data(g_ret_data), .ret_last(g_ret_last),
        .pclk, .rst_apb_n, .apb_psel, .apb_penable, .apb_pwrite, .apb_paddr, .apb_pwdata,
        .apb_prdata(g_prdata), .apb_pready(g_pready), .apb_pslverr(g_pslverr),
        .scan_clk, .scan_en, .test_mode, .scan_in, .scan_out(g_scan_out)
    );

    int  output_errors = 0;
    int  register_errors = 0;
    int  compared_cycles = 0;
    int  compared_reads = 0;
    bit  armed = 1'b0;

`include "lockstep_regs.svh"
    bit synced [0:LOCKSTEP_REGS-1];

    always @(posedge clk_det) begin
        if (rst_det_n && rst_smp_n) armed <= 1'b1;
    end

    always @(negedge clk_det) begin
        if (armed && rst_det_n) begin
            compared_cycles++;
            if (dec_rd_valid !== g_rd_valid || (dec_rd_valid &&
                {dec_rd_data, dec_rd_last, dec_rd_tag} !== {g_rd_data, g_rd_last, g_rd_tag})) begin
                if (output_errors < 20)
                    $display("LOCKSTEP OUTPUT %0t dec_rd rtl %b %h %b %h gate %b %h %b %h", $time,
                             dec_rd_valid, dec_rd_data, dec_rd_last, dec_rd_tag,
                             g_rd_valid, g_rd_data, g_rd_last, g_rd_tag);
                output_errors++;
            end
            if (dec_wr_ready !== g_wr_ready || dec_hd_ready !== g_hd_ready) begin
                if (output_errors < 20)
                    $display("LOCKSTEP OUTPUT %0t ready rtl %b %b gate %b %b", $time,
                             dec_wr_ready, dec_hd_ready, g_wr_ready, g_hd_ready);
                output_errors++;
            end
            if (ret_valid !== g_ret_valid || (ret_valid &&
                {ret_data, ret_last} !== {g_ret_data, g_ret_last})) begin
                if (output_errors < 20)
                    $display("LOCKSTEP OUTPUT %0t ret rtl %b %h %b gate %b %h %b", $time,
                             ret_valid, ret_data, ret_last, g_ret_valid, g_ret_data, g_ret_last);
                output_errors++;
            end
            compare_registers();
        end
    end

    always @(negedge pclk) begin
        if (armed && apb_psel && apb_penable) begin
            if (apb_pready !== g_pready || (apb_pready &&
                (apb_pslverr !== g_pslverr || (!apb_pwrite && apb_prdata !== g_prdata)))) begin
                if (output_errors < 20)
                    $display("LOCKSTEP OUTPUT %0t apb addr %h write %b rtl %b %h %b gate %b %h %b", $time,
                             apb_paddr, apb_pwrite, apb_pready, apb_prdata, apb_pslverr,
                             g_pready, g_prdata, g_pslverr);
                output_errors++;
            end
            if (apb_pready && !apb_pwrite) compared_reads++;
        end
    end

    final begin
        report_unsynced();
        $display("LOCKSTEP RESULT cycles %0d reads %0d output_errors %0d register_errors %0d registers %0d",
                 compared_cycles, compared_reads, output_errors, register_errors, LOCKSTEP_REGS);
    end
endmodule
