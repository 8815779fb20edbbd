# =============================================================================
# flat_timing.tcl : top timing, flat or with the banks' views
# =============================================================================

set view        $::env(FLAT_VIEW)
set mode        $::env(FLAT_MODE)
set corner      $::env(FLAT_CORNER)
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef    $::env(FLAT_TOP_SPEF)
set result_file $::env(FLAT_RESULT)
set banks       {u_bank0 u_bank1 u_bank2 u_bank3}

source flow/common/setup.tcl
set_thread_count $::env(FLAT_THREADS)

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

# The flat view links the bank's netlist under each copy. The top view
# times each copy by the bank's Liberty view, as the top's own flow does.
set timing_corners [list $corner]
if {$view eq "top"} {
  dict set block_liberty $corner [list $::env(FLAT_BANK_LIB)]
}
read_kit_liberty $timing_corners

read_verilog $top_netlist
if {$view eq "flat"} {
  read_verilog $::env(FLAT_BANK_NETLIST)
}
link_design lsw_top

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

if {$top_spef ne ""} {
  read_spef $top_spef
}
if {$view eq "flat" && $::env(FLAT_BANK_SPEF) ne ""} {
  foreach bank $banks {
    read_spef -path $bank $::env(FLAT_BANK_SPEF)
  }
}

# Source of each level's parasitics, for the result line
lassign [split $::env(FLAT_SPEF_SOURCE) ,] top_source bank_source
set parasitics "$top_source,[expr {$view eq "flat" ? $bank_source : "bank:liberty"}]"

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# The constraints measure port budgets from the clock tree once it is built.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built $::env(FLAT_CLOCK_TREE)
read_sdc $::env(FLAT_SDC)

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------

proc reported_number {command} {
  with_output_to_variable text $command
  if {![regexp {(-?[0-9]+\.?[0-9]*(e[-+]?[0-9]+)?)\s*$} [string trim $text] -> value]} {
    error "no number in the output of '$command': $text"
  }
  return $value
}

# Worst slack of each path group, from the endpoint summary
proc group_slacks {side} {
  with_output_to_variable text [list report_checks -path_delay $side -group_path_count 1 -format end -digits 1]
  set slacks [dict create]
  set group ""
  foreach line [split $text \n] {
    if {[regexp {group (.+)$} $line -> name]} {
      set group [string trim $name]
    } elseif {$group ne "" && [regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> slack]} {
      dict set slacks $group $slack
      set group ""
    }
  }
  return $slacks
}

# Worst slack without the scan ports, whose budgets are the same share of
# the period in every mode
proc core_slack {slacks} {
  set worst ""
  dict for {group slack} $slacks {
    if {$group ne "scan_ports" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "-" : $worst}]
}

proc group_slack {slacks group} {
  return [expr {[dict exists $slacks $group] ? [dict get $slacks $group] : "-"}]
}

set setup_wns [reported_number {report_worst_slack -max -digits 1}]
set setup_tns [reported_number {report_tns -max -digits 1}]
set hold_wns  [reported_number {report_worst_slack -min -digits 1}]
set hold_tns  [reported_number {report_tns -min -digits 1}]

# Paths from top registers into the banks end at bank registers in the
# flat view, and at the bank pins in the top view, so the two compare. The
# flat view also has the paths that start and end inside the banks.
set top_starts  {}
set bank_starts {}
foreach pin [all_registers -clock_pins] {
  if {![string match u_bank* [get_full_name $pin]]} {
    lappend top_starts $pin
  } elseif {$view eq "flat"} {
    lappend bank_starts $pin
  }
}
if {$view eq "flat"} {
  set bank_ends {}
  foreach pin [all_registers -data_pins] {
    if {[string match u_bank* [get_full_name $pin]]} {
      lappend bank_ends $pin
    }
  }
  group_path -name bank_inside -from $bank_starts -to $bank_ends
} else {
  set bank_ends [get_pins -of_objects [get_cells u_bank*] -filter "direction == input"]
}
group_path -name bank_inputs -from $top_starts -to $bank_ends
group_path -name scan_ports -from [get_ports {scan_in* scan_en scan_mode}]
group_path -name scan_ports -to [get_ports scan_out*]

set setup_groups [group_slacks max]
set hold_groups  [group_slacks min]
set setup_core   [core_slack $setup_groups]
set hold_core    [core_slack $hold_groups]
set setup_into   [group_slack $setup_groups bank_inputs]
set hold_into    [group_slack $hold_groups bank_inputs]
set setup_inside [group_slack $setup_groups bank_inside]
set hold_inside  [group_slack $hold_groups bank_inside]

# Registers that no clock reaches, which a held clock gate would leave
with_output_to_variable unclocked {check_setup -no_clock}
set unclocked_count 0
if {[regexp {(\d+)} $unclocked -> count]} {
  set unclocked_count $count
}

set registers [llength [all_registers -cells]]

# A driver whose net is only partly annotated means a parasitics file that
# does not belong to the netlist read.
set unannotated 0
set partial     0
if {$top_spef ne ""} {
  with_output_to_variable annotation {report_parasitic_annotation}
  regexp {(\d+) unannotated drivers} $annotation -> unannotated
  regexp {(\d+) partially unannotated drivers} $annotation -> partial
}

set report_dir [file dirname $result_file]
set stem       [file rootname [file tail $result_file]]
report_checks -path_delay max -group_path_count 5 -sort_by_slack -digits 1 > $report_dir/$stem.setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 > $report_dir/$stem.hold.rpt
check_setup -no_clock -verbose > $report_dir/$stem.unclocked.rpt

# Late clk arrivals (ps) at the top's and the banks' registers. Only the
# flat view times both through one tree, which sign-off never does.
if {$view eq "flat"} {
  set arrivals [dict create top {} bank {}]
  foreach pin [all_registers -clock clk -clock_pins] {
    set side [expr {[string match u_bank* [get_full_name $pin]] ? "bank" : "top"}]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "no clock arrival at [get_full_name $pin]"
    }
    dict lappend arrivals $side $arrival
  }
  set clock_out [open $report_dir/$stem.clock.txt w]
  foreach side {top bank} {
    set values [dict get $arrivals $side]
    if {[llength $values] == 0} {
      error "no $side register takes clk"
    }
    set values [lsort -real $values]
    puts $clock_out [format "%s %d %.1f %.1f" $side [llength $values] [lindex $values 0] [lindex $values end]]
  }
  close $clock_out
}

set out [open $result_file w]
puts $out [format "%-5s %-8s %-5s %10s %12s %10s %10s %10s %10s %12s %10s %10s %10s %9s %10s %8s %8s %s" \
  $view $mode $corner \
  $setup_wns $setup_tns $setup_core $setup_into $setup_inside \
  $hold_wns $hold_tns $hold_core $hold_into $hold_inside \
  $registers $unclocked_count $unannotated $partial $parasitics]
close $out
puts "flat timing: $view $mode $corner, setup $setup_wns / $setup_tns ps, hold $hold_wns / $hold_tns ps,\
 $registers registers, $unclocked_count unclocked, parasitics $parasitics"
