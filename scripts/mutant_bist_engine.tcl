# ============================================================================
# mutant_bist_engine.tcl  Mutated BIST engine copy for an equivalence proof
# ============================================================================

# Usage: tclsh scripts/mutant_bist_engine.tcl NAME OUT_DIR [ENGINE_SOURCE]

if {[llength $argv] ni {2 3}} {
  puts stderr "usage: mutant_bist_engine.tcl NAME OUT_DIR \[ENGINE_SOURCE\]"
  exit 2
}
lassign $argv name out_dir engine_source

# ============================================================================
# Mutants
# ============================================================================

# Each entry gives the engine's PORT and the source edits that make the
# mutated cell input of the sign-off's mutant list. Its numbers change with
# the draw, so the entries go by name.
#
# element_last: element[0] inverted at pin B of engine B's element mux, the
# value held when the last element ends, so the engine enters DRAIN with
# element 4.
# settle_idle: bit 1 stuck at 1 at pin A of engine A's settle pmux, the IDLE
# arm start_pending ? 0 : settle.
set mutants [dict create \
  element_last [dict create port B edits {
    {              state  <= DRAIN;
              settle <= '0;
}
    {              state  <= DRAIN;
              settle <= '0;
              element <= element ^ 3'd1;
}
  }] \
  settle_idle [dict create port A edits {
    {        IDLE: begin
          if (start_pending) begin
}
    {        IDLE: begin
          settle <= settle | 3'd2;
          if (start_pending) begin
}
    {            lane       <= lane_select;
            settle     <= '0;
}
    {            lane       <= lane_select;
            settle     <= 3'd2;
}
  }] \
]

if {![dict exists $mutants $name]} {
  puts stderr "Error: no source edit is known for mutant $name"
  exit 1
}
set port  [dict get $mutants $name port]
set edits [dict get $mutants $name edits]

# ============================================================================
# Mutated copy
# ============================================================================

set root [file dirname [file dirname [file normalize [info script]]]]
if {$engine_source eq ""} {
  set engine_source [file join $root rtl drtx_bist_engine.sv]
}
set handle [open $engine_source r]
set source [read $handle]
close $handle

proc count_matches {text part} {
  set count 0
  set start 0
  while {[set found [string first $part $text $start]] >= 0} {
    incr count
    set start [expr {$found + 1}]
  }
  return $count
}

# Every edit must match exactly once, so that an RTL change stops the proof
# instead of proving an unmutated copy.
foreach {old new} $edits {
  set count [count_matches $source $old]
  if {$count != 1} {
    puts stderr "Error: mutant $name edit matches $count times in $engine_source"
    exit 1
  }
  set source [string map [list $old $new] $source]
}
if {[string first "module drtx_bist_engine #(" $source] < 0} {
  puts stderr "Error: module header of drtx_bist_engine not found"
  exit 1
}
set source [string map {"module drtx_bist_engine #(" "module drtx_bist_engine_mutant #("} $source]

file mkdir $out_dir
set handle [open [file join $out_dir mutant_engine.sv] w]
puts -nonewline $handle $source
close $handle

# ============================================================================
# Tops
# ============================================================================

# An engine whose handshake has a reset of its own (ring_rst_n) takes it
# from rst_n, so the proof starts from the state after both resets.
set ring_reset [expr {[string first "ring_rst_n" $source] >= 0}]

proc write_top {path top engine port ring_reset} {
  set handle [open $path w]
  puts $handle "module $top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         flush_request,
  input  logic         start,
  input  logic         lane_select,
  output logic         lane_flush,
  output logic         flush_ack,
  output logic         done,
  output logic         passed,
  output logic \[1:0\]   bist_en,
  output logic \[1:0\]   bist_men,
  output logic         bist_wen,
  output logic         bist_ren,
  output logic \[9:0\]   bist_addr,
  output logic \[31:0\]  bist_din,
  input  logic \[255:0\] bist_rdata
);
"
  if {$ring_reset} {
    puts $handle "  logic ring_rst_n;\n\n  assign ring_rst_n = rst_n;\n"
  }
  puts $handle "  $engine #(
    .PORT (\"$port\")
  ) u_engine (.*);

endmodule"
  close $handle
}

write_top [file join $out_dir mutant_golden.sv] mutant_golden drtx_bist_engine $port $ring_reset
write_top [file join $out_dir mutant_candidate.sv] mutant_candidate drtx_bist_engine_mutant $port $ring_reset
puts "mutant $name: engine $port, [expr {[llength $edits] / 2}] source edits, files in $out_dir"
