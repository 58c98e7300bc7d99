# ============================================================================
# keepout.tcl  Keep-out with a band of device fill around it
# ============================================================================

source [file join [file dirname [info script]] .. .. flow keepout.tcl]

# ============================================================================
# Fill band
# ============================================================================

# The keep-out holds no Activ, so every 800 um window that contains it
# rests on the cells around it for the kit's 25% Activ coverage (AFil.g2).
# With 948 fewer registers the decimator no longer fills the window at
# (400, 2000) um enough, which read 23.97%. Rows within the band south and
# east of the keep-out are cut, so that device fill, at 56% Activ, takes
# the band in place of cells and filler cells.
set band [expr {round($::env(KEEPOUT_FILL_BAND) * $dbu)}]

foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $y0 - $band || [$box xMin] >= $x1 + $band} {
    continue
  }
  set site       [$row getSite]
  set site_width [$site getWidth]
  set skip       [expr {($x1 + $band - [$box xMin] + $site_width - 1) / $site_width}]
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
odb::dbBlockage_create $block [$core xMin] [expr {$y0 - $band}] [expr {$x1 + $band}] $y1

puts [format "Fill band        %.0f um south and east of the keep-out" [expr {double($band) / $dbu}]]
