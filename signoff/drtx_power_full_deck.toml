# ==============================================================================
# drtx_power_full_deck.toml  Release 1.2 design rules with the extra rules
# ==============================================================================

include  = ["signoff/drtx_common.toml", "signoff/drtx_power_layout.toml"]
name     = "drtx_power"
patience = 8
