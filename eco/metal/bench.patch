diff -ru a/model/hvx_ref_model.sv b/model/hvx_ref_model.sv
--- a/model/hvx_ref_model.sv	2026-12-24 22:15:37.336440492 +0000
+++ b/model/hvx_ref_model.sv	2026-12-24 22:15:37.348874275 +0000
@@ -34,6 +34,7 @@
         int unsigned dest_limit    [4][4];
         bit [4:0]    gate_enable;
         bit [3:0]    overflow;
+        bit [3:0]    no_credit;
         bit [31:0]   count         [4][4];
 
         // Streams
@@ -75,6 +76,7 @@
             end
             gate_enable = GATE_ENABLE_RESET;
             overflow    = 4'h0;
+            no_credit   = 4'h0;
         endfunction
 
         // irst_n clears every vector held in the block
@@ -135,6 +137,12 @@
             dropped[s]++;
         endfunction
 
+        // From release 1.3 on, a vector that leaves the input register while
+        // its pipe holds no unused credit sets OVERFLOW[4+s], dropped or not
+        function void credit_missing(int s);
+            no_credit[s] = 1'b1;
+        endfunction
+
         // Checks one egress transfer; returns 0 and sets last_error on a fault
         function bit deliver(int d, int s, bit [53:0] vector);
             int found;
@@ -246,7 +254,8 @@
             end else if (address == ADDRESS_GATE_ENABLE) begin
                 gate_enable = data[4:0];
             end else if (address == ADDRESS_OVERFLOW) begin
-                overflow = overflow & ~data[3:0];
+                overflow  = overflow & ~data[3:0];
+                no_credit = no_credit & ~data[7:4];
             end else if (is_count(address)) begin
                 count[address[3:2]][address[1:0]] = data;
             end
@@ -277,7 +286,7 @@
             end else if (address == ADDRESS_GATE_ENABLE) begin
                 return {27'd0, gate_enable};
             end else if (address == ADDRESS_OVERFLOW) begin
-                return {28'd0, overflow};
+                return {24'd0, no_credit, overflow};
             end else if (is_count(address)) begin
                 return count[address[3:2]][address[1:0]];
             end
diff -ru a/tb/hvx_tb.sv b/tb/hvx_tb.sv
--- a/tb/hvx_tb.sv
+++ b/tb/hvx_tb.sv
@@ -83,6 +83,7 @@
     int unsigned  source_percent    [4];
     bit [3:0]     source_dest_mask  [4];
     bit           source_misbehave  [4];
+    bit           source_eager      [4];
     int           stager_room       [4];
     bit           irst_garbage;
     int unsigned  credits           [4];
@@ -406,14 +407,72 @@
                 irst_low_iclk = 0;
             end
             for (int s = 0; s < 4; s++) begin
-                drive_source(s);
-                sample_credit(s);
+                // An eager pipe spends a credit in the cycle that gives it
+                if (source_eager[s]) begin
+                    sample_credit(s);
+                    drive_source(s);
+                end else begin
+                    drive_source(s);
+                    sample_credit(s);
+                end
             end
             -> iclk_tick;
         end
     end
 
     // ------------------------------------------------------------------------
+    // Unused credits at the pipes (release 1.3 on)
+    // ------------------------------------------------------------------------
+
+    // The block counts a credit as held from the cycle in which in<s>_credit
+    // is 1, and a vector in the input register in that cycle may use it. The
+    // drivers spend a credit only from the cycle after, so an obeying pipe
+    // never meets an empty ledger.
+    int unsigned     unused_credits [4];
+    longint unsigned unpaid_cycle   [4];
+    int unsigned     unpaid_total   [4];
+
+    // Sampled half a drive delay after the edge, when in_valid still holds
+    // the vector taken at that edge and in_credit shows the new cycle's
+    // credit. iclk_cycle moves to the new cycle only at the drive delay.
+    // The first edge after irst_n rises takes what was driven while it was
+    // low, which the block ignores.
+    initial begin : credit_ledger
+        bit ledger_reset;
+        ledger_reset = 1'b1;
+        wait (clocks_configured);
+        forever begin
+            @(posedge iclk);
+            #(DRIVE_DELAY / 2.0);
+            if (irst_n !== 1'b1 || ledger_reset) begin
+                ledger_reset = irst_n !== 1'b1;
+                for (int s = 0; s < 4; s++) begin
+                    unused_credits[s] = 0;
+                end
+                continue;
+            end
+            for (int s = 0; s < 4; s++) begin
+                if (in_credit[s] === 1'b1) begin
+                    unused_credits[s]++;
+                end
+                if (in_valid[s] !== 1'b1) begin
+                    continue;
+                end
+                if (unused_credits[s] > 0) begin
+                    unused_credits[s]--;
+                end else begin
+                    unpaid_cycle[s] = iclk_cycle + 1;
+                    unpaid_total[s]++;
+                    model.credit_missing(s);
+                    if (!source_misbehave[s]) begin
+                        report_error($sformatf("source %0d sent a vector without a credit while obeying its credits", s));
+                    end
+                end
+            end
+        end
+    end
+
+    // ------------------------------------------------------------------------
     // Egress sinks and link checks (eclk)
     // ------------------------------------------------------------------------
 
@@ -688,6 +747,9 @@
         end
         expected = model.read_register(address);
         model.read_performed(address, data);
+        if (address == ADDRESS_OVERFLOW) begin
+            note_flag_expected(expected);
+        end
         if (model.is_count(address) && !count_exact) begin
             return;
         end
@@ -696,6 +758,17 @@
         end
     endtask
 
+    // A run that expects a no_credit flag set says so once, so that the
+    // check of the testbench on release 1.2 can require it to fail there
+    bit flag_expected_noted = 1'b0;
+
+    function automatic void note_flag_expected(bit [31:0] expected);
+        if (expected[7:4] != 4'h0 && !flag_expected_noted) begin
+            flag_expected_noted = 1'b1;
+            $display("EXPECTED no_credit set");
+        end
+    endfunction
+
     // A lowered ingress limit lets the pipe keep what it holds
     function automatic void note_limit_write(bit [15:0] address);
         int s;
@@ -1044,6 +1117,7 @@
     // Sustained uniform workload and its throughput figure
     task automatic test_workload();
         int unsigned per_kilocycle;
+        bit [31:0]   flags;
         realtime     window_start;
         set_all_ready(READY_HIGH, 100);
         set_all_sources(1'b1, 32'hFFFF_FFFF, 100, 4'hF);
@@ -1061,6 +1135,14 @@
         per_kilocycle = window_transfers * 1000 / window_cycles;
         stop_sources();
         drain(4000);
+
+        // Pipes that obey their credits never set no_credit (release 1.3 on).
+        // The flags are sticky, so one read after the drain covers every
+        // vector of the run.
+        reg_read_from(ADDRESS_OVERFLOW, flags);
+        if (flags[7:4] != 4'h0) begin
+            report_error($sformatf("OVERFLOW reads %h after the sustained workload, with no_credit set", flags));
+        end
         check_at_rest();
         $display("FIGURE vectors_per_kilocycle %0d", per_kilocycle);
         if (per_kilocycle < THROUGHPUT_GOAL) begin
@@ -1668,6 +1750,478 @@
         end
     endtask
 
+    // ------------------------------------------------------------------------
+    // Credit-violation flags (release 1.3 on)
+    // ------------------------------------------------------------------------
+
+    // An access started at rclk cycle flag_tick + n x flag_period_rclk is
+    // performed in iclk cycle flag_cycle + n x flag_period_iclk
+    int unsigned     flag_period_rclk;
+    int unsigned     flag_period_iclk;
+    longint unsigned flag_tick;
+    longint unsigned flag_cycle;
+
+    function automatic bit [31:0] flag_bits(int s, bit dropped);
+        return 32'(1 << (4 + s)) | (dropped ? 32'(1 << s) : 32'd0);
+    endfunction
+
+    // A write that raises ING_LIMIT[c] one above the credits that pipe c
+    // holds returns one credit, decided in the cycle after the write and
+    // seen at the port a cycle later. That credit dates the write, and with
+    // it every access started a whole phase period later.
+    task automatic time_flag_accesses();
+        bit [31:0]       ignored;
+        int              status;
+        int              c;
+        longint unsigned start_cycle;
+        longint unsigned seen;
+
+        phase_period(flag_period_rclk, flag_period_iclk);
+        if (flag_period_rclk > 4000) begin
+            report_error($sformatf("rclk and iclk meet at one phase only every %0d rclk cycles", flag_period_rclk));
+        end
+
+        // Pipe c holds one credit fewer than the stager depth and gets none back
+        c = random_below(4);
+        wait_rclk(1);
+        reg_write_to(ADDRESS_INGRESS_LIMIT + 16'(c), stage_depth - 1);
+        set_source(c, 1'b1, 1, 100, 4'hF);
+        wait_sources_idle();
+        drain(500);
+        wait_iclk(20);
+        if (credits[c] != stage_depth - 1 || unused_credits[c] != stage_depth - 1) begin
+            report_error($sformatf("source %0d holds %0d credits (%0d by the ledger) before the timing write, expected %0d",
+                                   c, credits[c], unused_credits[c], stage_depth - 1));
+        end
+
+        wait_rclk(1);
+        flag_tick   = rclk_cycle + 2;
+        start_cycle = 0;
+        seen        = 0;
+        fork
+            access_at_tick(flag_tick, 1'b1, ADDRESS_INGRESS_LIMIT + 16'(c), stage_depth, ignored, status);
+            begin
+                while (rclk_cycle < flag_tick) begin
+                    wait_rclk(1);
+                end
+                start_cycle = iclk_cycle;
+                for (int i = 0; i < 40 && seen == 0; i++) begin
+                    wait_iclk(1);
+                    if (in_credit[c] === 1'b1) begin
+                        seen = iclk_cycle;
+                    end
+                end
+            end
+        join
+        model.write_register(ADDRESS_INGRESS_LIMIT + 16'(c), stage_depth);
+        flag_cycle = seen - 2;
+        if (status != ACCESS_DONE || seen == 0) begin
+            report_error($sformatf("no credit on in%0d_credit after its ingress limit was raised", c));
+        end else if (flag_cycle < start_cycle + 2 || flag_cycle > start_cycle + 12) begin
+            report_error($sformatf("ingress limit write performed %0d iclk cycles after its rclk edge",
+                                   flag_cycle - start_cycle));
+        end
+        $display("FLAG TIMING ingress limit write performed %0d iclk cycles after its rclk edge, phase period %0d rclk cycles",
+                 flag_cycle - start_cycle, flag_period_rclk);
+        wait_iclk(20);
+    endtask
+
+    // First phase period whose start is at least three rclk cycles away
+    function automatic longint unsigned flag_slot();
+        return (rclk_cycle + 3 - flag_tick + flag_period_rclk - 1) / flag_period_rclk;
+    endfunction
+
+    // Source s sends one vector, which is in the input register in iclk
+    // cycle due[s] (0 for no vector). The ledger must find the sources in
+    // unpaid without a credit there, and the others with one.
+    task automatic send_at_cycles(int d, longint unsigned due [4], bit [3:0] unpaid);
+        longint unsigned last;
+        int unsigned     unpaid_before [4];
+        last = 0;
+        unpaid_before = unpaid_total;
+        for (int s = 0; s < 4; s++) begin
+            if (due[s] > last) begin
+                last = due[s];
+            end
+        end
+        wait_iclk(1);
+        for (int s = 0; s < 4; s++) begin
+            if (due[s] != 0 && due[s] < iclk_cycle + 2) begin
+                report_error($sformatf("vector of source %0d due in iclk cycle %0d scheduled late, at %0d",
+                                       s, due[s], iclk_cycle));
+            end
+        end
+        while (iclk_cycle + 2 <= last) begin
+            for (int s = 0; s < 4; s++) begin
+                if (due[s] == iclk_cycle + 2) begin
+                    set_source(s, 1'b1, 1, 100, 4'(1 << d));
+                end
+            end
+            wait_iclk(1);
+        end
+        wait_iclk(2);
+        for (int s = 0; s < 4; s++) begin
+            if (due[s] == 0) begin
+                continue;
+            end
+            if (unpaid[s] && (unpaid_total[s] != unpaid_before[s] + 1 || unpaid_cycle[s] != due[s])) begin
+                report_error($sformatf("vector of source %0d without a credit in iclk cycle %0d, due in %0d",
+                                       s, unpaid_cycle[s], due[s]));
+            end
+            if (!unpaid[s] && unpaid_total[s] != unpaid_before[s]) begin
+                report_error($sformatf("vector of source %0d due in iclk cycle %0d found no credit", s, due[s]));
+            end
+        end
+    endtask
+
+    // The sources in mask stall behind destination d at their ingress
+    // limits with every credit spent, so that their next vectors come
+    // without a credit. A source at the stager depth then has its FIFO full.
+    task automatic stall_sources(bit [3:0] mask, int d, int unsigned limit [4]);
+        bit busy;
+        wait_rclk(1);
+        for (int s = 0; s < 4; s++) begin
+            if (mask[s]) begin
+                reg_write_to(ADDRESS_INGRESS_LIMIT + 16'(s), limit[s]);
+                reg_write_to(dest_limit_address(s, d), 1);
+            end
+        end
+
+        // Credits above a lowered limit spent elsewhere
+        for (int s = 0; s < 4; s++) begin
+            if (mask[s]) begin
+                set_source(s, 1'b1, credits[s], 100, 4'hF & ~4'(1 << d));
+            end
+        end
+        wait_sources_idle();
+        drain(2000);
+        wait_iclk(20);
+
+        set_ready(d, READY_LOW, 0);
+        for (int round = 0; round < 8; round++) begin
+            busy = 1'b0;
+            for (int s = 0; s < 4; s++) begin
+                if (mask[s] && credits[s] > 0) begin
+                    set_source(s, 1'b1, credits[s], 100, 4'(1 << d));
+                    busy = 1'b1;
+                end
+            end
+            if (!busy) begin
+                break;
+            end
+            wait_sources_idle();
+            wait_iclk(40);
+        end
+        for (int s = 0; s < 4; s++) begin
+            if (!mask[s]) begin
+                continue;
+            end
+            if (credits[s] != 0 || unused_credits[s] != 0) begin
+                report_error($sformatf("source %0d holds %0d credits (%0d by the ledger) stalled behind destination %0d",
+                                       s, credits[s], unused_credits[s], d));
+            end
+            source_misbehave[s] = 1'b1;
+            stager_room[s]      = stage_depth - limit[s];
+            credit_tracking[s]  = 1'b0;
+        end
+    endtask
+
+    // Back to the default limits; the pipes get every credit back
+    task automatic release_sources(bit [3:0] mask, int d);
+        for (int s = 0; s < 4; s++) begin
+            if (mask[s]) begin
+                source_misbehave[s] = 1'b0;
+            end
+        end
+        wait_rclk(1);
+        for (int s = 0; s < 4; s++) begin
+            if (mask[s]) begin
+                reg_write_to(dest_limit_address(s, d), DEST_LIMIT_RESET);
+                reg_write_to(ADDRESS_INGRESS_LIMIT + 16'(s), stage_depth);
+            end
+        end
+        drain(4000);
+        wait_iclk(20);
+        for (int s = 0; s < 4; s++) begin
+            if (mask[s]) begin
+                credit_tracking[s] = 1'b1;
+            end
+        end
+        check_credits_at_rest();
+    endtask
+
+    // OVERFLOW read in the first rclk cycle after the pin of reset which
+    // (irst_n, erst_n, rrst_n) rises. Only irst_n clears the flags.
+    task automatic read_flags_after_reset(int which, bit [31:0] expected);
+        bit [31:0] data;
+        int        status;
+        string     name;
+        case (which)
+            0:       @(posedge irst_n);
+            1:       @(posedge erst_n);
+            default: @(posedge rrst_n);
+        endcase
+        name = which == 0 ? "irst_n" : (which == 1 ? "erst_n" : "rrst_n");
+        note_flag_expected(expected);
+        register_access(1'b0, ADDRESS_OVERFLOW, 32'd0, 1'b0, data, status);
+        if (status != ACCESS_DONE) begin
+            report_error($sformatf("OVERFLOW read in the first cycle after %s not acknowledged", name));
+        end else if (data !== expected) begin
+            report_error($sformatf("OVERFLOW reads %h in the first cycle after %s, expected %h", data, name, expected));
+        end
+    endtask
+
+    // Pipes that break the credit rule, against OVERFLOW[7:4]
+    task automatic test_no_credit();
+        int              order [4];
+        int unsigned     limit [4];
+        bit              drops [4];
+        longint unsigned due   [4];
+        longint unsigned slot;
+        longint unsigned performed;
+        bit [31:0]       data;
+        bit [31:0]       expected;
+        bit [31:0]       held_flags;
+        int              status;
+        int              d;
+        int              s;
+        int              other;
+
+        // Flags left by earlier vectors sent without a credit
+        wait_rclk(1);
+        reg_write_to(ADDRESS_OVERFLOW, 32'hFF);
+        reg_check(ADDRESS_OVERFLOW);
+
+        // Pipes at low limits that spend each credit in the cycle that gives
+        // it, under random back-pressure, never set a flag
+        for (int i = 0; i < 4; i++) begin
+            reg_write_to(ADDRESS_INGRESS_LIMIT + 16'(i), random_range(1, 3));
+            source_eager[i] = 1'b1;
+            set_random_ready_pattern(i);
+        end
+        set_all_sources(1'b1, 32'hFFFF_FFFF, 100, 4'hF);
+        wait_iclk(3000);
+        stop_sources();
+        drain(4000);
+        reg_read_from(ADDRESS_OVERFLOW, data);
+        if (data !== 32'd0) begin
+            report_error($sformatf("OVERFLOW reads %h after pipes that obey their credits", data));
+        end
+        for (int i = 0; i < 4; i++) begin
+            source_eager[i] = 1'b0;
+            reg_write_to(ADDRESS_INGRESS_LIMIT + 16'(i), stage_depth);
+        end
+        check_at_rest();
+
+        set_all_ready(READY_HIGH, 100);
+        time_flag_accesses();
+
+        // Two sources accepted at a lowered limit, two dropped at a full stager
+        for (int i = 0; i < 4; i++) begin
+            order[i] = i;
+        end
+        for (int i = 3; i > 0; i--) begin
+            int j;
+            int swap;
+            j        = random_below(i + 1);
+            swap     = order[i];
+            order[i] = order[j];
+            order[j] = swap;
+        end
+        for (int i = 0; i < 4; i++) begin
+            drops[order[i]] = i % 2;
+            limit[order[i]] = drops[order[i]] ? stage_depth : random_range(2, stage_depth - 6);
+        end
+        d = random_below(4);
+        stall_sources(4'hF, d, limit);
+        reg_check(ADDRESS_OVERFLOW);
+
+        // A limit raised in cycle w gives a stalled pipe its only credit in
+        // cycle w + 2. A vector in the input register in that cycle takes
+        // it, and one a cycle earlier finds none.
+        for (int i = 0; i < 2; i++) begin
+            int unsigned held;
+            s         = order[2 * i];
+            held      = stage_depth - stager_room[s];
+            slot      = flag_slot();
+            performed = flag_cycle + slot * flag_period_iclk;
+            due       = '{0, 0, 0, 0};
+            due[s]    = performed + 1 + i;
+            fork
+                access_at_tick(flag_tick + slot * flag_period_rclk, 1'b1, ADDRESS_INGRESS_LIMIT + 16'(s), held + 1,
+                               data, status);
+                send_at_cycles(d, due, i == 0 ? 4'(1 << s) : 4'h0);
+            join
+            model.write_register(ADDRESS_INGRESS_LIMIT + 16'(s), held + 1);
+            wait_iclk(10);
+
+            // The drivers count the credit as unspent either way
+            if (i == 0) begin
+                set_source(s, 1'b1, 1, 100, 4'(1 << d));
+                wait_sources_idle();
+            end else begin
+                credits[s] = 0;
+            end
+        end
+        wait_iclk(10);
+        wait_rclk(1);
+        reg_read_from(ADDRESS_OVERFLOW, data);
+        expected = flag_bits(order[0], 1'b0);
+        note_flag_expected(expected);
+        if (data !== expected) begin
+            report_error($sformatf("OVERFLOW reads %h after source %0d sent a cycle ahead of its only credit and source %0d in the cycle of it, expected %h",
+                                   data, order[0], order[2], expected));
+        end
+        for (int i = 0; i < 4; i++) begin
+            if (credits[i] != 0 || unused_credits[i] != 0) begin
+                report_error($sformatf("source %0d holds %0d credits (%0d by the ledger) after the credit timing case",
+                                       i, credits[i], unused_credits[i]));
+            end
+        end
+        reg_write_to(ADDRESS_OVERFLOW, 32'hFF);
+        reg_check(ADDRESS_OVERFLOW);
+
+        // A read performed in cycle r shows a vector of cycle r - 1 and not
+        // one of cycle r
+        slot      = flag_slot();
+        performed = flag_cycle + slot * flag_period_iclk;
+        for (int i = 0; i < 4; i++) begin
+            due[order[i]] = i < 2 ? performed - 1 : performed;
+        end
+        fork
+            access_at_tick(flag_tick + slot * flag_period_rclk, 1'b0, ADDRESS_OVERFLOW, 32'd0, data, status);
+            send_at_cycles(d, due, 4'hF);
+        join
+        expected = flag_bits(order[0], drops[order[0]]) | flag_bits(order[1], drops[order[1]]);
+        note_flag_expected(expected);
+        if (status == ACCESS_DONE && data !== expected) begin
+            report_error($sformatf("OVERFLOW read in iclk cycle %0d reads %h, expected %h: sources %0d and %0d without a credit in the cycle before, %0d and %0d in that cycle",
+                                   performed, data, expected, order[0], order[1], order[2], order[3]));
+        end
+        wait_rclk(1);
+        reg_check(ADDRESS_OVERFLOW);
+
+        // A clear performed in cycle c takes a flag set in cycle c - 1 and
+        // leaves one set in cycle c
+        slot      = flag_slot();
+        performed = flag_cycle + slot * flag_period_iclk;
+        for (int i = 0; i < 4; i++) begin
+            due[order[i]] = i < 2 ? performed : performed - 1;
+        end
+        fork
+            access_at_tick(flag_tick + slot * flag_period_rclk, 1'b1, ADDRESS_OVERFLOW,
+                           (random_word() & 32'hFFFF_FF00) | 32'hFF, data, status);
+            send_at_cycles(d, due, 4'hF);
+        join
+        expected = flag_bits(order[0], drops[order[0]]) | flag_bits(order[1], drops[order[1]]);
+        model.overflow  = expected[3:0];
+        model.no_credit = expected[7:4];
+        wait_rclk(1);
+        reg_read_from(ADDRESS_OVERFLOW, data);
+        note_flag_expected(expected);
+        if (status == ACCESS_DONE && data !== expected) begin
+            report_error($sformatf("OVERFLOW cleared in iclk cycle %0d reads %h, expected %h: sources %0d and %0d without a credit in that cycle, %0d and %0d in the cycle before",
+                                   performed, data, expected, order[0], order[1], order[2], order[3]));
+        end
+
+        // Set again, then a write of 0 leaves a flag and one of 1 clears only its own
+        set_source(order[2], 1'b1, 1, 100, 4'(1 << d));
+        set_source(order[3], 1'b1, 1, 100, 4'(1 << d));
+        wait_sources_idle();
+        wait_iclk(10);
+        wait_rclk(1);
+        reg_check(ADDRESS_OVERFLOW);
+        reg_write_to(ADDRESS_OVERFLOW, (random_word() & 32'hFFFF_FF00) | 32'h0F);
+        reg_check(ADDRESS_OVERFLOW);
+        s = order[random_below(4)];
+        reg_write_to(ADDRESS_OVERFLOW, 32'(1 << (4 + s)));
+        reg_check(ADDRESS_OVERFLOW);
+        set_source(s, 1'b1, 1, 100, 4'(1 << d));
+        wait_sources_idle();
+        wait_iclk(10);
+        wait_rclk(1);
+        reg_check(ADDRESS_OVERFLOW);
+        release_sources(4'hF, d);
+        reg_check(ADDRESS_OVERFLOW);
+
+        // erst_n and rrst_n leave the flags
+        held_flags = model.read_register(ADDRESS_OVERFLOW);
+        if (held_flags[7:4] != 4'hF) begin
+            report_error($sformatf("model holds OVERFLOW %h before the resets, expected every no_credit bit", held_flags));
+        end
+        fork
+            pulse_resets(1'b0, 1'b1, 1'b0, 0, ERST_MINIMUM + random_below(8), 0);
+            read_flags_after_reset(1, held_flags);
+        join
+        fork
+            pulse_resets(1'b0, 1'b0, 1'b1, 0, 0, RRST_MINIMUM + random_below(4));
+            read_flags_after_reset(2, held_flags);
+        join
+        wait_rclk(1);
+        reg_check(ADDRESS_OVERFLOW);
+
+        // Each flag cleared alone at rest, with the stager gates closed. An
+        // earlier test of the run may have left the stagers' gate enable at 0,
+        // which holds their root gates open.
+        reg_write_to(ADDRESS_GATE_ENABLE, GATE_ENABLE_RESET);
+        wait_iclk(50);
+        for (int i = 0; i < 4; i++) begin
+            reg_write_to(ADDRESS_OVERFLOW, 32'(1 << (4 + order[(i + 1) % 4])));
+            reg_check(ADDRESS_OVERFLOW);
+        end
+        reg_write_to(ADDRESS_OVERFLOW, 32'hF);
+        reg_check(ADDRESS_OVERFLOW);
+
+        // irst_n clears both fields under stalled pipes
+        d = random_below(4);
+        stall_sources(4'hF, d, limit);
+        set_all_sources(1'b1, 1, 100, 4'(1 << d));
+        wait_sources_idle();
+        wait_iclk(10);
+        wait_rclk(1);
+        reg_check(ADDRESS_OVERFLOW);
+        fork
+            pulse_resets(1'b1, 1'b0, 1'b0, IRST_MINIMUM + random_below(4), 0, 0);
+            read_flags_after_reset(0, 32'd0);
+        join
+        drain(2000);
+        check_at_rest();
+
+        // One pipe breaks the rule under erst_n, which leaves the stagers
+        // taking vectors, while the others stream on their credits
+        s     = random_below(4);
+        d     = random_below(4);
+        stall_sources(4'(1 << s), d, limit);
+        for (other = 0; other < 4; other++) begin
+            if (other != s) begin
+                set_source(other, 1'b1, 32'hFFFF_FFFF, 100, 4'hF & ~4'(1 << d));
+            end
+        end
+        wait_iclk(50);
+        fork
+            pulse_resets(1'b0, 1'b1, 1'b0, 0, ERST_MINIMUM + 160, 0);
+            begin
+                wait_eclk(ERST_MINIMUM);
+                set_source(s, 1'b1, 3, 100, 4'(1 << d));
+                wait_iclk(20);
+                wait_rclk(1);
+                reg_read_from(ADDRESS_OVERFLOW, data);
+                if (erst_n !== 1'b0) begin
+                    report_error("OVERFLOW read outlasted erst_n");
+                end
+            end
+        join
+        expected = flag_bits(s, drops[s]);
+        note_flag_expected(expected);
+        if (data !== expected) begin
+            report_error($sformatf("OVERFLOW reads %h with source %0d alone without credits, expected %h", data, s, expected));
+        end
+        stop_sources();
+        release_sources(4'(1 << s), d);
+        reg_write_to(ADDRESS_OVERFLOW, 32'hFF);
+        check_at_rest();
+    endtask
+
     // Register map, handshake and the resets that meet an access
     task automatic test_registers();
         bit [31:0] data;
@@ -3036,6 +3590,7 @@
             source_percent[s]   = 100;
             source_dest_mask[s] = 4'hF;
             source_misbehave[s] = 1'b0;
+            source_eager[s]     = 1'b0;
             stager_room[s]      = 0;
             credits[s]          = 0;
             credit_ceiling[s]   = STAGE_DEPTH_MAXIMUM;
@@ -3117,8 +3672,14 @@
             "latency":       test_latency();
             "order":         test_order();
             "backpressure":  test_backpressure();
-            "limits":        test_limits();
-            "registers":     test_registers();
+            "limits": begin
+                test_limits();
+                test_no_credit();
+            end
+            "registers": begin
+                test_registers();
+                test_no_credit();
+            end
             "resets":        test_resets();
             "reset_states":  test_reset_states();
             "bank_fill":     test_bank_fill();
