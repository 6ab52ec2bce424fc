// Gateable synchronous-reset flops

`ifdef PNC_RESET_GATE_CELLS
// Reset gate as a library cell
// ABC would merge a plain reset gate into the next-state logic, where a
// simulation that starts from X can keep the register unknown through reset.
module pnc_reset_gate (D, R, Q);
    parameter RESET_HIGH = 0;
    parameter RESET_VALUE = 0;
    input D;
    input R;
    output Q;

    parameter _TECHMAP_CONSTMSK_D_ = 1'b0;
    parameter _TECHMAP_CONSTVAL_D_ = 1'bx;

    wire release_level = RESET_HIGH ? ~R : R;

    generate
        if (_TECHMAP_CONSTMSK_D_) begin : g_constant
            assign Q = RESET_VALUE ? (_TECHMAP_CONSTVAL_D_ | ~release_level) : (_TECHMAP_CONSTVAL_D_ & release_level);
        end else if (RESET_VALUE) begin : g_set
            OR2x2_ASAP7_75t_R gate (.A(D), .B(~release_level), .Y(Q));
        end else begin : g_clear
            AND2x2_ASAP7_75t_R gate (.A(D), .B(release_level), .Y(Q));
        end
    endgenerate
endmodule

// Flops without an enable
(* techmap_celltype = "$_SDFF_PP0_ $_SDFF_PP1_ $_SDFF_PN0_ $_SDFF_PN1_" *)
module pnc_gate_sync_reset_plain (C, D, R, Q);
    input C;
    input D;
    input R;
    output Q;

    parameter _TECHMAP_CELLTYPE_ = "";

    // Decode the cell name from its tail: reset, reset value
    localparam RESET_HIGH = _TECHMAP_CELLTYPE_[23:16] == "P";
    localparam RESET_VALUE = _TECHMAP_CELLTYPE_[15:8] == "1";

    wire next;

    pnc_reset_gate #(
        .RESET_HIGH(RESET_HIGH),
        .RESET_VALUE(RESET_VALUE)
    ) reset_gate (
        .D(D),
        .R(R),
        .Q(next)
    );

    \$_DFF_P_ _TECHMAP_REPLACE_ (
        .C(C),
        .D(next),
        .Q(Q)
    );
endmodule
`endif

// Enabled flops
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
`ifdef PNC_RESET_GATE_CELLS
    wire next;

    pnc_reset_gate #(
        .RESET_HIGH(RESET_HIGH),
        .RESET_VALUE(RESET_VALUE)
    ) reset_gate (
        .D(D),
        .R(R),
        .Q(next)
    );
`else
    wire next = reset_active ? RESET_VALUE : D;
`endif

    \$_DFFE_PP_ _TECHMAP_REPLACE_ (
        .C(C),
        .D(next),
        .E(load),
        .Q(Q)
    );
endmodule
