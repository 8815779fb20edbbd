# =============================================================================
# views.tcl : netlists and parasitics of one level for hand-off
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

use_corners [lindex $handoff_corners 0]
load_stage $design_top $::env(FINAL_DIR)

write_verilog                  $handoff_dir/$design_top.v
write_verilog -include_pwr_gnd $handoff_dir/${design_top}_pg.v

# The kit has one set of extraction rules, so every corner gets the same
# parasitics.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner $handoff_corners {
  write_spef $handoff_dir/${design_top}_$corner.spef
}
