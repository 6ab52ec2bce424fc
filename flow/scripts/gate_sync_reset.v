// Gateable synchronous-reset flops
(* techmap_celltype = "$_SDFFE_PP0P_ $_SDFFE_PP0N_ $_SDFFE_PP1P_ $_SDFFE_PP1N_ $_SDFFE_PN0P_ $_SDFFE_PN0N_ $_SDFFE_PN1P_ $_SDFFE_PN1N_ $_SDFFCE_PP0P_ $_SDFFCE_PP0N_ $_SDFFCE_PP1P_ $_SDFFCE_PP1N_ $_SDFFCE_PN0P_ $_SDFFCE_PN0N_ $_SDFFCE_PN1P_ $_SDFFCE_PN1N_" *)
module pnc_gate_sync_reset (C, D, R, E, Q);
    input C;
    input D;
    input R;
    input E;
    output Q;

    parameter _TECHMAP_CELLTYPE_ = "";

    // Decode the cell name from its tail: clock, reset, reset value, enable
    localparam RESET_HIGH = _TECHMAP_CELLTYPE_[31:24] == "P";
    localparam RESET_VALUE = _TECHMAP_CELLTYPE_[23:16] == "1";
    localparam ENABLE_HIGH = _TECHMAP_CELLTYPE_[15:8] == "P";
    localparam ENABLE_OVER_RESET = _TECHMAP_CELLTYPE_[63:56] == "C";

    wire reset_active = RESET_HIGH ? R : ~R;
    wire enable_active = ENABLE_HIGH ? E : ~E;

    // Keep the gate open in reset where the reset wins over the enable
    wire load = ENABLE_OVER_RESET ? enable_active : (enable_active | reset_active);
    wire next = reset_active ? RESET_VALUE : D;

    \$_DFFE_PP_ _TECHMAP_REPLACE_ (
        .C(C),
        .D(next),
        .E(load),
        .Q(Q)
    );
endmodule
