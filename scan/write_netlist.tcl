# =============================================================================
# write_netlist.tcl : netlist and scan chain table of a stitched layout
# =============================================================================

set database   $::env(NETLIST_DB)
set netlist    $::env(NETLIST_OUT)
set table_file $::env(CHAIN_TABLE)
set order_file $::env(CHAIN_ORDER)
set bank_table [expr {[info exists ::env(CHAIN_BANK_TABLE)] ? $::env(CHAIN_BANK_TABLE) : ""}]

set scan_in_port     scan_in
set scan_out_port    scan_out
set scan_enable_port scan_en
set chain_limit     4096
set cone_depth      4
set repeater_depth  64

read_db $database
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

# Taps, fill and decap cells carry no logic and have no simulation model.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  set name [$master getName]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}
      || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    lappend physical $name
  }
}
puts "left out of the netlist: [expr {[llength $physical] ? [join $physical { }] : {nothing}}]"
file mkdir [file dirname $netlist]
write_verilog -remove_cells $physical $netlist

# -----------------------------------------------------------------------------
# Cell classes
# -----------------------------------------------------------------------------

proc is_scan_flop {master} {
  regexp {^SDF[HL]x} [$master getName]
}

# Inversions through a gate from any one input: 0, 1, or -1 where the gate
# is not unate or not known
proc gate_inversion {master} {
  set name [$master getName]
  regexp {^([A-Z0-9]+?)(x[0-9p]+|xp[0-9]+)?(f|DC)?_ASAP7} $name -> stem
  if {![info exists stem]} {
    return -1
  }
  if {[regexp {^(INV|CKINV|NAND|NOR|AOI|OAI)} $stem] || [regexp {I$} $stem]} {
    return 1
  }
  if {[regexp {^(BUF|HB|AND|OR|AO[0-9]|OA[0-9]|A2O|O2A)} $stem]} {
    return 0
  }
  return -1
}

proc is_repeater {master} {
  regexp {^(BUF|HB|INV|CKINV)} [$master getName]
}

# Whether a net is driven from the scan enable port through repeaters
proc from_scan_enable {net depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $::scan_enable_port} {
      return 1
    }
  }
  if {$depth >= $::repeater_depth} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || ![is_repeater [$inst getMaster]]} {
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" &&
          [from_scan_enable [$input getNet] [expr {$depth + 1}]]} {
        return 1
      }
    }
  }
  return 0
}

# A two-input AND whose other input is the scan enable, as at a chain's end
proc is_enable_gate {inst through} {
  if {![regexp {^AND2x} [[$inst getMaster] getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && $iterm ne $through && [$iterm getNet] ne "NULL" &&
        [from_scan_enable [$iterm getNet] 0]} {
      return 1
    }
  }
  return 0
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# -----------------------------------------------------------------------------
# Chain walk
# -----------------------------------------------------------------------------

# Targets reached from a net, each {kind object inversions}. From a flop or
# an input port only repeaters and the scan-out gate are followed. From a bank's scan output any
# combinational gate is, because the clamp gate may be merged with the
# logic of its enable. Gates and repeaters are counted apart, since repair
# strings long runs of buffers on the port nets.
proc scan_targets {net inversion gates repeaters through_gates} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port [$bterm getName] $inversion]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    set pin    [[$iterm getMTerm] getName]
    if {[is_scan_flop $master]} {
      if {$pin eq "SI"} {
        lappend found [list flop $inst $inversion]
      } elseif {$through_gates} {
        lappend found [list stray "[$inst getName]/$pin" $inversion]
      }
      continue
    }
    if {[$master isBlock]} {
      if {[string match "$::scan_in_port\\\[*" $pin]} {
        lappend found [list block [list $inst $pin] $inversion]
      } elseif {$through_gates} {
        lappend found [list stray "[$inst getName]/$pin" $inversion]
      }
      continue
    }
    if {!$through_gates && ![is_repeater $master] && ![is_enable_gate $inst $iterm]} {
      continue
    }
    set output [output_iterm $inst]
    if {$output eq "NULL" || $gates >= $::cone_depth || $repeaters >= $::repeater_depth} {
      if {$through_gates} {
        lappend found [list stray "[$inst getName]/$pin" $inversion]
      }
      continue
    }
    set step [gate_inversion $master]
    if {$step < 0} {
      lappend found [list stray "[$inst getName] ([$master getName])" $inversion]
      continue
    }
    set repeater [is_repeater $master]
    lappend found {*}[scan_targets [$output getNet] [expr {($inversion + $step) % 2}] \
                       [expr {$gates + !$repeater}] [expr {$repeaters + $repeater}] $through_gates]
  }
  return $found
}

# The one target of a net, or an error. Reconvergent paths through the same
# gates count once if their inversions agree.
proc next_target {net through_gates} {
  set targets [lsort -unique [scan_targets $net 0 0 0 $through_gates]]
  set real {}
  foreach target $targets {
    if {[lindex $target 0] eq "port" && ![string match "$::scan_out_port\\\[*" [lindex $target 1]]} {
      continue
    }
    lappend real $target
  }
  if {[llength $real] == 1 && [lindex $real 0 0] ne "stray"} {
    return [lindex $real 0]
  }
  set names [lmap target $real {list [lindex $target 0] [lindex $target 1]}]
  if {[llength $real] == 0} {
    error "ends at no scan input or port"
  }
  error "branches to [llength $real] targets: [lrange $names 0 3]"
}

# Bank chains by input pin, {out_pin length inversion}
set bank_chains [dict create]
if {$bank_table ne ""} {
  set in [open $bank_table]
  foreach line [split [read $in] \n] {
    if {[regexp {^chain\s+\S+\s+(\S+)\s+(\S+)\s+(\d+)\s+(\d+)} $line -> in_pin out_pin length inversion]} {
      dict set bank_chains $in_pin [list $out_pin $length $inversion]
    }
  }
  close $in
}

# One chain from its input port: {out_port flops inversion banks error},
# and its members in order in ::chain_order
proc walk_chain {block index} {
  set ::chain_order {}
  set port [$block findBTerm "$::scan_in_port\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    return [list - 0 0 {} "no net on $::scan_in_port\[$index\]"]
  }
  set net       [$port getNet]
  set flops     0
  set inversion 0
  set banks     {}
  set gates     0
  set seen      [dict create]
  while {$flops < $::chain_limit} {
    if {[catch {next_target $net $gates} target]} {
      return [list - $flops $inversion $banks "$target, after $flops flops"]
    }
    lassign $target kind object step
    set inversion [expr {($inversion + $step) % 2}]
    set gates 0
    switch $kind {
      port {
        return [list $object $flops $inversion $banks ""]
      }
      flop {
        if {[dict exists $seen $object]} {
          return [list - $flops $inversion $banks "loops at [$object getName]"]
        }
        dict set seen $object 1
        lappend ::chain_order [$object getName]
        incr flops
        set inversion [expr {($inversion + 1) % 2}]
        set net [[output_iterm $object] getNet]
      }
      block {
        lassign $object inst pin
        if {![dict exists $::bank_chains $pin]} {
          return [list - $flops $inversion $banks "[$inst getName]/$pin has no chain in the bank table"]
        }
        lassign [dict get $::bank_chains $pin] out_pin length step
        incr flops $length
        set inversion [expr {($inversion + $step) % 2}]
        lappend banks "[$inst getName].$pin"
        lappend ::chain_order "[$inst getName].$pin"
        set out [$inst findITerm $out_pin]
        if {$out eq "NULL" || [$out getNet] eq "NULL"} {
          return [list - $flops $inversion $banks "[$inst getName]/$out_pin is open"]
        }
        set net [$out getNet]
        set gates 1
      }
    }
  }
  return [list - $flops $inversion $banks "longer than $::chain_limit"]
}

# -----------------------------------------------------------------------------
# Chain table
# -----------------------------------------------------------------------------

set indices {}
foreach bterm [$block getBTerms] {
  if {[regexp "^$scan_in_port\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
    lappend indices $index
  }
}

set broken 0
set out   [open $table_file w]
set order [open $order_file w]
puts $out [format "# %-5s %-12s %-12s %6s %9s  %s" chain in out flops inversion through]
foreach index [lsort -integer $indices] {
  lassign [walk_chain $block $index] out_port flops inversion banks problem
  foreach name $::chain_order {
    puts $order "$index $name"
  }
  if {$problem ne ""} {
    puts $out "broken $index $problem"
    puts "chain $index broken: $problem"
    incr broken
    continue
  }
  puts $out [format "chain %-5d %-12s %-12s %6d %9d  %s" $index "$scan_in_port\[$index\]" $out_port \
    $flops $inversion [expr {[llength $banks] ? [join $banks { }] : "-"}]]
}
close $out
close $order
puts "chains traced: [llength $indices], broken: $broken"
