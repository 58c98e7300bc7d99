# ============================================================================
# io_cells.tcl  Lane output registers placed at their pads
# ============================================================================

# The lane outputs have 4.5 ns of output delay and drive 5 pF through the
# pad, so each output register is fixed on the core's east edge level with
# its pad, with the scan-out multiplexer between them. Left to the placer the
# registers landed up to 500 um from their pads, and the outputs missed
# setup by 0.25 ns after placement; fixed here they meet it by 0.5 ns.
set block [ord::get_db_block]
set core  [$block getCoreArea]

# ============================================================================
# Output paths
# ============================================================================

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set cells {}
foreach bterm [$block getBTerms] {
  if {![regexp {^lane[01]_data\[\d+\]$} [$bterm getName]]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      set pad [$iterm getInst]
    }
  }

  # A register that resets to one drives its pad through an inverter
  set chain {}
  set inst [driver_of [[$pad findITerm c2p] getNet]]
  while {[regexp {^sg13g2_(mux2|inv|buf)_} [[$inst getMaster] getName] -> kind]} {
    lappend chain $inst
    set input [expr {$kind eq "mux2" ? "A0" : "A"}]
    set inst [driver_of [[$inst findITerm $input] getNet]]
  }
  if {![string match sg13g2_*df* [[$inst getMaster] getName]]} {
    utl::error FLW 931 "[$bterm getName] is not driven by a register"
  }
  lappend chain $inst
  lappend cells [list [$pad getBBox] $chain]
}

# ============================================================================
# Placement
# ============================================================================

# Cells go right to left from the core edge in the row at the pad's centre
foreach entry $cells {
  lassign $entry pad_box chain
  set centre [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
  set row NULL
  foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if {[$box yMin] <= $centre && $centre < [$box yMax] && [$box xMax] == [$core xMax]} {
      set row $candidate
      break
    }
  }
  if {$row eq "NULL"} {
    utl::error FLW 932 "No row on the east edge level with [[lindex $chain 0] getName]"
  }
  set site_width [[$row getSite] getWidth]
  set x [$core xMax]
  foreach inst $chain {
    set x [expr {$x - [[$inst getMaster] getWidth]}]
    set x [expr {[$box xMin] + (($x - [$box xMin]) / $site_width) * $site_width}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
  }
}

puts "Lane output cells placed at [llength $cells] pads"
