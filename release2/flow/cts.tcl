# ============================================================================
# cts.tcl  Forwarded lane clock taps ahead of the tree
# ============================================================================

# Every other clock pin is left to the tree builder, which builds one tree
# for each input pad through the clock gates and balances the gated
# branches against the rest.
set block [ord::get_db_block]

# The router's own clock tree options, as procedures (mark_leaf_gates)
if {![info exists ::env(CLOCK_TREE_HOOK)]} {
  error "CLOCK_TREE_HOOK is not set: run the flow from the project's Makefile"
}
source $::env(CLOCK_TREE_HOOK)

proc pin_center {pins} {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set box [[[ord::get_db_block] findITerm [get_full_name $pin]] getBBox]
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

# ============================================================================
# Forwarded lane clocks (line_clk)
# ============================================================================

# At 5 pF the data pads fall faster than the clock pad rises, so with the
# clock pad and the output registers at one tree level the 0 ns output hold
# fails at the fast corner. Each lane's clock pad hangs on a tap that the
# builder balances as a leaf, and the output registers on two buffers
# behind it. Data then leaves a buffer delay after the clock edge, and hold
# repair adds the rest as delay on the data, from over 4 ns of setup slack.
set ::clock_taps {}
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

set_dont_touch $::clock_taps
