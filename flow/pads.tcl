# ============================================================================
# pads.tcl  Pad ring, corners, fillers and bond pads
# ============================================================================

# ============================================================================
# Pad supplies
# ============================================================================

add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# ============================================================================
# Pad rows
# ============================================================================

set io_offset [expr {$::env(IO_SEALRING_OFFSET) + $::env(IO_BONDPAD_SIZE)}]

make_fake_io_site -name IOLibSite  -width 1                 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
  -corner_site IOLibCSite -offset $io_offset

# Pad of a port, found through its net, or a supply pad by name
proc pad_instance {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isPad]} {
        return [[$iterm getInst] getName]
      }
    }
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![[$inst getMaster] isPad]} {
    utl::error FLW 911 "No pad for $name"
  }
  return $name
}

# Pad row span along its edge
proc row_span {row_name} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  foreach row [$block getRows] {
    if {[$row getName] eq $row_name} {
      set box [$row getBBox]
    }
  }
  if {[string match IO_NORTH* $row_name] || [string match IO_SOUTH* $row_name]} {
    return [list [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}]]
  }
  return [list [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

# Pads in order at a fixed pitch
proc place_pad_run {row_name start pitch names} {
  set location [expr {round($start)}]
  foreach name $names {
    place_pad -row $row_name -location $location [pad_instance $name]
    set location [expr {$location + round($pitch)}]
  }
}

# Bus bits in the order given
proc bus_bits {port first last} {
  set step [expr {$last >= $first ? 1 : -1}]
  set bits {}
  for {set bit $first} {$bit != $last + $step} {incr bit $step} {
    lappend bits "${port}\[$bit\]"
  }
  return $bits
}

# Supply pads that abut another pad break the kit's rules, so supply runs
# leave a filler between neighbours. Signal pads may abut.
set pad_pitch [expr {$::env(IO_WIDTH) + 10}]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set keepout_x1 [expr {[$core xMin] / $dbu + $::env(KEEPOUT_SIZE)}]
set keepout_y0 [expr {[$core yMax] / $dbu - $::env(KEEPOUT_SIZE)}]

# ============================================================================
# West edge
# ============================================================================

lassign [row_span IO_WEST] west_start west_end

# ADC bus from the south corner up to the keep-out
set adc_pads [concat [bus_bits adc_data 0 11] adc_clk [bus_bits adc_data 12 23]]
set pitch [expr {max($::env(IO_WIDTH), floor(($keepout_y0 - $west_start) / [llength $adc_pads]))}]
place_pad_run IO_WEST $west_start $pitch $adc_pads

# The I/O supply feeds only the pad ring, so it may face the keep-out
set adc_end [expr {$west_start + [llength $adc_pads] * $pitch}]
set middle  [expr {max($adc_end + $pad_pitch - $::env(IO_WIDTH), ($adc_end + $west_end) / 2 - $pad_pitch)}]
place_pad_run IO_WEST $middle $pad_pitch {u_pad_iovss_w u_pad_iovdd_w}

# ============================================================================
# North edge
# ============================================================================

lassign [row_span IO_NORTH] north_start north_end

# I/O supplies over the keep-out, core supplies right beside it
set middle [expr {($north_start + $keepout_x1 - 2 * $pad_pitch) / 2}]
place_pad_run IO_NORTH $middle $pad_pitch {u_pad_iovdd_n u_pad_iovss_n}

place_pad_run IO_NORTH $keepout_x1 $pad_pitch {u_pad_vdd_n0 u_pad_vss_n0 u_pad_vdd_n1 u_pad_vss_n1}

# Test, resets and ring spread over the rest
set north_pads {test_mode scan_en adc_rst_n ring_clk ring_sel ring_sdi ring_sdo ring_rst_n line_rst_n}
set start [expr {$keepout_x1 + 4 * $pad_pitch}]
set pitch [expr {max($pad_pitch, floor(($north_end - $start) / [llength $north_pads]))}]
place_pad_run IO_NORTH [expr {$start + ($pitch - $::env(IO_WIDTH)) / 2}] $pitch $north_pads

# ============================================================================
# South edge
# ============================================================================

lassign [row_span IO_SOUTH] south_start south_end

# Core supplies at the west end, nearest the decimator
place_pad_run IO_SOUTH $south_start $pad_pitch {u_pad_vdd_s0 u_pad_vss_s0 u_pad_vdd_s1 u_pad_vss_s1}

# I/O supplies mid-edge
set middle [expr {($south_start + $south_end - 2 * $pad_pitch) / 2}]
place_pad_run IO_SOUTH $middle $pad_pitch {u_pad_iovdd_s u_pad_iovss_s}

# ============================================================================
# East edge
# ============================================================================

lassign [row_span IO_EAST] east_start east_end

# Lane 1 from the south, the line clock and supplies between, lane 0 above
set east_pads [concat lane1_hold [bus_bits lane1_data 9 0] lane1_clk \
  u_pad_vss_e0 u_pad_iovss_e line_clk u_pad_iovdd_e u_pad_vdd_e0 \
  lane0_clk [bus_bits lane0_data 0 9] lane0_hold]

# Every pad keeps at least the narrowest I/O filler, 1 um, to its neighbours
set pitch [expr {floor(($east_end - $east_start) / [llength $east_pads])}]
if {$pitch < $::env(IO_WIDTH) + 1} {
  utl::error FLW 912 "East edge holds [llength $east_pads] pads at a pitch of $pitch um"
}
place_pad_run IO_EAST [expr {$east_start + ($pitch - $::env(IO_WIDTH)) / 2}] $pitch $east_pads

# ============================================================================
# Corners, fillers and bond pads
# ============================================================================

place_corners sg13g2_Corner

foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$::env(IO_FILLER_CELLS)
}

connect_by_abutment

set pads {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isPad] && [[$inst getMaster] getName] ne "sg13g2_Corner"
      && ![string match sg13g2_Filler* [[$inst getMaster] getName]]} {
    lappend pads [$inst getName]
  }
}
set bond_offset [expr {($::env(IO_WIDTH) - $::env(IO_BONDPAD_SIZE)) / 2.0}]
place_bondpad -bond $::env(IO_BONDPAD_NAME) -offset [list $bond_offset -$::env(IO_BONDPAD_SIZE)] $pads

# ============================================================================
# Port pins
# ============================================================================

# The bond pad step puts each port on TopMetal2, above the signal layers.
# Signal pins are drawn again on the bond pad's Metal5 to keep them within
# those layers. Supply pins stay, as the pads feed the grid there.
set pin_layer [[$block getTech] findLayer $::env(MAX_ROUTING_LAYER)]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bond_box {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getDX] == [$box getDY]} {
        set bond_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  if {$bond_box eq {}} {
    utl::error FLW 913 "Port [$bterm getName] has no bond pad"
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $pin_layer {*}$bond_box
  $bpin setPlacementStatus FIRM
}

remove_io_rows
