# =============================================================================
# metal_eco_patch.sdc : constraints of the spare-cell patch module
# =============================================================================

# The patch is plain logic between pins of the routed level, which layout
# times in place, so no clock is given here.
