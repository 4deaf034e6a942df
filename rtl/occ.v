// On-chip clock controller
module occ #(
    parameter NUM_GATES = 2
) (
    input  wire                 clk_func,     // functional clock port
    input  wire                 scan_clk,
    input  wire                 test_mode,
    input  wire                 scan_en,
    input  wire                 rst,          // domain reset, synchronized on clk_root
    input  wire [NUM_GATES-1:0] enable,       // functional branch enables
    output wire                 clk_root,     // multiplexer output, ungated
    output wire [NUM_GATES-1:0] gate_open,    // enable flop state: the gate passes the next edge
    output wire [NUM_GATES-1:0] gclk
);

    localparam [2:0] COUNT_LAST = 3'd7;

    wire                 scan_select;
    wire                 scan_en_sync;
    reg  [2:0]           capture_count;
    wire                 capture_run;
    wire                 capture_window;
    reg                  func_select;
    reg  [NUM_GATES-1:0] gate_enable;

    // Select scan_clk while shifting
    // The scan side has no flop, so test_mode = 0 selects clk_func from any
    // power-up state and without a scan_clk edge. The tester changes scan_en
    // only while scan_clk is low, which keeps this side free of runts.
    assign scan_select = test_mode & scan_en;

    // Synchronize scan_en to the functional clock
    sync_2ff #(
        .WIDTH (1)
    ) u_scan_en_sync (
        .clk (clk_func),
        .d   (scan_en),
        .q   (scan_en_sync)
    );

    // Count functional cycles since shift ended
    // The count rests at its end value in function, which keeps the capture
    // window shut and leaves no unknown state after power-up.
    always @(posedge clk_func) begin
        if (scan_en_sync) begin
            capture_count <= 3'd0;
        end else if (~test_mode) begin
            capture_count <= COUNT_LAST;
        end else if (capture_count != COUNT_LAST) begin
            capture_count <= capture_count + 3'd1;
        end
    end

    // Decode the root run and the capture window
    // In test mode the root carries only the three clk_func edges that end
    // counts 2, 3 and 4. The enable flops load the window at the first two
    // and close at the third, so each gate passes the last two of them.
    assign capture_run = (capture_count == 3'd2) | (capture_count == 3'd3) | (capture_count == 3'd4);
    assign capture_window = (capture_count == 3'd2) | (capture_count == 3'd3);

    // Switch the functional side while clk_func is low
    // Shift clears the select at once. Test mode can be entered with every
    // clock stopped, which leaves the select set from function, and the first
    // clk_func edge would then reach the root while scan_en is high and shift
    // every chain by one bit.
    always @(negedge clk_func or posedge scan_select) begin
        if (scan_select) begin
            func_select <= 1'b0;
        end else begin
            func_select <= ~test_mode | capture_run;
        end
    end

    // Select the root clock
    clock_mux u_mux (
        .clk_a    (clk_func),
        .select_a (func_select),
        .clk_b    (scan_clk),
        .select_b (scan_select),
        .clk      (clk_root)
    );

    // Load the gate enables on the root clock
    // Shift clears them too, so that the first capture after entering test
    // mode passes two pulses and not three.
    always @(posedge clk_root or posedge scan_select) begin
        if (scan_select) begin
            gate_enable <= {NUM_GATES{1'b0}};
        end else if (test_mode) begin
            gate_enable <= {NUM_GATES{capture_window}};
        end else if (rst) begin
            gate_enable <= {NUM_GATES{1'b1}};
        end else begin
            gate_enable <= enable;
        end
    end

    assign gate_open = gate_enable;

    // Gate each branch
    genvar index;
    generate
        for (index = 0; index < NUM_GATES; index = index + 1) begin : gen_gate
            clock_gate u_gate (
                .clk         (clk_root),
                .enable      (gate_enable[index]),
                .test_enable (scan_select),
                .gclk        (gclk[index])
            );
        end
    endgenerate

endmodule
