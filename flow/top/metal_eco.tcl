# =============================================================================
# metal_eco.tcl : metal-only ECO of the routed top on spare cells
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. .. eco metal_eco.tcl]

eco_write lsw_top_metal_eco
