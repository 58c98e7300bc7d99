# ============================================================================
# clock_tree_hook.tcl  Clock tree settings of the router's own
# ============================================================================

# The layout's clock scripts source this file through CLOCK_TREE_HOOK
# (tools.mk) and call its procedures, so that they keep to OpenROAD's
# commands. A change of router replaces the procedures here.

# The tree builder takes each of these buffers for a leaf of the tree: it
# balances the way to its input and builds no level between it and its
# loads. Calls add up.
proc mark_leaf_gates {gates} {
  set_cts_config -leaf_gates $gates
}
