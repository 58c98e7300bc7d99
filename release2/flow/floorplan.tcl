# ============================================================================
# floorplan.tcl  Release 1.1's die and core around a smaller netlist
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Synthesized areas
# ============================================================================

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# ============================================================================
# Core and die
# ============================================================================

# The core keeps release 1.1's size, so pads, macros and the grid stay where
# they were, and the starting utilization falls with the register count.
lassign $::env(FROZEN_CORE_SIZE) core_width core_height

set ring_depth [expr {$::env(IO_SEALRING_OFFSET) + $::env(IO_BONDPAD_SIZE) + $::env(IO_LENGTH)}]
set margin     [expr {$ring_depth + $::env(CORE_RING_SPACE)}]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set core_x0 [expr {ceil($margin / ([$site getWidth] / double($dbu))) * [$site getWidth] / double($dbu)}]
set core_y0 [expr {ceil($margin / ([$site getHeight] / double($dbu))) * [$site getHeight] / double($dbu)}]

set die_width  [expr {ceil($core_x0 + $core_width + $margin)}]
set die_height [expr {ceil($core_y0 + $core_height + $margin)}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_x0 $core_y0 \
  [expr {$core_x0 + $core_width}] [expr {$core_y0 + $core_height}]]

set free_area [expr {$core_width * $core_height - double($::env(KEEPOUT_SIZE)) ** 2}]
puts [format "Standard cells   %10.0f um2" $cell_area]
puts [format "SRAM macros      %10.0f um2" $macro_area]
puts [format "Core             %10.2f x %.2f um" $core_width $core_height]
puts [format "Die              %10.0f x %.0f um, aspect %.2f" $die_width $die_height [expr {$die_height / $die_width}]]
puts [format "Utilization      %10.2f %%" [expr {100.0 * ($cell_area + $macro_area) / $free_area}]]
