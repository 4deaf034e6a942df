// Read tag queue
module det_tag_fifo #(
    parameter WIDTH = 6                  // payload, with the job context in bit 0
) (
    input  wire             clk,
    input  wire             rst,
    input  wire             push,
    input  wire [WIDTH-1:0] push_tag,
    input  wire             push_discard,
    input  wire             pop,
    input  wire [1:0]       discard_context,  // mark the queued reads of these contexts
    output wire [WIDTH-1:0] head_tag,
    output wire             head_discard,
    output wire             room,            // a read loaded now fits when granted
    output wire             empty,
    output wire             empty_next
);

reg [WIDTH-1:0] tags [0:3];
reg [3:0]       discard;
reg [1:0]       write_pointer;
reg [1:0]       read_pointer;
reg [2:0]       count;

wire [2:0] count_next;
integer    entry;

assign count_next = count + {2'd0, push} - {2'd0, pop};
assign head_tag = tags[read_pointer];
assign head_discard = discard[read_pointer];
assign room = count_next < 3'd4;
assign empty = count == 3'd0;
assign empty_next = count_next == 3'd0;

// keep the tags in request order
always @(posedge clk)
    if (push)
        tags[write_pointer] <= push_tag;

always @(posedge clk)
    if (rst) begin
        write_pointer <= 2'd0;
        read_pointer <= 2'd0;
        count <= 3'd0;
    end else begin
        if (push)
            write_pointer <= write_pointer + 2'd1;
        if (pop)
            read_pointer <= read_pointer + 2'd1;
        count <= count_next;
    end

// mark the reads of a dropped job
always @(posedge clk)
    for (entry = 0; entry < 4; entry = entry + 1)
        if (rst)
            discard[entry] <= 1'b0;
        else if (push && write_pointer == entry)
            discard[entry] <= push_discard;
        else if (discard_context[tags[entry][0]])
            discard[entry] <= 1'b1;

endmodule
