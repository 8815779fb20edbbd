# =============================================================================
# readback_spef.tcl : parasitics of one level and corner
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

set corner $::env(HANDOFF_CORNER)
use_corners [list $corner]
read_handoff_netlist
read_spef $handoff_dir/${design_top}_$corner.spef

set report [captured {report_parasitic_annotation -report_unannotated}]
set out [open $report_dir/${design_top}_$corner.annotation.rpt w]
puts -nonewline $out $report
close $out

# Drivers without parasitics, by section of the report
set unannotated {}
set partial     {}
set section     ""
foreach line [split $report \n] {
  if {[string match "Found * partially unannotated drivers." $line]} {
    set section partial
  } elseif {[string match "Found * unannotated drivers." $line]} {
    set section unannotated
  } elseif {[string trim $line] ne "" && $section ne ""} {
    lappend $section [string trim $line]
  }
}

# A driver whose net has no load has no wire to extract
set faults {}
set dangling 0
foreach name $unannotated {
  set driver [get_pins -quiet $name]
  if {![llength $driver]} {
    set driver [get_ports -quiet $name]
  }
  if {![llength $driver]} {
    lappend faults "$name is not in the netlist"
    continue
  }
  set net [get_nets -quiet -of_objects $driver]
  set loads 0
  if {[llength $net]} {
    set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
                   + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
  }
  if {$loads} {
    lappend faults "$name drives $loads loads without parasitics"
  } else {
    incr dangling
  }
}
foreach name $partial {
  lappend faults "$name has parasitics in part"
}

puts [format "%-32s %6d" "drivers without parasitics" [llength $unannotated]]
puts [format "%-32s %6d" "  of which drive no load" $dangling]
puts [format "%-32s %6d" "drivers with parasitics in part" [llength $partial]]
foreach fault [lrange $faults 0 19] {
  puts "fault: $fault"
}
if {[llength $faults]} {
  error "handoff: ${design_top}_$corner.spef leaves [llength $faults] loaded drivers unannotated"
}
puts "every loaded net of $design_top has parasitics at $corner"
