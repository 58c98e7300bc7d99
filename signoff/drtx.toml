# ==============================================================================
# drtx.toml  Trieste-DRTX sign-off configuration
# ==============================================================================

include = ["signoff/drtx_common.toml", "signoff/drtx_release.toml"]

# ------------------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------------------

# The chip has over 10,000 cells, so this run leaves the kit's extra rules out,
# as a release does. They take hours on one core and run on the same GDS under
# drtx_full_deck.toml.
[decks]
extra_rules = false

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
workload = "test=virus"
from_ns  = "virus_start_ns"
to_ns    = "virus_end_ns"
