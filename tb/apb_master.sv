// APB3 master

    bit apb_busy = 0;
    int apb_wait_limit = 400;
    int apb_last_waits = 0;
    realtime apb_last_done_ns = 0.0;

    // Register names for messages, by word address
    string reg_label [1024];

    initial begin
        reg_label[REG_ID[11:2]]                = "ID";
        reg_label[REG_STATUS[11:2]]            = "STATUS";
        reg_label[REG_SECTOR_LEN[11:2]]        = "SECTOR_LEN";
        reg_label[REG_SEGMENT_LEN[11:2]]       = "SEGMENT_LEN";
        reg_label[REG_PASS_LIMIT[11:2]]        = "PASS_LIMIT";
        reg_label[REG_LLR_SCALE[11:2]]         = "LLR_SCALE";
        reg_label[REG_TAP0[11:2]]              = "TAP0";
        reg_label[REG_TAP1[11:2]]              = "TAP1";
        reg_label[REG_TAP2[11:2]]              = "TAP2";
        reg_label[REG_TAP3[11:2]]              = "TAP3";
        reg_label[REG_SECTORS_STARTED[11:2]]   = "SECTORS_STARTED";
        reg_label[REG_SECTORS_RETIRED[11:2]]   = "SECTORS_RETIRED";
        reg_label[REG_PASSES_COMPLETED[11:2]]  = "PASSES_COMPLETED";
        reg_label[REG_SECTORS_CONVERGED[11:2]] = "SECTORS_CONVERGED";
        reg_label[REG_SECTORS_EVICTED[11:2]]   = "SECTORS_EVICTED";
        reg_label[REG_SECTORS_TRUNCATED[11:2]] = "SECTORS_TRUNCATED";
        reg_label[REG_PAIRS_DROPPED[11:2]]     = "PAIRS_DROPPED";
        reg_label[REG_RETIRES_DROPPED[11:2]]   = "RETIRES_DROPPED";
        reg_label[REG_PASS_CYCLES_MAX[11:2]]   = "PASS_CYCLES_MAX";
        reg_label[REG_BUSY_MAX[11:2]]          = "BUSY_MAX";
        reg_label[REG_CLEAR[11:2]]             = "CLEAR";
    end

    function automatic string reg_name(input logic [11:0] address);
        if (address[1:0] == 2'b00 && reg_label[address[11:2]] != "")
            return reg_label[address[11:2]];
        return $sformatf("address %03h", address);
    endfunction

    // Request and result of the transfer under way
    bit          apb_request = 0;
    bit          apb_request_write = 0;
    logic [11:0] apb_request_address;
    logic [31:0] apb_request_wdata;
    logic [31:0] apb_result_rdata;
    bit          apb_result_error = 0;

    // Track the configuration registers that a write changed
    task automatic shadow_write(input logic [11:0] address, input logic [31:0] value);
        case (address)
            REG_SECTOR_LEN:  cfg_sector_len = int'(value);
            REG_SEGMENT_LEN: cfg_segment_len = int'(value);
            REG_PASS_LIMIT:  cfg_pass_limit = int'(value);
            REG_LLR_SCALE:   cfg_scale = value[6:0];
            REG_TAP0:        cfg_tap[0] = value[5:0];
            REG_TAP1:        cfg_tap[1] = value[5:0];
            REG_TAP2:        cfg_tap[2] = value[5:0];
            REG_TAP3:        cfg_tap[3] = value[5:0];
            default: ;
        endcase
    endtask

    // Serve one transfer at a time; waits counts the access-phase edges with pready low
    initial begin
        forever begin
            int waits;
            wait (apb_request);

            // Drive the setup phase
            @(posedge apb_clock);
            #(DRIVE_DELAY);
            apb_psel    = 1'b1;
            apb_penable = 1'b0;
            apb_pwrite  = apb_request_write;
            apb_paddr   = apb_request_address;
            apb_pwdata  = apb_request_write ? apb_request_wdata : 32'($urandom);

            // Drive the access phase and wait for pready
            @(posedge apb_clock);
            #(DRIVE_DELAY);
            apb_penable = 1'b1;
            waits = 0;
            forever begin
                @(posedge apb_clock);
                if (apb_pready)
                    break;
                waits++;
                if (waits >= apb_wait_limit)
                    break;
            end
            apb_result_rdata = apb_prdata;
            apb_result_error = apb_pslverr;
            apb_last_waits = waits;
            apb_last_done_ns = $realtime;
            if (waits >= apb_wait_limit)
                fail($sformatf("APB %s of %s: no pready in %0d cycles", apb_request_write ? "write" : "read",
                               reg_name(apb_request_address), waits));
            if (apb_result_error && !apb_request_write && apb_result_rdata != 0)
                fail($sformatf("APB read of %s: prdata %08h with pslverr, 0 expected", reg_name(apb_request_address),
                               apb_result_rdata));
            if (apb_request_write && !apb_result_error)
                shadow_write(apb_request_address, apb_request_wdata);

            // Return to idle
            #(DRIVE_DELAY);
            apb_psel    = 1'b0;
            apb_penable = 1'b0;
            apb_pwrite  = 1'($urandom);
            apb_paddr   = 12'($urandom);
            apb_pwdata  = 32'($urandom);
            apb_request = 0;
        end
    end

    // Run one transfer through the master process
    task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                output logic [31:0] rdata, output bit error);
        while (apb_busy)
            @(posedge apb_clock);
        apb_busy = 1;
        apb_request_write = write;
        apb_request_address = address;
        apb_request_wdata = wdata;
        apb_request = 1;
        wait (!apb_request);
        rdata = apb_result_rdata;
        error = apb_result_error;
        apb_busy = 0;
    endtask

    task automatic apb_write(input logic [11:0] address, input logic [31:0] value);
        logic [31:0] rdata;
        bit          error;
        apb_transfer(1'b1, address, value, rdata, error);
        if (error)
            fail($sformatf("APB write of %08h to %s: pslverr", value, reg_name(address)));
    endtask

    task automatic apb_write_error(input logic [11:0] address, input logic [31:0] value, input string why);
        logic [31:0] rdata;
        bit          error;
        apb_transfer(1'b1, address, value, rdata, error);
        if (!error)
            fail($sformatf("APB write of %08h to %s (%s): no pslverr", value, reg_name(address), why));
    endtask

    task automatic apb_read(input logic [11:0] address, output logic [31:0] value);
        bit error;
        apb_transfer(1'b0, address, '0, value, error);
        if (error)
            fail($sformatf("APB read of %s: pslverr", reg_name(address)));
    endtask

    task automatic apb_read_error(input logic [11:0] address, input string why);
        logic [31:0] value;
        bit          error;
        apb_transfer(1'b0, address, '0, value, error);
        if (!error)
            fail($sformatf("APB read of %s (%s): no pslverr, prdata %08h", reg_name(address), why, value));
    endtask

    task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
        logic [31:0] value;
        apb_read(address, value);
        if (value !== expected)
            fail($sformatf("%s: %s is %08h (%0d), %08h (%0d) expected", what, reg_name(address), value, value,
                           expected, expected));
    endtask

    task automatic apb_expect_range(input logic [11:0] address, input int low, input int high, input string what);
        logic [31:0] value;
        apb_read(address, value);
        if (int'(value) < low || int'(value) > high)
            fail($sformatf("%s: %s is %0d, %0d to %0d expected", what, reg_name(address), value, low, high));
    endtask

    // Write the configuration of one vector case
    task automatic configure_case(input int c);
        apb_write(REG_SECTOR_LEN, case_len[c]);
        apb_write(REG_SEGMENT_LEN, case_seg[c]);
        apb_write(REG_PASS_LIMIT, case_passes[c]);
        apb_write(REG_LLR_SCALE, 32'(case_eshift[c] * 16 + case_ashift[c]));
        apb_write(REG_TAP0, 32'(case_tap[c][0]));
        apb_write(REG_TAP1, 32'(case_tap[c][1]));
        apb_write(REG_TAP2, 32'(case_tap[c][2]));
        apb_write(REG_TAP3, 32'(case_tap[c][3]));
    endtask

    // Read every counter and compare with the values given, -1 to skip one
    task automatic expect_counters(input int started, input int retired, input int passes, input int converged,
                                   input int evicted, input int truncated, input int dropped_pairs,
                                   input int dropped_retires, input string what);
        if (started >= 0)
            apb_expect(REG_SECTORS_STARTED, started, what);
        if (retired >= 0)
            apb_expect(REG_SECTORS_RETIRED, retired, what);
        if (passes >= 0)
            apb_expect(REG_PASSES_COMPLETED, passes, what);
        if (converged >= 0)
            apb_expect(REG_SECTORS_CONVERGED, converged, what);
        if (evicted >= 0)
            apb_expect(REG_SECTORS_EVICTED, evicted, what);
        if (truncated >= 0)
            apb_expect(REG_SECTORS_TRUNCATED, truncated, what);
        if (dropped_pairs >= 0)
            apb_expect(REG_PAIRS_DROPPED, dropped_pairs, what);
        if (dropped_retires >= 0)
            apb_expect(REG_RETIRES_DROPPED, dropped_retires, what);
    endtask
