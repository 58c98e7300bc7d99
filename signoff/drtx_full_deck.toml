# ==============================================================================
# drtx_full_deck.toml  Design rules with the kit's extra rules
# ==============================================================================

include = ["signoff/drtx_common.toml", "signoff/drtx_release.toml"]
name    = "drtx"

# The extra rules run on one core; two of their passes took over 100 minutes
# on this die, against the default time-out.
patience = 8
