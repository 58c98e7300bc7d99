# ==============================================================================
# drtx2_bist_power.toml  Release 2.1 power and drop at BIST activity
# ==============================================================================

include = ["signoff/drtx_common.toml", "signoff/drtx2_layout.toml"]
name    = "drtx2"

# Engine A's march on lane 0: four SRAMs written or read every adc_clk cycle
[power]
workload = "test=bist"
mode     = "bist"
from_ns  = "bist_march_start_ns"
to_ns    = "bist_march_end_ns"
