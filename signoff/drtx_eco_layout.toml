# ==============================================================================
# drtx_eco_layout.toml  Sources, layout and frozen start of release 1.1
# ==============================================================================

design = "design_eco.json"

# The netlist of the patched RTL is what the ECO layout must equal
[files]
synth = "build/drtx_eco/synth/drtx_chip.v"
def   = "build/drtx_eco/final/drtx_chip.def"
gds   = "build/drtx_eco/final/drtx_chip.gds"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
model = ["build/drtx_eco/src/tb/drtx_sram_model.sv"]

# ------------------------------------------------------------------------------
# Frozen start
# ------------------------------------------------------------------------------

# The start is release 1.0's final layout, rebuilt by make. Each new cell
# takes a run of filler cells exactly as wide as itself, which the placement
# check does not count, and the clock tree gains the four trail registers
# as sinks.
[frozen]
start  = "build/drtx/final/drtx_chip.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_core.u_bist_engine_*.en_trail*"]
reason = "the four BIST_EN trail registers of the ECO are new sinks of the adc_clk and line_clk trees"

# ------------------------------------------------------------------------------
# ECO figures
# ------------------------------------------------------------------------------

# Four registers, four ties, two OR and two NOR gates, two inverters
[[goal]]
figure = "cells_added"
max    = 14

[[goal]]
figure = "cells_moved"
max    = 0

# Twenty nets change their pins: per engine and lane the engine's value, the
# BIST_EN net it drove, the register's output and its tie, on port B also
# the inverter's output, and one clock leaf per engine. The detailed router
# may move a neighbour or two to clear a short at a new pin.
[[goal]]
figure = "nets_rerouted"
max    = 22

# ------------------------------------------------------------------------------
# Further runs of the testbench
# ------------------------------------------------------------------------------

# A coupling fault that only the March C- element order finds, and a reset of
# each data-path domain during a BIST run. The strikes land in the cycle
# after a lane's last access and just after its first one.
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
