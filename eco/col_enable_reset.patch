--- a/rtl/rxdf_otn_status.sv
+++ b/rtl/rxdf_otn_status.sv
@@ -60,8 +60,8 @@
     rst_delayed_q <= rst;
   end
 
-  // The held word is reloaded when the reset ends, because the toggle may
-  // have returned to the value seen before the reset.
+  // The held word has no reset, and at power-up the toggle shows no change,
+  // so the word is loaded when the reset ends.
   assign config_load = (config_toggle_sync ^ config_seen_q) | (rst_delayed_q & ~rst);
 
   always_ff @(posedge clk) begin
--- a/rtl/rxdf_regfile.sv
+++ b/rtl/rxdf_regfile.sv
@@ -182,7 +182,7 @@
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      ctrl_q       <= 2'b11;
+      ctrl_q       <= 2'b01;
       irq_enable_q <= '0;
     end else begin
       if (write_ctrl) begin
