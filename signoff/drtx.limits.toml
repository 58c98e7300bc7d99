# ==============================================================================
# drtx.limits.toml  Trieste-DRTX sign-off limits
# ==============================================================================

kind = "block"
kit  = "ihp-sg13g2"

# Planned size about 31,000 instances; the bar is twice that
cells = 62000

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# ------------------------------------------------------------------------------
# Bars
# ------------------------------------------------------------------------------

# Static drop is linear in current: 2% (24 mV) per rail at 1.25 times
# power-virus power is 1.6% at the virus's own power.
[limits]
ir_drop_pct = 1.6

# The virus writes and reads each buffer every cycle, which the function
# reaches on about a quarter of cycles. The rest, from the macro's typical
# Liberty (58.9 pJ a write, 48.3 pJ a read, one macro per lane per cycle),
# is 2.0 mW for each of the eight macros.
[power]
macro_mw.RM_IHPSG13_2P_1024x32_c2_bm_bist = 2.0

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

# The chip is delivered with fill.
[decks]
density = true

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Crossings and asynchronous inputs are bounded by one data-clock period.
[timing]
max_delay_ns = 10.0

[[timing.clock]]
name           = ["adc_clk", "line_clk", "lane0_clk", "lane1_clk"]
modes          = ["func", "bist"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = ["ring_clk"]
modes          = ["func", "bist"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.3]

# Scan shift at 20 MHz on every clock
[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.3]

# Any other clock, such as a virtual one, in every mode
[[timing.clock]]
name           = ["*"]
uncertainty_ns = [0.05, 0.3]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# ADC bus against the forwarded ADC clock at its pin
[[timing.port]]
name     = ["adc_data*"]
modes    = ["func", "bist"]
input_ns = [0.0, 4.0]
driver   = "sg13g2_buf_4"
against  = "pin"

# Lane words against the forwarded line clock at its pin
[[timing.port]]
name      = ["lane0_data*", "lane1_data*"]
modes     = ["func", "bist"]
output_ns = [0.0, 4.5]
load_ff   = 5000.0
against   = "pin"

# Ring, system synchronous at 25 MHz: 16 ns input delay, 2 ns input hold
[[timing.port]]
name     = ["ring_sdi", "ring_sel"]
modes    = ["func", "bist"]
input_ns = [2.0, 16.0]
driver   = "sg13g2_buf_4"
against  = "pin"

# Ring output: 12 ns clock-to-out and 2 ns hold at the next device
[[timing.port]]
name      = ["ring_sdo"]
modes     = ["func", "bist"]
output_ns = [-2.0, 28.0]
load_ff   = 5000.0
against   = "pin"

# Scan shift from the tester at 20 MHz
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 5000.0
against   = "pin"

# Every other port: clock and forwarded clock pins, resets, holds, test pins
[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 5000.0

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# Sustained payload on both lanes, from the workload's FIGURE payload_mbps
[[goal]]
figure = "bench_payload_mbps"
min    = 1625.0

# Die outline at the frozen RTL: 52% starting utilization of the core less
# the keep-out gives 2769 x 3175 um
[[goal]]
figure = "die_area_um2"
max    = 8791575.0
