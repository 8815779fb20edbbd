# =============================================================================
# function_eco.tcl : functional ECO of the routed top
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. .. eco function_eco.tcl]

load_stage $design_top $::env(TOP_FINAL)
set block [ord::get_db_block]
set db    [ord::get_db]

# -----------------------------------------------------------------------------
# Changed registers and their cones
# -----------------------------------------------------------------------------

# Registers of the CTRL handshake whose next state the changed RTL computes
# anew. Their cones come from the synthesized netlist of that RTL.
set eco_registers {
  u_ring.hold_q
  u_ring.hold_reload_q
  u_ring.ctrl_window
  u_ring.reload_pending_q
}

# A new register takes its clock and scan enable from a neighbour, and
# enters the scan chain just ahead of it.
set eco_neighbours {
  u_ring.hold_reload_q u_ring.hold_q
}

set cone_file $results_dir/function_eco.cones.tcl
exec python3 [file join $flow_dir .. eco eco_cones.py] $::env(NETLIST) $cone_file {*}$eco_registers
source $cone_file

remove_fillers

proc find_register {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "function_eco: no register $name in the database"
  }
  return $inst
}

proc plain_name {name} {
  return [regsub {\$.*$} $name ""]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] eco_[string map {. _ $ _} [$inst getName]]_$pin]
    $iterm connect $net
  }
  return $net
}

# -----------------------------------------------------------------------------
# Registers
# -----------------------------------------------------------------------------

set full_names [dict create]
foreach {name master d_net} $eco_targets {
  dict set full_names [plain_name $name] $name
}

set targets {}
foreach {name master d_net} $eco_targets {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set neighbour [find_register [dict get $full_names [dict get $eco_neighbours [plain_name $name]]]]
    set scan_master [regsub {^DFFHQNx([1-3])} $master {SDFHx\1}]
    set inst [odb::dbInst_create $block [$db findMaster $scan_master] $name]
    foreach pin {CLK SE} {
      [$inst findITerm $pin] connect [[$neighbour findITerm $pin] getNet]
    }
    set chain_in [$neighbour findITerm SI]
    set chain_net [$chain_in getNet]
    $chain_in disconnect
    [$inst findITerm SI] connect $chain_net
    $chain_in connect [output_net $inst QN]
    lassign [$neighbour getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend eco_touched_nets $chain_net [[$inst findITerm QN] getNet] \
      [[$inst findITerm CLK] getNet]
    lappend eco_added_cells $name
  } else {
    set d [$inst findITerm D]
    lappend eco_touched_nets [$d getNet]
    $d disconnect
  }
  lappend targets $inst $d_net
}

# -----------------------------------------------------------------------------
# Cones
# -----------------------------------------------------------------------------

# Nets at the edge of the cones are those of the same drivers in the
# database, and each constant gets a tie cell.
set nets [dict create]
foreach {net edge} $eco_edges {
  switch [lindex $edge 0] {
    pin {
      set driver [[ord::get_db_block] findInst [lindex $edge 1]]
      if {$driver eq "NULL"} {
        error "function_eco: no driver [lindex $edge 1] in the database"
      }
      dict set nets $net [output_net $driver [lindex $edge 2]]
    }
    port {
      dict set nets $net [[$block findBTerm [lindex $edge 1]] getNet]
    }
    constant {
      set tie_master [expr {[lindex $edge 1] ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
      set tie [odb::dbInst_create $block [$db findMaster $tie_master] eco_tie_[llength $eco_added_cells]]
      set tie_net [odb::dbNet_create $block [$tie getName]_net]
      [$tie findITerm [expr {[lindex $edge 1] ? "H" : "L"}]] connect $tie_net
      dict set nets $net $tie_net
      lappend eco_added_cells [$tie getName]
    }
  }
}

foreach {name master pins} $eco_cells {
  set inst [odb::dbInst_create $block [$db findMaster $master] eco[string trimleft $name _]]
  if {$inst eq "NULL"} {
    error "function_eco: cannot create $name ($master)"
  }
  foreach {pin net} $pins {
    if {![dict exists $nets $net]} {
      dict set nets $net [odb::dbNet_create $block eco_net[string trimleft $net _]]
    }
    [$inst findITerm $pin] connect [dict get $nets $net]
  }
  lappend eco_added_cells [$inst getName]
}

foreach {inst d_net} $targets {
  [$inst findITerm D] connect [dict get $nets $d_net]
}
dict for {net db_net} $nets {
  lappend eco_touched_nets $db_net
}

# New cells start at the middle of the changed registers, and legalizing
# spreads them.
set sum_x 0
set sum_y 0
foreach {inst d_net} $targets {
  lassign [$inst getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set count [expr {[llength $targets] / 2}]
foreach name $eco_added_cells {
  set inst [$block findInst $name]
  if {[$inst getPlacementStatus] ne "PLACED"} {
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
  }
}
global_connect

# -----------------------------------------------------------------------------
# Logic that no output reaches, placement and route
# -----------------------------------------------------------------------------

eco_remove_unused $block
eco_place_and_route $block
eco_write lsw_top_eco
