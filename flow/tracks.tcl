# ============================================================================
# tracks.tcl  Routing tracks on the cell grid
# ============================================================================

# The kit's Metal1 to Metal5 pitches miss the cells' pin grid. Tracks at
# 0.48 um across and 0.42 um up put every pin on a track both ways.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}

# Power only, at the technology's own pitch
make_tracks TopMetal1
make_tracks TopMetal2
