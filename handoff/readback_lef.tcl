# =============================================================================
# readback_lef.tcl : abstract and netlist of one level, fresh database
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_kit_lefs
read_lef $handoff_dir/$design_top.lef
read_verilog $handoff_dir/$design_top.v
link_design $design_top

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Instances by kind
set counts [dict create standard 0 physical 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr counts [$master getName]
  } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    dict incr counts physical
  } else {
    dict incr counts standard
  }
}
puts [format "%-28s %8d" instances [llength [$block getInsts]]]
dict for {kind count} $counts {
  puts [format "%-28s %8d" $kind $count]
}
puts [format "%-28s %8d" ports [llength [$block getBTerms]]]

# Abstract against the netlist's ports
set macro [$db findMaster $design_top]
if {$macro eq "NULL"} {
  error "handoff: $design_top.lef holds no macro $design_top"
}
set faults {}
set lef_pins [dict create]
foreach mterm [$macro getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  dict set lef_pins [$mterm getName] [$mterm getIoType]
  if {![llength [$mterm getMPins]]} {
    lappend faults "pin [$mterm getName] has no shape"
  }
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![dict exists $lef_pins $name]} {
    lappend faults "port $name is not in the abstract"
  } elseif {[dict get $lef_pins $name] ne [$bterm getIoType]} {
    lappend faults "port $name is [$bterm getIoType] in the netlist, [dict get $lef_pins $name] in the abstract"
  }
  dict unset lef_pins $name
}
foreach name [dict keys $lef_pins] {
  lappend faults "pin $name of the abstract is not a port"
}

set obstruction_layers {}
foreach box [$macro getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {$layer ni $obstruction_layers} {
    lappend obstruction_layers $layer
  }
}
puts [format "%-28s %.3f x %.3f um" size \
  [expr {double([$macro getWidth]) / $dbu}] [expr {double([$macro getHeight]) / $dbu}]]
puts [format "%-28s %s" obstructions [lsort $obstruction_layers]]

# Pins of each block that the netlist connects
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set pins 0
  set connected 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    incr pins
    if {[$iterm getNet] ne "NULL"} {
      incr connected
    }
  }
  puts [format "%-28s %-20s %5d of %5d pins connected" [$inst getName] [$master getName] $connected $pins]
}

foreach fault $faults {
  puts "fault: $fault"
}
if {[llength $faults]} {
  error "handoff: $design_top.lef and $design_top.v disagree in [llength $faults] places"
}
puts "abstract and netlist of $design_top agree"
