// Scan shift through every chain, gate level
`timescale 1ns/1ps

module scan_shift_tb;

    // Set to the number of scan ports by the script
    parameter  integer CHAINS     = 80;
    localparam integer MAX_CYCLES = 2048;
    localparam integer EXTRA      = 64;

    reg               scan_clk = 1'b0;
    reg  [CHAINS-1:0] scan_in  = {CHAINS{1'b0}};
    wire [CHAINS-1:0] scan_out;

    wire        dec_rd_valid;
    wire [35:0] dec_rd_data;
    wire        dec_rd_last;
    wire [1:0]  dec_rd_tag;
    wire        dec_wr_ready;
    wire        dec_hd_ready;
    wire        ret_valid;
    wire [31:0] ret_data;
    wire        ret_last;
    wire [31:0] apb_prdata;
    wire        apb_pready;
    wire        apb_pslverr;

    // Shift mode with the functional clocks held low
    faial_det dut (
        .clk_det          (1'b0),
        .rst_det_n        (1'b1),
        .clk_smp          (1'b0),
        .rst_smp_n        (1'b1),
        .smp_data         (12'd0),
        .smp_valid        (1'b0),
        .smp_start        (1'b0),
        .dec_rd_valid     (dec_rd_valid),
        .dec_rd_ready     (1'b0),
        .dec_rd_data      (dec_rd_data),
        .dec_rd_last      (dec_rd_last),
        .dec_rd_tag       (dec_rd_tag),
        .dec_wr_valid     (1'b0),
        .dec_wr_ready     (dec_wr_ready),
        .dec_wr_data      (36'd0),
        .dec_wr_last      (1'b0),
        .dec_wr_tag       (2'd0),
        .dec_hd_valid     (1'b0),
        .dec_hd_ready     (dec_hd_ready),
        .dec_hd_data      (32'd0),
        .dec_hd_last      (1'b0),
        .dec_hd_tag       (2'd0),
        .dec_hd_converged (1'b0),
        .ret_valid        (ret_valid),
        .ret_ready        (1'b0),
        .ret_data         (ret_data),
        .ret_last         (ret_last),
        .pclk             (1'b0),
        .rst_apb_n        (1'b1),
        .apb_psel         (1'b0),
        .apb_penable      (1'b0),
        .apb_pwrite       (1'b0),
        .apb_paddr        (12'd0),
        .apb_pwdata       (32'd0),
        .apb_prdata       (apb_prdata),
        .apb_pready       (apb_pready),
        .apb_pslverr      (apb_pslverr),
        .scan_clk         (scan_clk),
        .scan_en          (1'b1),
        .test_mode        (1'b1),
        .scan_in          (scan_in),
        .scan_out         (scan_out)
    );

    // Chain table from the database
    integer length     [0:CHAINS-1];
    integer parity     [0:CHAINS-1];
    integer out_port   [0:CHAINS-1];
    integer errors     [0:CHAINS-1];
    integer unknowns   [0:CHAINS-1];
    integer first_bad  [0:CHAINS-1];
    reg     pattern    [0:CHAINS*MAX_CYCLES-1];

    reg [8*256-1:0] table_file;
    integer file;
    integer index;
    integer chain_length;
    integer chain_parity;
    integer chain_out;
    integer longest;
    integer listed;
    integer seed;
    integer cycles;
    integer cycle;
    integer chain;
    integer passed;
    integer compared;
    reg     expected;
    reg     seen;

    initial begin
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            length[chain] = -1;
            errors[chain] = 0;
            unknowns[chain] = 0;
            first_bad[chain] = -1;
        end

        // Read the chain table
        if (!$value$plusargs("chains=%s", table_file)) begin
            $display("FAIL scan_shift_sim: no +chains=TABLE given");
            $finish;
        end
        file = $fopen(table_file, "r");
        if (file == 0) begin
            $display("FAIL scan_shift_sim: cannot read %0s", table_file);
            $finish;
        end
        longest = 0;
        listed = 0;
        while ($fscanf(file, "%d %d %d %d\n", index, chain_length, chain_parity, chain_out) == 4) begin
            if (index < 0 || index >= CHAINS) begin
                $display("FAIL scan_shift_sim: chain %0d in the table, the bench has %0d scan ports", index, CHAINS);
                $finish;
            end
            listed = listed + 1;
            length[index] = chain_length;
            parity[index] = chain_parity;
            out_port[index] = chain_out;
            if (chain_length > longest)
                longest = chain_length;
        end
        $fclose(file);
        if (listed != CHAINS) begin
            $display("FAIL scan_shift_sim: %0d chains in the table, %0d scan ports", listed, CHAINS);
            $finish;
        end
        cycles = longest + EXTRA;
        if (longest == 0 || cycles > MAX_CYCLES) begin
            $display("FAIL scan_shift_sim: longest chain %0d flops, the bench takes up to %0d", longest,
                     MAX_CYCLES - EXTRA);
            $finish;
        end

        // Draw a different pattern for every chain
        seed = 7919;
        for (chain = 0; chain < CHAINS; chain = chain + 1)
            for (cycle = 1; cycle <= cycles; cycle = cycle + 1)
                pattern[chain * MAX_CYCLES + cycle] = $random(seed);
        $display("scan_shift: shifting %0d cycles at 100 MHz, longest chain %0d flops", cycles, longest);
        $fflush;

        // Shift one bit per scan_clk cycle
        // The output is sampled just before each rising edge, so the bit
        // driven in cycle t must appear in cycle t + length.
        for (cycle = 1; cycle <= cycles; cycle = cycle + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1)
                scan_in[chain] = pattern[chain * MAX_CYCLES + cycle];
            #4.0;
            for (chain = 0; chain < CHAINS; chain = chain + 1)
                if (length[chain] >= 0 && cycle > length[chain]) begin
                    expected = pattern[chain * MAX_CYCLES + cycle - length[chain]] ^ parity[chain][0];
                    seen = scan_out[out_port[chain]];
                    if (seen !== 1'b0 && seen !== 1'b1)
                        unknowns[chain] = unknowns[chain] + 1;
                    if (seen !== expected) begin
                        errors[chain] = errors[chain] + 1;
                        if (first_bad[chain] < 0)
                            first_bad[chain] = cycle;
                    end
                end
            #1.0 scan_clk = 1'b1;
            #5.0 scan_clk = 1'b0;
            if (cycle % 100 == 0) begin
                $display("scan_shift: cycle %0d of %0d", cycle, cycles);
                $fflush;
            end
        end

        // Report each chain
        passed = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            compared = cycles - length[chain];
            if (length[chain] < 0) begin
                $display("scan_shift: chain %0d  FAIL, not in the chain table", chain);
            end else if (errors[chain] == 0) begin
                $display("scan_shift: chain %0d  %0d flops  parity %0d  scan_out[%0d]  PASS, %0d bits compared",
                         chain, length[chain], parity[chain], out_port[chain], compared);
                passed = passed + 1;
            end else begin
                $display("scan_shift: chain %0d  %0d flops  parity %0d  scan_out[%0d]  FAIL, %0d of %0d bits wrong, %0d unknown, first at cycle %0d",
                         chain, length[chain], parity[chain], out_port[chain], errors[chain], compared,
                         unknowns[chain], first_bad[chain]);
            end
        end
        if (passed == CHAINS)
            $display("PASS scan_shift_sim: %0d of %0d chains shift their traced length and parity (longest %0d flops)",
                     passed, CHAINS, longest);
        else
            $display("FAIL scan_shift_sim: %0d of %0d chains shift their traced length and parity", passed, CHAINS);
        $finish;
    end

endmodule
