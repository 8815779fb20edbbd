# =============================================================================
# metal_eco_settings.tcl : reach of the metal-only ECO by level
# =============================================================================

# Farthest distance in um from a patch cell's place among the cone's pins
# to the spare that takes it. About one and a half spare pitches, so that a
# cell can take a spare of a neighbouring group and the new wires stay
# short enough for a routed level's timing.
set metal_eco_reach [dict create \
  lsw_bank  30.0 \
  lsw_top   60.0]
