# =============================================================================
# function_eco.tcl : steps shared by the functional ECOs of both levels
# =============================================================================

# Nets whose pins change, and the cells that come and go
set eco_touched_nets {}
set eco_added_cells  {}
set eco_removed      {}

proc eco_scan_register {inst} {
  return [regexp {^SDF[HL]x} [[$inst getMaster] getName]]
}

proc eco_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# -----------------------------------------------------------------------------
# Logic that no output reaches
# -----------------------------------------------------------------------------

# A cell lives if an output port or a macro input depends on it. A scan
# input keeps alive only the buffers between it and the register before it,
# so a register that no function needs is taken out of its chain, which
# then goes on from that register's own scan input.
proc eco_live_cells {block} {
  set live  [dict create]
  set queue {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
      lappend queue [list [$bterm getNet] 0]
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set live $inst 1
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend queue [list [$iterm getNet] 0]
        }
      }
    }
  }

  # Each queue entry is a net and whether it was reached from a scan input.
  # A cell reached first along a chain and later by a function is walked
  # again, so that the function reaches the registers before it.
  for {set index 0} {$index < [llength $queue]} {incr index} {
    lassign [lindex $queue $index] net chain
    set driver [eco_net_driver $net]
    if {$driver eq ""} {
      continue
    }
    if {[dict exists $live $driver] && ($chain || [dict get $live $driver] == 1)} {
      continue
    }
    if {$chain && [eco_scan_register $driver]} {
      continue
    }
    dict set live $driver [expr {$chain ? 2 : 1}]
    foreach iterm [$driver getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set from_chain [expr {$chain || ([eco_scan_register $driver] && $pin eq "SI")}]
      lappend queue [list [$iterm getNet] $from_chain]
    }
  }
  return $live
}

proc eco_removable {inst live} {
  set master [$inst getMaster]
  return [expr {![dict exists $live $inst] && ![$master isBlock] && [$master getType] eq "CORE"}]
}

proc eco_forget {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend ::eco_touched_nets $net
    }
  }
  lappend ::eco_removed "[$inst getName] [[$inst getMaster] getName]"
  odb::dbInst_destroy $inst
}

proc eco_remove_unused {block} {
  while {1} {
    set live [eco_live_cells $block]
    set dead_registers {}
    foreach inst [$block getInsts] {
      if {[eco_scan_register $inst] && [eco_removable $inst $live]} {
        lappend dead_registers $inst
      }
    }
    if {[llength $dead_registers] == 0} {
      break
    }
    foreach inst $dead_registers {
      set chain_in [[$inst findITerm SI] getNet]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
          foreach sink [$net getITerms] {
            if {$sink ne $iterm} {
              $sink disconnect
              $sink connect $chain_in
            }
          }
          lappend ::eco_touched_nets $chain_in
        }
      }
      eco_forget $inst
    }
  }
  foreach inst [$block getInsts] {
    if {[eco_removable $inst $live]} {
      eco_forget $inst
    }
  }
}

# -----------------------------------------------------------------------------
# Placement, route and results
# -----------------------------------------------------------------------------

# Only the new cells move. Nets whose pins changed are routed again from
# fresh guides, and every other wire stays.
proc eco_place_and_route {block} {
  global report_dir results_dir design_top routing_layers signal_layers clock_layers
  global route_adjustment fill_cells

  set rerouted {}
  foreach net [lsort -unique $::eco_touched_nets] {
    if {[catch {$net getName}]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    } else {
      lappend rerouted $net
    }
  }

  set out [open $report_dir/function_eco.cells.rpt w]
  puts $out "added [llength $::eco_added_cells]"
  foreach name [lsort $::eco_added_cells] {
    puts $out "  $name"
  }
  puts $out "removed [llength $::eco_removed]"
  foreach item [lsort $::eco_removed] {
    puts $out "  $item"
  }
  close $out
  puts "function_eco: [llength $::eco_added_cells] cells added, [llength $::eco_removed] removed,\
    [llength $rerouted] nets routed again"

  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $::eco_added_cells [$inst getName]] < 0} {
      $inst setPlacementStatus LOCKED
      lappend fixed $inst
    }
  }
  detailed_placement
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }
  check_placement

  set_routing_layers -signal $signal_layers -clock $clock_layers
  if {[llength $route_adjustment] == 1} {
    set_global_routing_layer_adjustment $signal_layers $route_adjustment
  } else {
    foreach {layer adjustment} $route_adjustment {
      set_global_routing_layer_adjustment $layer $adjustment
    }
  }
  global_route -start_incremental
  foreach net $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental

  detailed_route -output_drc $report_dir/function_eco.drc.rpt \
    -bottom_routing_layer [lindex [split $routing_layers -] 0] \
    -top_routing_layer [lindex [split $routing_layers -] 1] -verbose 1

  filler_placement $fill_cells
  global_connect
  check_placement
}

proc eco_write {stage} {
  global results_dir design_top
  report_area $stage
  write_db      $results_dir/$design_top.odb
  write_def     $results_dir/$design_top.def
  write_verilog $results_dir/$design_top.v

  extract_for_timing $results_dir/$design_top.spef
  set ::clock_tree_built 1
  read_constraints
  report_stage_timing $stage extracted
}
