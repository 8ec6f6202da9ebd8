--- a/rtl/edp_core_control.sv
+++ b/rtl/edp_core_control.sv
@@ -117,6 +117,9 @@
   logic [15:0]      skipped_count;
   logic [15:0]      dropped_count;
   logic [15:0]      overflow_count;
+  logic             skipped_step;
+  logic             dropped_step;
+  logic             overflow_step;
   logic [15:0]      counter_read_value;
 
   // Crossings
@@ -260,6 +263,12 @@
   end
 
   // Counters
+  // SHOTS numbers shots and wraps. The error counters stop at 0xFFFF, so that a count
+  // that has passed the top never reads as a small one.
+  assign skipped_step = shot_skipped && (skipped_count != 16'hFFFF);
+  assign dropped_step = record_dropped && (dropped_count != 16'hFFFF);
+  assign overflow_step = shot_overflow && (overflow_count != 16'hFFFF);
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       shot_count <= '0;
@@ -273,9 +282,9 @@
       overflow_count <= '0;
     end else begin
       shot_count <= shot_count + {15'd0, shot_accept};
-      skipped_count <= skipped_count + {15'd0, shot_skipped};
-      dropped_count <= dropped_count + {15'd0, record_dropped};
-      overflow_count <= overflow_count + {15'd0, shot_overflow};
+      skipped_count <= skipped_count + {15'd0, skipped_step};
+      dropped_count <= dropped_count + {15'd0, dropped_step};
+      overflow_count <= overflow_count + {15'd0, overflow_step};
     end
   end
 
--- a/rtl/edp_register_port.sv
+++ b/rtl/edp_register_port.sv
@@ -48,7 +48,7 @@
   input  logic             status_core_reset_done
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4544_5001;
+  localparam logic [31:0] ID_VALUE = 32'h4544_5002;
 
   localparam logic [15:0] ADDRESS_ID = 16'h0000;
   localparam logic [15:0] ADDRESS_CONTROL = 16'h0001;
