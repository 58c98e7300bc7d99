# ============================================================================
# floorplan.tcl  Die and core sized from the synthesized area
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
# Core
# ============================================================================

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set keepout_area [expr {double($::env(KEEPOUT_SIZE)) ** 2}]
set utilization  [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set core_area    [expr {($cell_area + $macro_area) / $utilization + $keepout_area}]

set core_width  [expr {sqrt($core_area / $::env(FLOORPLAN_ASPECT))}]
set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]

# ============================================================================
# Die
# ============================================================================

# The core starts on a row boundary behind the pads and the core ring
set ring_depth [expr {$::env(IO_SEALRING_OFFSET) + $::env(IO_BONDPAD_SIZE) + $::env(IO_LENGTH)}]
set margin     [expr {$ring_depth + $::env(CORE_RING_SPACE)}]
set core_x0    [expr {ceil($margin / $site_width) * $site_width}]
set core_y0    [expr {ceil($margin / $row_height) * $row_height}]

# Pad sites are 1 um wide, so the die is a whole number of microns
set die_width  [expr {ceil($core_x0 + $core_width + $margin)}]
set die_height [expr {ceil($core_y0 + $core_height + $margin)}]

set aspect [expr {$die_height / $die_width}]
if {$aspect > 1.3 || $aspect < 1.0 / 1.3} {
  utl::error FLW 901 [format "Die aspect %.2f is outside 1.3" $aspect]
}

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_x0 $core_y0 \
  [expr {$core_x0 + $core_width}] [expr {$core_y0 + $core_height}]]

puts [format "Standard cells   %10.0f um2" $cell_area]
puts [format "SRAM macros      %10.0f um2" $macro_area]
puts [format "Keep-out         %10.0f um2" $keepout_area]
puts [format "Core             %10.2f x %.2f um" $core_width $core_height]
puts [format "Die              %10.0f x %.0f um, aspect %.2f" $die_width $die_height $aspect]
