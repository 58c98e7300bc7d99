# ==============================================================================
# drtx_eco.toml  Release 1.1 sign-off configuration
# ==============================================================================

include = ["signoff/drtx_common.toml", "signoff/drtx_eco_layout.toml"]
name    = "drtx_eco"

# ------------------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------------------

# As for release 1.0, the kit's extra rules run apart, under
# drtx_eco_full_deck.toml.
[decks]
extra_rules = false

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
workload = "test=virus"
from_ns  = "virus_start_ns"
to_ns    = "virus_end_ns"
