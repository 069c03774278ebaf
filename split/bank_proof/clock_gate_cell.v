// ============================================================================
// clock_gate_cell.v  Behavioural model of the kit's clock gate
// ============================================================================

// The gate is kept as a latch and an AND rather than an enable on one
// clock, so the macros see the gated edges with wclk and rclk free.
module ICGx1_ASAP7_75t_R (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg enable_latched;

    // Latch open while the clock is low
    always @(*) begin
        if (!CLK) begin
            enable_latched = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule
