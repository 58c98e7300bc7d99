# ==============================================================================
# drtx2_layout.toml  Sources and layout of release 2.1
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

# Resets of the ring and of the ADC domain during a BIST run, spread over
# the run
[[extra_bench]]
top      = "drtx_tb"
files    = ["build/drtx2/src/tb/drtx_check_pkg.sv", "build/drtx2/src/tb/drtx_model_pkg.sv",
            "build/drtx2/src/tb/drtx_lane_monitor.sv", "build/drtx2/src/tb/drtx_tb.sv"]
plusargs = ["+test=bist_ring_reset +reset_at_us=20",
            "+test=bist_ring_reset +reset_at_us=102 +seed=2",
            "+test=bist_ring_reset +reset_at_us=210",
            "+test=bist_ring_reset +reset_at_us=260 +seed=3",
            "+test=bist_ring_reset +reset_at_us=330",
            "+test=bist_ring_reset +reset_at_us=390 +seed=4",
            "+test=bist_ring_lanes +reset_at_us=20",
            "+test=bist_ring_lanes +reset_at_us=150 +seed=2",
            "+test=bist_ring_lanes +reset_at_us=300",
            "+test=bist_ring_lanes +reset_at_us=390 +seed=3",
            "+test=bist_adc_flags +reset_at_us=5",
            "+test=bist_adc_flags +reset_at_us=60 +seed=2",
            "+test=bist_adc_flags +reset_at_us=205 +seed=3",
            "+test=bist_adc_flags +reset_at_us=300",
            "+test=bist_adc_flags +reset_at_us=400 +seed=4",
            "+test=bist_adc_flags +reset_at_us=120 +reset_ns=3000"]
