# ============================================================================
# chip_views.tcl  Cell views and corners of the chip's timing
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram     RM_IHPSG13_2P_1024x32_c2_bm_bist

set chip_lefs [list \
  $platform/lef/sg13g2_tech.lef \
  $platform/lef/sg13g2_stdcell.lef \
  $platform/lef/sg13g2_io.lef \
  $platform/lef/bondpad_70x70.lef \
  $kit/sg13g2_sram/lef/$sram.lef]

# ============================================================================
# Corners
# ============================================================================

set corner_names [dict create \
  slow slow_1p08V_125C \
  typ  typ_1p20V_25C \
  fast fast_1p32V_m40C]

# The rules are nominal. Max and min RC scale every capacitance, ground and
# coupling, by the spread of the kit's other rule sets, as sign-off does.
set rc_rules $platform/rcx_patterns.rules
set rc_scale [dict create slow 1.12 typ 1.0 fast 0.88]

# Standard cells come from the flow's platform (revision 0.1.3), which the
# layout was built and signed off with. The kit's own copy in libs.ref is
# revision 0.1.4, and times this chip about 15 ps slower.
set timing_libs [dict create \
  slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
             $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib] \
  typ  [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
             $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
             $kit/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib] \
  fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
             $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
             $kit/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib]]

# What a user of the views links against
set kit_libs [dict create \
  slow [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
             $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib] \
  typ  [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
             $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
             $kit/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib] \
  fast [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
             $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
             $kit/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib]]

# ============================================================================
# Modes
# ============================================================================

# Each mode's SDC is read as sign-off reads it. The layout flow's switch,
# which frees the test pins, must not leak in from the environment.
proc read_mode_sdc {mode root corner} {
  unset -nocomplain ::env(DRTX_TEST_PINS_FREE)
  foreach {name value} [list SIGNOFF_MODE $mode \
                             SIGNOFF_CORNER [dict get $::corner_names $corner] \
                             SIGNOFF_ROLE [dict get {slow slow typ typical fast fast} $corner]] {
    set ::$name $value
    set ::env($name) $value
  }
  set ::clock_tree_built 1
  uplevel #0 [list source $root/constraints/drtx_$mode.sdc]
  set_propagated_clock [all_clocks]
}
