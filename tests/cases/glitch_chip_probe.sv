// ============================================================================
// glitch_chip_probe.sv  Delay annotation and dump window of the chip bench
// ============================================================================

// A second top beside the chip testbench. It annotates the netlist under
// drtx_tb.dut from +sdf=FILE at +sdf_ns (0 when not given), and dumps the
// nets of the netlist's top level from +from_ns to +to_ns into +vcd=FILE
// when that is given. The bench runs as it does at sign-off.
`timescale 1ns/1ps

module glitch_chip_probe;

  string sdf_file;
  string vcd_file;
  real   from_ns;
  real   to_ns;
  real   sdf_ns;

  initial begin : probe
    if (!$value$plusargs("vcd=%s", vcd_file)) begin
      vcd_file = "";
    end
    if (vcd_file != "" && (!$value$plusargs("from_ns=%f", from_ns) || !$value$plusargs("to_ns=%f", to_ns)
                           || to_ns <= from_ns)) begin
      $fatal(1, "GLITCH CHIP: +from_ns and +to_ns must give a window");
    end
    if (!$value$plusargs("sdf_ns=%f", sdf_ns)) begin
      sdf_ns = 0.0;
    end
    if ($value$plusargs("sdf=%s", sdf_file)) begin
      #(sdf_ns);
      $sdf_annotate(sdf_file, drtx_tb.dut);
      $display("GLITCH CHIP SDF %s at %0.1f ns", sdf_file, $realtime);
    end else begin
      $display("GLITCH CHIP SDF none");
    end
    if (vcd_file == "") begin
      $display("GLITCH CHIP WINDOW none");
      disable probe;
    end
    #(from_ns - $realtime);
    $dumpfile(vcd_file);
    $dumpvars(1, drtx_tb.dut);
    #(to_ns - from_ns);
    $dumpoff;
    $dumpflush;
    $display("GLITCH CHIP WINDOW %0.1f %0.1f", from_ns, to_ns);
  end

endmodule
