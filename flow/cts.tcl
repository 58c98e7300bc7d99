# ============================================================================
# cts.tcl  Clock roots, trunk taps and port taps
# ============================================================================

# Taps are buffers under dont_touch. The tree builder keeps them as nodes,
# balances the way to their inputs and builds the levels below them.
set block [ord::get_db_block]

# The router's own clock tree options, as procedures (mark_leaf_gates)
if {![info exists ::env(CLOCK_TREE_HOOK)]} {
  error "CLOCK_TREE_HOOK is not set: run the flow from the project's Makefile"
}
source $::env(CLOCK_TREE_HOOK)
set dbu   [$block getDbUnitsPerMicron]
set ::clock_taps {}

# ============================================================================
# Helpers
# ============================================================================

proc pin_iterm {pin} {
  return [[ord::get_db_block] findITerm [get_full_name $pin]]
}

# Middle of the pins, in database units
proc pin_center {pins} {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set box [[pin_iterm $pin] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $pins]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc add_tap {name cell pins} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [pin_center $pins] x y
  set inst [insert_buffer -buffer_cell $cell -load_pins $pins -load_pins_on_diff_nets \
    -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name $name -net_name $name]
  lappend ::clock_taps $inst
  puts [format "clock tap  %-24s %-14s %5d loads at (%.0f %.0f)" $name $cell [llength $pins] \
    [expr {$x / $dbu}] [expr {$y / $dbu}]]
  return $inst
}

# Core-side net of a clock port's input pad
proc pad_clock_net {port} {
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isPad] && [$inst findITerm p2c] ne "NULL"} {
      return [[$inst findITerm p2c] getNet]
    }
  }
  utl::error FLW 941 "No input pad on $port"
}

proc net_loads {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}

# Clock pins on the given net of the registers that feed the given pins
proc register_clocks {pins clock_net} {
  set clocks {}
  foreach cell [get_fanin -to $pins -startpoints_only -only_cells] {
    set clock [get_pins -quiet "[get_full_name $cell]/CLK"]
    if {[llength $clock] == 1 && [[pin_iterm $clock] getNet] eq $clock_net} {
      lappend clocks $clock
    }
  }
  return $clocks
}

# Register behind an output pad, through the scan-out multiplexer's
# functional input and any buffers or inverters
proc output_register {pad} {
  set iterm [$pad findITerm c2p]
  while {1} {
    set driver NULL
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_*df* $master]} {
      return $driver
    }
    if {![regexp {^sg13g2_(mux2|inv|buf)_} $master -> kind]} {
      utl::error FLW 942 "Output pad [$pad getName] is driven through $master"
    }
    set iterm [$driver findITerm [expr {$kind eq "mux2" ? "A0" : "A"}]]
  }
}

set adc_net  [pad_clock_net adc_clk]
set line_net [pad_clock_net line_clk]
set ring_net [pad_clock_net ring_clk]

set srams [get_cells -hier -filter "ref_name == RM_IHPSG13_2P_1024x32_c2_bm_bist"]

# ============================================================================
# SRAM read taps (line_clk)
# ============================================================================

# The read path from B_CLK through B_DOUT to the capture registers has the
# least slack on the chip, so each macro's port B clocks and its capture
# gate share a tap.
foreach sram $srams {
  set name [get_full_name $sram]
  regexp {u_lane(\d)\.u_buffer\.slot\[(\d)\]} $name -> lane slot
  set capture_gate "[string map {.u_sram.u_macro {}} $name].u_capture_gate.u_cell"
  add_tap clk_read_${lane}_${slot} sg13g2_buf_8 \
    [get_pins [list $name/B_CLK $name/B_BIST_CLK $capture_gate/CLK]]
}

# ============================================================================
# SRAM write taps (adc_clk)
# ============================================================================

# Port A of a lane's four macros shares a tap with the registers that
# drive its address, data and enables
foreach lane {0 1} {
  set clock_pins {}
  set data_pins  {}
  foreach sram $srams {
    set name [get_full_name $sram]
    if {![string match "*u_lane${lane}.*" $name]} {
      continue
    }
    lappend clock_pins [get_pins $name/A_CLK] [get_pins $name/A_BIST_CLK]
    foreach pattern {A_DIN* A_ADDR* A_BM* A_MEN A_WEN A_REN} {
      lappend data_pins {*}[get_pins $name/$pattern]
    }
  }
  add_tap clk_write_${lane} sg13g2_buf_16 [concat $clock_pins [register_clocks $data_pins $adc_net]]
}

# ============================================================================
# Forwarded lane clocks (line_clk)
# ============================================================================

# At 5 pF the data pads fall faster than the clock pad rises, so with the
# clock pad and the output registers on one tree level the 0 ns output hold
# fails at the fast corner. Each lane's clock pad hangs on a tap that the
# builder balances as a leaf, and the output registers on two buffers
# behind it. Data then leaves a buffer delay after the clock edge, and hold
# repair adds the rest as delay on the data, from over 4 ns of setup slack.
foreach lane {0 1} {
  set clock_pad NULL
  set registers {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^lane([01])_(clk|data\[\d+\])$} [$bterm getName] -> port_lane kind]
        || $port_lane != $lane} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isPad]} {
        set pad [$iterm getInst]
      }
    }
    if {$kind eq "clk"} {
      set clock_pad $pad
    } else {
      lappend registers [list [[$pad getBBox] yMin] [get_pins "[[output_register $pad] getName]/CLK"]]
    }
  }
  set registers [lmap entry [lsort -integer -index 0 $registers] {lindex $entry 1}]

  set forward [add_tap clk_lane_${lane} sg13g2_buf_8 [get_pins "[$clock_pad getName]/c2p"]]
  set half    [expr {([llength $registers] + 1) / 2}]
  set first   [add_tap clk_lane_${lane}_out_0 sg13g2_buf_4 [lrange $registers 0 [expr {$half - 1}]]]
  set second  [add_tap clk_lane_${lane}_out_1 sg13g2_buf_4 [lrange $registers $half end]]

  set forward_net [[$block findITerm "[get_full_name $forward]/X"] getNet]
  foreach leaf [list $first $second] {
    set iterm [$block findITerm "[get_full_name $leaf]/A"]
    $iterm disconnect
    $iterm connect $forward_net
  }
  mark_leaf_gates [list $forward]
}

# ============================================================================
# Regions
# ============================================================================

# Regions follow the floorplan: the strip west of the SRAM quads in bands
# of at most 1000 sinks, each quad with its pin channel, the space between
# the quads, and the north and east strips.
# Hooks run inside a procedure, so the edges are kept in a global array
array set ::quad {west 1e12 east 0 south_0 1e12 north_0 0 south_1 1e12 north_1 0}
foreach sram $srams {
  set box [[$block findInst [get_full_name $sram]] getBBox]
  regexp {u_lane(\d)} [get_full_name $sram] -> lane
  set ::quad(west)        [expr {min($::quad(west), [$box xMin])}]
  set ::quad(east)        [expr {max($::quad(east), [$box xMax])}]
  set ::quad(south_$lane) [expr {min($::quad(south_$lane), [$box yMin])}]
  set ::quad(north_$lane) [expr {max($::quad(north_$lane), [$box yMax])}]
}

proc region_of {x y} {
  if {$x < $::quad(west)} {
    return west
  }
  if {$x > $::quad(east)} {
    return east
  }
  if {$y > $::quad(north_0)} {
    return north
  }
  if {$y >= $::quad(south_0)} {
    return lane_0
  }
  if {$y > $::quad(north_1)} {
    return middle
  }
  return lane_1
}

proc add_trunk {clock_name net} {
  set members [dict create]
  foreach pin [net_loads $net] {
    lassign [pin_center [list $pin]] x y
    dict lappend members [region_of $x $y] [list $y $pin]
  }

  set taps 0
  dict for {region entries} $members {
    set bands   [expr {$region eq "west" ? ([llength $entries] + 999) / 1000 : 1}]
    set entries [lsort -real -index 0 $entries]
    set size    [expr {([llength $entries] + $bands - 1) / $bands}]
    for {set band 0} {$band < $bands} {incr band} {
      set pins {}
      foreach entry [lrange $entries [expr {$band * $size}] [expr {($band + 1) * $size - 1}]] {
        lappend pins [lindex $entry 1]
      }
      set name "clk_trunk_${clock_name}_$region"
      if {$bands > 1} {
        append name "_$band"
      }
      add_tap $name sg13g2_buf_16 $pins
      incr taps
    }
  }
  return $taps
}

# ============================================================================
# Trunks
# ============================================================================

# The input pad is the root. A buffer of its own in front of the trunk taps
# only added 0.3 ns of insertion, because the builder put two inverters
# ahead of it all the same.
foreach {clock_name net} [list adc $adc_net line $line_net ring $ring_net] {
  puts "clock $clock_name: [add_trunk $clock_name $net] trunk taps"
}

set_dont_touch $::clock_taps
