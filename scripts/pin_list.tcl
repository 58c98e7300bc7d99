# ============================================================================
# pin_list.tcl  Pad list of the final layout with modes
# ============================================================================

set root [file dirname [file dirname [file normalize [info script]]]]

set def_file    $::env(PINS_DEF)
set output_file $::env(PINS_OUTPUT)
set spec_file   [expr {[info exists ::env(PINS_SPEC)] ? $::env(PINS_SPEC) : "$root/doc/spec.rst"}]
set modes       {func shift bist}

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set io_lib   $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib

set faults {}

# ============================================================================
# Layout
# ============================================================================

foreach lef [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
               $platform/lef/sg13g2_io.lef $platform/lef/bondpad_70x70.lef \
               $kit/sg13g2_sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef] {
  read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc um {value} {
  format %.1f [expr {$value / double($::dbu)}]
}

proc net_name {iterm} {
  set net [$iterm getNet]
  expr {$net eq "NULL" ? "" : [$net getName]}
}

# ============================================================================
# Pads and their sides
# ============================================================================

# Nearest die edge of the pad cell, as the floorplan check takes it
proc pad_side {box} {
  set distance [dict create \
    west  [expr {[$box xMin] - [$::die xMin]}] \
    east  [expr {[$::die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$::die yMin]}] \
    north [expr {[$::die yMax] - [$box yMax]}]]
  set best {}
  dict for {side value} $distance {
    if {$best eq {} || $value < [dict get $distance $best]} {
      set best $side
    }
  }
  return $best
}

set pads [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isPad] || [$master getName] eq "sg13g2_Corner"
      || [string match sg13g2_Filler* [$master getName]]} {
    continue
  }
  set box  [$inst getBBox]
  set side [pad_side $box]
  set position [expr {$side in {west east} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
  set record [dict create instance [$inst getName] cell [$master getName] side $side \
                position $position port "" rail "" bond "" supplies {}]

  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      dict set record supplies $pin [net_name $iterm]
    } elseif {$pin eq "pad"} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend faults "[$inst getName] has no net on its pad pin"
        continue
      }
      foreach bterm [$net getBTerms] {
        dict set record port [$bterm getName]
      }
    }
  }

  # Bond pad on the same net as the cell's pad pin, or, for a supply pad,
  # the one placed in front of it by name
  set bond [$block findInst IO_BOND_[$inst getName]]
  if {$bond eq "NULL"} {
    lappend faults "[$inst getName] has no bond pad"
    continue
  }
  set bond_box [$bond getBBox]
  dict set record bond [list [expr {([$bond_box xMin] + [$bond_box xMax]) / 2}] \
                             [expr {([$bond_box yMin] + [$bond_box yMax]) / 2}]]
  set bond_net [net_name [$bond findITerm pad]]
  if {[dict get $record port] eq ""} {
    dict set record rail $bond_net
  } elseif {$bond_net ne [dict get $record port]} {
    lappend faults "bond pad of [$inst getName] is on $bond_net, not on [dict get $record port]"
  }
  dict set pads [$inst getName] $record
}

# Every pad must sit on the ring's four supplies
dict for {name record} $pads {
  foreach {pin net} {vdd VDD vss VSS iovdd IOVDD iovss IOVSS} {
    set found [expr {[dict exists $record supplies $pin] ? [dict get $record supplies $pin] : "none"}]
    if {$found ne $net} {
      lappend faults "$name has $found on its $pin pin"
    }
  }
}

# ============================================================================
# Planned sides from the pads-by-edge table
# ============================================================================

# The table is found by its title, because its number follows the tables
# before it. Continuation lines are joined to their row, and a count before
# a supply name stands for that many pads.
proc read_side_plan {path} {
  set lines [split [read [open $path]] "\n"]
  set start [lsearch -regexp $lines {^\.\. table:: Table \d+\. Pads by edge$}]
  if {$start < 0} {
    error "no table of pads by edge in $path"
  }
  regexp {Table (\d+)} [lindex $lines $start] -> number
  set section ""
  for {set index $start} {$index > 0} {incr index -1} {
    if {[regexp {^(\d+) \S} [lindex $lines [expr {$index - 1}]] -> heading]
        && [regexp {^=+$} [lindex $lines $index]]} {
      set section $heading
      break
    }
  }
  set ::plan_source "section $section, Table $number (Pads by edge)"
  set rules 0
  set rows {}
  foreach line [lrange $lines [expr {$start + 1}] end] {
    if {[regexp {^\s+=+[ =]*$} $line]} {
      incr rules
      if {$rules == 3} {
        break
      }
      continue
    }
    if {$rules < 2 || [string trim $line] eq ""} {
      continue
    }
    if {[regexp {^\s+(West|East|North|South)\s+(\d+)\s+(.*)$} $line -> edge count content]} {
      lappend rows [list [string tolower $edge] $count $content]
    } elseif {[llength $rows] > 0} {
      set last [lindex $rows end]
      lset rows end 2 "[lindex $last 2] [string trim $line]"
    } else {
      error "unparsed line in the pads-by-edge table: $line"
    }
  }

  set plan [dict create]
  foreach row $rows {
    lassign $row side count content
    set entries {}
    foreach item [split $content ,] {
      set item [string trim $item]
      if {[regexp {^(\d+ )?(VDD|VSS|IOVDD|IOVSS)$} $item -> number rail]} {
        set number [expr {$number eq "" ? 1 : [string trim $number]}]
        for {set index 0} {$index < $number} {incr index} {
          lappend entries "supply:$rail"
        }
      } elseif {[regexp {^(\w+)\[(\d+):(\d+)\]$} $item -> port high low]} {
        for {set bit $low} {$bit <= $high} {incr bit} {
          lappend entries "${port}\[$bit\]"
        }
      } elseif {[regexp {^\w+$} $item]} {
        lappend entries $item
      } else {
        error "unparsed entry in the pads-by-edge table: $item"
      }
    }
    if {[llength $entries] != $count} {
      error "the pads-by-edge table lists [llength $entries] pads on the $side edge but counts $count"
    }
    dict set plan $side $entries
  }
  if {[lsort [dict keys $plan]] ne {east north south west}} {
    error "the pads-by-edge table gives the edges [dict keys $plan]"
  }
  return $plan
}

set plan [read_side_plan $spec_file]

set planned_side [dict create]
set planned_supplies [dict create]
dict for {side entries} $plan {
  foreach entry $entries {
    if {[string match supply:* $entry]} {
      dict incr planned_supplies "$side [string range $entry 7 end]"
    } else {
      dict set planned_side $entry $side
    }
  }
}

# Signal pads by port, supply pads by count of each rail on each edge.
# Supply pads carry the edge in their name as well (u_pad_vdd_n0).
set placed_supplies [dict create]
dict for {name record} $pads {
  set side [dict get $record side]
  set port [dict get $record port]
  if {$port eq ""} {
    dict incr placed_supplies "$side [dict get $record rail]"
    if {[regexp {_([nsew])\d*$} $name -> letter] && [string index $side 0] ne $letter} {
      lappend faults "$name is on the $side edge against the edge in its name"
    }
  } elseif {![dict exists $planned_side $port]} {
    lappend faults "$port ($name, $side edge) is not in the pads-by-edge table"
  } elseif {[dict get $planned_side $port] ne $side} {
    lappend faults "$port ($name) is on the $side edge, planned [dict get $planned_side $port]"
  }
}
dict for {port side} $planned_side {
  set found 0
  dict for {name record} $pads {
    if {[dict get $record port] eq $port} {
      set found 1
    }
  }
  if {!$found} {
    lappend faults "$port of the pads-by-edge table has no pad"
  }
}
foreach key [lsort -unique [concat [dict keys $planned_supplies] [dict keys $placed_supplies]]] {
  set wanted [expr {[dict exists $planned_supplies $key] ? [dict get $planned_supplies $key] : 0}]
  set placed [expr {[dict exists $placed_supplies $key] ? [dict get $placed_supplies $key] : 0}]
  if {$wanted != $placed} {
    lappend faults "[lindex $key 1] pads on the [lindex $key 0] edge: $placed placed, $wanted planned"
  }
}

# ============================================================================
# Drive from the I/O Liberty
# ============================================================================

proc pad_drive {path} {
  set drive [dict create]
  set cell ""
  set pin ""
  foreach line [split [read [open $path]] "\n"] {
    if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> cell]} {
      set pin ""
    } elseif {[regexp {^\s*pin\s*\(\s*"?(\w+)"?\s*\)} $line -> pin]} {
    } elseif {$pin eq "pad" && [regexp {^\s*drive_current\s*:\s*([\d.]+)} $line -> value]} {
      dict set drive $cell $value
    }
  }
  return $drive
}

set pad_drives [pad_drive $io_lib]

# ============================================================================
# Mode constraints
# ============================================================================

# Each SDC runs in an interpreter of its own, whose commands note what they
# are given. The layout flow's switch is cleared, so the modes read as the
# sign-off reads them.
unset -nocomplain ::env(DRTX_TEST_PINS_FREE)

set port_names {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend port_names [$bterm getName]
  }
}

proc sdc_match {kind names patterns} {
  set found {}
  foreach pattern [concat {*}$patterns] {
    set glob [string map {[ \\[ ] \\]} $pattern]
    foreach name $names {
      if {[string match $glob $name]} {
        lappend found "$kind:$name"
      }
    }
  }
  return $found
}

proc sdc_get_ports {args} {
  set patterns [lsearch -all -inline -not -regexp $args {^-}]
  set found [sdc_match port $::port_names $patterns]
  if {$found eq {}} {
    error "get_ports $args matches no port"
  }
  return $found
}

proc sdc_all_ports {direction} {
  set found {}
  foreach name $::port_names {
    if {[[$::block findBTerm $name] getIoType] eq $direction} {
      lappend found "port:$name"
    }
  }
  return $found
}

proc sdc_get_clocks {args} {
  set found {}
  foreach pattern [concat {*}[lsearch -all -inline -not -regexp $args {^-}]] {
    lappend found "clock:$pattern"
  }
  return $found
}

proc sdc_get_pins {args} {
  set found {}
  foreach pattern [concat {*}[lsearch -all -inline -not -regexp $args {^-}]] {
    lappend found "pin:$pattern"
  }
  return $found
}

proc sdc_ports_of {objects} {
  set names {}
  foreach object $objects {
    if {[string match port:* $object]} {
      lappend names [string range $object 5 end]
    }
  }
  return $names
}

proc sdc_option {arguments name} {
  set index [lsearch -exact $arguments $name]
  expr {$index < 0 ? "" : [lindex $arguments [expr {$index + 1}]]}
}

proc sdc_create_clock {args} {
  set name [sdc_option $args -name]
  foreach port [sdc_ports_of [lindex $args end]] {
    dict set ::sdc_clock $::sdc_mode $port "clock $name"
  }
}

proc sdc_create_generated_clock {args} {
  set name   [sdc_option $args -name]
  set source [sdc_ports_of [sdc_option $args -source]]
  foreach port [sdc_ports_of [lindex $args end]] {
    dict set ::sdc_clock $::sdc_mode $port "clock $name (from $source)"
  }
}

proc sdc_io_delay {kind args} {
  set clock [sdc_option $args -clock]
  regsub {^clock:} $clock {} clock
  foreach port [sdc_ports_of [lindex $args end]] {
    dict set ::sdc_delay $::sdc_mode $port $clock 1
  }
}

proc sdc_set_case_analysis {value objects} {
  foreach port [sdc_ports_of $objects] {
    dict set ::sdc_case $::sdc_mode $port $value
  }
}

proc sdc_set_max_delay {args} {
  foreach port [sdc_ports_of [sdc_option $args -from]] {
    dict set ::sdc_bounded $::sdc_mode $port 1
  }
}

proc sdc_ignore {args} {}

set sdc_clock   [dict create]
set sdc_delay   [dict create]
set sdc_case    [dict create]
set sdc_bounded [dict create]

foreach mode $modes {
  set sdc_mode $mode
  set sdc $root/constraints/drtx_$mode.sdc
  set reader [interp create]
  foreach {command target} {
    get_ports sdc_get_ports  get_clocks sdc_get_clocks  get_pins sdc_get_pins
    create_clock sdc_create_clock  create_generated_clock sdc_create_generated_clock
    set_case_analysis sdc_set_case_analysis  set_max_delay sdc_set_max_delay
    set_clock_uncertainty sdc_ignore  set_timing_derate sdc_ignore
    set_driving_cell sdc_ignore  set_load sdc_ignore  set_false_path sdc_ignore
  } {
    interp alias $reader $command {} $target
  }
  interp alias $reader all_inputs {} sdc_all_ports INPUT
  interp alias $reader all_outputs {} sdc_all_ports OUTPUT
  interp alias $reader set_input_delay {} sdc_io_delay input
  interp alias $reader set_output_delay {} sdc_io_delay output

  # A command that the reader does not know stops the list
  if {[catch {$reader eval [list source $sdc]} message]} {
    error "$sdc: $message"
  }
  interp delete $reader
}

# Clock, generated clock, constant, asynchronous input or the clock of its
# delays, in one mode
proc mode_use {mode port} {
  if {[dict exists $::sdc_clock $mode $port]} {
    return [dict get $::sdc_clock $mode $port]
  }
  if {[dict exists $::sdc_case $mode $port]} {
    return "constant [dict get $::sdc_case $mode $port]"
  }
  if {[dict exists $::sdc_bounded $mode $port]} {
    return "async"
  }
  if {[dict exists $::sdc_delay $mode $port]} {
    return [join [lsort [dict keys [dict get $::sdc_delay $mode $port]]] " "]
  }
  return "unconstrained"
}

# ============================================================================
# Scan chains traced in the layout
# ============================================================================

# Hold repair on the ADC inputs strings up to a dozen delay cells ahead of
# a chain's first flop
set ::scan_trace_depth 32

# From a net through buffers, delay cells and the resizer's inverter pairs
# to the scan inputs and scan-out multiplexers that it reaches. A load
# behind an odd number of inverters is marked, as no chain may invert.
proc scan_loads {net} {
  set found {}
  set queue [list [list $net 0 0]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net inverted depth
    set queue [lrange $queue 1 end]
    if {[dict exists $seen "[$net getName] $inverted"] || $depth > $::scan_trace_depth} {
      continue
    }
    dict set seen "[$net getName] $inverted" 1
    foreach iterm [$net getITerms] {
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {$pin eq "SCD" && [string match sg13g2_sdf* $master]} {
        lappend found [list [expr {$inverted ? "inverted" : "flop"}] $inst]
      } elseif {$pin eq "A1" && [regexp {u_scan_out_(\d+)} [$inst getName] -> chain]} {
        lappend found [list [expr {$inverted ? "inverted" : "mux"}] $inst $chain]
      } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|dly|inv)} $master -> kind]} {
        set next [expr {$kind eq "inv" ? !$inverted : $inverted}]
        lappend queue [list [[$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]] getNet] $next [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

# Output pad that a net reaches through buffers and inverter pairs
proc scan_out_port {net} {
  set queue [list [list $net 0 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net inverted depth
    set queue [lrange $queue 1 end]
    if {$depth > $::scan_trace_depth} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {$pin eq "c2p" && [[$inst getMaster] isPad] && !$inverted} {
        return [[lindex [[[$inst findITerm pad] getNet] getBTerms] 0] getName]
      } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|dly|inv)} $master -> kind]} {
        set next [expr {$kind eq "inv" ? !$inverted : $inverted}]
        lappend queue [list [[$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]] getNet] $next [expr {$depth + 1}]]
      }
    }
  }
  return ""
}

set scan_use [dict create]
set chain_lengths [dict create]
dict for {name record} $pads {
  set port [dict get $record port]
  if {$port eq "" || [string match *IOPadIn [dict get $record cell]] == 0} {
    continue
  }
  set net [[[$block findInst $name] findITerm p2c] getNet]
  set loads [scan_loads $net]
  if {[llength [lsearch -all -index 0 $loads flop]] == 0} {
    continue
  }

  # Follow the chain from flop to flop until its scan-out multiplexer
  set length 0
  set chain ""
  while {1} {
    set flops [lsearch -all -inline -index 0 $loads flop]
    set muxes [lsearch -all -inline -index 0 $loads mux]
    if {[llength $flops] + [llength $muxes] != 1 || [lsearch -index 0 $loads inverted] >= 0} {
      lappend faults "scan chain from $port forks or stops after $length flops"
      break
    }
    if {[llength $muxes] == 1} {
      lassign [lindex $muxes 0] kind mux chain
      break
    }
    incr length
    set loads [scan_loads [[[lindex $flops 0 1] findITerm Q] getNet]]
  }
  if {$chain eq ""} {
    continue
  }
  set out_port [scan_out_port [[$mux findITerm X] getNet]]
  if {$out_port eq ""} {
    lappend faults "scan-out multiplexer of chain $chain reaches no output pad"
    continue
  }
  dict set scan_use $port "scan-in $chain"
  dict set scan_use $out_port "scan-out $chain"
  dict set chain_lengths $chain [list $port $out_port $length]
}
set scan_muxes 0
foreach inst [$block getInsts] {
  if {[regexp {u_scan_out_\d+} [$inst getName]]} {
    incr scan_muxes
  }
}
if {[dict size $chain_lengths] != $scan_muxes} {
  lappend faults "[dict size $chain_lengths] scan chains traced from input pads, against $scan_muxes scan-out multiplexers"
}
if {[dict size $chain_lengths] == 0} {
  lappend faults "no scan chain found from any input pad"
}

# ============================================================================
# Faults stop the list
# ============================================================================

if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "MISS  $fault"
  }
  puts "Pin list FAILED with [llength $faults] faults, $output_file not written"
  exit 1
}

# ============================================================================
# Table
# ============================================================================

set rail_use {VDD "VDD (core)" VSS "VSS (core)" IOVDD "IOVDD (I/O)" IOVSS "IOVSS (I/O)"}

set rows {}
foreach side {west east north south} {
  set on_side {}
  dict for {name record} $pads {
    if {[dict get $record side] eq $side} {
      lappend on_side [list [dict get $record position] $record]
    }
  }
  foreach entry [lsort -integer -index 0 $on_side] {
    set record [lindex $entry 1]
    set port   [dict get $record port]
    set cell   [dict get $record cell]
    lassign [dict get $record bond] bond_x bond_y
    set row [list]
    if {$port eq ""} {
      set rail [dict get $record rail]
      lappend row $rail [dict get $record instance]
      set direction supply
      set supply [dict get $rail_use $rail]
      set uses [list -- -- -- --]
    } else {
      lappend row $port [dict get $record instance]
      set direction [string tolower [[$block findBTerm $port] getIoType]]
      set supply "IOVDD, IOVSS"
      set uses {}
      foreach mode $modes {
        lappend uses [mode_use $mode $port]
      }
      lappend uses [expr {[dict exists $scan_use $port] ? [dict get $scan_use $port] : "--"}]
    }
    set drive --
    if {$direction eq "output"} {
      if {![dict exists $pad_drives $cell]} {
        puts "MISS  $cell has no drive_current in $io_lib"
        exit 1
      }
      set drive "[dict get $pad_drives $cell] mA"
    }
    lappend row $side [um [dict get $record position]] [um $bond_x] [um $bond_y] $cell $direction $drive $supply
    lappend rows [concat $row $uses]
  }
}

# ============================================================================
# Document
# ============================================================================

proc simple_table {header rows} {
  set widths {}
  foreach column $header {
    lappend widths [string length $column]
  }
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule {}
  foreach width $widths {
    lappend rule [string repeat = $width]
  }
  set lines [list "   [join $rule { }]"]
  foreach row [concat [list $header] {RULE} $rows] {
    if {$row eq "RULE"} {
      lappend lines "   [join $rule { }]"
      continue
    }
    set cells {}
    foreach cell $row width $widths {
      lappend cells [format "%-*s" $width $cell]
    }
    lappend lines [string trimright "   [join $cells { }]"]
  }
  lappend lines "   [join $rule { }]"
  join $lines "\n"
}

set header {Pad Instance Side {Pos. (µm)} {Bond x (µm)} {Bond y (µm)} Cell Dir Drive Supply func shift bist Scan}

set signal_count 0
set supply_count 0
foreach row $rows {
  if {[lindex $row 7] eq "supply"} {
    incr supply_count
  } else {
    incr signal_count
  }
}

set chain_rows {}
foreach chain [lsort -integer [dict keys $chain_lengths]] {
  lassign [dict get $chain_lengths $chain] scan_in scan_out length
  lappend chain_rows [list $chain [mode_use shift $scan_in] $scan_in $scan_out $length]
}

set die_width  [um [$die dx]]
set die_height [um [$die dy]]
set source_def [file tail $def_file]

set text [string map [list @PADS@ [expr {$signal_count + $supply_count}] @SIGNALS@ $signal_count \
  @SUPPLIES@ $supply_count @WIDTH@ $die_width @HEIGHT@ $die_height @DEF@ $source_def @PLAN@ $plan_source \
  @CHAINS@ [simple_table {Chain {Clock (shift)} Scan-in Scan-out Flops} $chain_rows] \
  @TABLE@ [simple_table $header $rows]] {.. ============================================================================
.. pins.rst  Pad list of the final layout
.. ============================================================================

.. Generated by scripts/pin_list.tcl (make pins). Do not edit.

=========================
Trieste-DRTX Pin List
=========================

1 Pads
======

The final layout (@DEF@) holds @PADS@ pads on a die of @WIDTH@ x @HEIGHT@ µm:
@SIGNALS@ signal pads and @SUPPLIES@ supply pads. Table 1 lists them edge by edge,
each edge from its south or west end. The position is the centre of the pad
cell along its edge, measured from the die's south edge on the west and east
edges and from its west edge on the north and south edges. The bond pad
centre is given in die coordinates.

.. table:: Table 1. Pads

@TABLE@

2 Sources
=========

Table 2 gives the source of each column. Before the list was written, the
side of every pad was checked against the Design Specification, @PLAN@.
Every pad was also checked to connect to the four ring supplies.

.. table:: Table 2. Column sources

   ================== =================================================================
   Column             Source
   ================== =================================================================
   Pad, Instance      Port on the pad's net in the final DEF, or the rail of a supply
                      pad's bond pad
   Side, Pos.         Nearest die edge and centre of the pad cell in the final DEF
   Bond x, Bond y     Centre of the pad's bond pad instance in the final DEF
   Cell               Master of the pad cell in the final DEF
   Dir                Port direction in the final DEF
   Drive              drive_current of the pad pin in the kit's typical I/O Liberty
   Supply             Rail on the bond pad of a supply pad. A signal pad's driver runs
                      from IOVDD and IOVSS, and its core side from VDD and VSS.
   func, shift, bist  Mode SDC (constraints/drtx_MODE.sdc): the clock a port defines,
                      its case analysis constant, async where a set_max_delay starts
                      at it, else the clock of its input or output delays
   Scan               Scan chains traced in the final DEF from each input pad through
                      the flops' scan inputs to the scan-out multiplexers and pads
   ================== =================================================================

3 Scan chains
=============

Table 3 gives the chains as traced in the final layout, with hold buffers
passed through.

.. table:: Table 3. Scan chains

@CHAINS@
}]

set file [open $output_file w]
puts -nonewline $file $text
close $file
puts "Pin list written to $output_file: $signal_count signal and $supply_count supply pads,\
  [dict size $chain_lengths] scan chains, sides as planned in $plan_source"
