// ============================================================================
// drtx_check_pkg.sv  Error count shared by the testbench
// ============================================================================

package drtx_check_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    $display("%0.3f ns  ERROR  %s", $realtime, message);
  endfunction

endpackage
