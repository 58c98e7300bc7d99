# ==============================================================================
# config.mk  Layout settings for release 2.0 of drtx_chip
# ==============================================================================

DRTX2_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))flow)

# Release 1.0's floorplan, pads, grid, scan and routing settings, with the
# changes below
include $(DRTX2_FLOW)/../../flow/config.mk

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Release 1.1's core, from its floorplan at 52% of its synthesized area
export PRE_FLOORPLAN_TCL = $(DRTX2_FLOW)/floorplan.tcl
export FROZEN_CORE_SIZE  = 2028.00 2434.32

# A band of device fill around the keep-out, for Activ coverage
export PRE_MACRO_PLACE_TCL = $(DRTX2_FLOW)/keepout.tcl
export KEEPOUT_FILL_BAND   = 90

# ------------------------------------------------------------------------------
# Macros and read capture
# ------------------------------------------------------------------------------

# Three rows hold a macro's 32 capture registers, 16 BIST compare registers
# and their gates at about 45% density
export MACRO_PLACEMENT_TCL = $(DRTX2_FLOW)/macros.tcl
export CAPTURE_REGION_ROWS = 3

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# One tree for each domain from its input pad, built through the clock gates
# and balanced against them. The slew aim is at the slow corner, which keeps
# register clock pins near 0.1 ns at the typical one.
export PRE_CTS_TCL = $(DRTX2_FLOW)/cts.tcl
export CTS_ARGS    = -sink_clustering_enable -repair_clock_nets -max_slew 0.15 -max_skew 0.3
