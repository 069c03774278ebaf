--- a/rtl/hvx_regs.v
+++ b/rtl/hvx_regs.v
@@ -58,6 +58,7 @@
     wire gate_enable_write   = write_strobe & gate_enable_select;
     wire overflow_write      = write_strobe & overflow_select;
     wire count_write         = write_strobe & count_select;
+    (* keep *) wire count_read = access_valid & ~access_write & count_select;
 
     // ------------------------------------------------------------------------
     // Ingress limits
@@ -175,7 +176,7 @@
     // Vector counters
     // ------------------------------------------------------------------------
 
-    wire count_root_open = ~reset_n | ~gate_enable_bits[4] | count_write | (|count_increment);
+    wire count_root_open = ~reset_n | ~gate_enable_bits[4] | count_write | count_read | (|count_increment);
     wire count_root_clock;
 
     hvx_clock_gate u_count_root_gate (
@@ -187,14 +188,16 @@
 
     wire [511:0] count_bus;
 
-    // Each leaf gate opens only for a reset, a write or an increment, so an
-    // open gate without a reset or write means one more vector.
+    // Each leaf gate opens only for a reset, a write, a read or an
+    // increment, so an open gate without one of the first three means one
+    // more vector. A read clears the counter but keeps its increment.
     generate
         for (pair = 0; pair < 16; pair = pair + 1) begin : g_count
             localparam [3:0] INDEX = pair;
 
             wire       register_write = count_write & (access_address[3:0] == INDEX);
-            wire       gate_open      = ~reset_n | register_write | count_increment[pair];
+            (* keep *) wire register_read = count_read & (access_address[3:0] == INDEX);
+            wire       gate_open      = ~reset_n | register_write | register_read | count_increment[pair];
             wire       register_clock;
             reg [31:0] count;
 
@@ -210,6 +213,8 @@
                     count <= 32'd0;
                 else if (register_write)
                     count <= access_write_data;
+                else if (register_read)
+                    count <= {31'd0, count_increment[pair]};
                 else
                     count <= count + 32'd1;
             end
