# ============================================================================
# eco_power.tcl  Core power recovery on the release 1.1 layout
# ============================================================================

# Cells change size only, in place on release 1.1's routed database, so
# the frozen check can compare the layouts cell for cell.

set root    [file normalize [file join [file dirname [info script]] ..]]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set record  $reports/eco_power.rpt
file mkdir $reports
file delete $record

read_db $::env(DRTX_ECO_START)
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
  read_liberty $lib
}

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Limits of the ECO
# ============================================================================

# Slew at every pin of a clock net, slow corner. The sign-off limit of
# 150 ps at the clock pins is at the typical corner, about 0.65 times the
# slow figure.
set clock_slew_limit [expr {$::env(DRTX_CLOCK_SLEW_NS) * 1.0}]

# Growth allowed in each tree's latest clock arrival over release 1.1, and
# the spread allowed between its earliest and latest pins, slow corner
set clock_late_growth [expr {$::env(DRTX_CLOCK_LATE_NS) * 1.0}]
set clock_spread      [expr {$::env(DRTX_CLOCK_SKEW_NS) * 1.0}]

# For a bound on what sizing can give at all, every buffer, inverter and
# data cell takes its smallest size, and no limit or margin is applied
set size_freely [expr {$::env(DRTX_SIZE_FREELY) eq "1"}]

# Slack this timer must leave. It reads hold about 25 ps better and setup
# about 0.35 ns worse than sign-off on the release 1.1 layout.
set hold_margin  0.080
set setup_margin 0.200

# A data cell is sized down only with this much setup slack at the slow
# corner, in every mode
set data_setup_slack 1.0

# ============================================================================
# Modes and scenes
# ============================================================================

unset -nocomplain ::env(DRTX_TEST_PINS_FREE)
foreach mode {func shift bist} {
  read_sdc -mode $mode $root/constraints/drtx_$mode.sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl

set scenes {}
foreach mode {func shift bist} {
  foreach corner {slow fast} {
    lappend scenes ${mode}_$corner
  }
}

proc define_scenes {spef} {
  read_spef -name $spef $::env(RESULTS_DIR)/eco_$spef.spef
  foreach mode {func shift bist} {
    foreach {corner libs} [list slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES)] {
      define_scene ${spef}_${mode}_$corner -mode $mode -liberty $libs -spef $spef
    }
  }
}

proc report_slacks {title spef} {
  set report [open $::record a]
  puts $report $title
  puts $report [format "  %-12s %10s %10s %10s %10s" Scene "Setup WNS" "Setup TNS" "Hold WNS" "Hold TNS"]
  foreach scene $::scenes {
    puts $report [format "  %-12s %10.3f %10.3f %10.3f %10.3f" $scene \
      [worst_slack -max -scene ${spef}_$scene] [total_negative_slack -max -scene ${spef}_$scene] \
      [worst_slack -min -scene ${spef}_$scene] [total_negative_slack -min -scene ${spef}_$scene]]
  }
  close $report
}

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/eco_before.spef
define_scenes before
report_slacks "Release 1.1 layout" before

# ============================================================================
# Netlist queries
# ============================================================================

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc pin_of {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc load_pins {inst} {
  set pins {}
  foreach iterm [[[output_iterm $inst] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [pin_of $iterm]
    }
  }
  return $pins
}

proc worst_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Drive strengths of one cell family, smallest first
proc family_sizes {master} {
  if {![regexp {^(sg13g2_[a-z0-9]+)_(\d+)$} $master -> family]} {
    return {}
  }
  set sizes {}
  foreach candidate [get_lib_cells -quiet ${family}_*] {
    set name [get_name $candidate]
    if {[regexp "^${family}_(\\d+)\$" $name -> strength]} {
      lappend sizes [list $strength $name]
    }
  }
  return [lmap entry [lsort -integer -index 0 [lsort -unique $sizes]] {lindex $entry 1}]
}

proc smaller_sizes {master} {
  set sizes [family_sizes $master]
  return [lrange $sizes 0 [expr {[lsearch -exact $sizes $master] - 1}]]
}

# ============================================================================
# Clock network
# ============================================================================

# The clock network is walked up from every register, gate and SRAM clock
# pin through buffers, inverters and clock gates to the input pads. Each
# cell keeps the cell that drives its clock input, so that a path's launch
# and capture branches can be told apart.
set clock_pin_names {CLK A_CLK B_CLK A_BIST_CLK B_BIST_CLK}
set clock_parent [dict create]

proc clock_input {inst} {
  if {[string match sg13g2_*gcp_* [master_of $inst]]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

proc clock_driver {iterm} {
  set driver [driver_of [$iterm getNet]]
  if {$driver eq "NULL"} {
    return NULL
  }
  set inst [$driver getInst]
  if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [master_of $inst]]} {
    return $inst
  }
  return NULL
}

foreach inst [$block getInsts] {
  foreach name $clock_pin_names {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set cell [clock_driver $iterm]
    while {$cell ne "NULL" && ![dict exists $clock_parent $cell]} {
      set parent [clock_driver [clock_input $cell]]
      dict set clock_parent $cell $parent
      set cell $parent
    }
  }
}

proc clock_branch {clock_iterm} {
  set branch {}
  set cell [clock_driver $clock_iterm]
  while {$cell ne "NULL"} {
    lappend branch $cell
    set cell [dict get $::clock_parent $cell]
  }
  return $branch
}

proc clock_depth {cell} {
  set depth 0
  while {[set cell [dict get $::clock_parent $cell]] ne "NULL"} {
    incr depth
  }
  return $depth
}

# A buffer that also drives a pad sets the forwarded lane clock, whose
# timing against the lane data is fixed at the pins, so it keeps its size
proc drives_pad {inst} {
  foreach iterm [[[output_iterm $inst] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      return 1
    }
  }
  return 0
}

set clock_cells {}
dict for {cell parent} $clock_parent {
  if {[regexp {^sg13g2_(buf|inv)_} [master_of $cell]] && ![drives_pad $cell]} {
    lappend clock_cells [list [clock_depth $cell] $cell]
  }
}
set clock_cells [lmap entry [lsort -integer -index 0 $clock_cells] {lindex $entry 1}]
puts "clock network: [dict size $clock_parent] cells, [llength $clock_cells] buffers and inverters to size"

# Earliest and latest arrival at the register and macro clock pins under
# each root of the clock network, from the input pad's pin, and the worst
# slew. The project's clock tree check measures skew and insertion so.
proc report_clock_pins {title} {
  set roots [dict create]
  foreach inst [$::block getInsts] {
    foreach name $::clock_pin_names {
      set iterm [$inst findITerm $name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [clock_driver $iterm] eq "NULL"} {
        continue
      }
      dict lappend roots [lindex [clock_branch $iterm] end] [pin_of $iterm]
    }
  }
  set_scene before_func_slow
  set report [open $::record a]
  puts $report $title
  puts $report [format "  %-28s %6s %10s %10s %10s %10s" Root Pins Early Late Skew Slew]
  dict for {root pins} $roots {
    set pad [[driver_of [[clock_input $root] getNet]] getInst]
    set start [get_property [get_pins [$pad getName]/pad] arrival_max_rise]
    set early 1e9
    set late  -1e9
    set count 0
    foreach pin $pins {
      if {![get_property $pin is_register_clock]} {
        continue
      }
      set arrival [expr {[get_property $pin arrival_max_rise] - $start}]
      set early [expr {min($early, $arrival)}]
      set late  [expr {max($late, $arrival)}]
      incr count
    }
    puts $report [format "  %-28s %6d %10.3f %10.3f %10.3f %10.3f" [$root getName] $count $early $late \
      [expr {$late - $early}] [worst_slew $pins]]
  }
  close $report
}

report_clock_pins "Clock pins of release 1.1, slow corner"

# ============================================================================
# Resizing
# ============================================================================

set original [dict create]

# The clock taps keep the dont_touch mark of the tree build, which is lifted
# to resize them
proc resize {inst master} {
  if {![dict exists $::original $inst]} {
    dict set ::original $inst [master_of $inst]
  }
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
  replace_cell [$inst getName] $master
}

proc restore {inst} {
  resize $inst [dict get $::original $inst]
}

proc resized {} {
  set cells {}
  dict for {inst master} $::original {
    if {[master_of $inst] ne $master} {
      lappend cells $inst
    }
  }
  return $cells
}

# ============================================================================
# Clock buffers
# ============================================================================

# From the root down, each buffer takes the smallest size of its family
# whose slew at every load pin stays under the limit and which leaves every
# register and macro clock pin below it under its tree's ceiling, the
# tree's latest pin in release 1.1 plus the allowed growth. Sizing down
# moves no arrival earlier, so insertion and skew grow by that much at
# most. Upper levels go first, so that each choice sees the slew that its
# input will have.
set clock_children [dict create]
dict for {cell parent} $clock_parent {
  if {$parent ne "NULL"} {
    dict lappend clock_children $parent $cell
  }
}

set register_pins [dict create]
foreach inst [$block getInsts] {
  foreach name $clock_pin_names {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [set cell [clock_driver $iterm]] eq "NULL"} {
      continue
    }
    set pin [pin_of $iterm]
    if {[get_property $pin is_register_clock]} {
      dict lappend register_pins $cell $pin
    }
  }
}

set sinks_cache [dict create]
proc sinks_below {cell} {
  if {[dict exists $::sinks_cache $cell]} {
    return [dict get $::sinks_cache $cell]
  }
  set pins {}
  if {[dict exists $::register_pins $cell]} {
    set pins [dict get $::register_pins $cell]
  }
  if {[dict exists $::clock_children $cell]} {
    foreach child [dict get $::clock_children $cell] {
      lappend pins {*}[sinks_below $child]
    }
  }
  dict set ::sinks_cache $cell $pins
  return $pins
}

proc root_of {cell} {
  while {[set parent [dict get $::clock_parent $cell]] ne "NULL"} {
    set cell $parent
  }
  return $cell
}

proc latest_arrival {pins} {
  set latest -1e9
  foreach pin $pins {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}

proc earliest_arrival {pins} {
  set earliest 1e9
  foreach pin $pins {
    set earliest [expr {min($earliest, [get_property $pin arrival_max_rise])}]
  }
  return $earliest
}

set_scene before_func_slow
set ceilings [dict create]
dict for {cell parent} $clock_parent {
  if {$parent eq "NULL"} {
    dict set ceilings $cell [expr {[latest_arrival [sinks_below $cell]] + $clock_late_growth}]
  }
}

foreach cell $clock_cells {
  set loads   [load_pins $cell]
  set sinks   [sinks_below $cell]
  set ceiling [dict get $ceilings [root_of $cell]]
  set start   [master_of $cell]
  foreach master [smaller_sizes $start] {
    resize $cell $master
    if {$size_freely
        || ([worst_slew $loads] <= $clock_slew_limit && [latest_arrival $sinks] <= $ceiling)} {
      break
    }
    resize $cell $start
  }
}
puts "clock buffers sized down: [llength [resized]]"

# Where a tree's spread exceeds the allowed skew, the pins later than its
# earliest pin by more than that give back the lowest resized buffer of
# their branches, so that the least power is returned. Returns the number
# of buffers given back.
proc repair_spread {} {
  set late_branches {}
  dict for {root ceiling} $::ceilings {
    set sinks [sinks_below $root]
    set bound [expr {[earliest_arrival $sinks] + $::clock_spread}]
    foreach pin $sinks {
      if {[get_property $pin arrival_max_rise] <= $bound} {
        continue
      }
      foreach cell [clock_branch [$::block findITerm [get_full_name $pin]]] {
        if {[dict exists $::original $cell] && [master_of $cell] ne [dict get $::original $cell]} {
          lappend late_branches $cell
          break
        }
      }
    }
  }
  set late_branches [lsort -unique $late_branches]
  foreach cell $late_branches {
    restore $cell
  }
  return [llength $late_branches]
}

# ============================================================================
# Data cells
# ============================================================================

# A data cell with ample setup slack through it in every mode takes the
# next smaller size, provided its output slew stays under the library's
# limit. Hold only gains from the slower cell on its own path.
set data_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $clock_parent $inst] || [$inst isDoNotTouch] || ![$inst isPlaced]} {
    continue
  }
  set master [master_of $inst]
  if {[string match sg13g2_fill* $master] || [string match sg13g2_*dly* $master]} {
    continue
  }
  set smaller [smaller_sizes $master]
  if {[llength $smaller] == 0 || [output_iterm $inst] eq "NULL"} {
    continue
  }
  set output [pin_of [output_iterm $inst]]
  set slack 1e9
  foreach mode {func shift bist} {
    set_scene before_${mode}_slow
    set slack [expr {min($slack, [get_property $output slack_max])}]
  }
  if {$size_freely} {
    lappend data_cells [list $inst [lindex $smaller 0]]
  } elseif {$slack >= $data_setup_slack} {
    lappend data_cells [list $inst [lindex $smaller end]]
  }
}

# The slew limit of a data pin is the library's 2.5 ns. A cell is kept at
# its size where the smaller one would pass a third of that.
set data_slew_limit 0.8
set_scene before_func_slow
foreach entry $data_cells {
  lassign $entry inst master
  set start [master_of $inst]
  resize $inst $master
  if {!$size_freely && [worst_slew [concat [load_pins $inst] [pin_of [output_iterm $inst]]]] > $data_slew_limit} {
    resize $inst $start
  }
}
puts "cells sized down: [llength [resized]]"

# ============================================================================
# Timing against the margins
# ============================================================================

# A path under a margin gives back the sizes that made it worse: for hold
# the resized clock buffers that only its capture branch has, for setup
# those of the launch branch alone and the resized cells on the path.
proc capture_clock {pin} {
  set inst [[$::block findITerm [get_full_name $pin]] getInst]
  regexp {[^/]+$} [get_full_name $pin] name
  foreach candidate [list [string index $name 0]_CLK CLK] {
    set iterm [$inst findITerm $candidate]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc branch_of {pin} {
  set iterm [$::block findITerm [get_full_name $pin]]
  if {$iterm eq "NULL"} {
    return {}
  }
  if {[lsearch -exact $::clock_pin_names [[$iterm getMTerm] getName]] < 0} {
    set iterm [capture_clock $pin]
  }
  if {$iterm eq "NULL"} {
    return {}
  }
  return [clock_branch $iterm]
}

proc path_cells {path_end} {
  set cells {}
  foreach point [get_property $path_end points] {
    set iterm [$::block findITerm [get_full_name [get_property $point pin]]]
    if {$iterm ne "NULL"} {
      lappend cells [$iterm getInst]
    }
  }
  return [lsort -unique $cells]
}

proc give_back {path_end kind} {
  set launch  [branch_of [get_property $path_end startpoint]]
  set capture [branch_of [get_property $path_end endpoint]]
  if {$kind eq "hold"} {
    lassign [list $capture $launch {}] late early cells
  } else {
    lassign [list $launch $capture [path_cells $path_end]] late early cells
  }
  foreach cell $late {
    if {[lsearch -exact $early $cell] < 0} {
      lappend cells $cell
    }
  }
  set count 0
  foreach cell $cells {
    if {[dict exists $::original $cell] && [master_of $cell] ne [dict get $::original $cell]} {
      restore $cell
      incr count
    }
  }
  return $count
}

proc failing_paths {} {
  set failing {}
  foreach scene $::scenes {
    foreach {kind delay margin} [list hold min $::hold_margin setup max $::setup_margin] {
      foreach path_end [find_timing_paths -path_delay $delay -slack_max $margin -scenes before_$scene \
                          -group_path_count 100000 -endpoint_path_count 1] {
        lappend failing [list $kind $path_end]
      }
    }
  }
  return $failing
}

# Spread and margins are repaired in turn until neither gives anything back
for {set round 1} {$round <= 30} {incr round} {
  set_scene before_func_slow
  set spread_given [expr {$size_freely ? 0 : [repair_spread]}]
  set failing [failing_paths]
  if {$size_freely} {
    puts "sizing freely: [llength $failing] paths under the margins are kept"
    break
  }
  set restored 0
  foreach entry $failing {
    incr restored [give_back [lindex $entry 1] [lindex $entry 0]]
  }
  puts "round $round: $spread_given clock buffers given back for skew,\
    [llength $failing] paths under the margins, $restored sizes given back"
  if {[llength $failing] > 0 && $restored == 0} {
    foreach entry [lrange $failing 0 9] {
      lassign $entry kind path_end
      puts "  $kind [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]"
    }
    utl::error FLW 990 "[llength $failing] paths stay under the margins with no resized cell to give back"
  }
  if {$spread_given == 0 && [llength $failing] == 0} {
    break
  }
}
set changes [dict create]
foreach inst [resized] {
  dict set changes $inst [master_of $inst]
}
puts "cells resized: [dict size $changes]"

# ============================================================================
# Clock slew and spread
# ============================================================================

report_clock_pins "Clock pins after sizing, slow corner, on the release 1.1 parasitics"

# ============================================================================
# Layout edits
# ============================================================================

# The sizes are set again inside the incremental route, so that the router
# sees every changed pin. Each resized cell keeps its origin and the sites
# it frees are filled.
dict for {inst master} $original {
  restore $inst
}

# A net's wiring as the sorted list of its wire and via shapes, so that a
# net counts as rerouted whenever any shape of it differs
set wire_shape [odb::dbShape]
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return none
  }
  set shapes {}
  set shape_iterator [odb::dbWireShapeItr]
  $shape_iterator begin $wire
  while {[$shape_iterator next $::wire_shape]} {
    set shape $::wire_shape
    if {[$shape isVia]} {
      set layer [[$shape getTechVia] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    lappend shapes "$layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
  }
  return [lsort $shapes]
}

set signatures [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set signatures [$net getName] [wire_signature $net]
  }
}

global_route -start_incremental

set touched_nets {}
dict for {inst master} $changes {
  lassign [$inst getLocation] x y
  resize $inst $master
  lassign [$inst getLocation] new_x new_y
  if {$new_x != $x || $new_y != $y} {
    $inst setLocation $x $y
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[lsearch -exact $touched_nets $net] < 0} {
      lappend touched_nets $net
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}

global_route -end_incremental
detailed_route -output_drc $reports/eco_power_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ============================================================================
# Record
# ============================================================================

set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $signatures $name] && [dict get $signatures $name] ne [wire_signature $net]} {
    lappend rerouted $name
  }
}

set list [open $reports/eco_power_changes.txt w]
puts $list "cells resized   [dict size $changes]"
dict for {inst master} $changes {
  puts $list [format "  %-52s %-22s %s" [$inst getName] [dict get $original $inst] $master]
}
puts $list "nets touched    [llength $touched_nets]"
puts $list "nets rerouted   [llength $rerouted]"
foreach name [lsort $rerouted] {
  puts $list "  $name"
}
close $list

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/eco_after.spef
define_scenes after
report_slacks "After the ECO" after
report_parasitic_annotation -report_unannotated
check_antennas -report_file $reports/eco_power_antennas.log

file delete $results/eco_before.spef $results/eco_after.spef
write_db $results/5_4_eco.odb
