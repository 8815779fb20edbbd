# =============================================================================
# readback_sdc.tcl : hand-off constraints of one level and mode
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

# The driving cells name the slow library
use_corners [lindex $handoff_corners 0]
read_handoff_netlist

set file     $handoff_dir/${design_top}_$::env(HANDOFF_MODE).sdc
set messages [captured [list read_sdc $file]]

set warnings {}
foreach line [split $messages \n] {
  if {[regexp {^\[(WARNING|ERROR)} $line]} {
    lappend warnings $line
  }
}
puts [format "%-24s %6d" clocks [llength [all_clocks]]]
puts [format "%-24s %6d" warnings [llength $warnings]]
foreach warning [lrange $warnings 0 19] {
  puts "fault: $warning"
}
if {[llength $warnings]} {
  error "handoff: [file tail $file] names objects that the netlist lacks"
}
puts "[file tail $file] matches the netlist of $design_top"
