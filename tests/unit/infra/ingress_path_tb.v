// Ingress path test: ingress, sample FIFO and writer on unrelated clocks
`timescale 1ns/1ps

module ingress_path_tb;

    localparam SECTOR_LEN   = 8;
    localparam SECTOR_PAIRS = 18 * SECTOR_LEN;
    localparam SECTOR_WORDS = 6 * SECTOR_LEN;
    localparam MAX_SECTORS  = 1024;

    real       smp_half;
    real       det_half;

    reg        clk_smp;
    reg        clk_det;
    reg        rst_smp_n;
    reg        rst_det_n;
    reg [11:0] smp_data;
    reg        smp_valid;
    reg        smp_start;

    // Wiring as in the top level
    wire       clk_smp_root;
    wire       clk_det_root;
    wire       rst_smp;
    wire       rst_det;
    wire [1:0] smp_gclk;
    wire [1:0] smp_open;
    wire [0:0] det_gclk;
    wire [0:0] det_open;
    wire       clk_input;
    wire       clk_ingress;
    wire       clk_main;
    wire       det_rst_in_smp;
    wire       ingress_rst;
    wire       ingress_gate_enable;
    wire       ingress_fifo_valid;
    wire [38:0] ingress_fifo_data;
    wire       ingress_fifo_full;
    wire       writer_fifo_valid;
    wire [38:0] writer_fifo_data;
    wire       writer_fifo_ready;
    wire       writer_fifo_mark_ahead;
    wire       smp_rst_in_det;
    wire       start_valid;
    reg        start_ready;
    reg  [1:0] start_slot;
    wire       close_valid;
    wire [1:0] close_slot;
    wire [12:0] close_words;
    wire       trunc_valid;
    wire [5:0] trunc_count;
    wire [38:0] slot_stored;
    wire [1:0] pairs_dropped;
    wire       req_valid;
    wire [14:0] req_addr;
    wire [35:0] req_wdata;

    reset_sync u_rst_smp_sync (.clk(clk_smp_root), .rst_n(rst_smp_n), .test_mode(1'b0), .rst(rst_smp));
    reset_sync u_rst_det_sync (.clk(clk_det_root), .rst_n(rst_det_n), .test_mode(1'b0), .rst(rst_det));

    sync_2ff #(.WIDTH(1)) u_det_rst_sync (.clk(clk_input), .d(rst_det), .q(det_rst_in_smp));

    reg [1:0] det_rst_stretch;

    always @(posedge clk_input) begin
        det_rst_stretch <= {det_rst_stretch[0], det_rst_in_smp};
    end

    assign ingress_rst = rst_smp | det_rst_in_smp | (|det_rst_stretch);

    occ #(.NUM_GATES(2)) u_occ_smp (
        .clk_func  (clk_smp),
        .scan_clk  (1'b0),
        .test_mode (1'b0),
        .scan_en   (1'b0),
        .rst       (rst_smp),
        .enable    ({ingress_gate_enable, 1'b1}),
        .clk_root  (clk_smp_root),
        .gate_open (smp_open),
        .gclk      (smp_gclk)
    );

    occ #(.NUM_GATES(1)) u_occ_det (
        .clk_func  (clk_det),
        .scan_clk  (1'b0),
        .test_mode (1'b0),
        .scan_en   (1'b0),
        .rst       (rst_det),
        .enable    (1'b1),
        .clk_root  (clk_det_root),
        .gate_open (det_open),
        .gclk      (det_gclk)
    );

    assign clk_input = smp_gclk[0];
    assign clk_ingress = smp_gclk[1];
    assign clk_main = det_gclk[0];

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

    sample_fifo u_fifo (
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

    ingress_writer u_writer (
        .clk            (clk_main),
        .rst            (rst_det),
        .fifo_valid     (writer_fifo_valid),
        .fifo_data      (writer_fifo_data),
        .fifo_ready     (writer_fifo_ready),
        .fifo_mark_ahead (writer_fifo_mark_ahead),
        .smp_rst        (smp_rst_in_det),
        .cfg_sector_len (SECTOR_LEN[10:0]),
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
        .req_valid      (req_valid),
        .req_addr       (req_addr),
        .req_wdata      (req_wdata),
        .gnt            (req_valid)
    );

    // Sender's record of every pair, by sequence number
    real       sent_time [0:4095];
    integer    sent_sector [0:4095];
    reg        sent_start [0:4095];

    // Sender's record of every sector
    // A sector whose start is sent within a few cycles after a reset ends may
    // be dropped whole, because the reset is still being released inside. A
    // clk_smp reset may take pairs of every sector not yet closed.
    integer    sector_pairs [0:MAX_SECTORS-1];
    reg        sector_cut_start [0:MAX_SECTORS-1];
    reg        sector_cut_reset [0:MAX_SECTORS-1];
    reg        sector_lost [0:MAX_SECTORS-1];
    reg        sector_shadow [0:MAX_SECTORS-1];

    // Receiver's record of every sector
    localparam FATE_NONE      = 0;
    localparam FATE_WAITING   = 1;   // start word taken by the writer
    localparam FATE_SLOT      = 2;   // slot granted
    localparam FATE_CLOSED    = 3;
    localparam FATE_TRUNCATED = 4;   // passed on as a count

    integer    sector_fate [0:MAX_SECTORS-1];

    // Sectors whose start word the writer has taken, in order, not yet given
    // a slot or a count
    integer    waiting [0:MAX_SECTORS-1];
    integer    waiting_head;
    integer    waiting_tail;
    integer    last_taken;

    // Receiver's view of each slot
    integer    slot_sector [0:3];
    integer    slot_words [0:3];
    integer    slot_pairs [0:3];
    integer    slot_next [0:3];
    reg        slot_padded [0:3];

    // Reset history
    real       reset_assert [0:63];
    real       reset_release [0:63];
    real       reset_grace [0:63];
    integer    resets;

    integer    errors;
    integer    seq;
    integer    sectors;
    integer    current;
    integer    expected_dropped;
    integer    counted_dropped;
    integer    closes;
    integer    empty_closes;
    integer    complete_closes;
    integer    truncated_sectors;
    integer    counts;
    integer    counts_with_close;
    integer    starts_while_asking;
    integer    words_written;
    integer    fifo_words;
    integer    discarded;
    integer    seed;
    integer    density;
    real       full_rate;
    real       pace;
    integer    grant_min;
    integer    grant_max;
    integer    next_slot;
    integer    pair;
    integer    k;
    integer    reset_cycles;
    integer    round;

    // Run the two clocks
    initial begin
        clk_smp = 1'b0;
        #0.217;
        forever #(smp_half) clk_smp = ~clk_smp;
    end

    initial begin
        clk_det = 1'b0;
        forever #(det_half) clk_det = ~clk_det;
    end

    function integer next_seq;
        input integer value;
        begin
            next_seq = (value == 4095) ? 1 : value + 1;
        end
    endfunction

    // Find the newest reset that must already have emptied the path
    function real fence;
        input real now;
        integer r;
        begin
            fence = -1.0;
            for (r = 0; r < resets; r = r + 1) begin
                if (reset_assert[r] + reset_grace[r] < now) begin
                    fence = reset_release[r];
                end
            end
        end
    endfunction

    // Send one cycle of the sample bus
    task send;
        input valid;
        input start;
        begin
            @(posedge clk_smp);
            #(0.3 * smp_half);
            smp_valid = valid;
            smp_start = start;
            smp_data = $random(seed);
            if (valid) begin
                seq = next_seq(seq);
                smp_data = seq;
                sent_time[seq] = $realtime;
                sent_start[seq] = start;
                if (start) begin
                    if (current >= 0) begin
                        sector_cut_start[current] = 1'b1;
                    end
                    current = sectors;
                    sectors = sectors + 1;
                    sector_pairs[current] = 0;
                    sector_cut_start[current] = 1'b0;
                    sector_cut_reset[current] = 1'b0;
                    sector_lost[current] = 1'b0;
                    sector_fate[current] = FATE_NONE;
                    sector_shadow[current] = (resets > 0) && ($realtime < reset_release[resets-1] + 16.0 * (smp_half + det_half));
                end
                sent_sector[seq] = current;
                if (current >= 0) begin
                    sector_pairs[current] = sector_pairs[current] + 1;
                    if (sector_pairs[current] == SECTOR_PAIRS) begin
                        current = -1;
                    end
                end else begin
                    expected_dropped = expected_dropped + 1;
                end
            end
        end
    endtask

    // Send pairs at the chosen density, with stray starts that lack valid
    task send_pairs;
        input integer count;
        input first_is_start;
        integer sent;
        begin
            sent = 0;
            while (sent < count) begin
                if (({$random(seed)} % 100) < density) begin
                    send(1'b1, first_is_start && sent == 0);
                    sent = sent + 1;
                end else begin
                    send(1'b0, ({$random(seed)} % 4) == 0);
                end
            end
        end
    endtask

    // Send pairs as fast as the block must take them at these clocks
    // When clk_det is slower than 850/750 of clk_smp, the pairs are spread
    // evenly so that no more than 750 arrive in 850 clk_det cycles.
    task send_run;
        input integer count;
        input first_is_start;
        integer sent;
        begin
            sent = 0;
            while (sent < count) begin
                pace = pace + full_rate;
                if (pace >= 1.0) begin
                    pace = pace - 1.0;
                    send(1'b1, first_is_start && sent == 0);
                    sent = sent + 1;
                end else begin
                    send(1'b0, 1'b0);
                end
            end
        end
    endtask

    task idle_bus;
        input integer cycles;
        integer cycle;
        begin
            for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
                send(1'b0, 1'b0);
            end
        end
    endtask

    // Send a burst of short sectors, then a whole sector, at full rate
    task burst;
        input integer starts;
        input integer min_gap;
        input integer max_gap;
        integer start;
        begin
            for (start = 0; start < starts; start = start + 1) begin
                send_run(min_gap + {$random(seed)} % (max_gap - min_gap + 1), 1'b1);
            end
            send_run(SECTOR_PAIRS, 1'b1);
        end
    endtask

    // Grant slot requests as the sector manager does
    // A request waits grant_min to grant_max cycles, and at least six cycles
    // after the last close or count, which the manager takes first.
    integer    request_age;
    integer    request_due;
    integer    event_age;

    always @(posedge clk_main) begin
        if (rst_det !== 1'b0) begin
            start_ready <= 1'b0;
            request_age = 0;
            event_age = 6;
        end else begin
            start_ready <= 1'b0;
            event_age = (close_valid || trunc_valid) ? 0 : event_age + 1;
            if (start_valid && !start_ready) begin
                if (request_age == 0) begin
                    request_due = grant_min + {$random(seed)} % (grant_max - grant_min + 1);
                end
                request_age = request_age + 1;
                if (request_age >= request_due && event_age >= 6) begin
                    start_ready <= 1'b1;
                    start_slot <= next_slot;
                    next_slot = (next_slot + 1) % 3;
                    request_age = 0;
                end
            end else begin
                request_age = 0;
            end
        end
    end

    // Check every word written to a sample bank
    task check_word;
        input [14:0] address;
        input [35:0] data;
        integer slot;
        integer word;
        integer lane;
        integer value;
        begin
            words_written = words_written + 1;
            if (^{address, data} === 1'bx) begin
                $display("FAIL write with unknown address or data at %0.3f ns", $realtime);
                errors = errors + 1;
            end
            slot = address[14:11] / 3;
            word = (address[14:11] % 3) * 2048 + address[10:0];
            if (^address === 1'bx || address[14:11] > 8 || slot_sector[slot] == -1) begin
                $display("FAIL write to bank %0d row %0d with no sector in that slot", address[14:11], address[10:0]);
                errors = errors + 1;
            end else if (word != slot_words[slot] || slot_padded[slot]) begin
                $display("FAIL slot %0d: word %0d written, expected word %0d", slot, word, slot_words[slot]);
                errors = errors + 1;
            end else begin
                if (slot_stored[slot*13 +: 13] !== word) begin
                    $display("FAIL slot %0d: %0d words stored at word %0d", slot, slot_stored[slot*13 +: 13], word);
                    errors = errors + 1;
                end
                for (lane = 0; lane < 3; lane = lane + 1) begin
                    value = data[lane*12 +: 12];
                    if (value == 0) begin
                        if (lane == 0) begin
                            $display("FAIL slot %0d word %0d: empty word", slot, word);
                            errors = errors + 1;
                        end
                        slot_padded[slot] = 1'b1;
                    end else if (slot_padded[slot]) begin
                        $display("FAIL slot %0d word %0d: pair after padding", slot, word);
                        errors = errors + 1;
                    end else if (word == 0 && lane == 0) begin
                        if (!sent_start[value] || sent_sector[value] != slot_sector[slot]) begin
                            $display("FAIL slot %0d: granted to sector %0d, opened by pair %0d of sector %0d%0s",
                                     slot, slot_sector[slot], value, sent_sector[value],
                                     sent_start[value] ? "" : ", which has no start");
                            errors = errors + 1;
                        end
                        slot_next[slot] = next_seq(value);
                        slot_pairs[slot] = 1;
                    end else if (value != slot_next[slot] || sent_sector[value] != slot_sector[slot]) begin
                        $display("FAIL slot %0d word %0d: pair %0d, expected %0d of sector %0d",
                                 slot, word, value, slot_next[slot], slot_sector[slot]);
                        errors = errors + 1;
                        slot_next[slot] = next_seq(value);
                    end else begin
                        slot_next[slot] = next_seq(value);
                        slot_pairs[slot] = slot_pairs[slot] + 1;
                    end
                end
                slot_words[slot] = slot_words[slot] + 1;
            end
        end
    endtask

    // Check that every granted slot has been closed
    task check_no_open_slot;
        input [8*40-1:0] what;
        integer slot;
        begin
            for (slot = 0; slot < 3; slot = slot + 1) begin
                if (slot_sector[slot] != -1) begin
                    $display("FAIL %0s while sector %0d in slot %0d is not closed", what, slot_sector[slot], slot);
                    errors = errors + 1;
                    slot_sector[slot] = -1;
                end
            end
        end
    endtask

    // Give the oldest waiting sector a slot
    task take_grant;
        input integer slot;
        begin
            check_no_open_slot("slot granted");
            if (waiting_head == waiting_tail) begin
                $display("FAIL slot %0d granted with no sector waiting at the writer", slot);
                errors = errors + 1;
                slot_sector[slot] = -2;
            end else begin
                slot_sector[slot] = waiting[waiting_head];
                sector_fate[waiting[waiting_head]] = FATE_SLOT;
                waiting_head = waiting_head + 1;
            end
            slot_words[slot] = 0;
            slot_pairs[slot] = 0;
            slot_padded[slot] = 1'b0;
        end
    endtask

    // Check each closed sector against what was sent
    // A close reports the whole words stored, so a sector is complete exactly
    // when all of its pairs were stored. A slot closed with no word written
    // belongs to a sector found short while its request was open.
    task check_close;
        input integer slot;
        input integer words;
        integer sector;
        begin
            closes = closes + 1;
            sector = slot_sector[slot];
            if (sector == -1) begin
                $display("FAIL close of slot %0d, which holds no granted sector", slot);
                errors = errors + 1;
            end else begin
                if (slot_stored[slot*13 +: 13] !== slot_words[slot]) begin
                    $display("FAIL slot %0d: %0d words written, %0d stored", slot, slot_words[slot], slot_stored[slot*13 +: 13]);
                    errors = errors + 1;
                end
                if (words != slot_pairs[slot] / 3) begin
                    $display("FAIL sector %0d closed with %0d words, %0d pairs stored (%0d whole words)",
                             sector, words, slot_pairs[slot], slot_pairs[slot] / 3);
                    errors = errors + 1;
                end
                if ((words == SECTOR_WORDS) != (slot_pairs[slot] == SECTOR_PAIRS)) begin
                    $display("FAIL sector %0d reported %0s with %0d of %0d pairs stored",
                             sector, (words == SECTOR_WORDS) ? "complete" : "short", slot_pairs[slot], SECTOR_PAIRS);
                    errors = errors + 1;
                end
                if (words == SECTOR_WORDS) begin
                    complete_closes = complete_closes + 1;
                end
                if (slot_words[slot] == 0) begin
                    empty_closes = empty_closes + 1;
                end
                if (sector >= 0) begin
                    sector_fate[sector] = FATE_CLOSED;
                end
                if (sector >= 0 && !sector_lost[sector]) begin
                    if (sector_cut_reset[sector]) begin
                        if (words >= SECTOR_WORDS && sector_pairs[sector] != SECTOR_PAIRS) begin
                            $display("FAIL sector %0d: cut by a reset but closed full", sector);
                            errors = errors + 1;
                        end
                    end else if (sector_cut_start[sector]) begin
                        if (slot_words[slot] != 0 && slot_pairs[slot] != sector_pairs[sector]) begin
                            $display("FAIL sector %0d: cut by a start after %0d pairs, closed with %0d words, %0d pairs",
                                     sector, sector_pairs[sector], words, slot_pairs[slot]);
                            errors = errors + 1;
                        end
                    end else if (sector_pairs[sector] != SECTOR_PAIRS) begin
                        $display("FAIL sector %0d closed after %0d pairs while it is still being sent", sector, sector_pairs[sector]);
                        errors = errors + 1;
                    end else if (words != SECTOR_WORDS || slot_pairs[slot] != SECTOR_PAIRS) begin
                        $display("FAIL sector %0d: full sector closed with %0d words, %0d pairs",
                                 sector, words, slot_pairs[slot]);
                        errors = errors + 1;
                    end
                end
            end
            slot_sector[slot] = -1;
        end
    endtask

    // Check each count of sectors truncated without a slot
    task check_count;
        input integer count;
        integer n;
        integer sector;
        begin
            counts = counts + 1;
            check_no_open_slot("count of sectors");
            if (start_valid) begin
                $display("FAIL count of %0d sectors while a slot request is open", count);
                errors = errors + 1;
            end
            if (count == 0) begin
                $display("FAIL count of zero sectors at %0.3f ns", $realtime);
                errors = errors + 1;
            end
            for (n = 0; n < count; n = n + 1) begin
                if (waiting_head == waiting_tail) begin
                    $display("FAIL count of %0d sectors, only %0d waiting at the writer", count, n);
                    errors = errors + 1;
                    n = count;
                end else begin
                    sector = waiting[waiting_head];
                    waiting_head = waiting_head + 1;
                    sector_fate[sector] = FATE_TRUNCATED;
                    truncated_sectors = truncated_sectors + 1;
                    if (!sector_cut_start[sector] && !sector_cut_reset[sector] && !sector_lost[sector]) begin
                        $display("FAIL sector %0d of %0d pairs passed on as truncated, but it was not cut%0s",
                                 sector, sector_pairs[sector], (sector_pairs[sector] == SECTOR_PAIRS) ? " (complete)" : "");
                        errors = errors + 1;
                    end
                end
            end
        end
    endtask

    // Note each sector whose start word the writer takes, in order
    task take_start;
        input [38:0] data;
        integer sector;
        begin
            sector = sent_sector[data[11:0]];
            if (!sent_start[data[11:0]] || sector < 0) begin
                $display("FAIL start word at %0.3f ns holds pair %0d, which has no start", $realtime, data[11:0]);
                errors = errors + 1;
            end else if (sector <= last_taken) begin
                $display("FAIL start of sector %0d taken after that of sector %0d", sector, last_taken);
                errors = errors + 1;
            end else begin
                last_taken = sector;
                sector_fate[sector] = FATE_WAITING;
                waiting[waiting_tail] = sector;
                waiting_tail = waiting_tail + 1;
                if (start_valid) begin
                    starts_while_asking = starts_while_asking + 1;
                end
            end
        end
    endtask

    // Follow the writer in the order that the manager takes its outputs:
    // bank writes, close, count, slot grant, then the FIFO word taken.
    // Banks and manager take nothing while clk_det is in reset.
    always @(posedge clk_main) begin
        if (rst_det !== 1'b0) begin
            for (k = 0; k < 4; k = k + 1) begin
                slot_sector[k] = -1;
            end
            while (waiting_head != waiting_tail) begin
                sector_lost[waiting[waiting_head]] = 1'b1;
                waiting_head = waiting_head + 1;
            end
        end else begin
            if (req_valid) begin
                check_word(req_addr, req_wdata);
            end
            if (^{close_valid, trunc_valid, start_valid} === 1'bx) begin
                $display("FAIL close, count or slot request unknown at %0.3f ns", $realtime);
                errors = errors + 1;
            end
            if (close_valid) begin
                if (^{close_slot, close_words} === 1'bx) begin
                    $display("FAIL close with unknown slot or count at %0.3f ns", $realtime);
                    errors = errors + 1;
                end else begin
                    check_close(close_slot, close_words);
                end
            end
            if (trunc_valid) begin
                if (close_valid) begin
                    counts_with_close = counts_with_close + 1;
                end
                if (^trunc_count === 1'bx) begin
                    $display("FAIL count of sectors unknown at %0.3f ns", $realtime);
                    errors = errors + 1;
                end else begin
                    check_count(trunc_count);
                end
            end
            if (start_valid && start_ready) begin
                take_grant(start_slot);
            end
            if (writer_fifo_valid && writer_fifo_ready && writer_fifo_data[38]) begin
                take_start(writer_fifo_data);
            end
            if (^pairs_dropped === 1'bx) begin
                $display("FAIL pairs_dropped is unknown at %0.3f ns", $realtime);
                errors = errors + 1;
            end else begin
                counted_dropped = counted_dropped + pairs_dropped;
            end
        end
    end

    // Check every word that leaves the FIFO for pairs older than a reset
    always @(posedge clk_main) begin
        if (writer_fifo_valid && writer_fifo_ready) begin
            fifo_words = fifo_words + 1;
            if (^writer_fifo_data === 1'bx) begin
                $display("FAIL FIFO word is unknown at %0.3f ns", $realtime);
                errors = errors + 1;
            end
            for (pair = 0; pair < writer_fifo_data[37:36]; pair = pair + 1) begin
                if (sent_time[writer_fifo_data[pair*12 +: 12]] < fence($realtime)) begin
                    $display("FAIL FIFO word at %0.3f ns holds pair %0d sent at %0.3f ns, before a reset ended at %0.3f ns",
                             $realtime, writer_fifo_data[pair*12 +: 12], sent_time[writer_fifo_data[pair*12 +: 12]],
                             fence($realtime));
                    errors = errors + 1;
                end
            end
        end
    end

    // Check that the FIFO never refuses a word for lack of room
    // Words refused while the FIFO is held for a reset are allowed.
    always @(posedge clk_ingress) begin
        if (ingress_fifo_valid === 1'b1 && ingress_fifo_full === 1'b1 && u_fifo.wr_hold !== 1'b1) begin
            discarded = discarded + 1;
            if (discarded <= 10) begin
                $display("FAIL FIFO full at %0.3f ns: word with pair %0d discarded", $realtime, ingress_fifo_data[11:0]);
            end
            errors = errors + 1;
        end
    end

    // Assert one reset port for some cycles of its own clock
    task pulse_smp_reset;
        input integer cycles;
        begin
            @(posedge clk_smp);
            #(0.5 * smp_half);
            rst_smp_n = 1'b0;
            reset_assert[resets] = $realtime;
            reset_grace[resets] = 8.0 * det_half + 6.0 * smp_half;
            if (current >= 0) begin
                current = -1;
            end
            for (k = 0; k < sectors; k = k + 1) begin
                if (sector_fate[k] != FATE_CLOSED && sector_fate[k] != FATE_TRUNCATED) begin
                    sector_cut_reset[k] = 1'b1;
                end
            end
            repeat (cycles) @(posedge clk_smp);
            #(0.5 * smp_half);
            rst_smp_n = 1'b1;
            reset_release[resets] = $realtime;
            resets = resets + 1;
        end
    endtask

    task pulse_det_reset;
        input integer cycles;
        begin
            @(posedge clk_det);
            #(0.5 * det_half);
            rst_det_n = 1'b0;
            reset_assert[resets] = $realtime;
            reset_grace[resets] = 0.0;
            if (current >= 0) begin
                sector_lost[current] = 1'b1;
                current = -1;
            end
            for (k = 0; k < sectors; k = k + 1) begin
                if (sector_fate[k] != FATE_CLOSED && sector_fate[k] != FATE_TRUNCATED) begin
                    sector_lost[k] = 1'b1;
                end
            end
            repeat (cycles) @(posedge clk_det);
            #(0.5 * det_half);
            rst_det_n = 1'b1;
            reset_release[resets] = $realtime;
            resets = resets + 1;
        end
    endtask

    // Keep sending while a reset pulses
    task send_during;
        input integer cycles;
        integer cycle;
        begin
            for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
                send(({$random(seed)} % 100) < density, 1'b0);
            end
        end
    endtask

    integer dropped_before;
    integer expected_before;
    integer closes_before;
    integer truncated_before;
    integer empty_before;

    initial begin
        errors = 0;
        seq = 0;
        sectors = 0;
        current = -1;
        expected_dropped = 0;
        counted_dropped = 0;
        closes = 0;
        empty_closes = 0;
        complete_closes = 0;
        truncated_sectors = 0;
        counts = 0;
        counts_with_close = 0;
        starts_while_asking = 0;
        words_written = 0;
        fifo_words = 0;
        discarded = 0;
        waiting_head = 0;
        waiting_tail = 0;
        request_age = 0;
        event_age = 6;
        start_ready = 1'b0;
        last_taken = -1;
        resets = 0;
        seed = 5;
        density = 70;
        grant_min = 6;
        grant_max = 40;
        next_slot = 0;
        start_slot = 2'd0;
        pace = 0.0;
        smp_half = 0.6665;
        det_half = 0.588;
        if ($value$plusargs("smp_half=%f", smp_half)) begin
            smp_half = smp_half;
        end
        if ($value$plusargs("det_half=%f", det_half)) begin
            det_half = det_half;
        end
        if ($value$plusargs("seed=%d", seed)) begin
            seed = seed;
        end
        reset_cycles = 6;
        if ($value$plusargs("reset_cycles=%d", reset_cycles)) begin
            reset_cycles = reset_cycles;
        end
        full_rate = (750.0 / 850.0) * smp_half / det_half;
        if (full_rate > 0.999) begin
            full_rate = 1.0;
        end
        for (k = 0; k < 4; k = k + 1) begin
            slot_sector[k] = -1;
        end
        for (k = 0; k < 4096; k = k + 1) begin
            sent_time[k] = 0.0;
            sent_start[k] = 1'b0;
            sent_sector[k] = -1;
        end
        smp_valid = 1'b0;
        smp_start = 1'b0;
        smp_data = 12'd0;
        rst_smp_n = 1'b0;
        rst_det_n = 1'b0;
        $display("ingress: clk_smp %0.3f ns, clk_det %0.3f ns, resets of %0d cycles, sector %0d words, full rate %0.2f pairs a clk_smp cycle",
                 2.0 * smp_half, 2.0 * det_half, reset_cycles, SECTOR_WORDS, full_rate);

        // Release both resets
        reset_assert[0] = 0.0;
        reset_grace[0] = 0.0;
        #40.0;
        rst_smp_n = 1'b1;
        #3.1;
        rst_det_n = 1'b1;
        reset_release[0] = $realtime;
        resets = 1;
        idle_bus(20);

        // Full sectors, stray pairs, and starts in mid word
        $display("ingress: full sectors, pairs without a start, starts in mid word");
        dropped_before = counted_dropped;
        expected_before = expected_dropped;
        send_pairs(5, 1'b0);
        send_pairs(SECTOR_PAIRS, 1'b1);
        send_pairs(SECTOR_PAIRS, 1'b1);
        send_pairs(7, 1'b0);
        send_pairs(SECTOR_PAIRS, 1'b1);
        density = 100;
        send_pairs(SECTOR_PAIRS, 1'b1);
        density = 70;
        send_pairs(100, 1'b1);
        send_pairs(101, 1'b1);
        send_pairs(1, 1'b1);
        send_pairs(2, 1'b1);
        send_pairs(3, 1'b1);
        send_pairs(SECTOR_PAIRS + 6, 1'b1);
        idle_bus(60);
        if (counted_dropped - dropped_before !== expected_dropped - expected_before) begin
            $display("FAIL %0d pairs counted as dropped, %0d sent outside a sector",
                     counted_dropped - dropped_before, expected_dropped - expected_before);
            errors = errors + 1;
        end

        // Sectors two and one pairs short of complete
        $display("ingress: sectors of %0d and %0d pairs cut by a start", SECTOR_PAIRS - 2, SECTOR_PAIRS - 1);
        send_pairs(SECTOR_PAIRS - 2, 1'b1);
        send_pairs(SECTOR_PAIRS - 1, 1'b1);
        send_pairs(SECTOR_PAIRS, 1'b1);
        send_pairs(SECTOR_PAIRS - 2, 1'b1);
        idle_bus(30);
        send_pairs(SECTOR_PAIRS - 1, 1'b1);
        idle_bus(30);
        send_run(SECTOR_PAIRS - 1, 1'b1);
        send_run(SECTOR_PAIRS - 2, 1'b1);
        send_run(SECTOR_PAIRS, 1'b1);
        idle_bus(60);

        // Quick starts, each burst ended by a whole sector at full rate
        $display("ingress: bursts of starts 1 to 60 pairs apart, each followed by a whole sector");
        closes_before = closes;
        truncated_before = truncated_sectors;
        empty_before = empty_closes;
        burst(4, 1, 1);
        burst(4, 2, 2);
        burst(4, 3, 3);
        idle_bus(20);
        burst(30, 12, 12);
        for (round = 0; round < 12; round = round + 1) begin
            idle_bus({$random(seed)} % 40);
            burst(2 + {$random(seed)} % 10, 1, 60);
        end
        idle_bus(80);
        $display("ingress: %0d closes, %0d of them with no word written, %0d sectors passed on as truncated",
                 closes - closes_before, empty_closes - empty_before, truncated_sectors - truncated_before);

        // Starts that arrive while the slot of an earlier one is asked for
        $display("ingress: starts while a slot request is open");
        grant_min = 30;
        send_run(3, 1'b1);
        send_run(1, 1'b1);
        send_run(2, 1'b1);
        send_run(5, 1'b1);
        send_run(SECTOR_PAIRS, 1'b1);
        send_run(9, 1'b1);
        send_run(4, 1'b1);
        send_run(SECTOR_PAIRS - 1, 1'b1);
        send_run(SECTOR_PAIRS, 1'b1);
        send_run(20, 1'b1);
        send_run(1, 1'b1);
        send_run(1, 1'b1);
        send_run(1, 1'b1);
        send_run(SECTOR_PAIRS, 1'b1);
        send_run(3, 1'b1);
        for (k = 0; k < 60; k = k + 1) begin
            send_run(1, 1'b1);
        end
        send_run(SECTOR_PAIRS, 1'b1);
        idle_bus(60);
        grant_min = 6;

        // Reset clk_smp alone in mid sector
        $display("ingress: clk_smp reset in mid sector");
        send_pairs(70, 1'b1);
        fork
            pulse_smp_reset(reset_cycles);
            send_during(reset_cycles);
        join
        send(1'b1, 1'b1);
        send_pairs(30, 1'b0);
        send_pairs(SECTOR_PAIRS, 1'b1);
        idle_bus(40);

        // Reset clk_det alone in mid sector
        $display("ingress: clk_det reset in mid sector");
        send_pairs(61, 1'b1);
        fork
            pulse_det_reset(reset_cycles);
            send_during(reset_cycles - 1);
        join
        send(1'b1, 1'b1);
        send_pairs(30, 1'b0);
        send_pairs(SECTOR_PAIRS, 1'b1);
        idle_bus(40);

        // Reset clk_det while the sample bus is quiet
        $display("ingress: clk_det reset with no samples");
        send_pairs(20, 1'b1);
        idle_bus(40);
        pulse_det_reset(reset_cycles);
        idle_bus(30);
        send_pairs(SECTOR_PAIRS, 1'b1);
        idle_bus(40);

        // Reset clk_smp while a sector waits for its slot
        $display("ingress: clk_smp reset at a sector start");
        send_pairs(4, 1'b1);
        pulse_smp_reset(reset_cycles);
        idle_bus(20);
        send_pairs(SECTOR_PAIRS, 1'b1);
        idle_bus(60);

        // Reset each side again and again on a quiet bus
        $display("ingress: short resets on a quiet bus");
        for (round = 0; round < 12; round = round + 1) begin
            idle_bus({$random(seed)} % 4);
            if (round % 2 == 0) begin
                pulse_smp_reset(reset_cycles);
            end else begin
                pulse_det_reset(reset_cycles);
            end
            idle_bus(25);
            send_pairs(30, 1'b1);
            send_pairs(3, 1'b1);
            idle_bus(10);
        end
        send_pairs(SECTOR_PAIRS, 1'b1);
        idle_bus(60);

        // Account for every sector that reached the writer
        for (k = 0; k < sectors; k = k + 1) begin
            if (sector_fate[k] == FATE_NONE) begin
                if (!sector_cut_reset[k] && !sector_lost[k] && !sector_shadow[k]) begin
                    $display("FAIL sector %0d of %0d pairs: its start never reached the writer", k, sector_pairs[k]);
                    errors = errors + 1;
                end
            end else if (!sector_lost[k] && sector_fate[k] != FATE_CLOSED && sector_fate[k] != FATE_TRUNCATED) begin
                $display("FAIL sector %0d of %0d pairs was never closed nor passed on as truncated%0s", k, sector_pairs[k],
                         (sector_fate[k] == FATE_SLOT) ? ", though it has a slot" : "");
                errors = errors + 1;
            end
        end
        if (discarded > 10) begin
            $display("FAIL %0d FIFO words discarded in all", discarded);
        end
        if (closes < 10 || fifo_words < 300) begin
            $display("FAIL only %0d closes and %0d FIFO words", closes, fifo_words);
            errors = errors + 1;
        end
        if (empty_closes == 0 || truncated_sectors == 0 || counts_with_close == 0 || starts_while_asking == 0) begin
            $display("FAIL stimulus too weak: %0d closes with no word, %0d truncated sectors, %0d counts with a close, %0d starts taken while asking",
                     empty_closes, truncated_sectors, counts_with_close, starts_while_asking);
            errors = errors + 1;
        end
        if (errors == 0) begin
            $display("ingress: PASS (%0d sectors sent, %0d closed of which %0d complete and %0d empty, %0d truncated in %0d counts, %0d counts with a close, %0d words, %0d pairs dropped)",
                     sectors, closes, complete_closes, empty_closes, truncated_sectors, counts, counts_with_close,
                     words_written, counted_dropped);
        end else begin
            $display("ingress: FAIL (%0d errors)", errors);
        end
        $finish;
    end

    // Stop a hung run
    initial begin
        #150000.0;
        $display("ingress: FAIL (watchdog)");
        $finish;
    end

endmodule
