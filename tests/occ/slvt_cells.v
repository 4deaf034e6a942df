// SLVT clock cells on the kit's RVT models
module ICGx2_ASAP7_75t_SL (GCLK, ENA, SE, CLK);
    output GCLK;
    input  ENA;
    input  SE;
    input  CLK;

    ICGx2_ASAP7_75t_R u_cell (
        .GCLK (GCLK),
        .ENA  (ENA),
        .SE   (SE),
        .CLK  (CLK)
    );
endmodule

module AO22x2_ASAP7_75t_SL (Y, A1, A2, B1, B2);
    output Y;
    input  A1;
    input  A2;
    input  B1;
    input  B2;

    AO22x2_ASAP7_75t_R u_cell (
        .Y  (Y),
        .A1 (A1),
        .A2 (A2),
        .B1 (B1),
        .B2 (B2)
    );
endmodule
