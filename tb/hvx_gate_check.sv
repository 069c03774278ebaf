// ============================================================================
// hvx_gate_check.sv  Clock gate rules checked at every gate cell
// ============================================================================

package hvx_gate_check_pkg;

    int unsigned gates;
    int unsigned port_gates;
    int unsigned resting_edges;
    int unsigned test_edges;
    int unsigned faults;
    int unsigned head_gates;
    int unsigned head_checks;

    function automatic bit contains(string text, string part);
        for (int i = 0; i + part.len() <= text.len(); i++) begin
            if (text.substr(i, i + part.len() - 1) == part) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    // Bank macro clock pins
    int unsigned macro_probes;
    bit [7:0]    macro_banks;
    int unsigned macro_write_edges;
    int unsigned macro_writes;
    int unsigned macro_read_edges;
    int unsigned macro_reads;
    int unsigned macro_reset_edges;
    int unsigned macro_unused_edges;

endpackage

// One per bank macro. The macro's Liberty charges each clock pin an edge
// whatever the enables, so a pin may rise only for its own write or read.
module hvx_macro_clock_probe (
    input wire write_clock,
    input wire write_enable,
    input wire write_reset_n,
    input wire read_clock,
    input wire read_enable,
    input wire read_reset_n
);

    timeunit      1ns;
    timeprecision 1ps;

    import hvx_gate_check_pkg::*;

    string       macro;
    int unsigned edges [2];
    int unsigned accesses [2];
    int unsigned reset_edges [2];

    initial begin
        string name;
        name  = $sformatf("%m");
        macro = name;
        for (int i = name.len() - 1; i > 0; i--) begin
            if (name[i] == ".") begin
                macro = name.substr(0, i - 1);
                break;
            end
        end
        macro_probes++;
        for (int d = 0; d < 4; d++) begin
            for (int b = 0; b < 2; b++) begin
                if (contains(name, $sformatf("g_dest[%0d].", d)) && contains(name, $sformatf("g_bank[%0d].", b))) begin
                    macro_banks[2 * d + b] = 1'b1;
                end
            end
        end
    end

    // Enables as the macro samples them at its edge
    always @(posedge write_clock) begin
        count(0, write_enable, write_reset_n);
    end

    always @(posedge read_clock) begin
        count(1, read_enable, read_reset_n);
    end

    // Edges in test mode and in the domain's reset need no access. Scan
    // forces every gate open, and the bank gates open in reset, which up to
    // release 1.3 clocks the single macro directly.
    function automatic void count(int pin, logic enable, logic reset_n);
        if (hvx_tb.test_mode === 1'b0) begin
            edges[pin]++;
            if (pin == 0) begin
                macro_write_edges++;
            end else begin
                macro_read_edges++;
            end

            if (enable === 1'b1) begin
                accesses[pin]++;
                if (pin == 0) begin
                    macro_writes++;
                end else begin
                    macro_reads++;
                end
            end else if (reset_n !== 1'b1) begin
                reset_edges[pin]++;
                macro_reset_edges++;
            end else begin
                macro_unused_edges++;
                fault($sformatf("macro %s clocked without an access at %s, %s at %b",
                                macro, pin == 0 ? "wclk" : "rclk", pin == 0 ? "wen_in" : "ren_in", enable));
            end
        end
    endfunction

    final begin
        $display("MACRO CLOCK %s: wclk %0d edges for %0d writes, rclk %0d edges for %0d reads, %0d and %0d in reset",
                 macro, edges[0], accesses[0], edges[1], accesses[1], reset_edges[0], reset_edges[1]);
    end

    function automatic void fault(string text);
        faults++;
        if (faults <= 20) begin
            $display("GATE FAULT %0.3f ns: %s", $realtime, text);
        end
    endfunction

endmodule

// Each release compiles one macro model, so one of these binds finds no
// target. The resets are those of the destination queue above the macro,
// so the probes watch the RTL alone.
bind fakeregfile_128x64 hvx_macro_clock_probe u_clock_probe (
    .write_clock   (wclk),
    .write_enable  (wen_in),
    .write_reset_n (hvx_dest_queue.write_reset_n),
    .read_clock    (rclk),
    .read_enable   (ren_in),
    .read_reset_n  (hvx_dest_queue.read_reset_n)
);

bind fakeregfile_64x64 hvx_macro_clock_probe u_clock_probe (
    .write_clock   (wclk),
    .write_enable  (wen_in),
    .write_reset_n (hvx_dest_queue.write_reset_n),
    .read_clock    (rclk),
    .read_enable   (ren_in),
    .read_reset_n  (hvx_dest_queue.read_reset_n)
);

// One per clock gate cell of the block
module hvx_gate_probe (
    input wire clock,
    input wire enable,
    input wire gated_clock
);

    timeunit      1ns;
    timeprecision 1ps;

    import hvx_gate_check_pkg::*;

    string       name;
    bit          tied_open;
    int          head_of;
    int unsigned head_edges;
    logic        enable_seen;

    // The gates that stand in for ungated port registers keep running
    initial begin
        name      = $sformatf("%m");
        tied_open = contains(name, "u_port_gate.");
        gates++;
        port_gates += tied_open;
        head_of    = -1;
        for (int s = 0; s < 4; s++) begin
            if (contains(name, $sformatf("g_stager[%0d].u_stager.u_head_gate.", s))) begin
                head_of = s;
                head_gates++;
            end
        end
        head_edges = 0;
    end

    // A stager head is written once for each vector that enters it, so its
    // leaf gate passes exactly that many edges
    always @(negedge hvx_tb.heads_counted) begin
        if (head_of >= 0) begin
            head_checks++;
            if (head_edges != hvx_tb.head_entries[head_of]) begin
                fault($sformatf("passes %0d edges for %0d vectors entering stager head %0d",
                                head_edges, hvx_tb.head_entries[head_of], head_of));
            end
            head_edges = 0;
        end
    end

    // Enable as the cell's latch holds it through the high phase
    always @(clock or enable) begin
        if (clock === 1'b0) begin
            enable_seen = enable;
        end
    end

    always @(posedge clock) begin
        #0.001;
        if (hvx_tb.test_mode === 1'b1) begin
            test_edges++;
            if (hvx_tb.tclk !== 1'b1) begin
                fault("takes an edge that is not one of tclk in test mode");
            end
            if (gated_clock !== 1'b1) begin
                fault("stops an edge of its root in test mode");
            end
        end else if (hvx_tb.test_mode === 1'b0 && enable_seen !== 1'bx) begin
            if (gated_clock !== enable_seen) begin
                fault($sformatf("passes %b with its enable at %b in functional mode", gated_clock, enable_seen));
            end
            if (hvx_tb.heads_counted && head_of >= 0 && gated_clock === 1'b1) begin
                head_edges++;
            end
            if (hvx_tb.gates_resting) begin
                resting_edges++;
                if (gated_clock === 1'b1 && !tied_open) begin
                    fault("passes an edge while the block is idle");
                end
            end
        end
    end

    function automatic void fault(string text);
        faults++;
        if (faults <= 20) begin
            $display("GATE FAULT %0.3f ns: %s %s", $realtime, name, text);
        end
    endfunction

endmodule

// Verdict at the end of the run
module hvx_gate_report;

    import hvx_gate_check_pkg::*;

    // One for the valid and credit registers of each stager, one for the
    // valid register of each merge
    localparam int unsigned PORT_GATES = 8;

    final begin
        string totals;
        string reason;
        totals = $sformatf("%0d gates (%0d port gates), %0d edges while idle, %0d in test mode, %0d stager heads counted, %0d faults",
                           gates, port_gates, resting_edges, test_edges, head_checks, faults);
        reason = "";
        if (gates == 0) begin
            reason = "no clock gate cell to watch";
        end else if (port_gates != PORT_GATES) begin
            reason = $sformatf("%0d port gates found by name, expected %0d", port_gates, PORT_GATES);
        end else if ($test$plusargs("gate_check_idle") && resting_edges == 0) begin
            reason = "no idle cycle seen";
        end else if ($test$plusargs("gate_check_test_mode") && test_edges == 0) begin
            reason = "no edge in test mode seen";
        end else if ($test$plusargs("gate_check_heads") && (head_gates != 4 || head_checks != 4)) begin
            reason = $sformatf("%0d stager head gates found by name and %0d counted, expected 4", head_gates, head_checks);
        end else if (faults > 0) begin
            reason = "faults found";
        end

        // Bank macros
        totals = $sformatf("%s, %0d bank macros took %0d wclk edges for %0d writes and %0d rclk edges for %0d reads, %0d in reset, %0d without an access",
                           totals, macro_probes, macro_write_edges, macro_writes, macro_read_edges, macro_reads,
                           macro_reset_edges, macro_unused_edges);
        if (reason == "" && macro_banks != 8'hff) begin
            reason = $sformatf("bank macros found in banks %b by name, expected all 8", macro_banks);
        end else if (reason == "" && (macro_writes == 0 || macro_reads == 0)) begin
            reason = "no bank macro write or read seen";
        end

        if (reason == "") begin
            $display("GATE PASS: %s", totals);
        end else begin
            $display("GATE FAIL: %s, %s", reason, totals);
            $error("clock gate check failed");
        end
    end

endmodule

// Bound to the kit's gate cell rather than the wrapper, so that a flattened
// copy of the block is watched as well
bind ICGx1_ASAP7_75t_R hvx_gate_probe u_gate_probe (
    .clock       (CLK),
    .enable      (ENA),
    .gated_clock (GCLK)
);

bind hvx_tb hvx_gate_report u_gate_report ();
