// APB completer, pclk side
module apb_completer (
    input  wire        pclk,
    input  wire        prst,
    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [11:0] apb_paddr,
    input  wire [31:0] apb_pwdata,
    output wire [31:0] apb_prdata,
    output wire        apb_pready,
    output wire        apb_pslverr,

    input  wire        det_rst,
    output reg         request,
    output reg  [4:0]  request_index,
    output reg         request_write,
    output reg  [10:0] request_wdata,
    input  wire        acknowledge,
    input  wire        response_error,
    input  wire [31:0] response_data
);

localparam [31:0] ID_VALUE = 32'h46D3_0100;

localparam [1:0] IDLE      = 2'd0;
localparam [1:0] WAIT_LINK = 2'd1;
localparam [1:0] WAIT_ACK  = 2'd2;
localparam [1:0] RESPOND   = 2'd3;

reg  [1:0]  state;
reg         ready_q;
reg         error_q;
reg  [31:0] prdata_q;

reg         mapped;
reg         read_only;
reg         value_legal;

wire        det_rst_seen;
wire        ack_seen;
wire [4:0]  index;
wire        aligned;
wire        refused;
wire        id_read;
wire        link_free;
wire        start;
wire        issue;
wire        respond_link;
wire        respond_reset;
wire        complete;

// Bring the clk_det reset and acknowledge into pclk
sync_2ff #(.WIDTH(1)) det_rst_sync (
    .clk (pclk),
    .d   (det_rst),
    .q   (det_rst_seen)
);

sync_2ff #(.WIDTH(1)) ack_sync (
    .clk (pclk),
    .d   (acknowledge),
    .q   (ack_seen)
);

// Decode the address
assign index = apb_paddr[6:2];
assign aligned = (apb_paddr[11:7] == 5'd0) & (apb_paddr[1:0] == 2'd0);

always @(*) begin
    mapped = 1'b0;
    read_only = 1'b0;
    value_legal = 1'b1;
    case (index)
        5'd0, 5'd1: begin
            mapped = 1'b1;
            read_only = 1'b1;
        end
        5'd4: begin
            mapped = 1'b1;
            value_legal = (apb_pwdata >= 32'd8) & (apb_pwdata <= 32'd1024);
        end
        5'd5: begin
            mapped = 1'b1;
            value_legal = (apb_pwdata >= 32'd1) & (apb_pwdata <= 32'd1024);
        end
        5'd6: begin
            mapped = 1'b1;
            value_legal = (apb_pwdata >= 32'd1) & (apb_pwdata <= 32'd15);
        end
        5'd7, 5'd8, 5'd9, 5'd10, 5'd11, 5'd28: begin
            mapped = 1'b1;
        end
        5'd16, 5'd17, 5'd18, 5'd19, 5'd20, 5'd21, 5'd22, 5'd23, 5'd24, 5'd25: begin
            mapped = 1'b1;
            read_only = 1'b1;
        end
        default: begin
            mapped = 1'b0;
        end
    endcase
end

// Answer ID and refused transfers in pclk, without a handshake.
assign refused = ~aligned | ~mapped | (apb_pwrite & (read_only | ~value_legal));
assign id_read = (index == 5'd0) & ~refused;

// Control the handshake
assign link_free = ~request & ~ack_seen;
assign start = (state == IDLE) & apb_psel;
assign issue = ((start & ~refused & ~id_read) | (state == WAIT_LINK)) & ~det_rst_seen & link_free & ~prst;
// A request once issued is answered only by its acknowledgement, which
// carries the register file's own verdict on the reset. The register file
// answers a request that it holds in reset with an error.
assign respond_link = (state == WAIT_ACK) & ack_seen;
assign respond_reset = ((start & ~refused & ~id_read) | (state == WAIT_LINK)) & det_rst_seen;

// The response stays up until the access phase takes it.
assign complete = (state == RESPOND) & (apb_penable | ~apb_psel);

// Track the transfer
always @(posedge pclk) begin
    if (prst) begin
        state <= IDLE;
    end else if (start & (refused | id_read)) begin
        state <= RESPOND;
    end else if (respond_link | respond_reset) begin
        state <= RESPOND;
    end else if (issue) begin
        state <= WAIT_ACK;
    end else if (start) begin
        state <= WAIT_LINK;
    end else if (complete) begin
        state <= IDLE;
    end
end

// Drop a request only on its acknowledge, even in a pclk reset, so that the
// held fields never change while the register file may sample them. Both
// domains in reset is the one safe exception, and it sets the power-up state.
always @(posedge pclk) begin
    if (prst & det_rst_seen) begin
        request <= 1'b0;
    end else if (issue) begin
        request <= 1'b1;
    end else if (ack_seen) begin
        request <= 1'b0;
    end
end

// Load the held fields only with the request, while the register file ignores them.
always @(posedge pclk) begin
    if (issue) begin
        request_index <= index;
        request_write <= apb_pwrite;
        request_wdata <= apb_pwdata[10:0];
    end
end

// Load the response
always @(posedge pclk) begin
    if (prst) begin
        ready_q <= 1'b0;
        error_q <= 1'b0;
        prdata_q <= 32'd0;
    end else if (start & (refused | id_read)) begin
        ready_q <= 1'b1;
        error_q <= refused;
        prdata_q <= refused ? 32'd0 : ID_VALUE;
    end else if (respond_link) begin
        ready_q <= 1'b1;
        error_q <= response_error;
        prdata_q <= response_data;
    end else if (respond_reset) begin
        ready_q <= 1'b1;
        error_q <= 1'b1;
        prdata_q <= 32'd0;
    end else if (complete) begin
        ready_q <= 1'b0;
        error_q <= 1'b0;
    end
end

// Report every transfer as refused while the pclk domain is in reset.
assign apb_pready = prst | ready_q;
assign apb_pslverr = prst | error_q;
assign apb_prdata = apb_pslverr ? 32'd0 : prdata_q;

endmodule
