# ============================================================================
# keepout.tcl  Process monitor keep-out in the north-west core corner
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set size  [expr {round($::env(KEEPOUT_SIZE) * $dbu)}]

set x0 [$core xMin]
set y1 [$core yMax]
set x1 [expr {$x0 + $size}]
set y0 [expr {$y1 - $size}]

# ============================================================================
# Cells and rows
# ============================================================================

odb::dbBlockage_create $block $x0 $y0 $x1 $y1

# Rows that reach into the keep-out restart at its east edge, so neither
# cells nor Metal1 rails are drawn inside it. A row whose top rail would lie
# within half a row of the keep-out goes too: the straps stop at the keep-out
# and could not land a via on that rail, which then fed its cells only from
# beyond the keep-out's east edge.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $y0 - [$box dy] / 2 || [$box xMin] >= $x1} {
    continue
  }
  set site       [$row getSite]
  set site_width [$site getWidth]
  set skip       [expr {($x1 - [$box xMin] + $site_width - 1) / $site_width}]
  set sites      [expr {[$row getSiteCount] - $skip}]
  set name       [$row getName]
  set origin_y   [lindex [$row getOrigin] 1]
  set orient     [$row getOrient]
  set direction  [$row getDirection]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site [expr {[$box xMin] + $skip * $site_width}] \
      $origin_y $orient $direction $sites $site_width
  }
}

# ============================================================================
# Wires, vias and power metal
# ============================================================================

foreach layer [[$block getTech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
  }
}

puts [format "Keep-out         (%.2f %.2f) to (%.2f %.2f) um" \
  [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
  [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
