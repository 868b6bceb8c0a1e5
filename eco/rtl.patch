--- a/rtl/noosa_slice.sv
+++ b/rtl/noosa_slice.sv
@@ -220,6 +220,7 @@
   );
 
   // Packet counters
+  // BAD and UNKNOWN stop at 0xFFFF, RX and TX wrap
   logic [15:0] bad_count;
   logic [15:0] unknown_count;
   logic [15:0] rx_count;
@@ -237,12 +238,12 @@
     end else begin
       if (counter_write && cfg_addr[1:0] == 2'd0) begin
         bad_count <= '0;
-      end else if (count_bad) begin
+      end else if (count_bad && bad_count != 16'hFFFF) begin
         bad_count <= bad_count + 16'd1;
       end
       if (counter_write && cfg_addr[1:0] == 2'd1) begin
         unknown_count <= '0;
-      end else if (count_unknown) begin
+      end else if (count_unknown && unknown_count != 16'hFFFF) begin
         unknown_count <= unknown_count + 16'd1;
       end
       if (counter_write && cfg_addr[1:0] == 2'd2) begin
