// Reset synchronizer
module reset_sync (
    input  wire clk,
    input  wire rst_n,        // asynchronous, active low
    input  wire test_mode,    // bypass: the port drives the reset directly
    output wire rst           // synchronous, active high
);
