# ==============================================================================
# drtx2_workload_power.toml  Release 2.1 power at sustained throughput
# ==============================================================================

include = ["signoff/drtx_common.toml", "signoff/drtx2_layout.toml"]
name    = "drtx2"

# Both lanes at the stated payload rate, from the first payload word out
[power]
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"
