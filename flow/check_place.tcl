# ============================================================================
# check_place.tcl  Placed design checks and DEF export
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

set faults {}

# ============================================================================
# Constraints that match nothing
# ============================================================================

# Queries that come back empty are noted while the functional SDC is read.
# The flow's own SDC copy has lost such lines already, so the original is read.
set ::unmatched_queries {}
foreach command {get_ports get_pins get_nets get_cells get_clocks} {
  rename $command ::unmatched_$command
  proc $command {args} [string map [list @ $command] {
    set found [::unmatched_@ {*}$args]
    if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
      lappend ::unmatched_queries "@ $args"
    }
    return $found
  }]
}

# Ports with an input delay, and ports that only a delay bound covers
set ::delayed_inputs {}
set ::bounded_inputs {}
proc port_names {objects} {
  set names {}
  foreach object $objects {
    if {![catch {sta::object_type $object} type] && $type eq "Port"} {
      lappend names [get_full_name $object]
    }
  }
  return $names
}
rename set_input_delay ::recorded_set_input_delay
proc set_input_delay {args} {
  lappend ::delayed_inputs {*}[port_names [lindex $args end]]
  ::recorded_set_input_delay {*}$args
}
rename set_max_delay ::recorded_set_max_delay
proc set_max_delay {args} {
  set from [lsearch -exact $args -from]
  if {$from >= 0} {
    lappend ::bounded_inputs {*}[port_names [lindex $args [expr {$from + 1}]]]
  }
  ::recorded_set_max_delay {*}$args
}

load_design 3_3_place_gp.odb 1_2_yosys.sdc

foreach query $::unmatched_queries {
  lappend faults "constraint matches nothing: $query"
}

# ============================================================================
# Unconstrained endpoints
# ============================================================================

# Forwarded clock outputs carry a generated clock and no data check
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}

# Sign-off counts an input that only a set_max_delay bounds as timed. Such
# inputs get an arrival on a virtual clock, so that the bound reaches their
# endpoints.
set bounded_only {}
foreach port [lsort -unique $::bounded_inputs] {
  if {[lsearch -exact $::delayed_inputs $port] < 0 && [lsearch -exact $clock_sources $port] < 0} {
    lappend bounded_only $port
  }
}
if {[llength $bounded_only] > 0} {
  create_clock -name check_bounded_inputs -period 1000
  ::recorded_set_input_delay 0 -clock check_bounded_inputs [::unmatched_get_ports $bounded_only]
}

set report $::env(REPORTS_DIR)/3_check_setup.rpt
check_setup -verbose -unconstrained_endpoints > $report
set unconstrained {}
set report_file [open $report]
foreach line [split [read $report_file] "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> endpoint] && [lsearch -exact $clock_sources $endpoint] < 0} {
    lappend unconstrained $endpoint
  }
}
close $report_file
if {[llength $unconstrained] > 0} {
  lappend faults "[llength $unconstrained] unconstrained endpoints, such as\
    [join [lrange $unconstrained 0 4] {, }] (3_check_setup.rpt)"
}

set report $::env(REPORTS_DIR)/3_check_clocks.rpt
check_setup -verbose -no_clock > $report
set report_file [open $report]
set clock_text [string trim [read $report_file]]
close $report_file
if {$clock_text ne ""} {
  lappend faults "registers without a clock (3_check_clocks.rpt):\n$clock_text"
}

# ============================================================================
# Macros
# ============================================================================

proc boxes_overlap {first second} {
  expr {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax]
        && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]}
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}

# Hard blockages inside a macro's halo are the macro's own
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set halo_x [expr {round($halo_x * [$block getDbUnitsPerMicron])}]
set halo_y [expr {round($halo_y * [$block getDbUnitsPerMicron])}]
set halo_blockages {}
foreach blockage [$block getBlockages] {
  set blocked [$blockage getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$blocked xMin] >= [$box xMin] - $halo_x && [$blocked xMax] <= [$box xMax] + $halo_x
        && [$blocked yMin] >= [$box yMin] - $halo_y && [$blocked yMax] <= [$box yMax] + $halo_y} {
      lappend halo_blockages $blockage
      break
    }
  }
}

foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[lsearch -exact {FIRM LOCKED COVER} [$macro getPlacementStatus]] < 0} {
    lappend faults "macro $name is not fixed ([$macro getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  foreach other [lrange $macros [expr {[lsearch -exact $macros $macro] + 1}] end] {
    if {[boxes_overlap $box [$other getBBox]]} {
      lappend faults "macros $name and [$other getName] overlap"
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [lsearch -exact $halo_blockages $blockage] >= 0} {
      continue
    }
    if {[boxes_overlap $box [$blockage getBBox]]} {
      lappend faults "macro $name lies on a placement blockage"
    }
  }
}

# ============================================================================
# Supplies
# ============================================================================

# Cells are not yet legal, so the grid is checked as at the floorplan and
# the cells' supply pins by their connections.
foreach net [$block getNets] {
  if {[lsearch -exact {POWER GROUND} [$net getSigType]] < 0} {
    continue
  }
  if {[catch {check_power_grid -floorplanning -net [$net getName]} message]} {
    lappend faults "supply [$net getName]: $message"
  }
}

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[lsearch -exact {POWER GROUND} [$iterm getSigType]] >= 0
        && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      set open_example "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {$open_supplies > 0} {
  lappend faults "$open_supplies supply pins are unconnected, such as $open_example"
}

# ============================================================================
# Export
# ============================================================================

write_def $::env(RESULTS_DIR)/3_3_place_gp.def
write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/3_3_place_gp.v

if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "Error: $fault"
  }
  exit 1
}
puts "Placed design checks passed"
