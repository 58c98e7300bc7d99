--- a/rtl/drtx_bist_engine.sv
+++ b/rtl/drtx_bist_engine.sv
@@ -182,8 +182,25 @@
     end
   end
 
-  assign bist_en[0]  = running & en_q & ~lane;
-  assign bist_en[1]  = running & en_q & lane;
+  // ==========================================================================
+  // BIST_EN trail
+  // ==========================================================================
+
+  // A reset stops the march at once and clears the memory enables with it,
+  // but BIST_EN must stay up for one more edge so that the SRAM sees a quiet
+  // cycle before it changes. The trail register runs on the free clock and
+  // has no reset for that reason.
+  logic [1:0] en_now;
+  logic [1:0] en_trail;
+
+  assign en_now[0] = running & en_q & ~lane;
+  assign en_now[1] = running & en_q & lane;
+
+  always_ff @(posedge clk) begin
+    en_trail <= en_now;
+  end
+
+  assign bist_en     = en_now | en_trail;
   assign bist_men[0] = men_q & ~lane;
   assign bist_men[1] = men_q & lane;
   assign bist_din    = {32{data_q}};
