# ==============================================================================
# drtx2_full_deck.toml  Release 2.1 design rules with the extra rules
# ==============================================================================

include  = ["signoff/drtx_common.toml", "signoff/drtx2_layout.toml"]
name     = "drtx2"
patience = 8
