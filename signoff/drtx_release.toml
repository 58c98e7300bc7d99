# ==============================================================================
# drtx_release.toml  Sources and layout of release 1.0
# ==============================================================================

design = "design.json"

[files]
synth = "build/drtx/synth/drtx_chip.v"
def   = "build/drtx/final/drtx_chip.def"
gds   = "build/drtx/final/drtx_chip.gds"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
model = ["tb/drtx_sram_model.sv"]

# ------------------------------------------------------------------------------
# Further runs of the testbench
# ------------------------------------------------------------------------------

# A coupling fault that only the March C- element order finds, and a reset of
# each data-path domain during a BIST run
[[extra_bench]]
top      = "drtx_tb"
files    = ["tb/drtx_check_pkg.sv", "tb/drtx_model_pkg.sv", "tb/drtx_lane_monitor.sv", "tb/drtx_tb.sv"]
plusargs = ["+test=bist +sram_fault=B_coupling +sram_lane=1",
            "+test=bist_reset +reset_side=adc",
            "+test=bist_reset +reset_side=line"]
