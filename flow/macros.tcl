# ============================================================================
# macros.tcl  SRAM quads with one pin channel per lane
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# Site and halo
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set halo       [expr {round([lindex $::env(MACRO_PLACE_HALO) 0] * $dbu)}]

# ============================================================================
# SRAMs by lane
# ============================================================================

set sram_master RM_IHPSG13_2P_1024x32_c2_bm_bist
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  if {![regexp {lane_?([01])} [$inst getName] -> lane]} {
    utl::error FLW 921 "SRAM [$inst getName] belongs to no lane"
  }
  lappend srams($lane) [$inst getName]
}
foreach lane {0 1} {
  if {![info exists srams($lane)] || [llength $srams($lane)] != 4} {
    utl::error FLW 922 "Lane $lane needs four SRAMs"
  }
  set srams($lane) [lsort -dictionary $srams($lane)]
}

set master [[ord::get_db] findMaster $sram_master]
set width  [$master getWidth]
set height [$master getHeight]

# ============================================================================
# Pin channel
# ============================================================================

# Each channel holds its lane's port A write registers, the port B capture
# registers and the BIST compare logic. The registers are counted as scan
# flops and the logic and buffers as much area again.
set flop      [[ord::get_db] findMaster sg13g2_sdfrbp_1]
set flop_area [expr {double([$flop getWidth]) * [$flop getHeight]}]
set cell_area [expr {2.0 * $::env(CHANNEL_REGISTERS) * $flop_area}]

# Rows inside the halos stay empty
set quad_width  [expr {2 * $width + 2 * $halo}]
set rows        [expr {ceil($cell_area / $::env(PLACE_DENSITY) / $quad_width / $row_height)}]
set channel     [expr {2 * $halo + round($rows) * $row_height}]
set quad_height [expr {2 * $height + $channel}]

# ============================================================================
# Frame builders
# ============================================================================

# After flat synthesis only registers carry the builder's name, so a builder
# is taken as its named cells and the logic that feeds nothing else.
set member [dict create]
foreach inst [$block getInsts] {
  if {[regexp {u_lane([01])[./]u_builder[./]} [$inst getName] -> lane]} {
    dict set member [$inst getName] $lane
  }
}

set growing 1
while {$growing} {
  set growing 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $member [$inst getName]] || ![$master isCore]
        || [regexp {df|dl|lgcp} [$master getName]]} {
      continue
    }
    set lanes {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {$load ne $iterm} {
          set load_name [[$load getInst] getName]
          lappend lanes [expr {[dict exists $member $load_name] ? [dict get $member $load_name] : "none"}]
        }
      }
    }
    set lanes [lsort -unique $lanes]
    if {[llength $lanes] == 1 && $lanes ne "none"} {
      dict set member [$inst getName] $lanes
      set growing 1
    }
  }
}

foreach lane {0 1} {
  set builder($lane)      {}
  set builder_area($lane) 0.0
}
dict for {name lane} $member {
  set inst   [$block findInst $name]
  set master [$inst getMaster]
  lappend builder($lane) $inst
  set builder_area($lane) [expr {$builder_area($lane) + double([$master getWidth]) * [$master getHeight]}]
}

# East strip beside each quad at the placement density
set strip [expr {round(max($builder_area(0), $builder_area(1)) / $::env(PLACE_DENSITY) / $quad_height) + $halo}]

# ============================================================================
# Quad positions
# ============================================================================

set quad_x [expr {[$core xMax] - $strip - $quad_width}]
set quad_x [expr {[$core xMin] + (($quad_x - [$core xMin]) / $site_width) * $site_width}]

# Lane 1 sits a halo above the core's south edge and lane 0 a halo below the
# keep-out. The space between the quads beyond their halos gets rows for the
# logic that serves both lanes, such as the BIST read-data select.
set keepout_y0 [expr {[$core yMax] - round($::env(KEEPOUT_SIZE) * $dbu)}]
set quad_y(1)  [expr {[$core yMin] + $halo}]
set quad_y(1)  [expr {[$core yMin] + (($quad_y(1) - [$core yMin] + $row_height - 1) / $row_height) * $row_height}]
set quad_y(0)  [expr {$keepout_y0 - $halo - $quad_height}]
set quad_y(0)  [expr {[$core yMin] + (($quad_y(0) - [$core yMin]) / $row_height) * $row_height}]
set gap        [expr {$quad_y(0) - $quad_y(1) - $quad_height}]
if {$gap < 2 * $halo} {
  utl::error FLW 923 [format "SRAM quads overlap their halos by %.1f um" [expr {double(2 * $halo - $gap) / $dbu}]]
}

# ============================================================================
# Placement
# ============================================================================

# Upper pair R0 with pins down, lower pair MX with pins up. Each macro with
# its halo is a hard blockage, so global placement keeps cells off them too.
foreach lane {0 1} {
  foreach name $srams($lane) column {0 1 0 1} row {upper upper lower lower} {
    set x [expr {$quad_x + $column * ($width + 2 * $halo)}]
    if {$row eq "upper"} {
      set y      [expr {$quad_y($lane) + $height + $channel}]
      set orient R0
    } else {
      set y      $quad_y($lane)
      set orient MX
    }
    place_macro -macro_name $name -orientation $orient -exact \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    odb::dbBlockage_create $block [expr {$x - $halo}] [expr {$y - $halo}] \
      [expr {$x + $width + $halo}] [expr {$y + $height + $halo}]
    puts [format "%-50s %-2s (%.2f %.2f)" $name $orient [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}

# ============================================================================
# East strip guides
# ============================================================================

# Without a guide the placer drew each frame builder towards the register
# file or the packer, over a millimetre from the lane pads. The legalizer
# keeps every other cell out of a region, so each region holds a whole
# builder, and the regions are dropped again after global placement.
foreach lane {0 1} {
  set region [odb::dbRegion_create $block east_strip_$lane]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {$quad_x + $quad_width + $halo}] [expr {$quad_y($lane) - $halo}] \
    [$core xMax] [expr {$quad_y($lane) + $quad_height + $halo}]
  set group [odb::dbGroup_create $region east_strip_$lane]
  foreach inst $builder($lane) {
    $group addInst $inst
  }
}

puts [format "Pin channel      %.2f um" [expr {double($channel) / $dbu}]]
puts [format "Quad spacing     %.2f um" [expr {double($gap) / $dbu}]]
puts [format "East strip       %.2f um, builders of %d and %d cells" [expr {double($strip) / $dbu}] \
  [llength $builder(0)] [llength $builder(1)]]
