// Clock multiplexer
module clock_mux (
    input  wire clk_a,
    input  wire select_a,
    input  wire clk_b,
    input  wire select_b,
    output wire clk
);

    // Keep the AND-OR as one cell so that synthesis leaves the clock path alone.
    // The selects must never be high together, and each must change only
    // while its own clock is low.
    AO22x2_ASAP7_75t_SL u_ao22 (
        .A1 (clk_a),
        .A2 (select_a),
        .B1 (clk_b),
        .B2 (select_b),
        .Y  (clk)
    );

endmodule
