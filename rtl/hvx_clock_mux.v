// ============================================================================
// hvx_clock_mux.v  Static test clock select at a clock root
// ============================================================================

module hvx_clock_mux (
    input  wire clock,
    input  wire test_clock,
    input  wire select,
    output wire clock_out
);

    wire select_n;

    // Select decode
    INVx1_ASAP7_75t_R u_select_inverter (
        .A (select),
        .Y (select_n)
    );

    // Each clock passes a single AND-OR arc. The select is a mode pin that
    // changes only with both clocks stopped, so no glitch guard is needed.
    AO22x2_ASAP7_75t_R u_mux (
        .A1 (clock),
        .A2 (select_n),
        .B1 (test_clock),
        .B2 (select),
        .Y  (clock_out)
    );

endmodule
