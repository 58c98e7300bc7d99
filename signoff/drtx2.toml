# ==============================================================================
# drtx2.toml  Release 2.1 sign-off configuration
# ==============================================================================

include = ["signoff/drtx_common.toml", "signoff/drtx2_layout.toml"]
name    = "drtx2"

# ------------------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------------------

# As for the earlier releases, the kit's extra rules run apart, under
# drtx2_full_deck.toml.
[decks]
extra_rules = false

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
workload = "test=virus"
from_ns  = "virus_start_ns"
to_ns    = "virus_end_ns"

# ------------------------------------------------------------------------------
# Goals of release 2.0, held by release 2.1
# ------------------------------------------------------------------------------

# Core logic power without the pads' load and the SRAMs, at most 90% of
# release 1.1's 37.6 mW at virus activity, the aim that release 1.2 missed
[[goal]]
figure = "core_logic_power_mw"
value  = "power_mw - macro_power_mw - pad_power_mw"
max    = 33.8

# A tenth of the 10 ns period in every mode, with the SRAM read path's
# repair buffers gone
[[goal]]
figure = "setup_slack_ns"
min    = 1.0

# Release 1.1's worst hold slack, so that no hold margin is spent
[[goal]]
figure = "hold_slack_ns"
min    = 0.076
