--- a/model/hvx_ref_model.sv
+++ b/model/hvx_ref_model.sv
@@ -252,6 +252,23 @@
             end
         endfunction
 
+        // A read clears the counter in its cycle. The model counts a vector
+        // when it is accepted, so the value returned is taken off and the
+        // vectors not yet granted stay counted.
+        function void read_performed(bit [15:0] address, bit [31:0] data);
+            if (is_count(address)) begin
+                count[address[3:2]][address[1:0]] -= data;
+            end
+        endfunction
+
+        // A counter read with nothing in flight leaves 0, returned or not
+        function void read_at_rest(bit [15:0] address);
+            if (is_count(address)) begin
+                count[address[3:2]][address[1:0]] = 0;
+            end
+        endfunction
+
+        // Value held, without the side effect of a read
         function bit [31:0] read_register(bit [15:0] address);
             if (address <= 16'h0003) begin
                 return ingress_limit[address[1:0]];
--- a/tb/hvx_tb.sv
+++ b/tb/hvx_tb.sv
@@ -55,6 +55,7 @@
     int           rclk_period_ps;
     int unsigned  watchdog_us;
     int unsigned  error_count;
+    int unsigned  error_limit = ERROR_LIMIT;
     bit           monitor_active;
     bit           finishing;
     bit [31:0]    random_state;
@@ -137,10 +138,10 @@
 
     function automatic void report_error(string text);
         error_count++;
-        if (error_count <= ERROR_LIMIT) begin
+        if (error_count <= error_limit) begin
             $display("ERROR %0.3f ns: %s", $realtime, text);
         end
-        if (error_count == ERROR_LIMIT && !finishing) begin
+        if (error_count == error_limit && !finishing) begin
             finishing = 1'b1;
             $display("BENCH FAIL: %s stopped after %0d errors", test_name, error_count);
             $error("bench failed");
@@ -672,6 +673,9 @@
     task automatic reg_read_from(bit [15:0] address, output bit [31:0] data);
         int status;
         register_access(1'b0, address, 32'd0, 1'b0, data, status);
+        if (status == ACCESS_DONE) begin
+            model.read_performed(address, data);
+        end
     endtask
 
     task automatic reg_check(bit [15:0] address);
@@ -682,10 +686,11 @@
         if (status != ACCESS_DONE) begin
             return;
         end
+        expected = model.read_register(address);
+        model.read_performed(address, data);
         if (model.is_count(address) && !count_exact) begin
             return;
         end
-        expected = model.read_register(address);
         if (data !== expected) begin
             report_error($sformatf("register %h reads %h, expected %h", address, data, expected));
         end
@@ -1710,6 +1715,13 @@
         reg_check(address);
         check_all_registers();
 
+        // Each counter written with 1 and read twice, its source stopped
+        for (int i = 0; i < 16; i++) begin
+            reg_write_to(ADDRESS_COUNT + 16'(i), 1);
+            reg_check(ADDRESS_COUNT + 16'(i));
+            reg_check(ADDRESS_COUNT + 16'(i));
+        end
+
         // Accesses back to back with the request held high
         for (int i = 0; i < 6; i++) begin
             bit [15:0] target;
@@ -1742,7 +1754,13 @@
         drain(2000);
         check_at_rest();
         test_count_write_race();
-        test_count_write_exact();
+        test_count_exact();
+        test_count_read_pairs();
+        // A counter read in flight when a capture starts. Raised up to three
+        // rclk cycles before the clocks stop, its reg_ack cannot come before.
+        for (int trial = 0; trial < 8; trial++) begin
+            test_capture(1'b0, trial % 4);
+        end
         reg_write_to(count_address(1, 3), 32'hFFFF_FFFE);
         set_source(1, 1'b1, 5, 100, 4'b1000);
         wait_sources_idle();
@@ -1787,22 +1805,24 @@
                                        s, d, written, data, model.accepted[s][d] - after_ack,
                                        model.accepted[s][d] - upper + at_request));
             end
-            model.count[s][d] = data;
+            model.read_at_rest(count_address(s, d));
         end
     endtask
 
-    // A counter write meets an increment in every cycle of a steady stream.
-    // A read one access period later is performed exactly that many iclk
-    // cycles after the write, and returns the written value plus the
-    // increments of the cycles between the two.
-    task automatic test_count_write_exact();
+    // Counter accesses one access period apart under a steady stream of one
+    // grant a cycle. Each is performed exactly period_iclk cycles after the
+    // one before and meets an increment in its own cycle, which a write
+    // loses and a read keeps: write, read, read, write, read.
+    task automatic test_count_exact();
         int unsigned     period_rclk;
         int unsigned     period_iclk;
         longint unsigned start_tick;
         int unsigned     sent_start;
         longint unsigned cycle_start;
-        bit [31:0]       written;
+        bit [31:0]       written [2];
         bit [31:0]       data;
+        bit [31:0]       expected;
+        bit              write;
         int              status;
         int              s;
         int              d;
@@ -1821,23 +1841,98 @@
             sent_start  = sent_total[s];
             cycle_start = iclk_cycle;
             start_tick  = rclk_cycle;
-            written     = random_word();
-            access_at_tick(start_tick, 1'b1, count_address(s, d), written, data, status);
-            access_at_tick(start_tick + period_rclk, 1'b0, count_address(s, d), 32'd0, data, status);
+            written[0]  = random_word();
+            written[1]  = random_word();
+            for (int step = 0; step < 5; step++) begin
+                write = (step == 0 || step == 3);
+                access_at_tick(start_tick + step * period_rclk, write, count_address(s, d), written[step / 3],
+                               data, status);
+                if (status != ACCESS_DONE) begin
+                    report_error($sformatf("counter %0d-%0d access %0d of the exact sequence not acknowledged", s, d, step));
+                    continue;
+                end
+                if (write) begin
+                    continue;
+                end
+                expected = step == 2 ? period_iclk : written[step / 3] + period_iclk - 1;
+                if (data !== expected) begin
+                    report_error($sformatf("counter %0d-%0d under one increment a cycle reads %h %0d iclk cycles after %s, expected %h",
+                                           s, d, data, period_iclk,
+                                           step == 2 ? "a read" : $sformatf("a write of %h", written[step / 3]),
+                                           expected));
+                end
+            end
             if (sent_total[s] - sent_start != iclk_cycle - cycle_start) begin
                 report_error($sformatf("source %0d sent %0d vectors in %0d cycles alone to destination %0d",
                                        s, sent_total[s] - sent_start, iclk_cycle - cycle_start, d));
             end
-            if (status == ACCESS_DONE && data !== written + period_iclk - 1) begin
-                report_error($sformatf("counter %0d-%0d written %h under one increment a cycle reads %h %0d iclk cycles later, expected %h",
-                                       s, d, written, data, period_iclk, written + period_iclk - 1));
-            end
             stop_sources();
             drain(1000);
             wait_iclk(10);
             wait_rclk(1);
             reg_read_from(count_address(s, d), data);
-            model.count[s][d] = data;
+            model.read_at_rest(count_address(s, d));
+        end
+    endtask
+
+    // Two reads of one counter back to back under full traffic, with the
+    // request held high. The second returns the grants from the first read's
+    // cycle on, so with a last read at rest the three return every grant
+    // exactly once.
+    task automatic test_count_read_pairs();
+        bit [31:0]   first;
+        bit [31:0]   second;
+        bit [31:0]   last;
+        bit [31:0]   count_before;
+        int unsigned accepted_start;
+        int unsigned delivered_start;
+        int unsigned done_at_first;
+        int unsigned delivered_at_ack;
+        int unsigned granted;
+        int          status;
+        int          s;
+        int          d;
+        set_all_ready(READY_HIGH, 100);
+        for (int trial = 0; trial < 8; trial++) begin
+            s               = random_below(4);
+            d               = random_below(4);
+            count_before    = model.count[s][d];
+            accepted_start  = model.accepted[s][d];
+            delivered_start = model.delivered[s][d];
+            set_all_sources(1'b1, 32'hFFFF_FFFF, 100, 4'hF);
+            wait_iclk(random_range(60, 200));
+            wait_rclk(1);
+            done_at_first = model.delivered[s][d] + model.lost[s][d];
+            register_access(1'b0, count_address(s, d), 32'd0, 1'b1, first, status);
+            delivered_at_ack = model.delivered[s][d];
+            if (status == ACCESS_DONE) begin
+                register_access(1'b0, count_address(s, d), 32'd0, 1'b0, second, status);
+            end
+            if (status != ACCESS_DONE) begin
+                report_error($sformatf("back-to-back reads of counter %0d-%0d not acknowledged", s, d));
+                stop_sources();
+                drain(3000);
+                continue;
+            end
+            if (second > model.accepted[s][d] - done_at_first) begin
+                report_error($sformatf("second of two reads of counter %0d-%0d gives %0d, more than the %0d vectors not delivered at the first",
+                                       s, d, second, model.accepted[s][d] - done_at_first));
+            end
+            if (first + second < count_before + delivered_at_ack - delivered_start) begin
+                report_error($sformatf("two reads of counter %0d-%0d give %0d and %0d, fewer than the %0d counted before or delivered",
+                                       s, d, first, second, count_before + delivered_at_ack - delivered_start));
+            end
+            stop_sources();
+            drain(3000);
+            wait_iclk(10);
+            wait_rclk(1);
+            register_access(1'b0, count_address(s, d), 32'd0, 1'b0, last, status);
+            granted = model.accepted[s][d] - accepted_start;
+            if (status == ACCESS_DONE && first + second + last != count_before + granted) begin
+                report_error($sformatf("reads of counter %0d-%0d give %0d + %0d + %0d over %0d counted and %0d granted",
+                                       s, d, first, second, last, count_before, granted));
+            end
+            model.read_at_rest(count_address(s, d));
         end
     endtask
 
@@ -1971,11 +2066,14 @@
             wait_iclk(300);
             irst_garbage = (which == 0);
             wait_rclk(1);
-            case (which)
-                0: pulse_resets(1'b1, 1'b0, 1'b0, IRST_MINIMUM + random_below(20), 0, 0);
-                1: pulse_resets(1'b0, 1'b1, 1'b0, 0, ERST_MINIMUM + random_below(20), 0);
-                default: pulse_resets(1'b0, 1'b0, 1'b1, 0, 0, RRST_MINIMUM + random_below(6));
-            endcase
+            fork
+                case (which)
+                    0: pulse_resets(1'b1, 1'b0, 1'b0, IRST_MINIMUM + random_below(20), 0, 0);
+                    1: pulse_resets(1'b0, 1'b1, 1'b0, 0, ERST_MINIMUM + random_below(20), 0);
+                    default: pulse_resets(1'b0, 1'b0, 1'b1, 0, 0, RRST_MINIMUM + random_below(6));
+                endcase
+                read_count_after_reset(which, random_below(4), random_below(4));
+            join
             for (int s = 0; s < 4; s++) begin
                 source_percent[s] = 100;
             end
@@ -1986,6 +2084,8 @@
             check_at_rest();
         end
 
+        test_count_read_resets();
+
         // Minimum lengths at each cycle offset of a transfer
         for (int offset = 0; offset < 12; offset++) begin
             for (int index = 0; index < 4; index++) begin
@@ -2026,6 +2126,220 @@
         check_at_rest();
     endtask
 
+    // A counter read whose request rises in the first rclk cycle after the
+    // pin of reset which (irst_n, erst_n, rrst_n) rises. It returns no more
+    // than the vectors accepted since the counter was last known, and the
+    // reads at rest then account for the rest.
+    task automatic read_count_after_reset(int which, int s, int d);
+        bit [31:0] data;
+        int        status;
+        case (which)
+            0:       @(posedge irst_n);
+            1:       @(posedge erst_n);
+            default: @(posedge rrst_n);
+        endcase
+
+        // irst_n has just cleared the counter, so the read can only tell
+        // the releases apart when a grant is counted ahead of it. Source s
+        // therefore streams into it from the first credit.
+        if (which == 0) begin
+            set_source(s, 1'b1, 32'hFFFF_FFFF, 100, 4'(1 << d));
+        end
+        register_access(1'b0, count_address(s, d), 32'd0, 1'b0, data, status);
+        if (which == 0) begin
+            $display("IRST READ counter %0d-%0d returns %0d", s, d, data);
+        end
+        if (status != ACCESS_DONE) begin
+            report_error($sformatf("counter %0d-%0d read in the first cycle after a reset not acknowledged", s, d));
+            return;
+        end
+        if (data > model.count[s][d]) begin
+            report_error($sformatf("counter %0d-%0d read in the first cycle after a reset gives %0d, with %0d vectors counted",
+                                   s, d, data, model.count[s][d]));
+        end
+        model.read_performed(count_address(s, d), data);
+    endtask
+
+    // Counter reads that a reset meets, where the outcome is decided
+    task automatic test_count_read_resets();
+        bit [31:0]   data;
+        bit [31:0]   value;
+        bit [31:0]   expected;
+        bit [31:0]   reads [3];
+        bit [31:0]   count_before;
+        bit [15:0]   address;
+        int unsigned accepted_start;
+        int unsigned waited;
+        int          status;
+        int          lead;
+        int          s;
+        int          d;
+
+        // The rrst_n pin falls lead rclk cycles before the read's request
+        // rises, with no traffic. A request sampled at the first or second
+        // edge after the fall is taken before the reset acts and performed,
+        // so the counter is cleared. One sampled at the third is open, and
+        // from the fourth on it is not taken and the counter keeps its value.
+        for (lead = -4; lead <= 5; lead++) begin
+            address = count_address(random_below(4), random_below(4));
+            value   = {1'b1, 31'(random_word())};
+            wait_rclk(4);
+            reg_write_to(address, value);
+            wait_rclk(4);
+            fork
+                begin
+                    if (lead < 0) begin
+                        wait_rclk(-lead);
+                    end
+                    rrst_n = 1'b0;
+                    wait_rclk(RRST_MINIMUM + 1 + (lead > 0 ? lead : 0));
+                    rrst_n = 1'b1;
+                end
+                begin
+                    if (lead > 0) begin
+                        wait_rclk(lead);
+                    end
+                    register_access(1'b0, address, 32'd0, 1'b0, data, status);
+                end
+            join
+            if (status == ACCESS_DONE && data !== value) begin
+                report_error($sformatf("counter read with the rrst_n pin falling at lead %0d returns %h, expected %h",
+                                       lead, data, value));
+            end
+            register_access(1'b0, address, 32'd0, 1'b0, data, status);
+            expected = lead > 2 ? value : 32'd0;
+            if (status == ACCESS_DONE && data !== expected && !(lead == 2 && data === value)) begin
+                report_error($sformatf("counter %h reads %h after a read of %h met rrst_n at lead %0d, expected %h",
+                                       address, data, value, lead, expected));
+            end
+            model.read_at_rest(address);
+        end
+
+        // A read held across rrst_n. Raised in the cycle after the pin falls,
+        // it is performed before the reset acts and again after it, and the
+        // second returns 0. Raised from the fourth cycle on, it is performed
+        // once after the reset and returns the value.
+        for (int index = 0; index < 4; index++) begin
+            lead    = index == 0 ? 1 : index + 2;
+            address = count_address(random_below(4), random_below(4));
+            value   = {1'b1, 31'(random_word())};
+            wait_rclk(4);
+            reg_write_to(address, value);
+            wait_rclk(4);
+            rrst_n = 1'b0;
+            wait_rclk(lead);
+            reg_req        = 1'b1;
+            reg_write      = 1'b0;
+            reg_addr       = address;
+            reg_wdata      = random_word();
+            access_pending = 1'b1;
+            wait_rclk(RRST_MINIMUM + 1);
+            rrst_n = 1'b1;
+            waited = 0;
+            do begin
+                wait_rclk(1);
+                waited++;
+            end while (!ack_now && waited <= ACK_TIMEOUT);
+            data = rdata_now;
+            expected = lead == 1 ? 32'd0 : value;
+            if (!ack_now) begin
+                report_error($sformatf("read of %h held across rrst_n not acknowledged", address));
+            end else if (data !== expected) begin
+                report_error($sformatf("read of counter %h held across rrst_n from lead %0d returns %h, expected %h",
+                                       address, lead, data, expected));
+            end
+            wait_rclk(1);
+            access_pending = 1'b0;
+            reg_req        = 1'b0;
+            wait_rclk(1);
+            model.read_at_rest(address);
+            reg_check(address);
+        end
+
+        // irst_n overtakes a read at each offset, with a source streaming
+        // into the counter from the end of the reset. The read returns the
+        // value before the reset or the grants counted since it ends, and
+        // the read at rest returns the rest.
+        for (int offset = 0; offset < 8; offset++) begin
+            s       = random_below(4);
+            d       = random_below(4);
+            address = count_address(s, d);
+            value   = {1'b1, 31'(random_word())};
+            wait_rclk(1);
+            reg_write_to(address, value);
+            fork
+                register_access(1'b0, address, 32'd0, 1'b0, data, status);
+                begin
+                    wait_rclk(offset);
+                    pulse_resets(1'b1, 1'b0, 1'b0, IRST_MINIMUM + random_below(4), 0, 0);
+                end
+                begin
+                    @(posedge irst_n);
+                    set_source(s, 1'b1, 48, 100, 4'(1 << d));
+                end
+            join
+            if (status != ACCESS_DONE) begin
+                report_error($sformatf("counter read overtaken by irst_n at offset %0d not acknowledged", offset));
+            end else if (data !== value) begin
+                if (data > model.count[s][d]) begin
+                    report_error($sformatf("counter %0d-%0d read overtaken by irst_n returns %h, neither %h nor at most the %0d vectors since",
+                                           s, d, data, value, model.count[s][d]));
+                end
+                model.read_performed(address, data);
+            end
+            wait_sources_idle();
+            drain(1000);
+            wait_iclk(10);
+            wait_rclk(1);
+            reg_check(address);
+        end
+
+        // Reads during erst_n under full traffic. After the first, the two
+        // grants before the allocator stopped can still be counted, and after
+        // the second the counter holds 0. No count is lost.
+        for (int trial = 0; trial < 2; trial++) begin
+            s              = random_below(4);
+            d              = random_below(4);
+            address        = count_address(s, d);
+            count_before   = model.count[s][d];
+            accepted_start = model.accepted[s][d];
+            set_all_ready(READY_HIGH, 100);
+            set_all_sources(1'b1, 32'hFFFF_FFFF, 100, 4'hF);
+            wait_iclk(random_range(100, 200));
+            wait_rclk(1);
+            fork
+                pulse_resets(1'b0, 1'b1, 1'b0, 0, ERST_MINIMUM + 160, 0);
+                begin
+                    wait_rclk(3);
+                    for (int i = 0; i < 3; i++) begin
+                        register_access(1'b0, address, 32'd0, 1'b0, reads[i], status);
+                        if (status != ACCESS_DONE) begin
+                            report_error($sformatf("counter %0d-%0d read %0d under erst_n not acknowledged", s, d, i));
+                        end
+                    end
+                    if (erst_n !== 1'b0) begin
+                        report_error("counter reads outlasted erst_n");
+                    end
+                end
+            join
+            stop_sources();
+            drain(4000);
+            wait_iclk(10);
+            wait_rclk(1);
+            register_access(1'b0, address, 32'd0, 1'b0, data, status);
+            if (reads[1] > 2 || reads[2] != 0) begin
+                report_error($sformatf("reads of counter %0d-%0d under erst_n give %0d, %0d and %0d, expected at most 2 and then 0",
+                                       s, d, reads[0], reads[1], reads[2]));
+            end
+            if (reads[0] + reads[1] + reads[2] + data != count_before + model.accepted[s][d] - accepted_start) begin
+                report_error($sformatf("reads of counter %0d-%0d across erst_n give %0d in all, %0d counted and %0d granted",
+                                       s, d, reads[0] + reads[1] + reads[2] + data, count_before,
+                                       model.accepted[s][d] - accepted_start));
+            end
+            model.read_at_rest(address);
+        end
+    endtask
+
     // Resets from random states with gating on
     task automatic test_reset_states();
         for (int trial = 0; trial < 12; trial++) begin
@@ -2426,6 +2740,9 @@
         bit [31:0] data;
         int        status;
         register_access(1'b0, address, random_word(), 1'b0, data, status);
+        if (status == ACCESS_DONE) begin
+            model.read_performed(address, data);
+        end
         if (status == ACCESS_DONE && data !== expected) begin
             report_error($sformatf("register %h reads %h after %s, expected %h", address, data, cause, expected));
         end
@@ -2451,13 +2768,67 @@
         return 1'b1;
     endfunction
 
+    // A counter read pending when a capture starts. The capture advances
+    // the counter at every tclk edge and clears it at the edge at which the
+    // read is performed, but the Siquijor-HVX Interface does not say whether
+    // that edge falls in the capture or after it, nor whether a read whose
+    // acknowledge passes while rclk is stopped is taken again. Each outcome
+    // is therefore accepted, and the value returned must fit the one that it
+    // shows. A value of the base plus every edge means a read after the
+    // capture, which leaves 0. A smaller one above the base means a read at
+    // an edge of the capture, which leaves the later edges, plus 1 where the
+    // read met an increment, or a read just before it. A value below the base means a second read,
+    // after which the counter holds 0. Two reads at rest then follow.
+    task automatic check_capture_read(int counter, bit [31:0] base, int unsigned edges, int lead,
+                                      bit [31:0] value, int status);
+        bit [15:0]   address;
+        bit [31:0]   first;
+        bit [31:0]   second;
+        int unsigned taken;
+        int unsigned low;
+        int unsigned high;
+        string       outcome;
+        address = ADDRESS_COUNT + 16'(counter);
+        if (status != ACCESS_DONE) begin
+            report_error($sformatf("counter %h read pending %0d rclk cycles before a capture not acknowledged",
+                                   address, lead));
+            return;
+        end
+        if (value - base <= edges) begin
+            taken = value - base;
+            low   = taken == edges ? 0 : edges - taken - 1;
+            high  = taken == edges ? 0 : edges - taken;
+            outcome = taken == edges ? "after the capture" : $sformatf("at or before capture edge %0d", taken + 1);
+        end else if (value <= edges + 1) begin
+            low     = 0;
+            high    = edges + 1;
+            outcome = "again after the capture";
+        end else begin
+            report_error($sformatf("counter %h written %h, read pending %0d rclk cycles before %0d capture edges, returns %h",
+                                   address, base, lead, edges, value));
+            low     = 0;
+            high    = edges + 1;
+            outcome = "nowhere";
+        end
+        wait_rclk(1);
+        reg_read_from(address, first);
+        reg_read_from(address, second);
+        if (first < low || first > high || second != 0) begin
+            report_error($sformatf("counter %h read %s (%h) over %0d capture edges then reads %0d and %0d, expected %0d to %0d and 0",
+                                   address, outcome, value, edges, first, second, low, high));
+        end
+        $display("CAPTURE READ counter %h raised %0d rclk cycles ahead, %0d edges: read %s, returns %h over %h, then %0d and %0d",
+                 address, lead, edges, outcome, value, base, first, second);
+        model.read_at_rest(address);
+    endtask
+
     // A capture in test mode, with every stager full behind erst_n or with
     // the block idle. Every gate is held open, so a register behind a leaf
     // gate is written at every tclk edge. The FIFO entries and heads then
     // hold the vector at the pins, the limit and gate-enable registers the
     // write data of the last access, and each counter has counted every
     // edge.
-    task automatic test_capture(bit stagers_full);
+    task automatic test_capture(bit stagers_full, int read_lead = -1);
         int unsigned edges;
         int unsigned held         [4];
         bit [53:0]   pattern      [4];
@@ -2466,6 +2837,9 @@
         bit [31:0]   written;
         bit [8:0]    field;
         int          last_counter;
+        int          read_counter;
+        bit [31:0]   read_value;
+        int          read_status;
         string       cause;
 
         // Every entry of every FIFO holds a vector
@@ -2500,19 +2874,37 @@
         count_base[last_counter] = written;
         reg_write_to(ADDRESS_COUNT + 16'(last_counter), written);
 
-        // Capture
-        edges = random_range(4, 12);
-        enter_test_mode();
-        for (int s = 0; s < 4; s++) begin
-            pattern[s]      = random_vector();
-            pattern_dest[s] = random_below(4);
-            in_valid[s]     = 1'b0;
-            in_vector[s]    = pattern[s];
-            in_dest[s]      = 2'(pattern_dest[s]);
-        end
-        repeat (edges) @(posedge tclk);
-        leave_test_mode();
+        // Capture, with a counter read raised read_lead rclk cycles before
+        // the clocks stop. The read carries the same write data, so that the
+        // limit fields taken in the capture are the same whichever access
+        // was the last.
+        edges        = random_range(4, 12);
+        read_counter = 1 + random_below(15);
+        read_status  = ACCESS_DONE;
+        fork
+            if (read_lead >= 0) begin
+                register_access(1'b0, ADDRESS_COUNT + 16'(read_counter), written, 1'b0, read_value, read_status);
+            end
+            begin
+                if (read_lead > 0) begin
+                    wait_rclk(read_lead);
+                end
+                enter_test_mode();
+                for (int s = 0; s < 4; s++) begin
+                    pattern[s]      = random_vector();
+                    pattern_dest[s] = random_below(4);
+                    in_valid[s]     = 1'b0;
+                    in_vector[s]    = pattern[s];
+                    in_dest[s]      = 2'(pattern_dest[s]);
+                end
+                repeat (edges) @(posedge tclk);
+                leave_test_mode();
+            end
+        join
         cause = $sformatf("%0d capture edges", edges);
+        if (read_lead >= 0) begin
+            check_capture_read(read_counter, count_base[read_counter], edges, read_lead, read_value, read_status);
+        end
 
         // Registers as the capture left them
         wait_rclk(1);
@@ -2525,8 +2917,11 @@
         expect_register(ADDRESS_GATE_ENABLE, 32'(written[4:0]), cause);
         expect_register(ADDRESS_OVERFLOW, 32'(model.overflow), cause);
         for (int i = 0; i < 16; i++) begin
-            expect_register(ADDRESS_COUNT + 16'(i), count_base[i] + edges, cause);
+            if (read_lead >= 0 && i == read_counter) begin
+                continue;
+            end
             model.count[i / 4][i % 4] = count_base[i] + edges;
+            expect_register(ADDRESS_COUNT + 16'(i), count_base[i] + edges, cause);
         end
 
         // Limits and gate enables as before the capture
@@ -2583,6 +2978,14 @@
         wait_sources_idle();
         drain(2000);
         heads_counted = 1'b0;
+
+        // Each counter read twice with the counters' gates closed between
+        wait_iclk(100);
+        wait_rclk(1);
+        for (int i = 0; i < 16; i++) begin
+            reg_check(ADDRESS_COUNT + 16'(i));
+            reg_check(ADDRESS_COUNT + 16'(i));
+        end
         check_at_rest();
 
         // Every gate opened by a capture in test mode
@@ -2681,6 +3084,10 @@
         if (!$value$plusargs("rclk_phase_ps=%d", rclk_phase_ps)) begin
             rclk_phase_ps = 1117 + random_below(2000);
         end
+        // A higher limit shows every failing case of a faulty design
+        if (!$value$plusargs("error_limit=%d", error_limit)) begin
+            error_limit = ERROR_LIMIT;
+        end
         if (!$value$plusargs("watchdog_us=%d", watchdog_us)) begin
             watchdog_us = 400;
         end
