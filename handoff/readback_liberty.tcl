# =============================================================================
# readback_liberty.tcl : timing models of both levels at every corner
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_kit_lefs
read_lef $handoff_dir/$design_top.lef

define_corners {*}$handoff_corners
foreach design [list $bank_master $design_top] {
  foreach corner $handoff_corners {
    read_liberty -corner $corner $handoff_dir/${design}_$corner.lib
  }
}

# Pins of each model against its abstract
set db     [ord::get_db]
set faults {}
foreach design [list $bank_master $design_top] {
  set lef_pins [dict create]
  foreach mterm [[$db findMaster $design] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
  }
  foreach corner $handoff_corners {
    set library ${design}_$corner
    if {![llength [get_lib_cells -quiet $library/$design]]} {
      lappend faults "$library.lib holds no cell $design"
      continue
    }
    set missing $lef_pins
    set pins [get_lib_pins $library/$design/*]
    foreach pin $pins {
      set name [get_name $pin]
      set direction [get_property $pin direction]
      if {![dict exists $lef_pins $name]} {
        lappend faults "$library: pin $name is not in the abstract"
      } elseif {[dict get $lef_pins $name] ne $direction} {
        lappend faults "$library: pin $name is $direction, [dict get $lef_pins $name] in the abstract"
      }
      dict unset missing $name
    }
    foreach name [dict keys $missing] {
      lappend faults "$library: no pin $name"
    }
    puts [format "%-24s %6d pins" $library [llength $pins]]
  }
}

foreach fault [lrange $faults 0 19] {
  puts "fault: $fault"
}
if {[llength $faults]} {
  error "handoff: [llength $faults] faults in the timing models"
}
puts "timing models of $bank_master and $design_top agree with their abstracts"
