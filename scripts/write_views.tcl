# ============================================================================
# write_views.tcl  Netlist and corner parasitics of the final layout
# ============================================================================

set root $::env(VIEW_ROOT)
set out  $::env(VIEW_OUT)
set top  $::env(VIEW_TOP)
source $root/scripts/chip_views.tcl

foreach lib [dict get $timing_libs typ] {
  read_liberty $lib
}
foreach lef $chip_lefs {
  read_lef $lef
}
read_def $::env(VIEW_DEF)

# ============================================================================
# Netlist
# ============================================================================

# Fill, pad fillers, corners and bond pads are left out. Supply pads stay,
# as do antenna diodes, because the parasitics name their pins.
set block [ord::get_db_block]
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
  set signals 0
  foreach pin [$master getMTerms] {
    incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
  }
  if {[get_lib_cells -quiet [$master getName]] eq ""
      || ($signals == 0 && [$master getType] ne "PAD_POWER")} {
    lappend physical [$master getName]
  }
}
puts "Left out of the netlist: [lsort $physical]"
write_verilog -remove_cells $physical $out/$top.v

# ============================================================================
# Parasitics
# ============================================================================

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rc_rules
set nominal $out/$top.nominal.spef
write_spef $nominal

# Each corner's file is the nominal one with every capacitance scaled, the
# net totals included, so that it keeps the usual unit of 1 PF.
set input [open $nominal r]
set files {}
dict for {corner scale} $rc_scale {
  dict set files $corner [open $out/${top}_$corner.spef w]
}
set section head
set nets 0
set unit_found 0
while {[gets $input line] >= 0} {
  if {[string index $line 0] eq "*"} {
    switch -- [lindex [split $line] 0] {
      *D_NET  { set section net; incr nets }
      *CAP    { set section cap }
      *RES    - *CONN - *END - *INDUC { set section other }
      *C_UNIT {
        if {$line ne "*C_UNIT 1 PF"} {
          error "unexpected capacitance unit: $line"
        }
        set unit_found 1
      }
    }
  }
  # Names can hold backslashes, so lines are split by pattern, not as lists
  if {($section eq "net" && [regexp {^(\*D_NET \S+ )(\S+)$} $line -> head value])
      || ($section eq "cap" && [regexp {^(\d+ .* )(\S+)$} $line -> head value])} {
    dict for {corner file} $files {
      puts $file "$head[format %.6g [expr {$value * [dict get $rc_scale $corner]}]]"
    }
  } else {
    dict for {corner file} $files {
      puts $file $line
    }
  }
}
close $input
dict for {corner file} $files {
  close $file
}
file delete $nominal

if {$nets == 0 || !$unit_found} {
  error "extraction wrote no routed net"
}
puts "Parasitics of $nets nets at [join [dict keys $rc_scale] {, }]"
