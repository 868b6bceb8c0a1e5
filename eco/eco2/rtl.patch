--- a/rtl/noosa_qm.sv
+++ b/rtl/noosa_qm.sv
@@ -9,6 +9,7 @@ module noosa_qm #(
   input  logic                      clk,
   input  logic                      rst_n,
   input  logic                      partner_up,
+  input  logic                      partner_up_port,
 
   input  logic                      arrival_valid,
   input  logic                      arrival_eoc,
@@ -372,7 +373,9 @@ module noosa_qm #(
       rx_credit_tag <= '0;
       lend_above <= '1;
     end else begin
-      rx_credit <= config_credit_due || lend_fire;
+      // No credit is loaded at an edge that samples the partner_up port low, so none is
+      // driven in the cycle after it, however short the partner's reset
+      rx_credit <= partner_up_port && (config_credit_due || lend_fire);
       if (config_credit_due) begin
         rx_credit_tag <= 10'h3FF;
       end else if (lend_fire) begin
--- a/rtl/noosa_slice.sv
+++ b/rtl/noosa_slice.sv
@@ -149,6 +149,7 @@ module noosa_slice #(
     .clk            (clk),
     .rst_n          (rst_n),
     .partner_up     (partner_up_q),
+    .partner_up_port (partner_up),
     .arrival_valid  (arrival_valid),
     .arrival_eoc    (arrival_eoc),
     .arrival_drop   (arrival_drop),
