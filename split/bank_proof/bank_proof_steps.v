// ============================================================================
// bank_proof_steps.v  First step and read edges on the global clock
// ============================================================================

// Read by the Verilog frontend, since the SystemVerilog frontend does not
// take the global clock of the multiclock proof
module bank_proof_steps (
    input  wire rclk,
    input  wire read_enable,
    output reg  first_step,
    output wire read_edge
);

    reg past_rclk;
    reg past_read_enable;

    initial first_step = 1'b1;

    always @($global_clock) begin
        first_step       <= 1'b0;
        past_rclk        <= rclk;
        past_read_enable <= read_enable;
    end

    assign read_edge = !first_step && rclk && !past_rclk && past_read_enable;

endmodule
