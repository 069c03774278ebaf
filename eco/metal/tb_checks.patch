diff -ru base/tb/hvx_gate_check.sv new/tb/hvx_gate_check.sv
--- a/tb/hvx_gate_check.sv
+++ b/tb/hvx_gate_check.sv
@@ -1,5 +1,5 @@
 // ============================================================================
-// hvx_gate_check.sv  Clock gate rules checked at every gate cell
+// hvx_gate_check.sv  Clock gate, flag clock and bridge hold rules
 // ============================================================================
 
 package hvx_gate_check_pkg;
@@ -11,6 +11,14 @@
     int unsigned faults;
     int unsigned head_gates;
     int unsigned head_checks;
+    int unsigned flag_gates;
+    int unsigned access_edges;
+    int unsigned flag_probes;
+    int unsigned flag_edges;
+    int unsigned flag_clears_closed [4];
+    int unsigned bridge_probes;
+    int unsigned handshakes;
+    int unsigned copies;
 
     function automatic bit contains(string text, string part);
         for (int i = 0; i + part.len() <= text.len(); i++) begin
@@ -27,6 +35,7 @@
 module hvx_gate_probe (
     input wire clock,
     input wire enable,
+    input wire test_enable,
     input wire gated_clock
 );
 
@@ -39,7 +48,9 @@
     bit          tied_open;
     int          head_of;
     int unsigned head_edges;
+    bit          flag_gate;
     logic        enable_seen;
+    logic        test_seen;
 
     // The gates that stand in for ungated port registers keep running
     initial begin
@@ -55,6 +66,13 @@
             end
         end
         head_edges = 0;
+
+        // From release 1.3 the root gates of stagers 1 and 2 clock the
+        // no_credit flags and also open for a register access, through
+        // their test input
+        flag_gate = contains(name, "g_stager[1].u_stager.u_root_gate.")
+                  | contains(name, "g_stager[2].u_stager.u_root_gate.");
+        flag_gates += flag_gate;
     end
 
     // A stager head is written once for each vector that enters it, so its
@@ -71,9 +89,10 @@
     end
 
     // Enable as the cell's latch holds it through the high phase
-    always @(clock or enable) begin
+    always @(clock or enable or test_enable) begin
         if (clock === 1'b0) begin
             enable_seen = enable;
+            test_seen   = test_enable;
         end
     end
 
@@ -87,6 +106,20 @@
             if (gated_clock !== 1'b1) begin
                 fault("stops an edge of its root in test mode");
             end
+        end else if (hvx_tb.test_mode === 1'b0 && flag_gate && enable_seen !== 1'bx && test_seen !== 1'bx) begin
+            if (gated_clock !== (enable_seen | test_seen)) begin
+                fault($sformatf("passes %b with its enable at %b and its test input at %b in functional mode",
+                                gated_clock, enable_seen, test_seen));
+            end
+            if (gated_clock === 1'b1 && enable_seen === 1'b0) begin
+                access_edges++;
+            end
+            if (hvx_tb.gates_resting) begin
+                resting_edges++;
+                if (gated_clock === 1'b1) begin
+                    fault("passes an edge while the block is idle");
+                end
+            end
         end else if (hvx_tb.test_mode === 1'b0 && enable_seen !== 1'bx) begin
             if (gated_clock !== enable_seen) begin
                 fault($sformatf("passes %b with its enable at %b in functional mode", gated_clock, enable_seen));
@@ -112,6 +145,173 @@
 
 endmodule
 
+// One per stager. The no_credit flag must take every iclk edge at which it
+// is set, cleared or reset, whichever clock drives it.
+module hvx_flag_clock_probe #(
+    parameter GATED = 0
+) (
+    input wire clock,
+    input wire flag_clock,
+    input wire reset_n,
+    input wire root_open,
+    input wire set,
+    input wire clear
+);
+
+    timeunit      1ns;
+    timeprecision 1ps;
+
+    import hvx_gate_check_pkg::*;
+
+    string   name;
+    int      stager;
+    realtime flag_edge;
+
+    initial begin
+        name   = $sformatf("%m");
+        stager = -1;
+        for (int s = 0; s < 4; s++) begin
+            if (contains(name, $sformatf("g_stager[%0d].u_stager.", s))) begin
+                stager = s;
+            end
+        end
+        flag_probes++;
+        flag_edge = -1.0;
+    end
+
+    always @(posedge flag_clock) begin
+        flag_edge = $realtime;
+    end
+
+    // Terms as they stand before the edge
+    always @(posedge clock) begin
+        realtime edge_time;
+        bit      reset_term;
+        bit      set_term;
+        bit      clear_term;
+        bit      closed;
+        edge_time  = $realtime;
+        reset_term = reset_n === 1'b0;
+        set_term   = set === 1'b1;
+        clear_term = clear === 1'b1;
+        closed     = root_open === 1'b0;
+        #0.001;
+        if (hvx_tb.test_mode === 1'b0 && (reset_term || set_term || clear_term)) begin
+            flag_edges++;
+            if (flag_edge != edge_time) begin
+                fault($sformatf("no_credit flag of stager %0d misses an edge with%s%s%s pending",
+                                stager, reset_term ? " a reset" : "", set_term ? " a set" : "",
+                                clear_term ? " a clear" : ""));
+            end
+            if (GATED != 0 && clear_term && closed && stager >= 0) begin
+                flag_clears_closed[stager]++;
+            end
+        end
+    end
+
+    function automatic void fault(string text);
+        faults++;
+        if (faults <= 20) begin
+            $display("GATE FAULT %0.3f ns: %s %s", $realtime, name, text);
+        end
+    endfunction
+
+endmodule
+
+// The held access words cross to iclk without synchronizers, so each must
+// have its value when the request level rises and keep it at every rclk
+// edge until the acknowledge is seen and the level falls
+module hvx_bridge_hold_probe (
+    input wire        rclk,
+    input wire        request_level,
+    input wire        reg_write,
+    input wire [15:0] reg_addr,
+    input wire [31:0] reg_wdata,
+    input wire        held_write,
+    input wire [15:0] held_address,
+    input wire [31:0] held_write_data,
+    input wire        iclk,
+    input wire        access_start,
+    input wire        access_write,
+    input wire [15:0] access_address,
+    input wire [31:0] access_write_data
+);
+
+    timeunit      1ns;
+    timeprecision 1ps;
+
+    import hvx_gate_check_pkg::*;
+
+    string name;
+
+    initial begin
+        name = $sformatf("%m");
+        bridge_probes++;
+    end
+
+    always @(posedge rclk) begin
+        logic        open;
+        logic [48:0] held;
+        logic [48:0] port;
+        open = request_level;
+        held = {held_write, held_address, held_write_data};
+        port = {reg_write, reg_addr, reg_wdata};
+        #0.001;
+        if (open === 1'b1) begin
+            check_word("write flag", held[48], held_write);
+            check_word("address", 32'(held[47:32]), 32'(held_address));
+            check_word("write data", held[31:0], held_write_data);
+        end else if (request_level === 1'b1) begin
+            handshakes++;
+            if ({held_write, held_address, held_write_data} !== port) begin
+                fault($sformatf("holds %h as the request level rises, not the request %h",
+                                {held_write, held_address, held_write_data}, port));
+            end
+        end
+    end
+
+    // The iclk side copies the held words only at the edge that starts an
+    // access, while the request level holds them stable. A copy at any
+    // other edge can catch a word as the rclk side changes it.
+    always @(posedge iclk) begin
+        logic        start;
+        logic        level;
+        logic [48:0] copy;
+        start = access_start;
+        level = request_level;
+        copy  = {access_write, access_address, access_write_data};
+        #0.001;
+        if (start === 1'b1) begin
+            copies++;
+            if (level !== 1'b1) begin
+                fault("starts an access with the request level at 0");
+            end
+            if ({access_write, access_address, access_write_data} !== {held_write, held_address, held_write_data}) begin
+                fault($sformatf("copies %h at the start of an access, not the held %h",
+                                {access_write, access_address, access_write_data},
+                                {held_write, held_address, held_write_data}));
+            end
+        end else if ({access_write, access_address, access_write_data} !== copy) begin
+            fault($sformatf("copies a held word outside the start of an access, %h to %h",
+                            copy, {access_write, access_address, access_write_data}));
+        end
+    end
+
+    task automatic check_word(string word, logic [31:0] earlier, logic [31:0] later);
+        if (later !== earlier) begin
+            fault($sformatf("held %s changed from %h to %h with the request level at 1", word, earlier, later));
+        end
+    endtask
+
+    function automatic void fault(string text);
+        faults++;
+        if (faults <= 20) begin
+            $display("GATE FAULT %0.3f ns: %s %s", $realtime, name, text);
+        end
+    endfunction
+
+endmodule
+
 // Verdict at the end of the run
 module hvx_gate_report;
 
@@ -126,6 +326,9 @@
         string reason;
         totals = $sformatf("%0d gates (%0d port gates), %0d edges while idle, %0d in test mode, %0d stager heads counted, %0d faults",
                            gates, port_gates, resting_edges, test_edges, head_checks, faults);
+        totals = $sformatf("%s, %0d flag gates passed %0d edges by their test input, %0d flag edges due, %0d and %0d flag clears at stagers 1 and 2 with the root enable at 0, %0d register handshakes held, %0d held copies taken",
+                           totals, flag_gates, access_edges, flag_edges, flag_clears_closed[1], flag_clears_closed[2],
+                           handshakes, copies);
         reason = "";
         if (gates == 0) begin
             reason = "no clock gate cell to watch";
@@ -137,6 +340,13 @@
             reason = "no edge in test mode seen";
         end else if ($test$plusargs("gate_check_heads") && (head_gates != 4 || head_checks != 4)) begin
             reason = $sformatf("%0d stager head gates found by name and %0d counted, expected 4", head_gates, head_checks);
+        end else if (flag_probes != 4 || flag_gates != 2 || bridge_probes != 1) begin
+            reason = $sformatf("%0d flag probes, %0d flag gates and %0d bridge probes found, expected 4, 2 and 1 in the RTL",
+                               flag_probes, flag_gates, bridge_probes);
+        end else if (flag_clears_closed[1] == 0 || flag_clears_closed[2] == 0) begin
+            reason = "no flag clear of stager 1 or 2 seen with its root gate enable at 0";
+        end else if (handshakes == 0 || copies == 0) begin
+            reason = "no register handshake or held copy seen";
         end else if (faults > 0) begin
             reason = "faults found";
         end
@@ -155,7 +365,36 @@
 bind ICGx1_ASAP7_75t_R hvx_gate_probe u_gate_probe (
     .clock       (CLK),
     .enable      (ENA),
+    .test_enable (SE),
     .gated_clock (GCLK)
 );
 
+// The flag and bridge probes name RTL signals, so they watch the RTL alone
+bind hvx_stager hvx_flag_clock_probe #(
+    .GATED (NO_CREDIT_GATED)
+) u_flag_clock_probe (
+    .clock      (clock),
+    .flag_clock (no_credit_clock),
+    .reset_n    (reset_n),
+    .root_open  (root_open),
+    .set        (unpaid_arrival),
+    .clear      (no_credit_clear)
+);
+
+bind hvx_reg_bridge hvx_bridge_hold_probe u_hold_probe (
+    .rclk              (rclk),
+    .request_level     (request_level),
+    .reg_write         (reg_write),
+    .reg_addr          (reg_addr),
+    .reg_wdata         (reg_wdata),
+    .held_write        (held_write),
+    .held_address      (held_address),
+    .held_write_data   (held_write_data),
+    .iclk              (iclk),
+    .access_start      (access_start),
+    .access_write      (access_write),
+    .access_address    (access_address),
+    .access_write_data (access_write_data)
+);
+
 bind hvx_tb hvx_gate_report u_gate_report ();
diff -ru base/tb/hvx_tb.sv new/tb/hvx_tb.sv
--- a/tb/hvx_tb.sv
+++ b/tb/hvx_tb.sv
@@ -3502,6 +3502,138 @@
         check_at_rest();
     endtask
 
+    // ------------------------------------------------------------------------
+    // Vectors through eclk in a capture
+    // ------------------------------------------------------------------------
+
+    function automatic logic [56:0] egress_pins(int d);
+        return {out_valid[d], out_source[d], out_vector[d]};
+    endfunction
+
+    task automatic sample_pins(output logic [56:0] egress [4], output logic [3:0] credit);
+        for (int d = 0; d < 4; d++) begin
+            egress[d] = egress_pins(d);
+        end
+        credit = in_credit;
+    endtask
+
+    task automatic compare_pins(logic [56:0] egress [4], logic [3:0] credit, string when);
+        for (int d = 0; d < 4; d++) begin
+            if (egress_pins(d) !== egress[d]) begin
+                report_error($sformatf("out%0d changed %s: valid, source and vector %h, before %h",
+                                       d, when, egress_pins(d), egress[d]));
+            end
+        end
+        if (in_credit !== credit) begin
+            report_error($sformatf("in_credit changed %s: %b, before %b", when, in_credit, credit));
+        end
+    endtask
+
+    // In a capture every flop takes tclk at its rising edge, the eclk
+    // domain included. A registered output can then change only just after
+    // a rising edge of tclk, never at a falling edge and never as test_mode
+    // changes with every clock low. The vector held at each stalled output
+    // leaves at the first edge if its ready is high. The capture overwrites
+    // the prefetch and skid words, so later vectors are judged by their
+    // timing alone, and both functional resets then clear the block.
+    task automatic test_eclk_capture();
+        logic [56:0] stalled [4];
+        logic [56:0] egress  [4];
+        logic [3:0]  credit;
+        bit   [3:0]  ready;
+        int unsigned edges;
+        int unsigned changes [4];
+
+        for (int trial = 0; trial < 2; trial++) begin
+            // Vectors queued for every destination behind stalled outputs
+            set_all_ready(READY_LOW, 0);
+            set_all_sources(1'b1, 16, 100, 4'hF);
+            wait_sources_idle();
+            wait_iclk(60);
+            for (int d = 0; d < 4; d++) begin
+                stalled[d] = egress_pins(d);
+                changes[d] = 0;
+                if (out_valid[d] !== 1'b1) begin
+                    report_error($sformatf("no vector waits at out%0d before the capture", d));
+                end
+            end
+
+            // Into test mode with every clock low
+            tclk_running = 1'b1;
+            park_clocks  = 1'b1;
+            wait (iclk_parked && eclk_parked && rclk_parked);
+            @(negedge tclk);
+            #(TCLK_PERIOD / 8);
+            sample_pins(egress, credit);
+            test_mode = 1'b1;
+            #(TCLK_PERIOD / 8);
+            compare_pins(egress, credit, "as test_mode rose");
+
+            ready     = trial == 0 ? 4'hF : 4'(random_range(1, 14));
+            out_ready = ready;
+            in_valid  = 4'h0;
+            edges     = random_range(6, 10);
+            for (int edge_index = 0; edge_index < edges; edge_index++) begin
+                @(posedge tclk);
+                if (edge_index == 0) begin
+                    for (int d = 0; d < 4; d++) begin
+                        if (ready[d] && stalled[d][56] === 1'b1
+                            && !model.deliver(d, int'(stalled[d][55:54]), stalled[d][53:0])) begin
+                            report_error($sformatf("first edge of the capture at out%0d: %s", d, model.last_error));
+                        end
+                    end
+                end
+                #(TCLK_PERIOD / 4);
+                for (int d = 0; d < 4; d++) begin
+                    if (egress_pins(d) !== egress[d]) begin
+                        changes[d]++;
+                    end
+                end
+                sample_pins(egress, credit);
+                @(negedge tclk);
+                #(TCLK_PERIOD / 4);
+                compare_pins(egress, credit, $sformatf("at falling edge %0d of tclk in a capture", edge_index + 1));
+            end
+            for (int d = 0; d < 4; d++) begin
+                if (changes[d] == 0) begin
+                    report_error($sformatf("out%0d never changed in a capture of %0d edges with %0d vectors queued",
+                                           d, edges, 16));
+                end
+            end
+
+            // Both functional resets act within the capture
+            irst_n = 1'b0;
+            erst_n = 1'b0;
+            model.mark_all_droppable();
+            repeat (4) @(posedge tclk);
+            @(negedge tclk);
+            #(TCLK_PERIOD / 4);
+            if (out_valid !== 4'h0 || in_credit !== 4'h0) begin
+                report_error($sformatf("out_valid %b and in_credit %b after both resets acted in a capture",
+                                       out_valid, in_credit));
+            end
+            sample_pins(egress, credit);
+            test_mode = 1'b0;
+            #(TCLK_PERIOD / 8);
+            compare_pins(egress, credit, "as test_mode fell");
+            park_clocks = 1'b0;
+            @(negedge tclk);
+            tclk_running = tclk_functional;
+
+            // Normal traffic after the resets
+            wait_iclk(IRST_MINIMUM);
+            set_all_ready(READY_HIGH, 100);
+            erst_n = 1'b1;
+            irst_n = 1'b1;
+            irst_released();
+            wait_iclk(RESET_GRACE);
+            set_all_sources(1'b1, 40, 100, 4'hF);
+            wait_sources_idle();
+            drain(4000);
+            check_at_rest();
+        end
+    endtask
+
     // Clocks running, no traffic
     task automatic test_idle();
         realtime window_start;
@@ -3542,6 +3674,11 @@
         end
         check_at_rest();
 
+        // Every no_credit flag cleared with the stagers idle, so that the
+        // root gates of stagers 1 and 2 open for the write alone
+        reg_write_to(ADDRESS_OVERFLOW, 32'hF0);
+        reg_check(ADDRESS_OVERFLOW);
+
         // Every gate opened by a capture in test mode
         test_capture(1'b0);
     endtask
@@ -3684,7 +3821,10 @@
             "reset_states":  test_reset_states();
             "bank_fill":     test_bank_fill();
             "credit_return": test_credit_return();
-            "egress_reset":  test_egress_reset();
+            "egress_reset": begin
+                test_egress_reset();
+                test_eclk_capture();
+            end
             "idle":          test_idle();
             default:         report_error($sformatf("unknown test %s", test_name));
         endcase
