# ============================================================================
# rows.tcl  Rows cut around the SRAMs and their halos
# ============================================================================

# The kit has no tap or end cap cells, so the rows only stop a halo short of
# each macro and no cell sits against an SRAM edge
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
