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
