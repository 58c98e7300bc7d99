--- a/rtl/drtx_sram.sv
+++ b/rtl/drtx_sram.sv
@@ -77,21 +77,29 @@
   // ==========================================================================
 
   // The macro allows no access in the cycle before or after a change of
-  // BIST_EN, and no timing arc checks it. A reset of the domain drops
-  // BIST_EN at once and is exempt, because the lane's SRAM contents are
-  // not used again before they are written.
+  // BIST_EN, and no timing arc checks it. The rule holds through resets too.
   property quiet_around_bist_change(logic bist_en, logic men, logic bist_men);
     (bist_en != $past(bist_en)) |-> !men && !bist_men && !$past(men) && !$past(bist_men);
   endproperty
 
   a_bist_change_quiet: assert property (
-    @(posedge a_clk) disable iff (!a_rst_n)
-    quiet_around_bist_change(a_bist_en, a_men, a_bist_men)
+    @(posedge a_clk) quiet_around_bist_change(a_bist_en, a_men, a_bist_men)
   );
 
   b_bist_change_quiet: assert property (
-    @(posedge b_clk) disable iff (!b_rst_n)
-    quiet_around_bist_change(b_bist_en, b_men, b_bist_men)
+    @(posedge b_clk) quiet_around_bist_change(b_bist_en, b_men, b_bist_men)
+  );
+
+  // ==========================================================================
+  // Accesses in reset
+  // ==========================================================================
+
+  a_reset_no_access: assert property (
+    @(posedge a_clk) !a_rst_n |-> !a_men && !a_bist_men
+  );
+
+  b_reset_no_access: assert property (
+    @(posedge b_clk) !b_rst_n |-> !b_men && !b_bist_men
   );
 
 endmodule
