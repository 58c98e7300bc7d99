# ==============================================================================
# config.mk  Layout settings for drtx_chip
# ==============================================================================

DRTX_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
DRTX_ROOT := $(abspath $(DRTX_FLOW)/..)

export DESIGN_NAME     = drtx_chip
export DESIGN_NICKNAME = drtx_chip
export PLATFORM        = ihp-sg13g2

# ------------------------------------------------------------------------------
# Netlist, constraints and views
# ------------------------------------------------------------------------------

# The Makefile passes both, at these agreed places
export SYNTH_NETLIST_FILES ?= $(DRTX_ROOT)/build/drtx/synth/drtx_chip.v
export SDC_FILE            ?= $(DRTX_ROOT)/constraints/drtx_func.sdc

SRAM_NAME := RM_IHPSG13_2P_1024x32_c2_bm_bist
SRAM_DIR  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export ADDITIONAL_LEFS      += $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS       += $(SRAM_DIR)/gds/$(SRAM_NAME).gds
export ADDITIONAL_SLOW_LIBS += $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS += $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS  += $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib

# Both corners carry the SRAM and pad views, so repair sees hold at fast
export CORNERS = slow fast

# Input pads would otherwise serve as buffers in repair
export DONT_USE_CELLS += sg13g2_IOPad*

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

export PRE_FLOORPLAN_TCL  = $(DRTX_FLOW)/floorplan.tcl
export MAKE_TRACKS        = $(DRTX_FLOW)/tracks.tcl
export FASTROUTE_TCL      = $(DRTX_FLOW)/fastroute.tcl
export FOOTPRINT_TCL      = $(DRTX_FLOW)/pads.tcl
export POST_FLOORPLAN_TCL = $(DRTX_FLOW)/scan_swap.tcl

# Cell and SRAM area over the core less the keep-out
export FLOORPLAN_UTILIZATION = 52
export FLOORPLAN_ASPECT      = 1.2
export KEEPOUT_SIZE          = 400

# Seal ring offset, bond pad and pad, then room for the core ring
export IO_SEALRING_OFFSET = 70
export IO_BONDPAD_SIZE    = 70
export IO_LENGTH          = 180
export IO_WIDTH           = 80
export CORE_RING_SPACE    = 50

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# ------------------------------------------------------------------------------
# Macros, rows and power grid
# ------------------------------------------------------------------------------

export PRE_MACRO_PLACE_TCL = $(DRTX_FLOW)/keepout.tcl
export MACRO_PLACEMENT_TCL = $(DRTX_FLOW)/macros.tcl
export TAPCELL_TCL         = $(DRTX_FLOW)/rows.tcl
export POST_TAPCELL_TCL    = $(DRTX_FLOW)/io_cells.tcl
export PDN_TCL             = $(DRTX_FLOW)/pdn.tcl

export MACRO_PLACE_HALO  = 40 40
export CHANNEL_REGISTERS = 300

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# With the pad ring every port is placed, so the pass without ports never
# runs and the chains are stitched after the full global placement
export POST_GLOBAL_PLACE_TCL = $(DRTX_FLOW)/scan_stitch.tcl
export PRE_RESIZE_TCL        = $(DRTX_FLOW)/release_guides.tcl

# At the default overflow of 0.1 the legalizer moved some hundred cells out
# of the SRAM halos by up to 500 um, and 0.05 halves the total displacement.
# Timing-driven placement left ten times the negative slack after repair.
export PLACE_DENSITY         = 0.60
export GLOBAL_PLACEMENT_ARGS = -overflow 0.05
export GPL_TIMING_DRIVEN     = 0
export DONT_BUFFER_PORTS     = 1

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Each domain's input pad is the root of its tree. It drives one trunk tap
# for each region of the floorplan, and leaves of at most 8 sinks, the
# library's fanout limit. With leaves of 8, adc_clk (3572 sinks) needs 447
# leaves and three branch levels above them (8^3 = 512), line_clk (1017)
# and ring_clk (338) two or three. Five or six buffer levels of 0.15 to
# 0.2 ns and repeated trunk wire of up to 2 mm put the insertion from the
# pad near 2 ns at the slow corner, within the 3.5 ns limit, and leave most
# of the 0.6 ns skew limit to routing and derates. The SRAM ports and the
# lane clocks get taps of their own.
export PRE_CTS_TCL = $(DRTX_FLOW)/cts.tcl

# Hold into the SRAMs needs the extra margin
export HOLD_SLACK_MARGIN = 0.1

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Antennas are repaired by the flow after global routing and again after
# detailed routing.
export PRE_GLOBAL_ROUTE_TCL  = $(DRTX_FLOW)/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(DRTX_FLOW)/check_global_route.tcl

# ------------------------------------------------------------------------------
# Finishing
# ------------------------------------------------------------------------------

# Decap cells next to some cells break Metal1 spacing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# The platform's fill tiles of 5 x 2 um left Metal1 at 30.6% and Metal2 at
# 25.9% of the die, under the kit's 35%. On Metal1 to Metal3, tiles down
# to 2 x 2 um, 0.5 um from wires (the kit asks 0.42) and 0.6 um apart, fill
# the gaps between routes as well, and Metal3 needs them in the 800 um
# window around the keep-out. Metal4 and Metal5 keep the platform's tiles,
# since the small ones took Metal5 to 59.2%, near its 60% ceiling.
export DRTX_FILL_RULES = $(DRTX_FLOW)/fill.json
