# ============================================================================
# metal_fill.tcl  Metal fill of the core around the keep-out
# ============================================================================

read_db $::env(RESULTS_DIR)/5_4_eco.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set x0 [expr {double([$core xMin]) / $dbu}]
set y0 [expr {double([$core yMin]) / $dbu}]
set x1 [expr {double([$core xMax]) / $dbu}]
set y1 [expr {double([$core yMax]) / $dbu}]
set keepout_x1 [expr {$x0 + $::env(KEEPOUT_SIZE)}]
set keepout_y0 [expr {$y1 - $::env(KEEPOUT_SIZE)}]

# The fill ignores the keep-out's obstructions, so the core is filled as
# two rectangles that leave the keep-out out
density_fill -rules $::env(DRTX_FILL_RULES) -area [list $keepout_x1 $y0 $x1 $y1]
density_fill -rules $::env(DRTX_FILL_RULES) -area [list $x0 $y0 $keepout_x1 $keepout_y0]

# ============================================================================
# Keep-out
# ============================================================================

set inside 0
set box_x0 [$core xMin]
set box_y1 [$core yMax]
set box_x1 [expr {round($keepout_x1 * $dbu)}]
set box_y0 [expr {round($keepout_y0 * $dbu)}]
foreach fill [$block getFills] {
  set rect [$fill getRect]
  if {[$rect xMin] < $box_x1 && [$rect xMax] > $box_x0 && [$rect yMin] < $box_y1 && [$rect yMax] > $box_y0} {
    incr inside
  }
}
puts "Metal fill: [llength [$block getFills]] shapes, $inside in the keep-out"
if {$inside > 0} {
  utl::error FLW 971 "$inside fill shapes lie in the keep-out"
}

# The fill in the GDS takes the band outside the core and keeps out of the
# same keep-out
set areas [open $::env(RESULTS_DIR)/fill_areas.txt w]
puts $areas [format "core    %.3f %.3f %.3f %.3f" $x0 $y0 $x1 $y1]
puts $areas [format "keepout %.3f %.3f %.3f %.3f" $x0 $keepout_y0 $keepout_x1 $y1]
close $areas

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
