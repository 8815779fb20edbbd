# =============================================================================
# metal_eco_settings.tcl : reach of the metal-only ECO by level
# =============================================================================

# Farthest distance in um from a patch cell's place among the cone's pins
# to the spare that takes it: one and a half column pitches of the bank's
# spare grid, so that a cell may take a spare of a neighbouring group, and
# two at the top, where the banks leave wide gaps in the grid.
set metal_eco_reach [dict create \
  lsw_bank  40.0 \
  lsw_top   60.0]
