// ============================================================================
// bench_trace.sv  Port trace and bank memory start of the bench
// ============================================================================

// ----------------------------------------------------------------------------
// Port trace
// ----------------------------------------------------------------------------

// Every port of the bench's design instance, each change in its own time
// step. The closing line lets the comparison tell a whole trace from a cut one.
module hvx_bench_trace;

    timeunit      1ps;
    timeprecision 1ps;

    string trace_file;

    initial begin
        if (!$value$plusargs("port_trace=%s", trace_file)) begin
            $fatal(1, "PORT TRACE FAIL: +port_trace must name a file");
        end
        $dumpports(hvx_tb.dut, trace_file);
    end

    final begin
        $dumpportsflush;
        $display("PORT TRACE END %0d ps", $time);
    end

endmodule

// ----------------------------------------------------------------------------
// Bank memory start
// ----------------------------------------------------------------------------

// Both releases start every bank word at zero, so that a word read before
// its first write gives the same value through one macro or two.

// One fakeregfile_128x64 a bank
module hvx_bank_zero_one_macro;

    genvar dest;
    genvar bank;

    generate
        for (dest = 0; dest < 4; dest = dest + 1) begin : g_dest
            for (bank = 0; bank < 2; bank = bank + 1) begin : g_bank
                initial begin
                    for (int word = 0; word < 128; word++) begin
                        hvx_tb.dut.g_dest[dest].u_queue.g_bank[bank].u_ram.u_macro.memory[word] = 64'd0;
                    end
                end
            end
        end
    endgenerate

endmodule

// Two fakeregfile_64x64 a bank
module hvx_bank_zero_two_macros;

    genvar dest;
    genvar bank;
    genvar half;

    generate
        for (dest = 0; dest < 4; dest = dest + 1) begin : g_dest
            for (bank = 0; bank < 2; bank = bank + 1) begin : g_bank
                for (half = 0; half < 2; half = half + 1) begin : g_half
                    initial begin
                        for (int word = 0; word < 64; word++) begin
                            hvx_tb.dut.g_dest[dest].u_queue.g_bank[bank].u_ram.g_half[half].u_macro.memory[word] = 64'd0;
                        end
                    end
                end
            end
        end
    endgenerate

endmodule
