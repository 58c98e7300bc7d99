# ============================================================================
# macros.tcl  SRAM quads and read capture regions
# ============================================================================

source [file join [file dirname [info script]] .. .. flow macros.tcl]

# ============================================================================
# Read capture regions
# ============================================================================

# Each macro's read data pins face the channel. Its 32 capture registers
# and their clock gate, and the BIST port A compare that takes its A_DOUT
# pins, are held in a band of rows just outside its halo, so that no read
# data net needs a buffer. The regions stay for the rest of the flow.
set region_rows [expr {int($::env(CAPTURE_REGION_ROWS))}]

proc capture_members {block sram pattern} {
  set members {}
  set frontier {}
  foreach iterm [$sram getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend frontier [$iterm getNet]
    }
  }

  # Logic from the pins up to and including the first register
  for {set level 0} {$level < 3 && [llength $frontier] > 0} {incr level} {
    set next {}
    foreach net $frontier {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {![$load isInputSignal] || [[$inst getMaster] isBlock] || [lsearch -exact $members $inst] >= 0} {
          continue
        }
        lappend members $inst
        if {[string match sg13g2_*df* [[$inst getMaster] getName]]} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return $members
}

# Rows clear of a macro's halo on its pin side, nearest first
proc pin_side_rows {block sram halo count} {
  set box  [$sram getBBox]
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
      continue
    }
    if {[$sram getOrient] eq "R0"} {
      set gap [expr {[$box yMin] - $halo - [$row_box yMax]}]
    } else {
      set gap [expr {[$row_box yMin] - [$box yMax] - $halo}]
    }
    if {$gap >= 0} {
      lappend rows [list $gap $row]
    }
  }
  return [lrange [lmap entry [lsort -integer -index 0 $rows] {lindex $entry 1}] 0 [expr {$count - 1}]]
}

# Middle of the macro's read data pins in the fan-in of a register, and
# the cells of the group between them
proc register_cone {sram register members} {
  set x 0.0
  set pins 0
  set cells {}
  set frontier [list [$register findITerm D]]
  for {set level 0} {$level < 4 && [llength $frontier] > 0} {incr level} {
    set next {}
    foreach input $frontier {
      foreach driver [[$input getNet] getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set inst [$driver getInst]
        if {$inst eq $sram} {
          set box [$driver getBBox]
          set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
          incr pins
        } elseif {[lsearch -exact $members $inst] >= 0 && [lsearch -exact $cells $inst] < 0} {
          lappend cells $inst
          foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
              lappend next $pin
            }
          }
        }
      }
    }
    set frontier $next
  }
  if {$pins == 0} {
    utl::error FLW 925 "[$register getName] takes no data from [$sram getName]"
  }
  return [list [expr {$x / $pins}] $cells]
}

# Each register sits in line with its pins, the capture registers in the
# row nearest the macro, the compare registers in the next and their logic
# in the third. All are placed as firm, so that placement and repair leave
# them there.
proc place_in_row {row inst x} {
  set site   [[$row getSite] getWidth]
  set origin [[$row getBBox] xMin]
  set left   [expr {$origin + round(($x - $origin) / double($site)) * $site}]
  $inst setOrient [$row getOrient]
  $inst setLocation $left [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
}

foreach lane {0 1} {
  foreach name $srams($lane) {
    set sram [$block findInst $name]
    set box  [$sram getBBox]
    set rows [pin_side_rows $block $sram $halo $region_rows]
    if {[llength $rows] != $region_rows} {
      utl::error FLW 926 "Fewer than $region_rows rows beside $name"
    }
    set y0 [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]]
    set y1 [tcl::mathfunc::max {*}[lmap row $rows {[$row getBBox] yMax}]]
    regexp {slot\\?\[(\d)\\?\]} $name -> slot

    set captures [capture_members $block $sram B_DOUT*]
    set compares [capture_members $block $sram A_DOUT*]
    set gate [$block findInst [string map {.u_sram.u_macro .u_capture_gate.u_cell} $name]]
    if {$gate eq "NULL"} {
      utl::error FLW 924 "No capture gate for lane $lane slot $slot"
    }

    set region_name capture_${lane}_${slot}
    set region [odb::dbRegion_create $block $region_name]
    $region setRegionType INCLUSIVE

    # The outer bits' registers reach half a cell past the macro's sides
    set reach [[[ord::get_db] findMaster sg13g2_sdfrbp_2] getWidth]
    odb::dbBox_create $region [expr {[$box xMin] - $reach}] $y0 [expr {[$box xMax] + $reach}] $y1
    set group [odb::dbGroup_create $region $region_name]
    foreach inst [concat $captures $compares [list $gate]] {
      $group addInst $inst
    }

    set registers 0
    set placed {}
    foreach inst [concat $captures $compares] {
      if {![string match sg13g2_*df* [[$inst getMaster] getName]]} {
        continue
      }
      set members [expr {[lsearch -exact $captures $inst] >= 0 ? $captures : $compares}]
      lassign [register_cone $sram $inst $members] x cells
      set width [[$inst getMaster] getWidth]
      place_in_row [lindex $rows [expr {$members eq $captures ? 0 : 1}]] $inst [expr {$x - $width / 2.0}]
      incr registers

      # Compare logic packed around the register's column
      set fresh {}
      set total 0
      foreach cell $cells {
        if {[lsearch -exact $placed $cell] < 0} {
          lappend fresh $cell
          incr total [[$cell getMaster] getWidth]
        }
      }
      set cells $fresh
      set left [expr {$x - $total / 2.0}]
      foreach cell $cells {
        place_in_row [lindex $rows 2] $cell $left
        set left [expr {$left + [[$cell getMaster] getWidth]}]
        lappend placed $cell
      }
    }
    puts [format "Region %-12s %3d cells, %3d registers, (%.1f %.1f) to (%.1f %.1f)" $region_name \
      [expr {[llength $captures] + [llength $compares] + 1}] $registers \
      [expr {double([$box xMin] - $reach) / $dbu}] [expr {double($y0) / $dbu}] \
      [expr {double([$box xMax] + $reach) / $dbu}] [expr {double($y1) / $dbu}]]
  }
}
