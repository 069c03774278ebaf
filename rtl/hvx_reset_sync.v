// ============================================================================
// hvx_reset_sync.v  Reset input synchroniser
// ============================================================================

module hvx_reset_sync (
    input  wire clock,
    input  wire reset_n_in,
    output wire reset_n_out
);

    reg first_stage;
    reg second_stage;

    // Assertion and release both pass the two stages, because every flop of
    // the design takes its reset synchronously and none has a reset pin.
    always @(posedge clock) begin
        first_stage  <= reset_n_in;
        second_stage <= first_stage;
    end

    assign reset_n_out = second_stage;

endmodule
