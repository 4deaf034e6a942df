// On-chip clock controller test
`timescale 1ns/1ps

module clock_monitor #(
    parameter real MIN_PHASE = 0.5
) (
    input wire clk,
    input wire armed
);

    integer rises;
    integer runts;
    integer unknowns;
    real    last_edge;
    real    last_rise;
    real    previous_rise;
    real    phase;

    initial begin
        rises = 0;
        runts = 0;
        unknowns = 0;
        last_edge = 0.0;
        last_rise = 0.0;
        previous_rise = 0.0;
    end

    // Measure every phase once the start-up is over
    always @(clk) begin
        if (armed && clk !== 1'b0 && clk !== 1'b1) begin
            unknowns = unknowns + 1;
            $display("FAIL %m: clock is %b at %0.3f ns", clk, $realtime);
        end
        phase = $realtime - last_edge;
        if (armed && phase < MIN_PHASE - 0.002) begin
            runts = runts + 1;
            $display("FAIL %m: %s phase of %0.3f ns ends at %0.3f ns",
                     clk ? "low" : "high", phase, $realtime);
        end
        last_edge = $realtime;
        if (clk === 1'b1) begin
            rises = rises + 1;
            previous_rise = last_rise;
            last_rise = $realtime;
        end
    end

endmodule

module occ_tb;

    localparam real DET_HALF  = 0.588;
    localparam real SMP_HALF  = 0.667;
    localparam real SCAN_HALF = 5.0;
    localparam integer CAPTURES = 5;

    reg        clk_det;
    reg        clk_smp;
    reg        scan_clk;
    reg        test_mode;
    reg        scan_en;
    reg        rst_det;
    reg        rst_smp;
    reg  [3:0] det_enable;
    reg  [1:0] smp_enable;
    reg        armed;
    reg        clocks_on = 1'b1;

    wire       det_root;
    wire [3:0] det_open;
    wire [3:0] det_gclk;
    wire       smp_root;
    wire [1:0] smp_open;
    wire [1:0] smp_gclk;

    integer    errors;
    integer    shifts;
    integer    round;
    integer    index;
    integer    det_before [0:3];
    integer    smp_before [0:1];
    integer    seed;
    integer    root_before;
    reg [8*8-1:0] start;

    occ #(
        .NUM_GATES (4)
    ) u_occ_det (
        .clk_func  (clk_det),
        .scan_clk  (scan_clk),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .rst       (rst_det),
        .enable    (det_enable),
        .clk_root  (det_root),
        .gate_open (det_open),
        .gclk      (det_gclk)
    );

    occ #(
        .NUM_GATES (2)
    ) u_occ_smp (
        .clk_func  (clk_smp),
        .scan_clk  (scan_clk),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .rst       (rst_smp),
        .enable    (smp_enable),
        .clk_root  (smp_root),
        .gate_open (smp_open),
        .gclk      (smp_gclk)
    );

    clock_monitor #(.MIN_PHASE(DET_HALF)) u_mon_det_root (.clk(det_root),    .armed(armed));
    clock_monitor #(.MIN_PHASE(DET_HALF)) u_mon_det0     (.clk(det_gclk[0]), .armed(armed));
    clock_monitor #(.MIN_PHASE(DET_HALF)) u_mon_det1     (.clk(det_gclk[1]), .armed(armed));
    clock_monitor #(.MIN_PHASE(DET_HALF)) u_mon_det2     (.clk(det_gclk[2]), .armed(armed));
    clock_monitor #(.MIN_PHASE(DET_HALF)) u_mon_det3     (.clk(det_gclk[3]), .armed(armed));
    clock_monitor #(.MIN_PHASE(SMP_HALF)) u_mon_smp_root (.clk(smp_root),    .armed(armed));
    clock_monitor #(.MIN_PHASE(SMP_HALF)) u_mon_smp0     (.clk(smp_gclk[0]), .armed(armed));
    clock_monitor #(.MIN_PHASE(SMP_HALF)) u_mon_smp1     (.clk(smp_gclk[1]), .armed(armed));

    // Run the functional clocks, clk_smp at an unrelated phase
    // clocks_on low stops both low at their next edge
    initial begin
        clk_det = 1'b0;
        forever #(DET_HALF) clk_det = clocks_on & ~clk_det;
    end

    initial begin
        clk_smp = 1'b0;
        #0.311;
        forever #(SMP_HALF) clk_smp = clocks_on & ~clk_smp;
    end

    function integer det_rises;
        input integer gate;
        begin
            case (gate)
                0: det_rises = u_mon_det0.rises;
                1: det_rises = u_mon_det1.rises;
                2: det_rises = u_mon_det2.rises;
                default: det_rises = u_mon_det3.rises;
            endcase
        end
    endfunction

    function real det_spacing;
        input integer gate;
        begin
            case (gate)
                0: det_spacing = u_mon_det0.last_rise - u_mon_det0.previous_rise;
                1: det_spacing = u_mon_det1.last_rise - u_mon_det1.previous_rise;
                2: det_spacing = u_mon_det2.last_rise - u_mon_det2.previous_rise;
                default: det_spacing = u_mon_det3.last_rise - u_mon_det3.previous_rise;
            endcase
        end
    endfunction

    function integer smp_rises;
        input integer gate;
        begin
            smp_rises = (gate == 0) ? u_mon_smp0.rises : u_mon_smp1.rises;
        end
    endfunction

    function real smp_spacing;
        input integer gate;
        begin
            if (gate == 0) begin
                smp_spacing = u_mon_smp0.last_rise - u_mon_smp0.previous_rise;
            end else begin
                smp_spacing = u_mon_smp1.last_rise - u_mon_smp1.previous_rise;
            end
        end
    endfunction

    task take_counts;
        begin
            for (index = 0; index < 4; index = index + 1) begin
                det_before[index] = det_rises(index);
            end
            for (index = 0; index < 2; index = index + 1) begin
                smp_before[index] = smp_rises(index);
            end
        end
    endtask

    // Compare the pulses of every gate since take_counts
    task expect_pulses;
        input integer expected;
        input integer at_speed;
        input [8*16-1:0] what;
        begin
            for (index = 0; index < 4; index = index + 1) begin
                if (det_rises(index) - det_before[index] != expected) begin
                    $display("FAIL %0s: clk_det gate %0d gave %0d pulses, expected %0d",
                             what, index, det_rises(index) - det_before[index], expected);
                    errors = errors + 1;
                end else if (at_speed && (det_spacing(index) < 2.0 * DET_HALF - 0.002 || det_spacing(index) > 2.0 * DET_HALF + 0.002)) begin
                    $display("FAIL %0s: clk_det gate %0d pulses %0.3f ns apart", what, index, det_spacing(index));
                    errors = errors + 1;
                end
            end
            for (index = 0; index < 2; index = index + 1) begin
                if (smp_rises(index) - smp_before[index] != expected) begin
                    $display("FAIL %0s: clk_smp gate %0d gave %0d pulses, expected %0d",
                             what, index, smp_rises(index) - smp_before[index], expected);
                    errors = errors + 1;
                end else if (at_speed && (smp_spacing(index) < 2.0 * SMP_HALF - 0.002 || smp_spacing(index) > 2.0 * SMP_HALF + 0.002)) begin
                    $display("FAIL %0s: clk_smp gate %0d pulses %0.3f ns apart", what, index, smp_spacing(index));
                    errors = errors + 1;
                end
            end
        end
    endtask

    // Check that every enabled gate follows its functional clock
    task expect_function;
        input [8*16-1:0] what;
        begin
            take_counts;
            #(40.0 * DET_HALF);
            for (index = 0; index < 4; index = index + 1) begin
                if (det_enable[index] && (det_rises(index) - det_before[index] < 19 || det_rises(index) - det_before[index] > 21)) begin
                    $display("FAIL %0s: clk_det gate %0d gave %0d pulses in 20 cycles",
                             what, index, det_rises(index) - det_before[index]);
                    errors = errors + 1;
                end
                if (!det_enable[index] && det_rises(index) != det_before[index]) begin
                    $display("FAIL %0s: closed clk_det gate %0d pulsed", what, index);
                    errors = errors + 1;
                end
            end
            for (index = 0; index < 2; index = index + 1) begin
                if (smp_rises(index) - smp_before[index] < 16 || smp_rises(index) - smp_before[index] > 19) begin
                    $display("FAIL %0s: clk_smp gate %0d gave %0d pulses in 17.6 cycles",
                             what, index, smp_rises(index) - smp_before[index]);
                    errors = errors + 1;
                end
            end
        end
    endtask

    // Give scan_clk pulses, holding scan_en steady around them
    task shift_pulses;
        input integer count;
        integer pulse;
        begin
            for (pulse = 0; pulse < count; pulse = pulse + 1) begin
                #(SCAN_HALF) scan_clk = 1'b1;
                #(SCAN_HALF) scan_clk = 1'b0;
            end
        end
    endtask

    initial begin
        errors = 0;
        armed = 1'b0;
        scan_clk = 1'b0;
        test_mode = 1'b0;
        scan_en = 1'b0;
        rst_det = 1'b1;
        rst_smp = 1'b1;
        det_enable = 4'b1111;
        smp_enable = 2'b11;
        seed = 1;
        if (!$value$plusargs("start=%s", start)) begin
            start = "x";
        end
        if ($value$plusargs("seed=%d", seed)) begin
            seed = seed;
        end

        // Start every controller flop from the chosen state
        $display("occ: power-up from %0s flops, test_mode 0, scan_clk static", start);
        if (start == "ones") begin
            scan_en = 1'b1;
            u_occ_det.func_select = 1'b1;
            u_occ_det.capture_count = 3'd7;
            u_occ_det.gate_enable = 4'b1111;
            u_occ_det.u_scan_en_sync.stage1 = 1'b1;
            u_occ_det.u_scan_en_sync.stage2 = 1'b1;
            u_occ_smp.func_select = 1'b1;
            u_occ_smp.capture_count = 3'd7;
            u_occ_smp.gate_enable = 2'b11;
            u_occ_smp.u_scan_en_sync.stage1 = 1'b1;
            u_occ_smp.u_scan_en_sync.stage2 = 1'b1;
        end else if (start == "zeros") begin
            u_occ_det.func_select = 1'b0;
            u_occ_det.capture_count = 3'd0;
            u_occ_det.gate_enable = 4'b0000;
            u_occ_det.u_scan_en_sync.stage1 = 1'b0;
            u_occ_det.u_scan_en_sync.stage2 = 1'b0;
            u_occ_smp.func_select = 1'b0;
            u_occ_smp.capture_count = 3'd0;
            u_occ_smp.gate_enable = 2'b00;
            u_occ_smp.u_scan_en_sync.stage1 = 1'b0;
            u_occ_smp.u_scan_en_sync.stage2 = 1'b0;
        end else if (start == "random") begin
            u_occ_det.func_select = $random(seed);
            u_occ_det.capture_count = $random(seed);
            u_occ_det.gate_enable = $random(seed);
            u_occ_det.u_scan_en_sync.stage1 = $random(seed);
            u_occ_det.u_scan_en_sync.stage2 = $random(seed);
            u_occ_smp.func_select = $random(seed);
            u_occ_smp.capture_count = $random(seed);
            u_occ_smp.gate_enable = $random(seed);
            u_occ_smp.u_scan_en_sync.stage1 = $random(seed);
            u_occ_smp.u_scan_en_sync.stage2 = $random(seed);
        end

        // Expect the functional clock at every gate within a few cycles
        #(8.0 * DET_HALF);
        scan_en = 1'b0;
        armed = 1'b1;
        expect_function("power-up");
        rst_det = 1'b0;
        rst_smp = 1'b0;
        expect_function("function");

        // Close one gate of each controller
        $display("occ: branch enables");
        det_enable = 4'b1101;
        smp_enable = 2'b01;
        #(4.0 * DET_HALF);
        take_counts;
        #(20.0 * DET_HALF);
        if (det_rises(1) != det_before[1] || smp_rises(1) != smp_before[1] || det_open[1] || smp_open[1]) begin
            $display("FAIL enables: a closed gate pulsed or reads open");
            errors = errors + 1;
        end
        det_enable = 4'b1111;
        smp_enable = 2'b11;
        #(4.0 * DET_HALF);
        expect_function("enables");

        // Enter test mode with scan_en low: the roots stop
        $display("occ: test mode");
        test_mode = 1'b1;
        #30.0;
        take_counts;
        #30.0;
        expect_pulses(0, 0, "test mode idle");

        // Move between shift and capture
        for (round = 0; round < CAPTURES; round = round + 1) begin
            shifts = 3 + round;
            #(1.0 + 0.37 * round);
            scan_en = 1'b1;
            #2.0;
            take_counts;
            shift_pulses(shifts);
            #2.5;
            expect_pulses(shifts, 0, "shift");
            take_counts;
            #(0.53 * round);
            scan_en = 1'b0;
            #30.0;
            $display("occ: capture %0d after %0d shift pulses", round, shifts);
            expect_pulses(2, 1, "capture");
            take_counts;
            #20.0;
            expect_pulses(0, 0, "after capture");
        end

        // Shift once more and return to function
        scan_en = 1'b1;
        #2.0;
        shift_pulses(2);
        #2.5;
        scan_en = 1'b0;
        #0.2;
        test_mode = 1'b0;
        $display("occ: back to function");
        #(6.0 * DET_HALF);
        expect_function("return");

        // Enter test mode with every clock stopped
        // The tester may stop the functional clocks while it moves test_mode
        // and scan_en. No edge may reach a gate while scan_en is high, and
        // the first capture still gives two pulses.
        $display("occ: test mode entered with the clocks stopped");
        clocks_on = 1'b0;
        #(4.0 * SMP_HALF);
        test_mode = 1'b1;
        #2.0;
        scan_en = 1'b1;
        #2.0;
        take_counts;
        root_before = u_mon_det_root.rises + u_mon_smp_root.rises;
        clocks_on = 1'b1;
        #(20.0 * DET_HALF);
        expect_pulses(0, 0, "stopped entry");
        if (u_mon_det_root.rises + u_mon_smp_root.rises != root_before) begin
            $display("FAIL stopped entry: a root clock pulsed while scan_en was high");
            errors = errors + 1;
        end
        take_counts;
        scan_en = 1'b0;
        #30.0;
        expect_pulses(2, 1, "stopped entry capture");
        test_mode = 1'b0;
        #(6.0 * DET_HALF);
        expect_function("second return");

        if (u_mon_det_root.runts + u_mon_det0.runts + u_mon_det1.runts + u_mon_det2.runts + u_mon_det3.runts
            + u_mon_smp_root.runts + u_mon_smp0.runts + u_mon_smp1.runts
            + u_mon_det_root.unknowns + u_mon_det0.unknowns + u_mon_det1.unknowns + u_mon_det2.unknowns
            + u_mon_det3.unknowns + u_mon_smp_root.unknowns + u_mon_smp0.unknowns + u_mon_smp1.unknowns != 0) begin
            errors = errors + 1;
        end
        if (errors == 0) begin
            $display("occ: PASS (start %0s)", start);
        end else begin
            $display("occ: FAIL (start %0s, %0d errors)", start, errors);
        end
        $finish;
    end

    // Stop a hung run
    initial begin
        #2000.0;
        $display("occ: FAIL (watchdog)");
        $finish;
    end

endmodule
