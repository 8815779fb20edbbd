# =============================================================================
# sdc.tcl : constraints of one level and mode, from the timer
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

set mode $::env(SIGNOFF_MODE)

use_corners $handoff_corners
load_stage $design_top $::env(FINAL_DIR)

# Every corner has the same parasitics
read_spef $handoff_dir/${design_top}_[lindex $handoff_corners 0].spef

# With the tree built, each port budget counts from one register near the
# mean clock arrival of every corner.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set file $handoff_dir/${design_top}_$mode.sdc
write_sdc $file

set in [open $file]
set text [read $in]
close $in
set out [open $file w]
puts $out "# $design_top, mode $mode, written by handoff/sdc.tcl from [file tail $::env(SDC_FILE)]"
puts -nonewline $out $text
close $out

set out [open $report_dir/${design_top}_$mode.slack.rpt w]
puts -nonewline $out [captured {report_worst_slack -max -digits 1}]
puts -nonewline $out [captured {report_worst_slack -min -digits 1}]
close $out
