// Sample bus driver

    localparam logic [7:0] RANDOM_CASE = 8'hFF;

    typedef struct packed {
        logic        valid;
        logic        start;
        logic [11:0] data;
        logic [7:0]  case_id;
    } pair_item_t;

    pair_item_t pair_queue [$];
    bit         smp_noise = 0;
    int         current_sector = -1;
    int         current_pairs = 0;
    int         expected_drop = 0;
    int         truncated_count = 0;
    int         pairs_in_reset = 0;
    longint     pairs_driven = 0;

    // Keep the sector bookkeeping that the block must agree with
    task automatic account_pair(input bit start, input logic [7:0] case_id);
        pairs_driven++;
        if (!rst_smp_n || !rst_det_n) begin
            pairs_in_reset++;
            return;
        end
        if (start) begin
            if (current_sector >= 0 && sec_live[current_sector] && current_pairs < 18 * sec_len[current_sector]) begin
                sec_truncated[current_sector] = 1;
                truncated_count++;
            end
            current_sector = register_sector(case_id == RANDOM_CASE ? -1 : int'(case_id));
            current_pairs = 1;
        end else if (current_sector >= 0 && sec_live[current_sector] && current_pairs < 18 * sec_len[current_sector]) begin
            current_pairs++;
        end else begin
            expected_drop++;
        end
    endtask

    // Cut the sector in progress short, as rst_smp_n does
    task automatic truncate_current();
        if (current_sector >= 0 && sec_live[current_sector] && current_pairs < 18 * sec_len[current_sector]) begin
            sec_truncated[current_sector] = 1;
            truncated_count++;
        end
        current_sector = -1;
    endtask

    // Drive one queued item or an idle cycle on every clk_smp edge
    initial begin
        forever begin
            pair_item_t item;
            @(posedge smp_clock);
            #(DRIVE_DELAY);
            if (pair_queue.size() > 0) begin
                item = pair_queue.pop_front();
                smp_valid = item.valid;
                smp_start = item.valid ? item.start : (smp_noise ? 1'($urandom) : 1'b0);
                smp_data  = item.valid ? item.data : (smp_noise ? 12'($urandom) : 12'h000);
                if (item.valid)
                    account_pair(item.start, item.case_id);
            end else begin
                smp_valid = 1'b0;
                smp_start = smp_noise ? 1'($urandom) : 1'b0;
                smp_data  = smp_noise ? 12'($urandom) : 12'h000;
            end
        end
    end

    task automatic queue_pair(input bit start, input logic [11:0] data, input logic [7:0] case_id);
        pair_item_t item;
        item.valid   = 1'b1;
        item.start   = start;
        item.data    = data;
        item.case_id = case_id;
        pair_queue.push_back(item);
    endtask

    task automatic queue_gap(input int cycles);
        pair_item_t item;
        item = '0;
        for (int i = 0; i < cycles; i++)
            pair_queue.push_back(item);
    endtask

    // Queue pairs first..first+count-1 of a case, the first with a start when asked
    task automatic queue_case_pairs(input int c, input int first, input int count, input bit start, input int gap_pct);
        for (int i = 0; i < count; i++) begin
            if (gap_pct > 0 && i > 0 && $urandom_range(99) < gap_pct)
                queue_gap($urandom_range(3, 1));
            queue_pair(start && i == 0, case_pairs[c][first + i], 8'(c));
        end
    endtask

    task automatic queue_case_sector(input int c, input int gap_pct);
        queue_case_pairs(c, 0, 18 * case_len[c], 1'b1, gap_pct);
    endtask

    task automatic queue_random_pairs(input int count, input bit start, input int gap_pct);
        for (int i = 0; i < count; i++) begin
            if (gap_pct > 0 && i > 0 && $urandom_range(99) < gap_pct)
                queue_gap($urandom_range(3, 1));
            queue_pair(start && i == 0, 12'($urandom), RANDOM_CASE);
        end
    endtask

    task automatic wait_pairs_sent();
        while (pair_queue.size() > 0)
            @(posedge smp_clock);
        @(posedge smp_clock);
    endtask

    // Send one case's sector and return its index
    task automatic send_case_sector(input int c, input int gap_pct, output int g);
        int count_before;
        count_before = sector_count;
        queue_case_sector(c, gap_pct);
        while (sector_count == count_before && pair_queue.size() > 0)
            @(posedge smp_clock);
        g = sector_count > count_before ? sector_count - 1 : -1;
        wait_pairs_sent();
    endtask
