// ============================================================================
// shared_input_gate.v  AO32 with two inputs on one net
// ============================================================================

module shared_input_gate (a1, a, c1, c2, c3, b1, b2, y_shared, y_apart);
    input  a1;
    input  a;
    input  c1;
    input  c2;
    input  c3;
    input  b1;
    input  b2;
    output y_shared;
    output y_apart;

    // A2 and A3 on one net, as synthesis left the stagers' input word muxes
    AO32x1_ASAP7_75t_R u_shared (.A1(a1), .A2(a), .A3(a), .B1(b1), .B2(b2), .Y(y_shared));

    // Control with the same cell on separate inputs
    AO32x1_ASAP7_75t_R u_apart (.A1(c1), .A2(c2), .A3(c3), .B1(b1), .B2(b2), .Y(y_apart));
endmodule
