# ============================================================================
# pdn.tcl  Core ring, top-metal mesh, rails and SRAM grids
# ============================================================================

# ============================================================================
# Supply connections
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

define_pdn_grid -name core -voltage_domains CORE

# Rings wider than 15 um took less than 0.05% off the worst drop. TopMetal2
# wider than 5 um needs 5 um to its neighbour over runs of 50 um, and the
# ring runs alongside its twin all the way round. Pad connections overshoot
# the inner ring by half their width (up to 6.7 um), so the ring keeps
# 10 um off the core and no connection reaches the keep-out.
set ring_width   15.0
set ring_spacing  5.0
set ring_offset  10.0
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width \
  -spacings $ring_spacing -core_offsets $ring_offset -connect_to_pads

add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring

# Static drop is budgeted at 2% of 1.2 V. On the first placed netlist at
# 0.3 activity (about 165 mW) the grid analysis gave 1.2% with straps every
# 20 rows and 0.8% every 10 rows, while wider straps at the coarse pitch
# gained little, so the pitch is 10 rows. TopMetal2 straps stay at 5 um,
# where the 5 um spacing rule does not apply to them.
set strap_pitch [expr {10 * 3.78}]
set tm1_width   6.0
set tm2_width   5.0
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $strap_pitch \
  -offset [expr {$strap_pitch / 4}] -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_width -pitch $strap_pitch \
  -offset [expr {$strap_pitch / 4}] -extend_to_core_ring

# The rail via stacks pass Metal2 to Metal5. Four cuts across keep most of
# the signal tracks under each strap free.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ============================================================================
# SRAM grid
# ============================================================================

# The macro's supplies run upright on Metal4. A VDD strap every 40 um lands
# in the 47 um periphery band at the pin edge in either orientation.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_2P_1024x32_c2_bm_bist \
  -voltage_domains CORE -grid_over_boundary

set sram_pitch 40.0
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch $sram_pitch \
  -offset [expr {$sram_pitch / 4}]

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
