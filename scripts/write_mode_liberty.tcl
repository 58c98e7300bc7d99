# ============================================================================
# write_mode_liberty.tcl  Liberty view of one mode and corner
# ============================================================================

set root   $::env(VIEW_ROOT)
set top    $::env(VIEW_TOP)
set mode   $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
source $root/scripts/chip_views.tcl

# ============================================================================
# Layout and parasitics
# ============================================================================

foreach lib [dict get $timing_libs $corner] {
  read_liberty $lib
}
foreach lef $chip_lefs {
  read_lef $lef
}
read_def $::env(VIEW_DEF)
read_spef $::env(VIEW_SPEF)

# Port nets join a bond pad to its pad cell by abutment and carry no wire.
# Any other driver without parasitics stops the session.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "cannot read the parasitic annotation report"
}
set bare 0
foreach line [split $annotation \n] {
  set pin [string trim $line]
  if {$pin eq "" || [string match Found* $pin]} {
    continue
  }
  if {[get_ports -quiet $pin] eq "" && ![regexp {^u_pad_\S+/pad$} $pin]} {
    error "net of $pin has no parasitics"
  }
  incr bare
}
if {$bare != $unannotated} {
  error "read $bare of $unannotated unannotated drivers"
}

# ============================================================================
# Constraints
# ============================================================================

# The board's driving cell must stay out of the model, where a user's own
# driver would count it a second time. The command is made to do nothing
# while the sign-off SDC is read, so that its other lines, and any file it
# sources, are read as sign-off reads them.
rename ::set_driving_cell ::sdc_set_driving_cell
proc ::set_driving_cell {args} {}
read_mode_sdc $mode $root $corner
rename ::set_driving_cell {}
rename ::sdc_set_driving_cell ::set_driving_cell

set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# ============================================================================
# Model
# ============================================================================

write_timing_model -library_name ${top}_${mode}_$corner -cell_name $top $::env(VIEW_LIB)
