# =============================================================================
# readback_supply.tcl : supply netlist and power intent of one level
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_kit_lefs
read_verilog $handoff_dir/${design_top}_pg.v
link_design $design_top

set block [ord::get_db_block]
set faults {}

# Supply pins of every instance
set power_net [dict create]
set pins_on   [dict create]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
      continue
    }
    dict incr pins_on [$net getName]
    if {$type eq "POWER"} {
      dict set power_net [$inst getName] [$net getName]
    }
  }
}
dict for {net count} $pins_on {
  puts [format "%-24s %8d supply pins" $net $count]
  if {[$block findBTerm $net] eq "NULL"} {
    lappend faults "supply net $net is not a port"
  }
}

# Each power domain's instances sit on a rail of their own, apart from the
# rest of the level.
if {[info exists bank_master]} {
  read_upf -file $handoff_dir/$design_top.upf
  foreach isolation [$block getIsolations] {
    puts [format "%-24s applies to %s, clamp %s, signal %s, %s" [$isolation getName] \
      [$isolation getAppliesTo] [$isolation getClampValue] \
      [$isolation getIsolationSignal] [$isolation getLocation]]
  }
  set outside [dict keys $power_net]
  foreach domain [$block getPowerDomains] {
    set elements [$domain getElements]
    if {$elements eq "."} continue
    set rails {}
    foreach element $elements {
      if {![dict exists $power_net $element]} {
        lappend faults "[$domain getName] names $element, which has no power pin"
        continue
      }
      lappend rails [dict get $power_net $element]
      set outside [lsearch -all -inline -exact -not $outside $element]
    }
    set rails [lsort -unique $rails]
    puts [format "%-24s %d instances on %s" [$domain getName] [llength $elements] $rails]
    if {[llength $rails] != 1} {
      lappend faults "[$domain getName] spans the rails $rails"
      continue
    }
    foreach inst $outside {
      if {[dict get $power_net $inst] in $rails} {
        lappend faults "$inst is on [dict get $power_net $inst] outside [$domain getName]"
      }
    }
  }
}

foreach fault [lrange $faults 0 19] {
  puts "fault: $fault"
}
if {[llength $faults]} {
  error "handoff: [llength $faults] supply faults in ${design_top}_pg.v"
}
puts "supply netlist of $design_top read, every supply pin on a port"
