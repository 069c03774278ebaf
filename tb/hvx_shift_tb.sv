// ============================================================================
// hvx_shift_tb.sv  Scan shift of a pattern through every chain
// ============================================================================

module hvx_shift_tb;

    timeunit      1ns;
    timeprecision 1ps;

    localparam real         TCLK_PERIOD = 10.0;
    localparam int unsigned MAX_CYCLES  = 65536;

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------

    `include "hvx_dut.svh"

    // ------------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------------

    logic [15:0] pattern [MAX_CYCLES];
    string       pattern_file;
    int unsigned cycles;

    // Functional clocks stay low, so that every flop shifts only if its
    // root mux passes tclk
    initial begin : main
        iclk      = 1'b0;
        eclk      = 1'b0;
        rclk      = 1'b0;
        tclk      = 1'b0;
        irst_n    = 1'b0;
        erst_n    = 1'b0;
        rrst_n    = 1'b0;
        out_ready = 4'b0000;
        reg_req   = 1'b0;
        reg_write = 1'b0;
        reg_addr  = 16'h0;
        reg_wdata = 32'h0;
        for (int s = 0; s < 4; s++) begin
            in_valid[s]  = 1'b0;
            in_vector[s] = 54'h0;
            in_dest[s]   = 2'd0;
        end
        test_mode = 1'b1;
        scan_en   = 1'b1;
        scan_in   = 16'h0;

        if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)) begin
            $fatal(1, "SHIFT FAIL: +pattern=FILE and +cycles=N are needed");
        end
        if (cycles == 0 || cycles > MAX_CYCLES) begin
            $fatal(1, "SHIFT FAIL: %0d cycles is outside 1 to %0d", cycles, MAX_CYCLES);
        end
        $readmemh(pattern_file, pattern, 0, cycles - 1);

        // Output k is sampled after k rising edges, in the low phase, where
        // the lockup latches are open and settled
        for (int k = 0; k < cycles; k++) begin
            #(TCLK_PERIOD / 4);
            $display("SHIFT %0d %b", k, scan_out);
            scan_in = pattern[k];
            #(TCLK_PERIOD / 4);
            tclk = 1'b1;
            #(TCLK_PERIOD / 2);
            tclk = 1'b0;
        end
        $display("SHIFT DONE %0d", cycles);
        $finish;
    end

endmodule
