# ============================================================================
# scan_swap.tcl  Flip-flops to scan flip-flops before the grid
# ============================================================================

set block [ord::get_db_block]
set db [ord::get_db]

# ============================================================================
# Scan twins
# ============================================================================

# Each twin adds SCD and SCE to the pins of its plain flop
set scan_twins {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# ============================================================================
# Scan enable and tie
# ============================================================================

# Core-side net of a port: the p2c net of its pad, or the port net itself
proc scan_core_net {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan: no port $port"
  }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad"} {
      return [[[$iterm getInst] findITerm p2c] getNet]
    }
  }
  return $net
}

set scan_enable [scan_core_net $block scan_en]

# Scan inputs wait on one tie cell until the chains are stitched
set tie_net [odb::dbNet_create $block scan_in_tie]
set tie_cell [odb::dbInst_create $block [$db findMaster sg13g2_tielo] scan_in_tie]
[$tie_cell findITerm L_LO] connect $tie_net

# ============================================================================
# Swap
# ============================================================================

set swapped [dict create]
set refused {}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master]} {
    if {[string match sg13g2_*df* $master] && ![string match sg13g2_sdf* $master]} {
      lappend refused "[$inst getName] ($master)"
    }
    continue
  }

  # The twin has more pins, so the instance is made again under its name
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  [$twin findITerm SCD] connect $tie_net

  dict incr swapped $master
}

if {[llength $refused] > 0} {
  error "scan: no scan twin for [llength $refused] flops, such as [lindex $refused 0]"
}

dict for {master count} $swapped {
  puts [format "scan swap: %-18s -> %-18s %6d" $master [dict get $scan_twins $master] $count]
}
