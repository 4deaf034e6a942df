// Enable flops with synchronous reset

// Fold the reset into data and enable
// Yosys unmaps the enable of a flop whose reset overrides it, which leaves the
// register without a clock gate. This map keeps the enable and widens it.
(* techmap_celltype = "$_SDFFE_PP0P_ $_SDFFE_PP1P_ $_SDFFE_PN0P_ $_SDFFE_PN1P_ $_SDFFE_PP0N_ $_SDFFE_PP1N_ $_SDFFE_PN0N_ $_SDFFE_PN1N_" *)
module reset_over_enable (
    input  C,
    input  D,
    input  R,
    input  E,
    output Q
);

    parameter _TECHMAP_CELLTYPE_ = "";

    localparam ENABLE_HIGH = _TECHMAP_CELLTYPE_[15:8] == "P";
    localparam RESET_VALUE = _TECHMAP_CELLTYPE_[23:16] == "1";
    localparam RESET_HIGH = _TECHMAP_CELLTYPE_[31:24] == "P";

    wire reset = RESET_HIGH ? R : ~R;
    wire enable = ENABLE_HIGH ? E : ~E;

    \$_DFFE_PP_ _TECHMAP_REPLACE_ (
        .C (C),
        .D (reset ? RESET_VALUE : D),
        .E (enable | reset),
        .Q (Q)
    );

endmodule

// Reset only while enabled
(* techmap_celltype = "$_SDFFCE_PP0P_ $_SDFFCE_PP1P_ $_SDFFCE_PN0P_ $_SDFFCE_PN1P_ $_SDFFCE_PP0N_ $_SDFFCE_PP1N_ $_SDFFCE_PN0N_ $_SDFFCE_PN1N_" *)
module enable_over_reset (
    input  C,
    input  D,
    input  R,
    input  E,
    output Q
);

    parameter _TECHMAP_CELLTYPE_ = "";

    localparam ENABLE_HIGH = _TECHMAP_CELLTYPE_[15:8] == "P";
    localparam RESET_VALUE = _TECHMAP_CELLTYPE_[23:16] == "1";
    localparam RESET_HIGH = _TECHMAP_CELLTYPE_[31:24] == "P";

    wire reset = RESET_HIGH ? R : ~R;
    wire enable = ENABLE_HIGH ? E : ~E;

    \$_DFFE_PP_ _TECHMAP_REPLACE_ (
        .C (C),
        .D (reset ? RESET_VALUE : D),
        .E (enable),
        .Q (Q)
    );

endmodule
