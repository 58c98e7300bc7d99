# ==============================================================================
# drtx_power_bist_power.toml  Release 1.2 power and drop at BIST activity
# ==============================================================================

include = ["signoff/drtx_common.toml", "signoff/drtx_power_layout.toml"]
name    = "drtx_power"

# Engine A's march on lane 0: four SRAMs written or read every adc_clk cycle
[power]
workload = "test=bist"
mode     = "bist"
from_ns  = "bist_march_start_ns"
to_ns    = "bist_march_end_ns"
