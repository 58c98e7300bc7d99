# ==============================================================================
# drtx2_layout.toml  Sources and layout of release 2.0
# ==============================================================================

design = "design_drtx2.json"

# The layout's build folder; a trial layout is checked with -D build=FOLDER
[vars]
build = "build/drtx2"

[files]
synth = "$build/synth/drtx_chip.v"
def   = "$build/final/drtx_chip.def"
gds   = "$build/final/drtx_chip.gds"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
model = ["build/drtx2/src/tb/drtx_sram_model.sv"]

# ------------------------------------------------------------------------------
# Further runs of the testbench
# ------------------------------------------------------------------------------

# As for release 1.1: a coupling fault that only the March C- element order
# finds, and resets of each data-path domain during a BIST run
[[extra_bench]]
top      = "drtx_tb"
files    = ["build/drtx2/src/tb/drtx_check_pkg.sv", "build/drtx2/src/tb/drtx_model_pkg.sv",
            "build/drtx2/src/tb/drtx_lane_monitor.sv", "build/drtx2/src/tb/drtx_tb.sv"]
plusargs = ["+test=bist +sram_fault=B_coupling +sram_lane=1",
            "+test=bist_reset +reset_side=adc",
            "+test=bist_reset +reset_side=line",
            "+test=bist_reset +reset_side=adc +strike_cycles=8586",
            "+test=bist_reset +reset_side=adc +strike_cycles=8611",
            "+test=bist_reset +reset_side=line +strike_cycles=4818"]
