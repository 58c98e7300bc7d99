--- a/tb/drtx_sram_model.sv
+++ b/tb/drtx_sram_model.sv
@@ -2,6 +2,22 @@
 // drtx_sram_model.sv  Two-port 1024x32 SRAM macro model
 // ============================================================================
 
+// The model is compiled ahead of the testbench's check package, and some
+// benches have none, so a testbench that counts errors installs a reporter
+// here. Without one the model reports a violation as a warning.
+package drtx_sram_report_pkg;
+
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  virtual class violation_reporter;
+    pure virtual function void report(string message);
+  endclass
+
+  violation_reporter reporter;
+
+endpackage
+
 module RM_IHPSG13_2P_1024x32_c2_bm_bist (
   input  logic        A_CLK,
   input  logic        A_MEN,
@@ -39,6 +55,9 @@
   input  logic [31:0] B_BIST_BM
 );
 
+  timeunit 1ns;
+  timeprecision 1ps;
+
   localparam int WORDS     = 1024;
   localparam int FAULT_BIT = 13;
 
@@ -185,4 +204,63 @@
   assign A_DOUT = (read_a & ~stuck_mask_a) | stuck_value_a;
   assign B_DOUT = (read_b & ~stuck_mask_b) | stuck_value_b;
 
+  // ==========================================================================
+  // Quiet cycles around BIST_EN
+  // ==========================================================================
+
+  // At an edge of the port's clock where BIST_EN differs from the previous
+  // edge, MEN and BIST_MEN must be low at both edges (access is MEN or
+  // BIST_MEN). A change from or to an unknown level is not checked, so a
+  // four-state start does not report. An edge at time zero sees the
+  // power-up state before any reset has acted, so no comparison starts
+  // from it.
+  string       instance_name;
+  logic        bist_en_last_a;
+  logic        bist_en_last_b;
+  logic        access_last_a;
+  logic        access_last_b;
+  bit          sampled_a;
+  bit          sampled_b;
+  int unsigned warnings_a;
+  int unsigned warnings_b;
+
+  initial
+    instance_name = $sformatf("%m");
+
+  // Scan shift toggles BIST_EN freely, so without a reporter only the first
+  // violation of each port is shown.
+  function automatic void check_quiet(input string port, input logic bist_en,
+                                      input logic access, input logic bist_en_last,
+                                      input logic access_last, inout int unsigned warnings);
+    string message;
+    if ($isunknown({bist_en, bist_en_last}) || bist_en == bist_en_last)
+      return;
+    if (access === 1'b0 && access_last === 1'b0)
+      return;
+    message = $sformatf("%s port %s: BIST_EN %s by the edge at %0.3f ns, access %b, before %b",
+                        instance_name, port, bist_en ? "rose" : "fell", $realtime, access,
+                        access_last);
+    if (drtx_sram_report_pkg::reporter != null)
+      drtx_sram_report_pkg::reporter.report(message);
+    else if (warnings == 0)
+      $warning("%s (later violations of this port are not shown)", message);
+    warnings++;
+  endfunction
+
+  always @(posedge A_CLK) begin
+    if (sampled_a)
+      check_quiet("A", A_BIST_EN, A_MEN | A_BIST_MEN, bist_en_last_a, access_last_a, warnings_a);
+    bist_en_last_a <= A_BIST_EN;
+    access_last_a  <= A_MEN | A_BIST_MEN;
+    sampled_a      <= $realtime > 0.0;
+  end
+
+  always @(posedge B_CLK) begin
+    if (sampled_b)
+      check_quiet("B", B_BIST_EN, B_MEN | B_BIST_MEN, bist_en_last_b, access_last_b, warnings_b);
+    bist_en_last_b <= B_BIST_EN;
+    access_last_b  <= B_MEN | B_BIST_MEN;
+    sampled_b      <= $realtime > 0.0;
+  end
+
 endmodule
--- a/tb/drtx_tb.sv
+++ b/tb/drtx_tb.sv
@@ -74,6 +74,24 @@
   );
 
   // ==========================================================================
+  // SRAM model reports
+  // ==========================================================================
+
+  // The SRAM models report rule violations through this class, so that each
+  // one counts as a testbench error.
+  class sram_reporter extends drtx_sram_report_pkg::violation_reporter;
+    virtual function void report(string message);
+      drtx_check_pkg::fail(message);
+    endfunction
+  endclass
+
+  initial begin : sram_reports
+    sram_reporter reporter;
+    reporter                       = new();
+    drtx_sram_report_pkg::reporter = reporter;
+  end
+
+  // ==========================================================================
   // Lane receivers
   // ==========================================================================
 
@@ -2267,9 +2285,12 @@
   // domain inside engine B's march of lane 1, which starts within the
   // handshake allowance after MARCH_CYCLES adc_clk and LANE_MARCH_CYCLES
   // line_clk cycles and cannot end before MARCH_CYCLES of each.
+  // +strike_cycles=N moves the reset by N periods of that domain's clock, so
+  // that it can land on each kind of march step.
   task automatic run_bist_reset();
     string       side;
     bit          adc;
+    int          strike_cycles;
     logic [15:0] status;
     realtime     requested;
     realtime     executed;
@@ -2278,8 +2299,10 @@
     realtime     busy_until;
     int          syncs [2];
 
-    side = "adc";
+    side          = "adc";
+    strike_cycles = 0;
     void'($value$plusargs("reset_side=%s", side));
+    void'($value$plusargs("strike_cycles=%d", strike_cycles));
     if (side != "adc" && side != "line") begin
       fail($sformatf("unknown reset side %s", side));
       return;
@@ -2296,6 +2319,12 @@
       strike = requested + MARCH_CYCLES * adc_period +
                (MARCH_CYCLES - LANE_MARCH_CYCLES / 2) * line_period +
                BIST_RING_CYCLES * ring_period;
+    strike = strike + strike_cycles * (adc ? adc_period : line_period);
+    if (strike < $realtime) begin
+      fail($sformatf("reset moved by %0d cycles would fall %0.0f ns in the past",
+                     strike_cycles, $realtime - strike));
+      return;
+    end
     #(strike - $realtime);
     pulse_resets(adc, !adc, 1'b0, RESET_RING_CYCLES * ring_period);
     reg_read(REG_STATUS, status, executed);
