--- a/tb/purcell_edp_tb.sv
+++ b/tb/purcell_edp_tb.sv
@@ -47,7 +47,7 @@
   localparam logic [15:0] ADDRESS_SHOTS = 16'h0020;
   localparam logic [15:0] ADDRESS_DROPPED = 16'h0022;
   localparam logic [15:0] ADDRESS_TEMPLATE = 16'h0100;
-  localparam logic [31:0] ID_VALUE = 32'h4544_5001;
+  localparam logic [31:0] ID_VALUE = 32'h4544_5002;
 
   localparam logic [31:0] CONTROL_MODE = 32'h1;
   localparam logic [31:0] CONTROL_WINDOW = 32'h2;
@@ -1972,8 +1972,8 @@
     if (expected_count * passes > 300 && dropped == 0) error("full stall dropped no record");
     note($sformatf("full stall over %0d passes: %0d records received, %0d dropped", passes, records_received, dropped));
     reg_expect(ADDRESS_SHOTS, 32'(int'(counters[0]) * passes % 65536), "SHOTS after the full stall");
-    reg_expect(ADDRESS_SHOTS + 16'd1, 32'(int'(counters[1]) * passes % 65536), "SKIPPED_SHOTS after the full stall");
-    reg_expect(ADDRESS_SHOTS + 16'd3, 32'(int'(counters[3]) * passes % 65536), "OVERFLOW_SHOTS after the full stall");
+    reg_expect(ADDRESS_SHOTS + 16'd1, 32'((int'(counters[1]) * passes > 65535) ? 65535 : int'(counters[1]) * passes), "SKIPPED_SHOTS after the full stall");
+    reg_expect(ADDRESS_SHOTS + 16'd3, 32'((int'(counters[3]) * passes > 65535) ? 65535 : int'(counters[3]) * passes), "OVERFLOW_SHOTS after the full stall");
   endtask
 
   // Template accesses aimed at the cycles around shot-start reads
