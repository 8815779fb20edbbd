# =============================================================================
# detail_route.tcl : top detailed route on M1 to M7
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]

load_stage 6_global_route
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints

# The top's detailed route is most of its run: it takes eight threads,
# pinned, so that it repeats exactly.
set_thread_count 8
detailed_route -output_drc $report_dir/7_detail_route.drc.rpt \
  -bottom_routing_layer [lindex [split $routing_layers -] 0] \
  -top_routing_layer [lindex [split $routing_layers -] 1] -verbose 1

report_area 7_detail_route
save_stage 7_detail_route
