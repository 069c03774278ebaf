// ============================================================================
// hvx_sync.v  Two-flop level synchroniser
// ============================================================================

module hvx_sync (
    input  wire clock,
    input  wire data_in,
    output wire data_out
);

    reg first_stage;
    reg second_stage;

    // No reset, because the running clock flushes both stages during every
    // reset of the receiving domain.
    always @(posedge clock) begin
        first_stage  <= data_in;
        second_stage <= first_stage;
    end

    assign data_out = second_stage;

endmodule
