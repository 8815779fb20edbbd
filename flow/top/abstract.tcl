# =============================================================================
# abstract.tcl : top LEF and one timing corner
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]

# One corner a session, or the fast view takes the slow clock-to-output
set corner         $::env(ABSTRACT_CORNER)
set timing_corners [list $corner]
dict set block_liberty $corner [list $::env(BANK_VIEWS)/lsw_bank_$corner.lib]

load_stage $design_top $::env(TOP_FINAL)

# The views are written without driving cells, which would add the clock
# port's driver to every arc.
set ::env(SDC_NO_DRIVERS) 1
set ::clock_tree_built 1
read_constraints

extract_for_timing $results_dir/${design_top}_$corner.spef
write_timing_model -corner $corner -library_name ${design_top}_$corner \
  $results_dir/${design_top}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results_dir/$design_top.lef
}
