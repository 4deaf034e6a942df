// APB register file, clk_det side
module apb_register_file (
    input  wire        clk,
    input  wire        rst,

    input  wire        request,
    input  wire [4:0]  request_index,
    input  wire        request_write,
    input  wire [10:0] request_wdata,
    output reg         acknowledge,
    output reg         response_error,
    output reg  [31:0] response_data,

    output reg  [10:0] cfg_sector_len,
    output reg  [10:0] cfg_segment_len,
    output reg  [3:0]  cfg_pass_limit,
    output wire [23:0] cfg_taps,
    output reg  [1:0]  cfg_apri_shift,
    output reg  [2:0]  cfg_ext_shift,

    input  wire [6:0]  ev_started,
    input  wire        ev_retired,
    input  wire        ev_pass,
    input  wire        ev_converged,
    input  wire        ev_evicted,
    input  wire [6:0]  ev_truncated,
    input  wire [6:0]  ev_retire_dropped,
    input  wire [1:0]  ev_pairs_dropped,
    input  wire [15:0] pass_cycles,
    input  wire [2:0]  busy_count,
    input  wire [15:0] status
);

reg         request_seen_low;
reg         access_due;
reg  [4:0]  access_index;
reg         access_write;
reg  [10:0] access_wdata;

reg  [5:0]  tap0;
reg  [5:0]  tap1;
reg  [5:0]  tap2;
reg  [5:0]  tap3;

reg  [31:0] sectors_started;
reg  [31:0] sectors_retired;
reg  [31:0] passes_completed;
reg  [31:0] sectors_converged;
reg  [31:0] sectors_evicted;
reg  [31:0] sectors_truncated;
reg  [31:0] pairs_dropped;
reg  [31:0] retires_dropped;
reg  [15:0] pass_cycles_max;
reg  [2:0]  busy_max;

reg  [31:0] read_value;
reg         clear;

wire        request_synced;
wire        request_open;
wire        capture;
wire        reject;
wire        write_due;

sync_2ff #(.WIDTH(1)) request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_synced)
);

// A request seen in reset, or already up when the reset ends, was raised
// before or during the reset. Refuse it, so that a stale transfer never
// reaches a register, and so that the completer always gets its answer here.
assign request_open = request_synced & ~acknowledge & ~access_due;
assign capture = request_open & request_seen_low & ~rst;
assign reject = request_open & (~request_seen_low | rst);

always @(posedge clk) begin
    if (rst) begin
        request_seen_low <= 1'b0;
    end else if (~request_synced) begin
        request_seen_low <= 1'b1;
    end
end

// Capture the held fields one cycle ahead of the access.
always @(posedge clk) begin
    if (rst) begin
        access_due <= 1'b0;
    end else begin
        access_due <= capture;
    end
end

always @(posedge clk) begin
    if (capture) begin
        access_index <= request_index;
        access_write <= request_write;
        access_wdata <= request_wdata;
    end
end

// Acknowledge the request
// The acknowledge is not reset, so that a request held in reset is still
// answered. It falls only after the request has.
always @(posedge clk) begin
    if (access_due | reject) begin
        acknowledge <= 1'b1;
    end else if (~request_synced) begin
        acknowledge <= 1'b0;
    end
end

// The response is not reset, so that a reset never changes it while pclk
// samples it. Only an acknowledge writes it.
always @(posedge clk) begin
    if (access_due) begin
        response_error <= 1'b0;
        response_data <= access_write ? 32'd0 : read_value;
    end else if (reject) begin
        response_error <= 1'b1;
    end
end

// Select the read value
always @(*) begin
    case (access_index)
        5'd1:    read_value = {16'd0, status};
        5'd4:    read_value = {21'd0, cfg_sector_len};
        5'd5:    read_value = {21'd0, cfg_segment_len};
        5'd6:    read_value = {28'd0, cfg_pass_limit};
        5'd7:    read_value = {25'd0, cfg_ext_shift, 2'd0, cfg_apri_shift};
        5'd8:    read_value = {26'd0, tap0};
        5'd9:    read_value = {26'd0, tap1};
        5'd10:   read_value = {26'd0, tap2};
        5'd11:   read_value = {26'd0, tap3};
        5'd16:   read_value = sectors_started;
        5'd17:   read_value = sectors_retired;
        5'd18:   read_value = passes_completed;
        5'd19:   read_value = sectors_converged;
        5'd20:   read_value = sectors_evicted;
        5'd21:   read_value = sectors_truncated;
        5'd22:   read_value = pairs_dropped;
        5'd23:   read_value = retires_dropped;
        5'd24:   read_value = {16'd0, pass_cycles_max};
        5'd25:   read_value = {29'd0, busy_max};
        default: read_value = 32'd0;
    endcase
end

// Write the configuration
assign write_due = access_due & access_write;

always @(posedge clk) begin
    if (rst) begin
        cfg_sector_len <= 11'd1024;
        cfg_segment_len <= 11'd128;
        cfg_pass_limit <= 4'd4;
        cfg_apri_shift <= 2'd1;
        cfg_ext_shift <= 3'd3;
    end else if (write_due) begin
        case (access_index)
            5'd4: cfg_sector_len <= access_wdata;
            5'd5: cfg_segment_len <= access_wdata;
            5'd6: cfg_pass_limit <= access_wdata[3:0];
            5'd7: begin
                cfg_apri_shift <= access_wdata[1:0];
                cfg_ext_shift <= access_wdata[6:4];
            end
            default: begin
            end
        endcase
    end
end

always @(posedge clk) begin
    if (rst) begin
        tap0 <= 6'd3;
        tap1 <= 6'd9;
        tap2 <= 6'd9;
        tap3 <= 6'd3;
    end else if (write_due) begin
        case (access_index)
            5'd8:  tap0 <= access_wdata[5:0];
            5'd9:  tap1 <= access_wdata[5:0];
            5'd10: tap2 <= access_wdata[5:0];
            5'd11: tap3 <= access_wdata[5:0];
            default: begin
            end
        endcase
    end
end

assign cfg_taps = {tap3, tap2, tap1, tap0};

// Register the clear, so that its fan-out to every counter has a cycle of its
// own. It wins over an event in the cycle that it is applied.
always @(posedge clk) begin
    if (rst) begin
        clear <= 1'b0;
    end else begin
        clear <= write_due & (access_index == 5'd28) & access_wdata[0];
    end
end

// Count events
// Each counter loads only on its own event, so that synthesis gives it a leaf
// gate that stays shut in idle. The reset and the clear open every gate.
always @(posedge clk) begin
    if (rst | clear) begin
        sectors_started <= 32'd0;
    end else if (ev_started != 7'd0) begin
        sectors_started <= sectors_started + {25'd0, ev_started};
    end
end

always @(posedge clk) begin
    if (rst | clear) begin
        sectors_retired <= 32'd0;
    end else if (ev_retired) begin
        sectors_retired <= sectors_retired + 32'd1;
    end
end

always @(posedge clk) begin
    if (rst | clear) begin
        passes_completed <= 32'd0;
    end else if (ev_pass) begin
        passes_completed <= passes_completed + 32'd1;
    end
end

always @(posedge clk) begin
    if (rst | clear) begin
        sectors_converged <= 32'd0;
    end else if (ev_converged) begin
        sectors_converged <= sectors_converged + 32'd1;
    end
end

always @(posedge clk) begin
    if (rst | clear) begin
        sectors_evicted <= 32'd0;
    end else if (ev_evicted) begin
        sectors_evicted <= sectors_evicted + 32'd1;
    end
end

always @(posedge clk) begin
    if (rst | clear) begin
        sectors_truncated <= 32'd0;
    end else if (ev_truncated != 7'd0) begin
        sectors_truncated <= sectors_truncated + {25'd0, ev_truncated};
    end
end

always @(posedge clk) begin
    if (rst | clear) begin
        retires_dropped <= 32'd0;
    end else if (ev_retire_dropped != 7'd0) begin
        retires_dropped <= retires_dropped + {25'd0, ev_retire_dropped};
    end
end

always @(posedge clk) begin
    if (rst | clear) begin
        pairs_dropped <= 32'd0;
    end else if (ev_pairs_dropped != 2'd0) begin
        pairs_dropped <= pairs_dropped + {30'd0, ev_pairs_dropped};
    end
end

// Track the maxima
always @(posedge clk) begin
    if (rst | clear) begin
        pass_cycles_max <= 16'd0;
    end else if (ev_pass && pass_cycles > pass_cycles_max) begin
        pass_cycles_max <= pass_cycles;
    end
end

always @(posedge clk) begin
    if (rst | clear) begin
        busy_max <= 3'd0;
    end else if (busy_count > busy_max) begin
        busy_max <= busy_count;
    end
end

endmodule
