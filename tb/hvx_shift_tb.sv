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

    logic        iclk;
    logic        eclk;
    logic        rclk;
    logic        tclk;
    logic        irst_n;
    logic        erst_n;
    logic        rrst_n;

    logic [3:0]  in_valid;
    logic [53:0] in_vector  [4];
    logic [1:0]  in_dest    [4];
    wire  [3:0]  in_credit;

    wire  [3:0]  out_valid;
    wire  [53:0] out_vector [4];
    wire  [1:0]  out_source [4];
    logic [3:0]  out_ready;

    logic        reg_req;
    logic        reg_write;
    logic [15:0] reg_addr;
    logic [31:0] reg_wdata;
    wire         reg_ack;
    wire  [31:0] reg_rdata;

    logic        test_mode;
    logic        scan_en;
    logic [15:0] scan_in;
    wire  [15:0] scan_out;

    hvx dut (
        .iclk        (iclk),
        .eclk        (eclk),
        .rclk        (rclk),
        .tclk        (tclk),
        .irst_n      (irst_n),
        .erst_n      (erst_n),
        .rrst_n      (rrst_n),
        .in0_valid   (in_valid[0]),
        .in0_vector  (in_vector[0]),
        .in0_dest    (in_dest[0]),
        .in0_credit  (in_credit[0]),
        .in1_valid   (in_valid[1]),
        .in1_vector  (in_vector[1]),
        .in1_dest    (in_dest[1]),
        .in1_credit  (in_credit[1]),
        .in2_valid   (in_valid[2]),
        .in2_vector  (in_vector[2]),
        .in2_dest    (in_dest[2]),
        .in2_credit  (in_credit[2]),
        .in3_valid   (in_valid[3]),
        .in3_vector  (in_vector[3]),
        .in3_dest    (in_dest[3]),
        .in3_credit  (in_credit[3]),
        .out0_valid  (out_valid[0]),
        .out0_vector (out_vector[0]),
        .out0_source (out_source[0]),
        .out0_ready  (out_ready[0]),
        .out1_valid  (out_valid[1]),
        .out1_vector (out_vector[1]),
        .out1_source (out_source[1]),
        .out1_ready  (out_ready[1]),
        .out2_valid  (out_valid[2]),
        .out2_vector (out_vector[2]),
        .out2_source (out_source[2]),
        .out2_ready  (out_ready[2]),
        .out3_valid  (out_valid[3]),
        .out3_vector (out_vector[3]),
        .out3_source (out_source[3]),
        .out3_ready  (out_ready[3]),
        .reg_req     (reg_req),
        .reg_write   (reg_write),
        .reg_addr    (reg_addr),
        .reg_wdata   (reg_wdata),
        .reg_ack     (reg_ack),
        .reg_rdata   (reg_rdata),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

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
