# ==============================================================================
# drtx_eco_full_deck.toml  Release 1.1 design rules with the extra rules
# ==============================================================================

include  = ["signoff/drtx_common.toml", "signoff/drtx_eco_layout.toml"]
name     = "drtx_eco"
patience = 8
