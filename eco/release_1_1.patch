--- a/rtl/cps_free_stack.sv
+++ b/rtl/cps_free_stack.sv
@@ -172,7 +172,9 @@
     end
   end
 
-  assign level = 32'(held);
+  logic fill_error;
+
+  assign level = {fill_error, 31'(held)};
   assign fresh_next = fresh;
 
   // sram port, line transfers before top spill and refill
@@ -308,7 +310,7 @@
       case (state)
         IDLE: begin
           beat_index <= '0;
-          if (ram_count > 9'd224) begin
+          if (ram_count > 9'd216) begin
             state <= SPILL_READ;
           end else if ((ram_count < 9'd32) && (spill_lines != 25'd0)) begin
             state <= FILL_ADDR;
@@ -357,6 +359,15 @@
     end
   end
 
+  // a fill read answered with an error is flagged in the level register
+  always_ff @(posedge clk) begin
+    if (core_reset) begin
+      fill_error <= 1'b0;
+    end else if (fill_data) begin
+      fill_error <= r_resp[1];
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (state == SPILL_LAST || state == FILL_ADDR) begin
       line_addr <= cfg.spill_base + {10'd0, spill_lines, 5'd0};
