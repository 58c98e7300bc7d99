# ============================================================================
# read_views_lef.tcl  Router read-back of the chip's LEF abstract
# ============================================================================

set root  $::env(READ_ROOT)
set views $::env(READ_VIEWS)
set top   $::env(READ_TOP)
set out   $::env(READ_OUT)
source $root/scripts/chip_views.tcl

set faults 0
proc fault {message} {
  puts "READ FAIL $message"
  incr ::faults
}

read_lef [lindex $chip_lefs 0]
read_lef $views/$top.lef

set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  fault "the LEF has no macro $top"
} else {
  # The abstract must cover the whole die, and carry every port of the netlist
  set unit   [[ord::get_db_tech] getDbUnitsPerMicron]
  set width  [expr {double([$master getWidth]) / $unit}]
  set height [expr {double([$master getHeight]) / $unit}]
  lassign $::env(READ_DIE) left bottom right top_edge
  set die_width  [expr {$right - $left}]
  set die_height [expr {$top_edge - $bottom}]
  if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
    fault "macro $top is $width x $height um, the die $die_width x $die_height um"
  }

  set pins {}
  foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$term getMPins]] == 0} {
      fault "pin [$term getName] has no shape"
    }
    lappend pins [$term getName]
  }
  set file [open $out/ports.txt]
  set ports [lmap line [split [string trim [read $file]] \n] { lindex $line 0 }]
  close $file
  if {[lsort -dictionary $pins] ne [lsort -dictionary $ports]} {
    fault "LEF pins differ from the netlist's ports"
  }
  puts "READ PASS LEF: macro [$master getName], class [$master getType], $width x $height um, [llength $pins] signal pins"
}

puts "READ DONE lef faults $faults"
exit [expr {$faults > 0}]
