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
# takes a run of filler cells exactly as wide as itself, and the clock tree
# gains the four trail registers as sinks. The placement check does not
# count filler cells, so the 80 fillers that gave way to the new cells match
# no exception and are listed here instead:
#   FILLER_267_1805 FILLER_267_1807 FILLER_267_1809 FILLER_267_1811 FILLER_267_1813
#   FILLER_267_1815 FILLER_267_1817 FILLER_267_1819 FILLER_267_1821 FILLER_267_1823
#   FILLER_267_1825 FILLER_267_1827 FILLER_267_1829 FILLER_267_1831 FILLER_268_1816
#   FILLER_268_1818 FILLER_264_1850 FILLER_264_1852 FILLER_264_1854 FILLER_261_1879
#   FILLER_261_1881 FILLER_261_1883 FILLER_261_1885 FILLER_261_1887 FILLER_261_1889
#   FILLER_261_1891 FILLER_261_1893 FILLER_261_1895 FILLER_261_1897 FILLER_261_1899
#   FILLER_261_1901 FILLER_261_1903 FILLER_261_1905 FILLER_263_1898 FILLER_263_1900
#   FILLER_262_1841 FILLER_262_1843 FILLER_262_1845 FILLER_266_3255 FILLER_266_3257
#   FILLER_266_3259 FILLER_266_3261 FILLER_266_3263 FILLER_266_3265 FILLER_266_3267
#   FILLER_266_3269 FILLER_266_3271 FILLER_266_3273 FILLER_266_3275 FILLER_266_3277
#   FILLER_266_3279 FILLER_266_3281 FILLER_267_3267 FILLER_267_3269 FILLER_267_3271
#   FILLER_267_3273 FILLER_265_3288 FILLER_265_3290 FILLER_265_3292 FILLER_273_3270
#   FILLER_273_3272 FILLER_273_3274 FILLER_273_3276 FILLER_273_3278 FILLER_273_3280
#   FILLER_273_3282 FILLER_273_3284 FILLER_273_3286 FILLER_273_3288 FILLER_273_3290
#   FILLER_273_3292 FILLER_273_3294 FILLER_273_3296 FILLER_274_3281 FILLER_274_3283
#   FILLER_261_3288 FILLER_261_3290 FILLER_261_3310 FILLER_261_3312 FILLER_261_3314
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
