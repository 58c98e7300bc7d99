# ==============================================================================
# drtx_power_workload_power.toml  Release 1.2 power at sustained throughput
# ==============================================================================

include = ["signoff/drtx_common.toml", "signoff/drtx_power_layout.toml"]
name    = "drtx_power"

# Both lanes at the stated payload rate, from the first payload word out
[power]
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"
