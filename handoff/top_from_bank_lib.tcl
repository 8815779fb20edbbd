# =============================================================================
# top_from_bank_lib.tcl : top setup slack over the bank's timing model
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

set corner [lindex $handoff_corners 0]
set mode   func
use_corners [list $corner]
read_handoff_netlist
read_spef $handoff_dir/${design_top}_$corner.spef
read_sdc  $handoff_dir/${design_top}_$mode.sdc

set worst [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
set slack [get_property $worst slack]

# Sign-off figure of the top, the last one recorded under the release's
# configuration
set record      $::env(SIGNOFF_RECORD)
set record_name $::env(SIGNOFF_RECORD_NAME)
set in [open $record]
set signoff ""
foreach line [split [read $in] \n] {
  lassign [split $line ,] name figure value
  if {$name eq $record_name && $figure eq "setup_slack_ns"} {
    set signoff [expr {$value * 1000.0}]
  }
}
close $in
if {$signoff eq ""} {
  error "handoff: $record has no setup slack of $record_name"
}

set text "Top level over the hand-off views of its banks, $mode mode, $corner corner\n"
append text "Written by handoff/top_from_bank_lib.tcl\n\n"
append text [format "%-24s %s\n" Netlist $design_top.v]
append text [format "%-24s %s\n" Parasitics ${design_top}_$corner.spef]
append text [format "%-24s %s\n" "Bank model" ${bank_master}_$corner.lib]
append text [format "%-24s %s\n" Constraints ${design_top}_$mode.sdc]
append text "\n"
append text [format "%-24s %+7.1f ps  %s to %s\n" "Worst setup slack" $slack \
  [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
append text [format "%-24s %+7.1f ps  %s\n" "Sign-off setup slack" $signoff $record]
append text [format "%-24s %+7.1f ps\n" Difference [expr {$slack - $signoff}]]
append text "\n"
append text "The register files have typical views only, so every figure that rests\n"
append text "on them, inside the bank's model too, is an estimate. Sign-off extracts\n"
append text "the layout afresh, reads its own copy of the kit's sequential cells and\n"
append text "picks the port reference pin at each corner, where the hand-off\n"
append text "constraints hold one pin for all corners.\n\n"
append text [captured {report_checks -path_delay max -digits 1}]

set out [open $results_dir/top_from_bank_lib.txt w]
puts -nonewline $out $text
close $out
