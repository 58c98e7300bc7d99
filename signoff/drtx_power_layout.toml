# ==============================================================================
# drtx_power_layout.toml  Sources, layout and frozen start of release 1.2
# ==============================================================================

design = "design_eco.json"

# The layout's build folder; a trial layout is checked with -D build=FOLDER
[vars]
build = "build/drtx_power"

# Release 1.2 changes no logic, so its layout must equal release 1.1's
# netlist, synthesized from the patched RTL
[files]
synth = "build/drtx_eco/synth/drtx_chip.v"
def   = "$build/final/drtx_chip.def"
gds   = "$build/final/drtx_chip.gds"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
model = ["build/drtx_eco/src/tb/drtx_sram_model.sv"]

# ------------------------------------------------------------------------------
# Frozen start
# ------------------------------------------------------------------------------

# The start is release 1.1's final layout, rebuilt by make. Cells change
# size in place, keeping their origins, and fillers take the sites that
# smaller cells free. The clock tree is not frozen, since its buffers are
# resized.
[frozen]
start  = "build/drtx_eco/final/drtx_chip.def"
keep   = ["logic", "ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.2 resizes cells in place and moves, adds and removes none"

# ------------------------------------------------------------------------------
# Further runs of the testbench
# ------------------------------------------------------------------------------

# As for release 1.1: a coupling fault that only the March C- element order
# finds, and resets of each data-path domain during a BIST run
[[extra_bench]]
top      = "drtx_tb"
files    = ["build/drtx_eco/src/tb/drtx_check_pkg.sv", "build/drtx_eco/src/tb/drtx_model_pkg.sv",
            "build/drtx_eco/src/tb/drtx_lane_monitor.sv", "build/drtx_eco/src/tb/drtx_tb.sv"]
plusargs = ["+test=bist +sram_fault=B_coupling +sram_lane=1",
            "+test=bist_reset +reset_side=adc",
            "+test=bist_reset +reset_side=line",
            "+test=bist_reset +reset_side=adc +strike_cycles=8586",
            "+test=bist_reset +reset_side=adc +strike_cycles=8611",
            "+test=bist_reset +reset_side=line +strike_cycles=4818"]
