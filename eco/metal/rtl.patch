diff -ru base/rtl/hvx.v new/rtl/hvx.v
--- a/rtl/hvx.v
+++ b/rtl/hvx.v
@@ -126,6 +126,7 @@
     // ------------------------------------------------------------------------
 
     wire         access_valid;
+    wire         access_pending;
     wire         access_write;
     wire [15:0]  access_address;
     wire [31:0]  access_write_data;
@@ -134,6 +135,8 @@
     wire [143:0] dest_limit;
     wire [4:0]   gate_enable;
     wire [3:0]   overflow_set;
+    wire [3:0]   no_credit;
+    wire [3:0]   no_credit_clear;
     wire [15:0]  count_increment;
 
     hvx_reg_bridge u_reg_bridge (
@@ -148,6 +151,7 @@
         .reg_ack           (reg_ack),
         .reg_rdata         (reg_rdata),
         .access_valid      (access_valid),
+        .access_pending    (access_pending),
         .access_write      (access_write),
         .access_address    (access_address),
         .access_write_data (access_write_data),
@@ -169,6 +173,8 @@
         .dest_limit        (dest_limit),
         .gate_enable       (gate_enable),
         .overflow_set      (overflow_set),
+        .no_credit         (no_credit),
+        .no_credit_clear   (no_credit_clear),
         .count_increment   (count_increment)
     );
 
@@ -227,8 +233,13 @@
                 assign issued_count[9*dest +: 9] = issued_seen[36*dest+9*source +: 9];
             end
 
+            // From release 1.3 the no_credit flags, scan flops like every
+            // other register, are clocked by the root gates of stagers 1 and
+            // 2 and by the free-running clock in stagers 0 and 3 (Siquijor-HVX
+            // Specification, section 14.3)
             hvx_stager #(
-                .STAGE_DEPTH (STAGE_DEPTH)
+                .STAGE_DEPTH     (STAGE_DEPTH),
+                .NO_CREDIT_GATED ((source == 1 || source == 2) ? 1 : 0)
             ) u_stager (
                 .clock         (iclk_root),
                 .reset_n       (iclk_reset_n),
@@ -246,7 +257,10 @@
                 .head_request  (head_request[4*source +: 4]),
                 .head_vector   (head_vector[54*source +: 54]),
                 .head_sequence (head_sequence[8*source +: 8]),
-                .overflow_set  (overflow_set[source])
+                .overflow_set    (overflow_set[source]),
+                .register_access (access_pending),
+                .no_credit_clear (no_credit_clear[source]),
+                .no_credit       (no_credit[source])
             );
         end
     endgenerate
diff -ru base/rtl/hvx_reg_bridge.v new/rtl/hvx_reg_bridge.v
--- a/rtl/hvx_reg_bridge.v
+++ b/rtl/hvx_reg_bridge.v
@@ -14,6 +14,7 @@
     output reg         reg_ack,
     output reg  [31:0] reg_rdata,
     output wire        access_valid,
+    output reg         access_pending,
     output reg         access_write,
     output reg  [15:0] access_address,
     output reg  [31:0] access_write_data,
@@ -83,7 +84,6 @@
     // Register file side (iclk)
     // ------------------------------------------------------------------------
 
-    reg  access_pending;
     wire request_synced;
 
     hvx_sync u_request_sync (
diff -ru base/rtl/hvx_regs.v new/rtl/hvx_regs.v
--- a/rtl/hvx_regs.v
+++ b/rtl/hvx_regs.v
@@ -17,6 +17,8 @@
     output wire [143:0] dest_limit,
     output wire [4:0]   gate_enable,
     input  wire [3:0]   overflow_set,
+    input  wire [3:0]   no_credit,
+    output wire [3:0]   no_credit_clear,
     input  wire [15:0]  count_increment
 );
 
@@ -172,6 +174,10 @@
             overflow <= (overflow & ~overflow_clear) | overflow_set;
     end
 
+    // Credit-violation flags (from release 1.3), held in the stagers: a
+    // write of 1 to bit 4+s clears stager s's flag
+    assign no_credit_clear = overflow_write ? access_write_data[7:4] : 4'd0;
+
     // ------------------------------------------------------------------------
     // Vector counters
     // ------------------------------------------------------------------------
@@ -236,7 +242,7 @@
         else if (gate_enable_select)
             access_read_data[4:0] = gate_enable_bits;
         else if (overflow_select)
-            access_read_data[3:0] = overflow;
+            access_read_data[7:0] = {no_credit, overflow};
         else if (count_select)
             access_read_data = count_bus[32*access_address[3:0] +: 32];
     end
diff -ru base/rtl/hvx_stager.v new/rtl/hvx_stager.v
--- a/rtl/hvx_stager.v
+++ b/rtl/hvx_stager.v
@@ -3,7 +3,11 @@
 // ============================================================================
 
 module hvx_stager #(
-    parameter STAGE_DEPTH = 32
+    parameter STAGE_DEPTH     = 32,
+    // From release 1.3: 1 clocks the credit-violation flag from the root
+    // gate, which then also opens in every register access cycle; 0 clocks
+    // it from the free-running clock.
+    parameter NO_CREDIT_GATED = 0
 ) (
     input  wire        clock,
     input  wire        reset_n,
@@ -21,7 +25,10 @@
     output wire [3:0]  head_request,
     output wire [53:0] head_vector,
     output wire [7:0]  head_sequence,
-    output wire        overflow_set
+    output wire        overflow_set,
+    input  wire        register_access,
+    input  wire        no_credit_clear,
+    output wire        no_credit
 );
 
     // The registered head holds one vector, so the array holds one fewer
@@ -85,12 +92,18 @@
 
     reg  head_valid;
     wire root_open = ~reset_n | ~queue_reset_n | ~gate_enable | input_valid | head_valid;
+
+    // From release 1.3 a pending register access also opens the gate,
+    // through its test input, so that the enable's own cone is unchanged.
+    // The bridge's pending flag carries no reset term, which root_open
+    // already holds, and so reaches the early-clocked gate in time.
+    wire flag_open = (NO_CREDIT_GATED != 0) & register_access;
     wire root_clock;
 
     hvx_clock_gate u_root_gate (
         .clock       (clock),
         .enable      (root_open),
-        .test_enable (test_enable),
+        .test_enable (test_enable | flag_open),
         .gated_clock (root_clock)
     );
 
@@ -283,4 +296,34 @@
         end
     end
 
+    // ------------------------------------------------------------------------
+    // Credit-violation flag (from release 1.3)
+    // ------------------------------------------------------------------------
+
+    // Set in the cycle of an arrival that took no credit, cleared by a write
+    // of 1 to its OVERFLOW bit; a set in the cycle of a clear leaves it set.
+    // The root clock runs in every cycle that can change it: in reset, with
+    // an arrival, and (flag_open) in the cycle of any register access, of
+    // which a write to OVERFLOW is one. The OVERFLOW decode itself arrives
+    // too late for the root gate.
+    wire no_credit_clock;
+    reg  no_credit_flag;
+
+    generate
+        if (NO_CREDIT_GATED != 0) begin : g_flag_gated
+            assign no_credit_clock = root_clock;
+        end else begin : g_flag_free
+            assign no_credit_clock = clock;
+        end
+    endgenerate
+
+    always @(posedge no_credit_clock) begin
+        if (!reset_n)
+            no_credit_flag <= 1'b0;
+        else
+            no_credit_flag <= (no_credit_flag & ~no_credit_clear) | unpaid_arrival;
+    end
+
+    assign no_credit = no_credit_flag;
+
 endmodule
