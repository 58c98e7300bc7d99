# ==============================================================================
# drtx_power.toml  Release 1.2 sign-off configuration
# ==============================================================================

include = ["signoff/drtx_common.toml", "signoff/drtx_power_layout.toml"]
name    = "drtx_power"

# ------------------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------------------

# As for the earlier releases, the kit's extra rules run apart, under
# drtx_power_full_deck.toml.
[decks]
extra_rules = false

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
workload = "test=virus"
from_ns  = "virus_start_ns"
to_ns    = "virus_end_ns"

# The core logic's share of the virus power, without the pads' load and the
# SRAMs, at most 90% of release 1.1's 37.6 mW
[[goal]]
figure = "core_logic_power_mw"
value  = "power_mw - macro_power_mw - pad_power_mw"
max    = 33.8

# ------------------------------------------------------------------------------
# ECO figures
# ------------------------------------------------------------------------------

# The plan is the ECO script's own count in eco_power_changes.txt, fixed
# before the sign-off run: 1949 cells resized in place and none added,
# removed or moved. The script finds 3158 nets whose wire or via shapes
# changed. The sign-off command counted one net more than such a comparison
# of the two layouts on release 1.1 (22 against 21) and on a trial of this
# ECO (3159 against 3158), so the bound is 3159.
[[goal]]
figure = "cells_resized"
max    = 1949

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 3159
