# ============================================================================
# scan_stitch.tcl  Eight scan chains stitched by placement
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ============================================================================
# Chains
# ============================================================================

# Chain  Clock      Scan-in        Scan-out mux   Scan-out port
set chain_plan {
  0      adc_clk    adc_data[0]    u_scan_out_0   lane0_data[0]
  1      adc_clk    adc_data[1]    u_scan_out_1   lane0_data[1]
  2      adc_clk    adc_data[2]    u_scan_out_2   lane0_data[2]
  3      adc_clk    adc_data[3]    u_scan_out_3   lane0_data[3]
  4      adc_clk    adc_data[4]    u_scan_out_4   lane0_data[4]
  5      adc_clk    adc_data[5]    u_scan_out_5   lane0_data[5]
  6      line_clk   lane0_hold     u_scan_out_6   lane1_data[0]
  7      ring_clk   ring_sdi       u_scan_out_7   ring_sdo
}

# ============================================================================
# Helpers
# ============================================================================

proc scan_center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# Core-side net and location of an input port, at its pad if it has one
proc scan_port_source {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan: no port $port"
  }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad"} {
      set pad [$iterm getInst]
      return [list [[$pad findITerm p2c] getNet] [scan_center [$pad getBBox]]]
    }
  }
  return [list $net [scan_center [$bterm getBBox]]]
}

# Clock port that reaches a clock net through pads, clock gates and buffers
proc scan_clock_port {net} {
  set start [$net getName]
  if {[info exists ::scan_clock_of($start)]} {
    return $::scan_clock_of($start)
  }
  set inversions 0
  while {1} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      set port [[lindex $bterms 0] getName]
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob -- $master {
      sg13g2_IOPadIn { set pin pad }
      sg13g2_*lgcp*  { set pin CLK }
      sg13g2_buf_*   { set pin A }
      sg13g2_inv_*   { set pin A; incr inversions }
      default {
        error "scan: clock net $start passes through [$inst getName] ($master)"
      }
    }
    set net [[$inst findITerm $pin] getNet]
  }
  if {$inversions % 2} {
    error "scan: clock net $start is the inverted $port"
  }
  set ::scan_clock_of($start) $port
  return $port
}

# Serpentine through columns that run towards the scan-out end
proc scan_order {flops start end} {
  set xs {}
  set ys {}
  foreach flop $flops {
    lassign [dict get $::scan_place $flop] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set x_low [lindex $xs 0]
  set x_high [lindex $xs end]
  set width [expr {max(1, $x_high - $x_low)}]
  set height [expr {max(1, [lindex $ys end] - [lindex $ys 0])}]

  # Column count that balances the vertical runs against the zigzag in a column
  set count [llength $flops]
  set columns [expr {max(1, round(sqrt($count * $width / (2.0 * $height))))}]
  set column_width [expr {$width / double($columns) + 1}]

  set eastward [expr {[lindex $end 0] >= ($x_low + $x_high) / 2}]
  set upward [expr {abs([lindex $start 1] - [lindex $ys 0]) < abs([lindex $start 1] - [lindex $ys end])}]

  set keyed {}
  foreach flop $flops {
    lassign [dict get $::scan_place $flop] x y
    set column [expr {int(($x - $x_low) / $column_width)}]
    if {!$eastward} {
      set column [expr {$columns - 1 - $column}]
    }
    set rising [expr {($column % 2 == 0) == $upward}]
    lappend keyed [list $column [expr {$rising ? $y : -$y}] $flop]
  }
  set ordered {}
  foreach entry [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] {
    lappend ordered [lindex $entry 2]
  }

  # A chain must not end on the first stage of a synchronizer
  set last [expr {[llength $ordered] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![string match *stage1* [lindex $ordered $index]]} {
      break
    }
  }
  if {$index < 0} {
    error "scan: every flop of a chain is a synchronizer first stage"
  }
  if {$index != $last} {
    set tail [lindex $ordered $index]
    lset ordered $index [lindex $ordered $last]
    lset ordered $last $tail
  }
  return $ordered
}

# ============================================================================
# Flops by clock
# ============================================================================

set flops_of [dict create]
set ::scan_place [dict create]
set scan_cell {}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_*df* $master]} {
    continue
  }
  if {![string match sg13g2_sdf* $master]} {
    error "scan: [$inst getName] ($master) was not swapped"
  }
  set name [$inst getName]
  dict set ::scan_place $name [scan_center [$inst getBBox]]
  dict set scan_cell $name $inst
  set port [scan_clock_port [[$inst findITerm CLK] getNet]]
  dict lappend flops_of $port $name
}

foreach port [dict keys $flops_of] {
  if {[lsearch -exact {adc_clk line_clk ring_clk} $port] < 0} {
    error "scan: [llength [dict get $flops_of $port]] flops are clocked from $port"
  }
}

# ============================================================================
# Ends of each chain
# ============================================================================

set ends [dict create]
foreach {chain clock scan_in mux_name scan_out} $chain_plan {
  lassign [scan_port_source $block $scan_in] in_net in_xy

  set mux NULL
  foreach inst [$block getInsts] {
    if {[string match sg13g2_mux2_* [[$inst getMaster] getName]]
        && [regexp "(^|\[./\])${mux_name}(\[./\]|$)" [$inst getName]]} {
      set mux $inst
      break
    }
  }
  if {$mux eq "NULL"} {
    error "scan: no scan-out mux $mux_name"
  }
  dict set ends $chain [list $in_net $in_xy $mux [scan_center [$mux getBBox]]]
}

# ============================================================================
# Split of the adc_clk flops into six bands
# ============================================================================

# Bands of equal count are cut along y and handed to the chains in the
# order of their pins, so that no two chains cross.
set members [dict create]
set adc_chains {}
foreach chain {0 1 2 3 4 5} {
  lassign [dict get $ends $chain] in_net in_xy mux out_xy
  lappend adc_chains [list $chain [expr {([lindex $in_xy 1] + [lindex $out_xy 1]) / 2}]]
}
set adc_chains [lsort -index 1 -integer $adc_chains]

set keyed {}
foreach flop [dict get $flops_of adc_clk] {
  lappend keyed [list [lindex [dict get $::scan_place $flop] 1] $flop]
}
set adc_flops {}
foreach entry [lsort -index 0 -integer $keyed] {
  lappend adc_flops [lindex $entry 1]
}

set total [llength $adc_flops]
set first 0
foreach entry $adc_chains rank {0 1 2 3 4 5} {
  set size [expr {$total / 6 + ($rank < $total % 6 ? 1 : 0)}]
  dict set members [lindex $entry 0] [lrange $adc_flops $first [expr {$first + $size - 1}]]
  incr first $size
}
dict set members 6 [dict get $flops_of line_clk]
dict set members 7 [dict get $flops_of ring_clk]

# ============================================================================
# Stitch
# ============================================================================

set report_rows {}
foreach {chain clock scan_in mux_name scan_out} $chain_plan {
  lassign [dict get $ends $chain] in_net in_xy mux out_xy
  set ordered [scan_order [dict get $members $chain] $in_xy $out_xy]

  set previous $in_net
  set previous_xy $in_xy
  set wire 0
  foreach flop $ordered {
    set inst [dict get $scan_cell $flop]
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous

    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "${flop}_scan_q"]
    }
    set previous [$output getNet]
    set wire [expr {$wire + [scan_distance $previous_xy [dict get $::scan_place $flop]]}]
    set previous_xy [dict get $::scan_place $flop]
  }

  set scan_data [$mux findITerm A1]
  $scan_data disconnect
  $scan_data connect $previous
  set wire [expr {$wire + [scan_distance $previous_xy $out_xy]}]

  lappend report_rows [list $chain $clock $scan_in $scan_out [llength $ordered] \
    [expr {$wire / double($dbu) / 1000.0}] \
    [string map {\\ {}} [lindex $ordered 0]] [string map {\\ {}} [lindex $ordered end]]]
}

# Tie cells left without loads go, the swap's own among them
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_tielo"} {
    continue
  }
  set net [[$inst findITerm L_LO] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

# ============================================================================
# Report
# ============================================================================

set report [open $::env(REPORTS_DIR)/3_scan_chains.rpt w]
puts $report [format "%-6s %-9s %-13s %-14s %7s %10s  %s" \
  Chain Clock Scan-in Scan-out Length "Wire (mm)" "First flop / last flop"]
foreach row $report_rows {
  lassign $row chain clock scan_in scan_out length wire first_flop last_flop
  puts $report [format "%-6s %-9s %-13s %-14s %7d %10.1f  %s" \
    $chain $clock $scan_in $scan_out $length $wire $first_flop]
  puts $report [format "%-65s %s" "" $last_flop]
}
puts $report ""
puts $report [format "%-9s %7s" Clock Flops]
foreach clock {adc_clk line_clk ring_clk} {
  puts $report [format "%-9s %7d" $clock [llength [dict get $flops_of $clock]]]
}
close $report

puts "scan stitch: [llength $report_rows] chains, [dict size $::scan_place] flops"
