// Random port stimulus for the lockstep wrapper
// Every input changes on the falling edge of its clock, so that no flop
// behind a clock gate of the netlist sees an input change on its own edge.
// The decoder returns, tags and APB values are random and need not follow the
// protocol; resets of each domain are pulsed at random.
//   +seed=N     the draw
//   +mode=0     long sectors (a start about every 400 pairs)
//   +mode=1     short sectors (a start about every 20 pairs)
//   +cycles=N   clk_det cycles to run
module lockstep_random_tb;
    logic        clk_det = 1'b0, clk_smp = 1'b0, pclk = 1'b0, scan_clk = 1'b0;
    logic        rst_det_n = 1'b0, rst_smp_n = 1'b0, rst_apb_n = 1'b0;
    logic [11:0] smp_data = '0;
    logic        smp_valid = 1'b0, smp_start = 1'b0;
    logic        dec_rd_ready = 1'b0, ret_ready = 1'b0;
    logic        dec_wr_valid = 1'b0, dec_wr_last = 1'b0;
    logic [35:0] dec_wr_data = '0;
    logic [1:0]  dec_wr_tag = '0, dec_hd_tag = '0;
    logic        dec_hd_valid = 1'b0, dec_hd_last = 1'b0, dec_hd_converged = 1'b0;
    logic [31:0] dec_hd_data = '0;
    logic        apb_psel = 1'b0, apb_penable = 1'b0, apb_pwrite = 1'b0;
    logic [11:0] apb_paddr = '0;
    logic [31:0] apb_pwdata = '0;
    logic        scan_en = 1'b0, test_mode = 1'b0;
    logic [79:0] scan_in = '0;
    wire         dec_rd_valid, dec_rd_last, dec_wr_ready, dec_hd_ready, ret_valid, ret_last;
    wire         apb_pready, apb_pslverr;
    wire [35:0]  dec_rd_data;
    wire [1:0]   dec_rd_tag;
    wire [31:0]  ret_data, apb_prdata;
    wire [79:0]  scan_out;

    faial_det dut (.*);

    int seed, cycles, mode;

    always #0.588  clk_det = ~clk_det;
    always #0.6665 clk_smp = ~clk_smp;
    always #5      pclk = ~pclk;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("cycles=%d", cycles)) cycles = 200000;
        if (!$value$plusargs("mode=%d", mode)) mode = 0;
        void'($urandom(seed));
        #30;
        rst_det_n = 1'b1;
        rst_smp_n = 1'b1;
        rst_apb_n = 1'b1;
        repeat (cycles) @(posedge clk_det);
        $display("RANDOM DONE seed %0d mode %0d cycles %0d", seed, mode, cycles);
        $finish;
    end

    // Samples, and rare rst_smp_n pulses
    always @(negedge clk_smp) begin
        smp_valid <= ($urandom % 8) != 0;
        smp_start <= ($urandom % (mode == 1 ? 20 : 400)) == 0;
        smp_data <= $urandom;
        if (rst_det_n && ($urandom % 100000) == 0) rst_smp_n <= 1'b0;
        else if (!rst_smp_n && ($urandom % 8) == 0) rst_smp_n <= 1'b1;
    end

    // Decoder side, and rare rst_det_n pulses
    always @(negedge clk_det) begin
        dec_rd_ready <= ($urandom % 4) != 0;
        ret_ready <= ($urandom % 4) != 0;
        dec_wr_valid <= ($urandom % 3) == 0;
        dec_wr_data <= {$urandom, $urandom};
        dec_wr_last <= ($urandom % 16) == 0;
        dec_wr_tag <= $urandom;
        dec_hd_valid <= ($urandom % 3) == 0;
        dec_hd_data <= $urandom;
        dec_hd_last <= ($urandom % 16) == 0;
        dec_hd_tag <= $urandom;
        dec_hd_converged <= $urandom;
        if (rst_det_n && ($urandom % 50000) == 0) rst_det_n <= 1'b0;
        else if (!rst_det_n && ($urandom % 8) == 0) rst_det_n <= 1'b1;
    end

    // APB: random transfers with a legal handshake, and rare rst_apb_n pulses
    initial begin
        @(posedge rst_apb_n);
        forever begin
            @(negedge pclk);
            if (($urandom % 5000) == 0) begin
                rst_apb_n <= 1'b0;
                @(negedge pclk);
                rst_apb_n <= 1'b1;
            end else if (($urandom % 3) == 0) begin
                apb_psel <= 1'b1;
                apb_penable <= 1'b0;
                apb_pwrite <= $urandom;
                apb_paddr <= ($urandom % 32) * 4;
                apb_pwdata <= ($urandom % 2) ? ($urandom % 16) : $urandom;
                @(negedge pclk);
                apb_penable <= 1'b1;
                do @(negedge pclk); while (!apb_pready);
                apb_psel <= 1'b0;
                apb_penable <= 1'b0;
            end
        end
    end
endmodule
