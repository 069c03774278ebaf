// ============================================================================
// hvx_activity_window.sv  Value-change dump of the design over a window
// ============================================================================

module hvx_activity_window;

    timeunit      1ns;
    timeprecision 1ps;

    string   dump_file;
    longint  from_ps;
    longint  to_ps;

    // Idle unless a window is given, so that it can be compiled beside any run
    initial begin
        if ($value$plusargs("activity_vcd=%s", dump_file)) begin
            if (!$value$plusargs("activity_from_ps=%d", from_ps)
                || !$value$plusargs("activity_to_ps=%d", to_ps)
                || to_ps <= from_ps) begin
                $fatal(1, "ACTIVITY FAIL: +activity_from_ps and +activity_to_ps must give a window");
            end
            #(from_ps * 1ps);
            $dumpfile(dump_file);
            $dumpvars(0, hvx_tb.dut);
            #((to_ps - from_ps) * 1ps);
            $dumpflush;
            $display("ACTIVITY WINDOW %0d ps to %0d ps in %s", from_ps, to_ps, dump_file);
            $finish;
        end
    end

endmodule
