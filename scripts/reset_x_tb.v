// Reset from unknown state, gate level
`timescale 1ns/1ps

module reset_x_tb;

    localparam integer RESET_PCLK_CYCLES = 24;
    localparam integer CHECK_DET_CYCLES  = 1000;
    localparam integer CONTROLS          = 10;

    reg clk_det   = 1'b0;
    reg clk_smp   = 1'b0;
    reg pclk      = 1'b0;
    reg rst_det_n = 1'b0;
    reg rst_smp_n = 1'b0;
    reg rst_apb_n = 1'b0;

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
    wire [63:0] scan_out;

    faial_det dut (
        .clk_det          (clk_det),
        .rst_det_n        (rst_det_n),
        .clk_smp          (clk_smp),
        .rst_smp_n        (rst_smp_n),
        .smp_data         (12'd0),
        .smp_valid        (1'b0),
        .smp_start        (1'b0),
        .dec_rd_valid     (dec_rd_valid),
        .dec_rd_ready     (1'b1),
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
        .ret_ready        (1'b1),
        .ret_data         (ret_data),
        .ret_last         (ret_last),
        .pclk             (pclk),
        .rst_apb_n        (rst_apb_n),
        .apb_psel         (1'b0),
        .apb_penable      (1'b0),
        .apb_pwrite       (1'b0),
        .apb_paddr        (12'd0),
        .apb_pwdata       (32'd0),
        .apb_prdata       (apb_prdata),
        .apb_pready       (apb_pready),
        .apb_pslverr      (apb_pslverr),
        .scan_clk         (1'b0),
        .scan_en          (1'b0),
        .test_mode        (1'b0),
        .scan_in          (64'd0),
        .scan_out         (scan_out)
    );

    // Functional clocks
    always #0.588 clk_det = ~clk_det;
    always begin
        #0.667 clk_smp = 1'b1;
        #0.666 clk_smp = 1'b0;
    end
    always #5.0 pclk = ~pclk;

    // Control outputs of the interface
    wire [CONTROLS-1:0] controls = {dec_rd_valid, dec_rd_last, dec_rd_tag, dec_wr_ready, dec_hd_ready,
                                    ret_valid, ret_last, apb_pready, apb_pslverr};
    reg [8*14-1:0] names [0:CONTROLS-1];
    initial begin
        names[9] = "dec_rd_valid";
        names[8] = "dec_rd_last";
        names[7] = "dec_rd_tag[1]";
        names[6] = "dec_rd_tag[0]";
        names[5] = "dec_wr_ready";
        names[4] = "dec_hd_ready";
        names[3] = "ret_valid";
        names[2] = "ret_last";
        names[1] = "apb_pready";
        names[0] = "apb_pslverr";
    end

    function integer unknown_count(input [CONTROLS-1:0] value);
        integer i;
        begin
            unknown_count = 0;
            for (i = 0; i < CONTROLS; i = i + 1)
                if (value[i] !== 1'b0 && value[i] !== 1'b1)
                    unknown_count = unknown_count + 1;
        end
    endfunction

    integer first_bad [0:CONTROLS-1];
    integer samples = 0;
    integer failures = 0;
    integer cycle;
    integer i;

    initial begin
        for (i = 0; i < CONTROLS; i = i + 1)
            first_bad[i] = -1;

        // Show the unknown start
        #0.3;
        $display("reset_x: %0.1f ns, %0d of %0d control outputs unknown before reset acts",
                 $realtime, unknown_count(controls), CONTROLS);
        $fflush;

        // Hold all three resets with the clocks running
        repeat (RESET_PCLK_CYCLES)
            @(posedge pclk);
        $display("reset_x: %0.1f ns, %0d control outputs unknown at the end of reset", $realtime,
                 unknown_count(controls));
        $fflush;

        // Release each reset away from its clock edge
        @(negedge pclk);
        rst_apb_n = 1'b1;
        @(negedge clk_smp);
        rst_smp_n = 1'b1;
        @(negedge clk_det);
        rst_det_n = 1'b1;
        $display("reset_x: %0.1f ns, resets released, checking %0d clk_det cycles", $realtime, CHECK_DET_CYCLES);
        $fflush;

        // Check every control output in the middle of each clk_det cycle
        for (cycle = 0; cycle < CHECK_DET_CYCLES; cycle = cycle + 1) begin
            @(negedge clk_det);
            samples = samples + 1;
            for (i = 0; i < CONTROLS; i = i + 1)
                if (controls[i] !== 1'b0 && controls[i] !== 1'b1) begin
                    if (first_bad[i] < 0) begin
                        first_bad[i] = cycle;
                        $display("reset_x: %0.1f ns, %0s is %b, cycle %0d after release",
                                 $realtime, names[i], controls[i], cycle);
                    end
                    failures = failures + 1;
                end
        end

        // Report each output
        for (i = CONTROLS - 1; i >= 0; i = i - 1)
            if (first_bad[i] < 0)
                $display("reset_x: %0s known", names[i]);
            else
                $display("reset_x: %0s UNKNOWN from cycle %0d", names[i], first_bad[i]);
        if (failures == 0)
            $display("PASS reset_x_sim: %0d control outputs known in all %0d cycles after reset", CONTROLS, samples);
        else
            $display("FAIL reset_x_sim: %0d unknown samples over %0d cycles after reset", failures, samples);
        $finish;
    end

endmodule
